# Timing model against the routed block

set project_root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set build_dir [setting FLOW_BUILD $project_root/build/flow]
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set views_dir [setting VIEWS_DIR $build_dir/views]
set model_dir [setting MODEL_DIR $views_dir]
set work_dir [setting CHECKS_DIR $project_root/build/checks/views]
set side $::env(VIEW_SIDE)
set corner $::env(CORNER)
set mode $::env(MODE)
set name ${mode}_$corner
file mkdir $work_dir

# Output load in fF and input transition in ps of this session
set conditions [setting VIEW_CONDITIONS {10 0}]
if {[llength $conditions] != 2} {
    fail "VIEW_CONDITIONS must hold one load and one transition a session, not $conditions"
}
lassign $conditions load transition
set condition ${load}fF_${transition}ps
if {[info commands set_thread_count] ne ""} {
    set_thread_count 4
}

# Interfaces, as the constraints group them, by port base name
set port_groups {
    "core reset"   {rst_core_n}
    "spectrum tap" {fft_valid fft_frame_start fft_data}
    "symbol tap"   {eq_symbol_valid eq_symbol_marker eq_symbol_data}
    handover       {eq_handover_strobe eq_handover_word}
    "fabric reset" {rst_fab_n}
    AHB            {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata}
    interrupt      {irq}
    scan           {scan_en scan_in scan_out}
}

proc fail {message} {
    puts "check_views: FAIL, $message"
    exit 1
}

proc need_file {path} {
    if {![file exists $path]} {
        fail "$path is missing"
    }
    return $path
}

# Worst slack in ps of the paths from each input and to each output:
# {port {direction setup hold}}, with "-" where no path is timed. The
# timer's own port slack is no use here, since it gives an unloaded input
# its arrival as a negative slack.
proc port_slacks {ports} {
    set slacks [dict create]
    foreach port $ports {
        set direction [get_property $port direction]
        set figures [list $direction]
        foreach delay {max min} {
            set paths [find_timing_paths [expr {$direction eq "output" ? "-to" : "-from"}] $port -path_delay $delay -sort_by_slack]
            lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
        }
        dict set slacks [get_full_name $port] $figures
    }
    return $slacks
}

proc write_slacks {path slacks} {
    set file [open $path w]
    dict for {port figures} $slacks {
        puts $file "$port $figures"
    }
    close $file
}

# The mode's model, or the functional model under its name from before the modes
set model $model_dir/hoylake_acq_${mode}_$corner.lib
if {![file exists $model] && $mode eq "func"} {
    set model $model_dir/hoylake_acq_$corner.lib
}
need_file $model

