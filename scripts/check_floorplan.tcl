# Floorplan and scan check

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set placed_odb [setting PLACED_ODB $build_dir/3_place.odb]
set floorplan_odb [setting FLOORPLAN_ODB $build_dir/2_macros.odb]
set pin_order [setting PIN_ORDER $flow_dir/pin_order.txt]
set work_dir [setting CHECKS_DIR $project_root/build/checks/floorplan]

# Read the placed database
puts "check_floorplan: placed database $placed_odb"
open_placed $placed_odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Core and die aspect
check aspect {
    set core_aspect [expr {double([$core dx]) / [$core dy]}]
    set die_aspect [expr {double([$die dx]) / [$die dy]}]
    set passed [expr {abs($core_aspect / 1.3 - 1) <= 0.01 && abs($die_aspect / 1.3 - 1) <= 0.01}]
    report aspect $passed [format "core %.3f x %.3f um is %.4f, die %.3f x %.3f um is %.4f (1.3 within 1%%)" \
        [um [$core dx]] [um [$core dy]] $core_aspect [um [$die dx]] [um [$die dy]] $die_aspect]
}

# Utilization at the floorplan
check utilization {
    puts "check_floorplan: floorplan database $floorplan_odb"
    lassign [floorplan_utilization $floorplan_odb] percent cells taps macros area
    report utilization [expr {abs($percent - 53.0) <= 1.0}] [format \
        "%.2f%% (cells %.1f and macros %.1f um2 over %.1f um2 of core, taps %.1f um2 aside, 53%% within 1 point)" \
        $percent $cells $macros $area $taps]
}

# Macros by path, and their boxes in microns
set pairs {
    spectrum {spectrum/store/copy_a_x_macro/macro spectrum/store/copy_a_y_macro/macro}
             {spectrum/store/copy_b_x_macro/macro spectrum/store/copy_b_y_macro/macro}
    accumulator {spectrum/accumulators/accumulator_0/macro} {spectrum/accumulators/accumulator_1/macro}
    pilot {pilot/store_x/macro} {pilot/store_y/macro}
}
set template_macro pilot/templates/macro
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set macros [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts "check_floorplan: [dict size $macros] macros"

# Nearest macro or core edge that a macro faces in one direction: {gap name}
proc facing {name direction} {
    global macros core_box
    lassign [dict get $macros $name] x0 y0 x1 y1
    lassign $core_box core_x0 core_y0 core_x1 core_y1
    set gap [dict get [dict create west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
        south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]] $direction]
    set nearest "core edge"
    dict for {other box} $macros {
        if {$other eq $name} {
            continue
        }
        lassign $box ox0 oy0 ox1 oy1
        set rows_overlap [expr {$oy0 < $y1 && $oy1 > $y0}]
        set columns_overlap [expr {$ox0 < $x1 && $ox1 > $x0}]
        switch $direction {
            west { set distance [expr {$rows_overlap && $ox1 <= $x0 ? $x0 - $ox1 : ""}] }
            east { set distance [expr {$rows_overlap && $ox0 >= $x1 ? $ox0 - $x1 : ""}] }
            south { set distance [expr {$columns_overlap && $oy1 <= $y0 ? $y0 - $oy1 : ""}] }
            north { set distance [expr {$columns_overlap && $oy0 >= $y1 ? $oy0 - $y1 : ""}] }
        }
        if {$distance ne "" && $distance < $gap} {
            set gap $distance
            set nearest $other
        }
    }
    return [list [expr {round($gap * 1000) / 1000.0}] $nearest]
}

# The flow's tap cell halo around every macro
proc flow_halo {} {
    global flow_dir
    set text [read [set file [open $flow_dir/macros.tcl]]]
    close $file
    # The y halo is a number or half the copy gap
    if {[regexp -- {-halo_width_x\s+([0-9.]+)\s+-halo_width_y\s+([0-9.]+)} $text -> halo_x halo_y]} {
        return [list $halo_x $halo_y]
    }
    if {[regexp -- {-halo_width_x\s+([0-9.]+)\s+-halo_width_y\s+\[expr \{\$copy_gap / 2\}\]} $text -> halo_x] &&
        [regexp -- {\nset copy_gap ([0-9.]+)\n} $text -> copy_gap]} {
        return [list $halo_x [expr {$copy_gap / 2}]]
    }
    error "no tapcell halo in $flow_dir/macros.tcl"

}

# Keep-outs: every facing gap is 0, a pin-access gap that the halo closes to
# rows, or at least 15 um
check keep-out {
    lassign [flow_halo] halo_x halo_y
    set narrow {}
    set smallest ""
    set closed 0
    dict for {name box} $macros {
        foreach direction {west east south north} {
            lassign [facing $name $direction] gap nearest
            if {$gap > 0 && ($smallest eq "" || $gap < $smallest)} {
                set smallest $gap
            }
            set halo [expr {$direction in {west east} ? $halo_x : $halo_y}]
            if {$gap > 0 && $nearest ne "core edge" && $gap <= 2 * $halo + 0.0005} {
                incr closed
            } elseif {$gap > 0 && $gap < 15.0} {
                lappend narrow "$name $direction $gap um to $nearest"
            }
        }
    }
    report keep-out [expr {[llength $narrow] == 0}] \
        "[llength $narrow] gaps between 0 and 15 um that rows can reach, smallest open gap $smallest um,\
         $closed macro sides on a gap that the halo closes"
    foreach line $narrow {
        puts "    $line"
    }
}

