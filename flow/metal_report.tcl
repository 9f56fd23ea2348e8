# Timing of the metal change's paths, one corner and mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/parasitics.tcl
set project_root [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set report_file $build_dir/reports/8_metal_paths_${mode}_$corner.txt
source $platform_dir/liberty_suppressions.tcl

# Read this corner's libraries, the changed block, its SPEF from the views
# stage and the mode's constraints
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $build_dir/8_metal.odb
set ::clock_tree_built 1
read_sdc $project_root/constraints/hoylake_acq_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $build_dir/views/hoylake_acq_$corner.spef

# Read the patch's instances from its table
set file [open $flow_dir/metal_patch.txt]
set patched {}
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "connect"} {
        lappend patched [lindex $line 1]
    }
}
close $file
set patched [lsort -unique $patched]
set register spare_north_r0c11_dff_0

set report [open $report_file w]
proc line {text} {
    puts $text
    puts $::report $text
}
line "metal change paths, mode $mode, corner $corner, block [string map [list $project_root/ {}] $build_dir/8_metal.odb]"

# Compare the new register's clock arrival with the handover registers'
proc clock_delay {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path eq ""} {
        error "metal report: no path to $pin"
    }
    return [expr {[$path target_clk_delay] * 1e12}]
}
set delays {}
foreach pin [get_pins handover/word*/D] {
    lappend delays [clock_delay $pin]
}
set delays [lsort -real $delays]
line [format "clock arrival at %s: %.1f ps, at the handover word registers %.1f to %.1f ps" \
    $register [clock_delay [get_pins $register/D]] [lindex $delays 0] [lindex $delays end]]

# Report the worst setup and hold path through each patched cell's output,
# and into the new register
foreach side {max min} {
    set worst ""
    foreach inst $patched {
        foreach pin [get_pins $inst/*] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
                set slack [expr {[$path slack] * 1e12}]
                line [format "%-5s through %-40s slack %8.1f ps, to %s" [dict get {max setup min hold} $side] \
                    [get_full_name $pin] $slack [get_full_name [$path pin]]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    if {$worst eq ""} {
        error "metal report: no $side path through the patched cells"
    }
    line [format "worst %s slack of the new paths: %.1f ps" [dict get {max setup min hold} $side] $worst]
}

report_checks -through [get_pins spare_north_r0c13_buf_0/Y] -path_delay max -format full_clock_expanded -digits 1 > $build_dir/reports/8_metal_port_path_${mode}_$corner.txt
close $report