if {$side eq "block"} {
    set odb [need_file [setting VIEWS_ODB $build_dir/7_eco.odb]]
    set spef [need_file $views_dir/hoylake_acq_$corner.spef]
    set sdc [need_file [setting VIEWS_SDC $views_dir/hoylake_acq_$mode.sdc]]
    puts "check_views: block $odb, $spef, $sdc"

    # Read this corner's libraries alone, as the views stage does
    source $platform_dir/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
    read_db $odb
    set block [ord::get_db_block]

    # Read the mode's constraints without set_driving_cell, as the model was
    # written, and with this session's load and transition in place of the
    # constraints' own. The load must be set before the parasitics are read
    # and first timed: a smaller load set later was not seen.
    set file [open $sdc]
    set text [read $file]
    close $file
    set block_sdc $work_dir/${name}_${condition}_block.sdc
    set file [open $block_sdc w]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
            puts $file $line
        }
    }
    puts $file "set_load -pin_load $load \[all_outputs\]"
    puts $file "set_input_transition $transition \[all_inputs\]"
    close $file
    set ::clock_tree_built 1
    read_sdc $block_sdc
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    read_spef $spef
    set_clock_latency -source 0 [all_clocks]
    puts "check_views: block read"

    # Signal ports, clock sources left out
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] ni {POWER GROUND} && $port ni $clock_ports} {
            lappend ports [get_ports $port]
        }
    }

    # Write the one-cell wrapper with the block's ports
    set widths [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set port [$bterm getName]
        set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
        if {[regexp {^(.+)\[(\d+)\]$} $port -> base index]} {
            set high [expr {[dict exists $widths $base] ? max($index, [lindex [dict get $widths $base] 1]) : $index}]
            dict set widths $base [list $direction $high]
        } else {
            dict set widths $port [list $direction -1]
        }
    }
    set file [open $work_dir/hoylake_acq_wrapper.v w]
    puts $file "// One-cell wrapper of the hoylake_acq timing model, written by scripts/check_views.tcl"
    puts $file "module hoylake_acq_wrapper ([join [dict keys $widths] {, }]);"
    set connections {}
    dict for {port entry} $widths {
        lassign $entry direction high
        puts $file [expr {$high < 0 ? "  $direction $port;" : "  $direction \[$high:0\] $port;"}]
        lappend connections ".$port\($port\)"
    }
    puts $file "  hoylake_acq block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file

    # Resolve every port budget against its reference register. OpenSTA takes
    # the reference pin's late clock arrival for -max and its early one for
    # -min, at inputs and outputs alike, and credits no reconvergence, so the
    # plain delays below time the model exactly as the block is timed.
    proc reference_latency {pin min_max} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
        if {$path eq "NULL"} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        return [sta::time_sta_ui [$path arrival]]
    }

    # Time the ports at this load and transition, clock ports included
    sta::worst_slack_cmd max
    set written $work_dir/${name}_${condition}_written.sdc
    write_sdc -no_timestamp $written
    set file [open $written]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set resolved $work_dir/${name}_${condition}_ports.sdc
    set output [open $resolved w]
    puts $output "# Port constraints of the $mode mode at $corner, $load fF and $transition ps, resolved from $sdc by scripts/check_views.tcl"
    set counts [dict create resolved 0 kept 0 dropped 0]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        regexp {^\s*(\S+)} $line -> command
        if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin (\[get_pins \{[^\}]*\}\]) (.*)$} $line \
                -> command value before reference after]} {
            set pin [subst $reference]
            set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
            set sides [expr {[regexp {(^| )-(max|min)( |$)} "$before $after" -> - chosen] ? $chosen : "max min"}]
            foreach min_max $sides {
                set words [string map {" -max" "" " -min" ""} " $before $after"]
                set delay [expr {$value + $sign * [reference_latency $pin $min_max]}]
                puts $output [format "%s %.4f -$min_max%s" $command $delay $words]
            }
            dict incr counts resolved
        } elseif {[string match "*-reference_pin*" $line]} {
            fail "cannot resolve '$line' in $written"
        } elseif {$command in {set_timing_derate set_driving_cell current_design}
                  || [regexp {get_(pins|cells|nets|lib_cells|lib_pins)} $line]} {
            # Leave out derates and inner objects. The model was written with the
            # derates set, and a derate on the model cell would count them twice.
            puts "check_views: dropped from the port constraints: [string range $line 0 150]"
            dict incr counts dropped
        } else {
            puts $output $line
            dict incr counts kept
        }
    }
    close $output
    puts "check_views: $resolved, [dict get $counts resolved] budgets resolved, [dict get $counts kept] lines kept,\
        [dict get $counts dropped] dropped"
    if {[dict get $counts resolved] == 0} {
        fail "no port budget with a reference pin in $written"
    }

    puts "check_views: timing [llength $ports] ports at $load fF and $transition ps"
    write_slacks $work_dir/${name}_${condition}_block.txt [port_slacks $ports]
    puts "check_views: block slacks of [llength $ports] ports in $work_dir/${name}_${condition}_block.txt"
    exit 0
}

# Model side: link the model in the wrapper and time it with the resolved budgets
puts "check_views: model $model at $load fF and $transition ps"
set resolved [need_file $work_dir/${name}_${condition}_ports.sdc]
set block_slacks [need_file $work_dir/${name}_${condition}_block.txt]
read_liberty $model
read_verilog [need_file $work_dir/hoylake_acq_wrapper.v]
link_design hoylake_acq_wrapper