# Pin clearance: every macro pin stands at least 1 um from any other macro,
# so that its wire can leave without crossing the other's obstruction
check pin-clearance {
    set close {}
    set pins 0
    set nearest_gap ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set rect [$iterm getBBox]
            incr pins
            dict for {other box} $macros {
                if {$other eq [$inst getName]} {
                    continue
                }
                lassign $box x0 y0 x1 y1
                set dx [expr {max(0.0, max($x0 - [um [$rect xMax]], [um [$rect xMin]] - $x1))}]
                set dy [expr {max(0.0, max($y0 - [um [$rect yMax]], [um [$rect yMin]] - $y1))}]
                set gap [expr {hypot($dx, $dy)}]
                if {$nearest_gap eq "" || $gap < $nearest_gap} {
                    set nearest_gap $gap
                }
                if {$gap < 1.0} {
                    lappend close [format "%s/%s %.3f um from %s" [$inst getName] [[$iterm getMTerm] getName] \
                        $gap $other]
                }
            }
        }
    }
    report pin-clearance [expr {$pins > 0 && [llength $close] == 0}] [format \
        "%d of %d macro pins within 1 um of another macro, nearest %.3f um" [llength $close] $pins $nearest_gap]
    foreach line [lrange $close 0 4] {
        puts "    $line"
    }
}

# Halo: the flow's tap cell halo keeps rows off every macro
check halo {
    lassign [flow_halo] halo_x halo_y
    set crossed {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict for {name macro} $macros {
            lassign $macro x0 y0 x1 y1
            if {[um [$box xMin]] < $x1 + $halo_x - 0.0005 && [um [$box xMax]] > $x0 - $halo_x + 0.0005 &&
                [um [$box yMin]] < $y1 + $halo_y - 0.0005 && [um [$box yMax]] > $y0 - $halo_y + 0.0005} {
                lappend crossed "[$row getName] reaches into the halo of $name"
            }
        }
    }
    set inst_halos 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
            incr inst_halos
        }
    }
    report halo [expr {[llength $crossed] == 0}] [format \
        "%d rows within the flow's %.2f x %.2f um halo, %d placement blockages, %d macros with an instance halo" \
        [llength $crossed] $halo_x $halo_y [llength [$block getBlockages]] $inst_halos]
    foreach line [lrange $crossed 0 4] {
        puts "    $line"
    }
}

# Orientation: R0 or MY, pin edge on a channel
check orientation {
    set wrong {}
    dict for {name box} $macros {
        set inst [$block findInst $name]
        set orient [$inst getOrient]
        set side [pin_side $inst]
        lassign [facing $name $side] gap nearest
        if {$orient ni {R0 MY}} {
            lappend wrong "$name is $orient"
        } elseif {$side ne [dict get {R0 west MY east} $orient]} {
            lappend wrong "$name is $orient with pins $side"
        }
        if {$gap < 15.0} {
            lappend wrong "$name pins face $nearest at $gap um"
        }
        puts [format "    %-42s %-3s pins %-4s face %s at %.3f um" $name $orient $side $nearest $gap]
    }
    report orientation [expr {[llength $wrong] == 0}] "[llength $wrong] macros turned or with pins off a channel"
    foreach line $wrong {
        puts "    $line"
    }
}

# Pairs: face to face, west to east, template under the accumulator pair
check pairs {
    set wrong {}
    set previous_east ""
    foreach {pair west east} $pairs {
        foreach name [concat $west $east] {
            if {![dict exists $macros $name]} {
                error "no macro $name"
            }
        }
        set west_edge [tcl::mathfunc::max {*}[lmap name $west {lindex [dict get $macros $name] 2}]]
        set east_edge [tcl::mathfunc::min {*}[lmap name $east {lindex [dict get $macros $name] 0}]]
        foreach name $west {
            if {[pin_side [$block findInst $name]] ne "east" || [lindex [facing $name east] 1] ni $east} {
                lappend wrong "$pair: $name does not face the east column"
            }
        }
        foreach name $east {
            if {[pin_side [$block findInst $name]] ne "west" || [lindex [facing $name west] 1] ni $west} {
                lappend wrong "$pair: $name does not face the west column"
            }
        }
        set pair_west [tcl::mathfunc::min {*}[lmap name $west {lindex [dict get $macros $name] 0}]]
        if {$previous_east ne "" && $pair_west < $previous_east} {
            lappend wrong "$pair pair starts west of the pair before it"
        }
        set previous_east [tcl::mathfunc::max {*}[lmap name $east {lindex [dict get $macros $name] 2}]]
        puts [format "    %-12s channel %.3f um, from %.3f to %.3f um" $pair [expr {$east_edge - $west_edge}] \
            $pair_west $previous_east]
    }
    if {![dict exists $macros $template_macro]} {
        error "no macro $template_macro"
    }
    lassign [dict get $macros $template_macro] x0 y0 x1 y1
    lassign [dict get $macros spectrum/accumulators/accumulator_0/macro] accumulator_west accumulator_bottom
    set accumulator_east [lindex [dict get $macros spectrum/accumulators/accumulator_1/macro] 2]
    if {$x0 < $accumulator_west || $x1 > $accumulator_east || $y1 > $accumulator_bottom} {
        lappend wrong "the template ($x0 $y0 $x1 $y1) is not under the accumulator pair"
    }
    if {[dict size $macros] != 9} {
        lappend wrong "[dict size $macros] macros, not 9"
    }
    report pairs [expr {[llength $wrong] == 0}] "spectrum, accumulator and pilot pairs, template under the accumulators"
    foreach line $wrong {
        puts "    $line"
    }
}

