# Stage checks before routing

# Stop on a constraint that matches nothing, an illegal macro or an
# unconnected supply pin. Each is a fault of the flow's inputs, and routing on
# top of it wastes the run. Unconstrained endpoints are judged by the early
# sign-off run on the same database.
proc check_stage {sdc_files} {
    set faults 0

    # re-read the constraints and catch names that match nothing
    foreach sdc $sdc_files {
        # Read at the global level: inside a procedure the reader drops its
        # warnings about names that match nothing.
        set ::stage_sdc_messages ""
        uplevel #0 [list with_output_to_variable ::stage_sdc_messages [list read_sdc $sdc]]
        puts -nonewline $::stage_sdc_messages
        foreach line [split $::stage_sdc_messages "\n"] {
            if {[regexp {not found|matches no|matched no|no objects} $line]} {
                puts "check_stage: FAIL $sdc: $line"
                incr faults
            }
        }
    }

    # check every macro: placed and fixed, inside the core, on the grid, apart
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check_stage: FAIL macro $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check_stage: FAIL macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "check_stage: FAIL macro $name is off the manufacturing grid"
            incr faults
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "check_stage: FAIL macro $name overlaps [$other getName]"
                incr faults
            }
        }
        lappend macros $inst
    }

    # check that every supply pin is on a supply net
    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                if {$open_supplies < 10} {
                    puts "check_stage: FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower [$iterm getSigType]] net"
                }
                incr open_supplies
            }
        }
    }
    if {$open_supplies} {
        puts "check_stage: FAIL $open_supplies supply pins are unconnected"
        incr faults
    }

    puts "check_stage: [llength $macros] macros, [llength $sdc_files] constraint files, $faults faults"
    if {$faults} {
        error "check_stage: $faults faults"
    }
}
