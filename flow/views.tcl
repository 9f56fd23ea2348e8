# Hand-off timing views for one corner and mode

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$project_root/constraints/hoylake_acq_func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$project_root/constraints/hoylake_acq_shift.sdc"}]
set source_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "7_eco"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
    error "views: MODE must be func or shift, not $mode"
}
set name hoylake_acq_${mode}_$corner
file mkdir $views_dir
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# Read this corner's libraries alone. With several corners loaded, the fast
# model takes the slow corner's clock-to-output and hides hold at the top.
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $build_dir/$source_stage.odb

# Extract in the functional session, with the kit's via resistances as
# sign-off does. The shift session of the corner reads the same SPEF.
set spef $views_dir/hoylake_acq_$corner.spef
if {$mode eq "func"} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    puts "views: wrote $spef"
}

# Read the mode's constraints without set_driving_cell, which the model would
# otherwise count into every arc
set file [open [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]]
set text [read $file]
close $file
set model_sdc [file tempfile model_sdc_path .sdc]
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $model_sdc $line
    }
}
close $model_sdc
set ::clock_tree_built 1
read_sdc $model_sdc_path
file delete $model_sdc_path
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

# Write the timing model, with no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name -cell_name hoylake_acq $views_dir/$name.lib
puts "views: wrote $views_dir/$name.lib"

# Clock arrival at a register pin in this session, from the clock's rising
# edge, late for max and early for min. OpenSTA takes the same arrival for
# a port delay with a reference pin.
proc reference_arrival {pin_name clock side} {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        error "views: reference pin $pin_name not found"
    }
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_clock] || $path_clock ne $clock} {
            continue
        }
        set time [$path arrival]
        if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
            set arrival $time
        }
    }
    $paths finish
    if {$arrival eq ""} {
        error "views: $clock does not reach $pin_name"
    }
    return [sta::time_sta_ui $arrival]
}

# Write the constraints as plain numbers. The port delays that count from
# the mean register clock arrival take this corner's arrival at their
# reference register, so the file holds for this corner only.
sta::worst_slack_cmd max
set written [file tempfile written_path .sdc]
close $written
write_sdc -no_timestamp $written_path
set file [open $written_path]
set text [read $file]
close $file
file delete $written_path
set port_delays {}
set lines [list "# Hoylake-ACQ $mode constraints at $corner, written by flow/views.tcl" \
    "# Port delays count from the clock's edge at the block's pins and include the" \
    "# block's clock insertion at $corner to the register at the mean arrival."]
foreach line [split $text "\n"] {
    if {[regexp {^current_design } $line]} {
        continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{\S+\}\]) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
            $line -> direction value clock_words flags reference ports]} {
        regexp {\{(\S+)\}} $clock_words -> clock
        if {[string match *-clock_fall* $flags]} {
            error "views: no conversion for a falling clock edge: $line"
        }
        set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
        set sides [expr {[llength $sides] ? [string range $sides 1 end] : {min max}}]
        set flags [string trim [regsub -all {\-(min|max|add_delay)\M} $flags ""]]
        foreach side $sides {
            set arrival [reference_arrival $reference $clock $side]
            set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
            lappend lines [string map {"  " " "} "set_${direction}_delay [format %.4f $delay] $clock_words -$side -add_delay $flags $ports"]
            regexp {\{([^\}]+)\}\]$} $ports -> port
            lappend port_delays [list $direction $port $side $delay]
        }
        continue
    }
    # Ask for the memories quietly, because the block's model contains none
    set line [string map {{[get_lib_cells } {[get_lib_cells -quiet }} $line]
    lappend lines $line
}
foreach line $lines {
    if {[regexp {(^|\s)(source|proc|set)\s|\$|get_pins|get_cells|get_nets|-reference_pin} [regsub {^#.*} $line ""]]} {
        error "views: the constraints keep a line that the top cannot read: $line"
    }
}
set file [open $views_dir/$name.sdc w]
puts $file [join $lines "\n"]
close $file
puts "views: wrote $views_dir/$name.sdc, [llength $port_delays] port delays"

# Compare every port delay with the session's own timing: an input's
# arrival at the port, and an output's delay less the insertion that the
# session takes to its reference register
set compared 0
set unmatched 0
set untimed {}
foreach entry $port_delays {
    lassign $entry direction port side delay
    if {$direction eq "input"} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $port] vertices] 0] rise $side]
        set session [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
        set session ""
        if {[llength $ends] && [[lindex $ends 0] is_output_delay]} {
            set end [lindex $ends 0]
            set margin [sta::time_sta_ui [$end margin]]
            set session [expr {($side eq "max" ? $margin : -$margin) - [sta::time_sta_ui [$end target_clk_delay]]}]
        }
    }
    if {$session eq ""} {
        lappend untimed $port
        continue
    }
    incr compared
    set match [expr {abs($session - $delay) < 0.01}]
    if {!$match} {
        incr unmatched
    }
    if {!$match || [regexp {\[0\]$|^[^\[]*$} $port]} {
        puts [format "views: %-6s %-22s %s  written %9.2f ps  session %9.2f ps  %s" $direction $port $side $delay $session \
            [expr {$match ? "same" : "DIFFERENT"}]]
    }
}
puts "views: $compared port delays compared with the session, $unmatched different, [llength $untimed] without a timed path"
if {[llength $untimed]} {
    puts "views: without a timed path: [join [lsort -unique $untimed] {, }]"
}
if {$unmatched || !$compared} {
    error "views: the written port delays differ from the session's"
}

# Record the session's port slacks, to compare with the model at the top
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {[regexp {\[0\]$|^[^\[]*$} $port_name]} {
        puts [format "views: slack %-22s max %10s  min %10s" $port_name \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
}