# Pin sides and order from the pin order file
check pins {
    set file [open $pin_order]
    set listed {}
    set edge ""
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^\[(\w+) (\w+)\]$} $line -> edge part]} {
            continue
        }
        lappend listed $line $edge
    }
    close $file
    set wrong {}
    set last_x [dict create north "" south ""]
    set last_name [dict create]
    foreach {name edge} $listed {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend wrong "$name is listed but is no port"
            continue
        }
        set box [$bterm getBBox]
        set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "elsewhere"}]
        if {$side ne $edge} {
            lappend wrong "$name is $side, not $edge"
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[dict get $last_x $edge] ne "" && $x <= [dict get $last_x $edge]} {
            lappend wrong "$name is not east of [dict get $last_name $edge]"
        }
        dict set last_x $edge $x
        dict set last_name $edge $name
    }
    set unlisted {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
            lappend unlisted [$bterm getName]
        }
    }
    foreach name $unlisted {
        lappend wrong "$name is not in the pin order"
    }
    report pins [expr {[llength $wrong] == 0}] \
        "[expr {[llength $listed] / 2}] ports listed, [llength $wrong] off their edge, out of order or unlisted"
    foreach line [lrange $wrong 0 9] {
        puts "    $line"
    }
}

# Routing layers: the flow's signal layers end at M7, in its scripts and in the database
check routing {
    set settings {}
    foreach script [glob -nocomplain $flow_dir/*.tcl] {
        set file [open $script]
        foreach {-> bottom top} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+(\w+)-(\w+)} [read $file]] {
            lappend settings "$bottom-$top in [file tail $script]"
        }
        close $file
    }
    set tops [lsort -unique [lmap setting $settings {lindex [split [lindex $setting 0] -] 1}]]
    set level [$block getMaxRoutingLayer]
    set layer [expr {$level > 0 ? [[[ord::get_db_tech] findRoutingLayer $level] getName] : "unset"}]
    set passed [expr {$tops eq "M7" && ($level <= 0 || $level == 7)}]
    report routing $passed "the flow sets signal layers [expr {[llength $settings] ? [join $settings {, }] : {nowhere}}],\
the database's signal ceiling is $layer (M7)"
}
check layers {
    set high {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        incr wired
        set layer [top_wire_layer [$net getWire]]
        if {[$layer getRoutingLevel] > 7} {
            lappend high "net [$net getName] on [$layer getName]"
        }
    }
    report layers [expr {[llength $high] == 0}] "[llength $high] signal pins or wires above M7 ($wired nets wired)"
    foreach line [lrange $high 0 4] {
        puts "    $line"
    }
}

# Scan chains, traced by the flow's own report
check scan {
    lassign [trace_chains $work_dir/scan_chains.txt] problems lengths lockups
    set count [llength $lengths]
    set longest [expr {$count ? [tcl::mathfunc::max {*}$lengths] : 0}]
    set shortest [expr {$count ? [tcl::mathfunc::min {*}$lengths] : 0}]
    set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    set passed [expr {$problems eq "" && $count == 32 && $spread <= 5.0}]
    report scan $passed [format "%d chains of %d to %d flops (spread %.1f%%, 5%% allowed), %d lockup latches" \
        $count $shortest $longest $spread $lockups]
    foreach line [split $problems \n] {
        puts "    $line"
    }
}

# Array region density
check density {
    set regions [lmap region [region_density] {
        expr {[dict exists $array_paths [lindex $region 0]] ? $region : [continue]}
    }]
    if {[llength $regions] != [dict size $array_paths]} {
        error "[llength $regions] array regions found, the flow makes [dict size $array_paths]"
    }
    set dense 0
    foreach region $regions {
        lassign $region name area cell_area percent
        puts [format "    %-12s %7.1f um2 of cells in %7.1f um2, %.1f%%" $name $cell_area $area $percent]
        if {$percent > 100 * $array_density} {
            incr dense
        }
    }
    report density [expr {$dense == 0}] "$dense of [llength $regions] array regions over 65%"
}

finish check_floorplan
