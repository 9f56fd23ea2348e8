# Stage report for one mode

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/parasitics.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$project_root/constraints/hoylake_acq_shift.sdc"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract routed stages as sign-off does, with the kit's via resistances
set routed [expr {[lsearch -exact {5_route 6_final 7_eco 8_metal} $stage] >= 0}]
set spef $project_root/build/backend/$stage.spef
if {$routed && (![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$stage.odb])} {
    file mkdir [file dirname $spef]
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

# Read the mode's constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc $func_sdc
} else {
    read_sdc $shift_sdc
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$routed} {
    foreach corner {slow fast} {
        read_parasitics $spef -corner $corner
    }
} elseif {$stage eq "5_grt" && [grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report_file $build_dir/reports/${stage}_$mode.txt
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}
say "$stage, mode $mode, [expr {$routed ? "extracted" : ($stage eq "5_grt" && [grt::have_routes] ? "global-route" : "placement")}] parasitics"

# Slack by clock: setup at the slow corner, hold at both
say ""
say [format "%-9s %-5s %-5s %9s %11s %9s" clock check corner "WNS ps" "TNS ps" failing]
proc clock_slack {clock corner delay} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner]
    if {[llength $paths] == 0} {
        say [format "%-9s %-5s %-5s %9s %11s %9s" $clock $delay $corner - - -]
        return
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr count
    }
    say [format "%-9s %-5s %-5s %9.1f %11.1f %9d" [string map {" " _} $clock] [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
        $worst $total $count]
}
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock $clocks {
    clock_slack $clock slow max
    clock_slack $clock fast min
    clock_slack $clock slow min
}
foreach group {asynchronous {gated clock}} {
    if {![catch {find_timing_paths -path_group $group -path_delay min_max} paths] && [llength $paths]} {
        clock_slack $group slow max
        clock_slack $group fast min
    }
}

# Follow each clock net back to its port, to tell the two trees apart when
# one clock drives both
set tree_ports [dict create]
proc tree_port {net} {
    global tree_ports
    set name [$net getName]
    if {[dict exists $tree_ports $name]} {
        return [dict get $tree_ports $name]
    }
    set port "-"
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq "-"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                        set port [tree_port [$input getNet]]
                    }
                }
            }
        }
    }
    dict set tree_ports $name $port
    return $port
}

# Clock arrivals at the registers' clock pins by tree and corner
say ""
say [format "%-9s %-8s %-5s %7s %7s %7s %7s %7s %9s" clock tree corner "mean" "min" "max" "skew" "slew" registers]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set means [dict create]
dict for {clock pins} $latencies {
    set by_tree [dict create]
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set port [tree_port [$iterm getNet]]
        dict for {corner seconds} $corners {
            dict lappend by_tree "$port $corner" [expr {$seconds * 1e12}]
            dict lappend by_tree "all $corner" [expr {$seconds * 1e12}]
        }
        dict lappend by_tree "$port slew" $pin
    }
    foreach corner {slow fast} {
        set values [dict get $by_tree "all $corner"]
        dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    foreach port {clk_core clk_fab} {
        if {![dict exists $by_tree "$port slow"]} {
            continue
        }
        set slew 0.0
        foreach pin [dict get $by_tree "$port slew"] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        foreach corner {slow fast} {
            set values [dict get $by_tree "$port $corner"]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            say [format "%-9s %-8s %-5s %7.1f %7.1f %7.1f %7.1f %7s %9d" $clock $port $corner $mean $low $high \
                [expr {$high - $low}] [expr {$corner eq "slow" ? [format %.1f $slew] : "-"}] [llength $values]]
        }
    }
}

# Macro clock pins against their clock's mean
say ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set line [format "macro %-40s %-4s" [$inst getName] [[$iterm getMTerm] getName]]
        dict for {clock corners} $arrivals {
            dict for {corner seconds} $corners {
                set offset [expr {$seconds * 1e12 - [dict get $means $clock $corner]}]
                append line [format " %s %s %+.1f ps" $clock $corner $offset]
            }
        }
        say $line
    }
}

# Registers on functional port paths against their clock's mean
if {$mode eq "func"} {
    set inputs [get_ports -quiet {fft_* eq_symbol_* ahb_h* rst_*}]
    set outputs [get_ports -quiet {eq_handover_* ahb_hr* irq}]
    set port_registers [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
        [get_fanin -to $outputs -flat -startpoints_only -only_cells]]
    set worst [dict create]
    foreach cell $port_registers {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin eq ""} {
            continue
        }
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner seconds} $corners {
                set offset [expr {abs($seconds * 1e12 - [dict get $means $clock $corner])}]
                if {![dict exists $worst "$clock $corner"] || $offset > [lindex [dict get $worst "$clock $corner"] 0]} {
                    dict set worst "$clock $corner" [list $offset [get_full_name $cell]]
                }
            }
        }
    }
    dict for {key entry} $worst {
        say [format "port registers %-14s furthest from the mean by %5.1f ps (%s)" $key {*}$entry]
    }
}

# Cells, area, hold buffers and threshold voltages
set cells 0
set area 0.0
set hold_count 0
set hold_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
say ""
say [format "cells %d, area %.1f um2" $cells $area]
say [format "hold buffers %d, %.1f um2, %.2f%% of standard-cell area" $hold_count $hold_area [expr {100 * $hold_area / $area}]]
say [format "SLVT %d cells, %.2f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]

# Routing figures that the route stages wrote
set figures {}
if {$stage ne "4_cts"} {
    lappend figures 5_grt_overflow.txt
}
if {$routed} {
    lappend figures 5_route_drc_count.txt
}
foreach name $figures {
    set path $build_dir/reports/$name
    if {[file exists $path]} {
        set file [open $path]
        say [string trim [read $file]]
        close $file
    }
}

# Worst paths
close $report
set paths_file $build_dir/reports/${stage}_${mode}_paths.txt
file delete $paths_file
foreach clock $clocks {
    report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 3 -fields {fanout cap slew} \
        -format full_clock_expanded >> $paths_file
    report_checks -path_delay min -scenes fast -path_group $clock -group_path_count 3 -fields {fanout cap slew} \
        -format full_clock_expanded >> $paths_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths_file
puts "wrote $report_file and $paths_file"
