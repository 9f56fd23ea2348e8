# Implementation target check

source [file join [file dirname [file normalize [info script]]] check_common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow parasitics.tcl]

set target_odb [setting TARGET_ODB $build_dir/6_final.odb]
set floorplan_odb [setting FLOORPLAN_ODB $build_dir/2_macros.odb]
set work_dir [setting CHECKS_DIR $project_root/build/checks/targets]
set process [setting CORNER SS]
set judged [expr {$process eq "SS"}]
puts "check_targets: $target_odb at $process"

# Read one corner's views. A session with one corner loaded gives that
# corner's arrivals, where several would give the worst of them.
set liberty_reads {}
define_corners $process
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
}
foreach name $macro_names {
    read_liberty $platform_dir/lib/NLDM/$name.lib
}
open_placed $target_odb
set block [ord::get_db_block]

# Judge at SS only, and note the figures at the other corners
proc judge {item passed text} {
    if {$::judged} {
        report $item $passed $text
    } else {
        incr ::checked
        puts [format "NOTE %-12s %s" $item "$text at $::process"]
    }
}

# Functional constraints, propagated clocks and parasitics
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set spef [setting SPEF_FILE ""]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    puts "check_targets: parasitics from $spef"
    read_parasitics $spef
} elseif {$routed} {
    # Extract with the kit's via resistances, as sign-off does, and read the
    # result back: the timer sees no wire until the SPEF is read
    puts "check_targets: parasitics extracted from the routed wires"
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file mkdir $work_dir
    write_spef $work_dir/extracted_$process.spef
    read_parasitics $work_dir/extracted_$process.spef
} else {
    # Estimate clock wires on M5, as the flow's clock tree and routing stages do
    puts "check_targets: parasitics estimated from placement, since nothing is routed"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Clock trees: a leaf net with more sinks than any tree buffer drives means no tree yet
set largest 0
set largest_net ""
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
    if {[string match spare_*_tie [get_full_name $net]]} {
        continue
    }
    set sinks [[sta::sta_to_db_net $net] getITermCount]
    if {$sinks > $largest} {
        set largest $sinks
        set largest_net [get_full_name $net]
    }
}
set tree_built [expr {$largest <= 100}]
puts "check_targets: largest clock leaf net $largest_net, $largest pins"

# Clock latency of every register, as the constraints' port budgets count it:
# {count min mean max latest_pin}. The macros' clock pins are left out, since
# the tree clocks them early on purpose.
proc clock_arrivals {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $pins] == 0} {
        error "no registers on $clock"
    }
    set arrivals {}
    set latest ""
    dict for {pin corners} $pins {
        set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        lappend arrivals $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean $latest $latest_pin]
}

# Insertion, skew and match of the two trees
set arrivals [dict create]
foreach clock {CLK_CORE CLK_FAB} {
    check "$clock" {
        dict set arrivals $clock [clock_arrivals $clock]
        lassign [dict get $arrivals $clock] count earliest mean latest latest_pin
        puts [format "    %-8s %5d registers, latency %.1f to %.1f ps (%s), mean %.1f ps" $clock $count $earliest \
            $latest $latest_pin $mean]
    }
}
check insertion {
    if {!$tree_built} {
        error "no clock tree yet ($largest_net drives $largest clock pins)"
    }
    set latest [lindex [dict get $arrivals CLK_CORE] 3]
    judge insertion [expr {$latest <= 350}] [format "CLK_CORE %.1f ps at the latest register (350 ps)" $latest]
}
foreach clock {CLK_CORE CLK_FAB} {
    check skew {
        if {!$tree_built} {
            error "$clock has no clock tree yet ($largest_net drives $largest clock pins)"
        }
        lassign [dict get $arrivals $clock] count earliest mean latest
        judge skew [expr {$latest - $earliest <= 80}] [format "%s %.1f ps from the earliest to the latest register (80 ps)" \
            $clock [expr {$latest - $earliest}]]
    }
}
check match {
    if {!$tree_built} {
        error "no clock tree yet ($largest_net drives $largest clock pins)"
    }
    set difference [expr {[lindex [dict get $arrivals CLK_CORE] 2] - [lindex [dict get $arrivals CLK_FAB] 2]}]
    judge match [expr {abs($difference) <= 20}] [format "mean CLK_CORE arrival minus mean CLK_FAB arrival %.1f ps (20 ps)" \
        $difference]
}

# Hold buffers and threshold flavours of the standard cells. Hold repair
# names each buffer that it inserts hold<N>. One netlist serves every corner
# and mode, so the share is the same in each.
set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set delay_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match HB* $name]} {
        incr delay_cells
    }
}
check hold {
    if {$cells == 0} {
        error "no standard cells"
    }
    set share [expr {100 * $hold_area / $cell_area}]
    judge hold [expr {$share < 8.0}] [format \
        "%d hold buffers (instances named hold<N>), %.1f of %.1f um2, %.2f%% of cell area in every corner and mode (under 8%%), %d HB delay cells" \
        $hold_buffers $hold_area $cell_area $share $delay_cells]
}
check slvt {
    set share [expr {100.0 * $slvt / $cells}]
    judge slvt [expr {$share <= 28.0}] [format "%d of %d cells, %.1f%% (28%%)" $slvt $cells $share]
}

# Scan chain balance
check scan {
    lassign [trace_chains $work_dir/scan_chains.txt] problems lengths lockups
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    judge scan [expr {$problems eq "" && $spread <= 5.0}] [format \
        "%d chains of %d to %d flops, spread %.1f%% (5%%)%s" [llength $lengths] $shortest $longest $spread \
        [expr {$problems eq "" ? "" : ", $problems"}]]
}

# Utilization at the floorplan, and array region density
check utilization {
    lassign [floorplan_utilization $floorplan_odb] percent
    judge utilization [expr {abs($percent - 53.0) <= 1.0}] [format "%.2f%% at the floorplan (53%% within 1 point)" $percent]
}
check density {
    foreach region [region_density] {
        lassign $region name area region_cells percent
        judge density [expr {$percent <= 65.0}] [format "%s region %.1f%% (65%%)" $name $percent]
    }
}

finish check_targets
