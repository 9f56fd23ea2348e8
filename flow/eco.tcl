# Timing ECO on the routed block

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/parasitics.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$project_root/constraints/hoylake_acq_shift.sdc"}]
set source_stage [dict get {func 6_final shift 7_eco_func} $mode]
set target_stage [dict get {func 7_eco_func shift 7_eco} $mode]
set scratch $project_root/build/backend
file mkdir $scratch

# Write the ECO's DEF, netlist and GDS from its saved database, in a session
# of its own (run from the shift pass below)
if {[info exists ::env(ECO_WRITE)]} {
    read_db $build_dir/7_eco.odb
    write_def $build_dir/7_eco.def
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $build_dir/7_eco.v
    set cell_gds {}
    foreach vt {L R SL} {
        lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
    }
    set ::env(GDS_ALLOW_EMPTY) {fake.*}
    exec klayout -zz -rd design_name=hoylake_acq -rd in_def=$build_dir/7_eco.def -rd in_files=[join $cell_gds] \
        -rd seal_file= -rd out_file=$build_dir/7_eco.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
        -r $platform_dir/../../util/def2stream.py >@ stdout 2>@ stderr
    puts "wrote $build_dir/7_eco.def, 7_eco.v and 7_eco.gds"
    exit
}

# Count the rounds. A round after the first also takes the wires off the
# nets of the pins that stopped the router before.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
set blocked_file $scratch/${target_stage}_blocked_pins.txt
if {$round == 0} {
    file delete $blocked_file
}

# Read the routed block and the mode's constraints on the built tree
set ::clock_tree_built 1
read_db $build_dir/$source_stage.odb
set block [ord::get_db_block]
if {$mode eq "func"} {
    read_constraints
} else {
    read_sdc $shift_sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Extract a copy of the block in a session of its own, and read the result
# at both corners. Extraction re-encodes the wires of the database it runs
# in, and a GDS streamed from such a database lost ten M2 shapes at R02.
proc extract {name} {
    global flow_dir scratch
    write_db $scratch/$name.odb
    exec env EXTRACT_ODB=$scratch/$name.odb EXTRACT_SPEF=$scratch/$name.spef \
        openroad -no_init -exit -threads 4 $flow_dir/extract.tcl >@ stdout 2>@ stderr
    file delete $scratch/$name.odb
    foreach corner {slow fast} {
        read_parasitics $scratch/$name.spef -corner $corner
    }
}
proc misses {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "setup WNS %s ps, hold WNS %s ps, %d slew and %d capacitance violations" \
        [sta::format_time $setup 1] [sta::format_time $hold 1] $slews $caps]
    return [list [expr {$setup < 0}] [expr {$hold < $::hold_floor}] [expr {$slews + $caps > 0}]]
}
# Repair hold below 5 ps at either extracted corner. The SRAM paths rest on
# typical-only views, so the block keeps 5 ps of hold at every corner.
set hold_floor 5e-12
extract ${target_stage}_before
puts -nonewline "eco $mode before: "
lassign [misses] setup_miss hold_miss electrical_miss
if {$mode eq "shift"} {
    set setup_miss 0
}