# Match the model's pins with the block's ports, supplies aside
set ports [get_ports *]
set missing {}
foreach port $ports {
    if {[get_pins -quiet block/[get_full_name $port]] eq ""} {
        lappend missing [get_full_name $port]
    }
}
set extra {}
foreach pin [get_pins block/*] {
    set port [get_property $pin lib_pin_name]
    if {$port ni {VDD VSS} && [get_ports -quiet $port] eq ""} {
        lappend extra $port
    }
}
if {[llength $missing] || [llength $extra]} {
    fail "the model lacks ports [lrange $missing 0 9] and has extra pins [lrange $extra 0 9]"
}

read_sdc $resolved
set_load -pin_load $load [all_outputs]
set_input_transition $transition [all_inputs]
sta::set_analysis_type_cmd on_chip_variation
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set signal_ports {}
foreach port $ports {
    if {[get_full_name $port] ni $clock_ports} {
        lappend signal_ports $port
    }
}
set model_slacks [port_slacks $signal_ports]
write_slacks $work_dir/${name}_${condition}_model.txt $model_slacks

# Read the block's figures
set block [dict create]
set file [open $block_slacks]
while {[gets $file line] >= 0} {
    if {[llength $line] != 4} {
        fail "cannot read '$line' in $block_slacks"
    }
    dict set block [lindex $line 0] [lrange $line 1 end]
}
close $file
if {[lsort [dict keys $block]] ne [lsort [dict keys $model_slacks]]} {
    fail "the block and the model time different ports"
}

# Worst slack of a group's ports, "-" when none is timed
proc worst {slacks ports index} {
    set values {}
    foreach port $ports {
        set value [lindex [dict get $slacks $port] $index]
        if {$value ne "-"} {
            lappend values $value
        }
    }
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}
}
proc figure {value} {
    expr {$value eq "-" ? "-" : [format %.1f $value]}
}

# Hold the model to 3 ps of the block. Timed without derates at SS, the
# model's input groups matched the block to 0.1 ps and its output setup to
# 1.5 ps, and the block keeps 5 ps of hold that a model error must not use up.
set bound [setting VIEW_BOUND_PS 3.0]

# Compare group by group, and note each group's largest port difference
set members [dict create]
dict for {port figures} $block {
    set base [regsub {\[\d+\]$} $port ""]
    set found ""
    dict for {group bases} $port_groups {
        if {$base in $bases} {
            set found $group
        }
    }
    if {$found eq ""} {
        fail "port $port belongs to no interface group"
    }
    dict lappend members $found $port
}
puts ""
puts "check_views: $mode at $corner, $load fF and $transition ps, slack in ps, model minus block, bound $bound ps"
puts [format "%-6s %-13s %6s %9s %9s %7s   %9s %9s %7s   %s" "" group ports "setup" "" "" "hold" "" "" "largest port difference"]
puts [format "%-6s %-13s %6s %9s %9s %7s   %9s %9s %7s" "" "" "" block model diff block model diff]
set failures 0
set compared 0
dict for {group bases} $port_groups {
    if {![dict exists $members $group]} {
        continue
    }
    set group_ports [dict get $members $group]
    set line ""
    set passed 1
    set timed 0
    foreach index {1 2} {
        set block_worst [worst $block $group_ports $index]
        set model_worst [worst $model_slacks $group_ports $index]
        if {$block_worst eq "-" && $model_worst eq "-"} {
            set difference "-"
        } elseif {$block_worst eq "-" || $model_worst eq "-"} {
            set difference "one side"
            set passed 0
            incr timed
        } else {
            set difference [format %+.1f [expr {$model_worst - $block_worst}]]
            set passed [expr {$passed && abs($model_worst - $block_worst) <= $bound}]
            incr compared
            incr timed
        }
        append line [format " %9s %9s %7s  " [figure $block_worst] [figure $model_worst] $difference]
    }
    set largest 0.0
    set largest_port ""
    foreach port $group_ports {
        foreach index {1 2} {
            set block_value [lindex [dict get $block $port] $index]
            set model_value [lindex [dict get $model_slacks $port] $index]
            if {$block_value ne "-" && $model_value ne "-" && abs($model_value - $block_value) > abs($largest)} {
                set largest [expr {$model_value - $block_value}]
                set largest_port "$port [expr {$index == 1 ? "setup" : "hold"}]"
            }
        }
    }
    if {!$passed} {
        incr failures
    }
    set verdict [expr {!$timed ? "NONE" : $passed ? "PASS" : "FAIL"}]
    puts [format "%-6s %-13s %6d%s %s" $verdict $group [llength $group_ports] $line \
        [expr {$largest_port eq "" ? "-" : [format "%+.1f %s" $largest $largest_port]}]]
}
puts ""
if {$compared == 0} {
    fail "no group was timed on both sides"
}
if {$failures} {
    fail "$failures groups of the $mode model at $corner, $load fF and $transition ps, lie outside $bound ps of the block"
}
puts "check_views: PASS, every timed group of the $mode model at $corner, $load fF and $transition ps, lies within $bound ps of the block"
exit 0