# Match the two trees' mean insertion on the extracted clock. The clock tree
# stage matches them with placement parasitics, and extraction took CLK_CORE
# 27 ps further down than CLK_FAB's chain of root stages at R02. The chain's
# stages are swapped from LVT to SLVT, one at a time, until the means stand
# within 10 ps. A swap keeps the footprint and the pins, so no
# wire changes.
proc mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [expr {[dict get $means slow] * 1e12}]
}
if {$mode eq "func"} {
    set chain {}
    foreach inst [$block getInsts] {
        if {[string match clock_match_clk_fab_* [$inst getName]] && [string match *_L [[$inst getMaster] getName]]} {
            lappend chain $inst
        }
    }
    set gap [expr {[mean_arrival CLK_FAB] - [mean_arrival CLK_CORE]}]
    puts [format "eco func: CLK_FAB mean insertion %.1f ps after CLK_CORE, %d LVT match stages" $gap [llength $chain]]
    foreach inst $chain {
        if {$gap <= 10.0} {
            break
        }
        set master [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
        set gap [expr {[mean_arrival CLK_FAB] - [mean_arrival CLK_CORE]}]
        puts [format "eco func: %s swapped to SLVT, CLK_FAB now %.1f ps after CLK_CORE" [$inst getName] $gap]
    }
    puts -nonewline "eco func after the match: "
    lassign [misses] setup_miss hold_miss electrical_miss
}

# Record every cell's master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set kept_unrouted 0
if {$setup_miss || $hold_miss || $electrical_miss} {
    # Keep the block as it stands, in case the router can't finish the repair
    write_db $scratch/${target_stage}_unrepaired.odb
    remove_fillers
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental

    # Repair what is missed, hold last and with the delay cells freed
    if {$electrical_miss} {
        repair_design
    }
    if {$setup_miss} {
        repair_timing -setup -repair_tns 100 -max_passes 4
    }
    if {$hold_miss} {
        unset_dont_use $hold_cells
        if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2} message]} {
            puts "hold repair stopped early: $message"
        }
        set_dont_use $hold_cells
    }

    # Legalize only the new and changed cells
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {![$inst isFixed]} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    puts "eco $mode: [llength $changed] new or changed cells"
    join_regions
    pad_spares
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Take the wires off every net of a new, resized or moved cell, and route them again
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }

    # Take the wires off the nets of the pins that stopped an earlier round's
    # router too, and off every signal net of a cell whose pin stopped it twice
    if {[file exists $blocked_file]} {
        set file [open $blocked_file]
        set blocked [split [string trim [read $file]] \n]
        close $file
        set extra 0
        foreach pin [lsort -unique $blocked] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ {}} $pin]]
            }
            if {$iterm eq "NULL"} {
                error "eco $mode: round $round: no pin $pin in the block"
            }
            set iterms [list $iterm]
            if {[llength [lsearch -all -exact $blocked $pin]] > 1} {
                set iterms [[$iterm getInst] getITerms]
            }
            foreach iterm $iterms {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![string match clknet_* [$net getName]]
                        && ![dict exists $nets [$net getName]]} {
                    dict set nets [$net getName] $net
                    incr extra
                }
            }
        }
        puts "eco $mode: round $round: $extra more nets, on the pins that stopped the router before: [join [lsort -unique $blocked] {, }]"
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco $mode: [dict size $nets] nets to route again"
    global_route -end_incremental

    # Route at 8 threads; the whole die is walked in every iteration. When the
    # router stops on a pin without access point (DRT-1231 at R05, on a kept
    # register beside a new hold buffer), write the pins out and end with
    # code 3, and the stage runs the mode again in a fresh session, at most
    # three more rounds. A second detailed_route in the same session started
    # from the stopped router's state and left 20,470 violations after its
    # first pass. The error reaches catch without the pin, so the pins are
    # read from the teed log.
    set_thread_count 8
    set route [list detailed_route -output_drc $build_dir/reports/${target_stage}_drc.rpt -verbose 1]
    set stopped [catch {tee -variable route_log $route} message]
    if {$stopped} {
        set pins {}
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
            lappend pins $pin
        }
        set pins [lsort -unique $pins]
        set counts [regexp -all -inline {with (\d+) violations} $route_log]
        puts "eco $mode: round $round: the router stopped ($message) with [lindex $counts end] violations,\
            on pins without access point: [join $pins {, }]"
        if {[string match *DRT-1231* $message] && [llength $pins] > 0 && $round < 3} {
            set file [open $blocked_file a]
            puts $file [join $pins \n]
            close $file
            puts "eco $mode: round $round: ROUTING AGAIN in a fresh session, round [expr {$round + 1}]"
            exit 3
        }
    } else {
        puts "eco $mode: round $round: the router finished with [drt::detailed_route_num_drvs] violations"
    }
    if {$stopped} {
        puts "eco $mode: the router stopped: $message"
        write_db $scratch/${target_stage}_routed.odb
        file copy -force $scratch/${target_stage}_unrepaired.odb $build_dir/$target_stage.odb
        puts "eco $mode: KEPT THE UNREPAIRED BLOCK, the router stopped"
        set kept_unrouted 1
    }
    set_thread_count 4
}
if {!$kept_unrouted && ($setup_miss || $hold_miss || $electrical_miss)} {
    set violations [drt::detailed_route_num_drvs]
    puts "eco $mode: $violations router violations"
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose

    extract ${target_stage}_after
    puts -nonewline "eco $mode after: "
    misses

    # Keep the unrepaired block if the router left violations
    if {$violations > 0} {
        set kept_unrouted 1
        write_db $scratch/${target_stage}_routed.odb
        file copy -force $scratch/${target_stage}_unrepaired.odb $build_dir/$target_stage.odb
        puts "eco $mode: KEPT THE UNREPAIRED BLOCK, the router left $violations violations\
            ($build_dir/reports/${target_stage}_drc.rpt, repaired block in $scratch/${target_stage}_routed.odb)"
    }
} elseif {!($setup_miss || $hold_miss || $electrical_miss)} {
    puts "eco $mode: nothing to repair"
}
if {!$kept_unrouted} {
    write_stage $target_stage
}

# Write the ECO's DEF, netlist and GDS once both modes are done
if {$mode eq "shift"} {
    exec env ECO_WRITE=1 openroad -no_init -exit -threads 4 [info script] >@ stdout 2>@ stderr
}
