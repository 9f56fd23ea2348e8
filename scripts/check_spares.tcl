# Spare-cell island check

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set spares_odb [setting SPARES_ODB $build_dir/7_eco.odb]
set plan_file [setting SPARE_PLAN $flow_dir/spare_islands.txt]
set work_dir [setting CHECKS_DIR $project_root/build/checks/spares]

# Write every result line to the report file as well
file mkdir $work_dir
set report_file [open $work_dir/spares_report.txt w]
proc note {text} {
    puts $text
    puts $::report_file $text
}
proc report {item passed text} {
    incr ::checked
    if {!$passed} {
        incr ::failures
    }
    note [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

# Print at most ten problem lines under a result
proc details {lines} {
    foreach line [lrange $lines 0 9] {
        note "    $line"
    }
    if {[llength $lines] > 10} {
        note "    and [expr {[llength $lines] - 10}] more"
    }
}

note "check_spares: database $spares_odb"
open_placed $spares_odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the plan. A line that is not a comment, a tie, a cell or an island
# line fails the plan, so that a typo never drops an island unseen.
set tie_master ""
set kinds [dict create]
set planned [dict create]
check plan {
    note "check_spares: plan $plan_file"
    set file [open $plan_file]
    set number 0
    set unparsed {}
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^tie\s+(\S+)$} $line -> master] && $tie_master eq ""} {
            set tie_master $master
        } elseif {[regexp {^cell\s+(\S+)\s+(\S+)\s+([1-9][0-9]*)$} $line -> kind master count]
                && ![dict exists $kinds $kind]} {
            dict set kinds $kind [list $master $count]
        } elseif {[regexp {^island\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name x y] && [string is double -strict $x]
                && [string is double -strict $y] && ![dict exists $planned $name]} {
            dict set planned $name [list $x $y]
        } else {
            lappend unparsed "line $number not understood: $line"
        }
    }
    close $file
    foreach master [concat $tie_master [lmap {kind entry} $kinds {lindex $entry 0}]] {
        if {[$db findMaster $master] eq "NULL"} {
            lappend unparsed "no master $master in the database"
        }
    }
    if {$tie_master eq ""} {
        lappend unparsed "no tie line"
    }
    set island_size [tcl::mathop::+ 0 {*}[lmap {kind entry} $kinds {lindex $entry 1}]]
    set passed [expr {[llength $unparsed] == 0 && [dict size $kinds] > 0 && [dict size $planned] > 0}]
    report plan $passed "[dict size $planned] islands of $island_size spares in [dict size $kinds] kinds\
        and a $tie_master tie cell, [llength $unparsed] lines not understood"
    details $unparsed
}

# Read the metal patch table. Only an empty PATCH_TABLE means no patch, and a
# missing file fails, so that a mistyped path never passes as an unpatched block.
set patch_file [expr {[info exists ::env(PATCH_TABLE)] ? $::env(PATCH_TABLE) : "$flow_dir/metal_patch.txt"}]
set patch {}
set patch_nets [dict create]
set patch_read 0
check patch {
    if {$patch_file eq ""} {
        report patch 1 "no patch table, every spare checked as unused"
    } elseif {![file exists $patch_file]} {
        report patch 0 "table $patch_file is missing, set PATCH_TABLE empty for a block without a patch"
    } else {
        note "check_spares: patch table $patch_file"
        set file [open $patch_file]
        set number 0
        set unparsed {}
        while {[gets $file line] >= 0} {
            incr number
            regsub {(^|\s)#.*$} $line {} line
            set words [regexp -all -inline {\S+} $line]
            if {[llength $words] == 0} {
                continue
            }
            lassign $words action first pin net
            if {$action eq "net" && [llength $words] >= 3 && ![dict exists $patch_nets $first]} {
                dict set patch_nets $first $number
            } elseif {$action in {connect disconnect} && [llength $words] >= 5} {
                lappend patch [list $number $action $first $pin $net]
            } else {
                lappend unparsed "line $number not understood: [string trim $line]"
            }
        }
        close $file
        set patch_read 1
        set connects [llength [lsearch -all -index 1 $patch connect]]
        report patch [expr {[llength $unparsed] == 0}] "[dict size $patch_nets] nets, $connects connects and\
            [expr {[llength $patch] - $connects}] disconnects, [llength $unparsed] lines not understood"
        details $unparsed
    }
}

proc require_plan {} {
    if {[dict size $::planned] == 0 || [dict size $::kinds] == 0} {
        error "no plan to compare with"
    }
}

proc is_tie {inst} {
    set master [$inst getMaster]
    expr {[$master getType] in {CORE_TIELOW CORE_TIEHIGH} || [regexp {^TIE(LO|HI)} [$master getName]]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Tie cell that alone drives a net, else an empty string
set tie_drivers [dict create]
proc tie_driver {net} {
    if {[dict exists $::tie_drivers $net]} {
        return [dict get $::tie_drivers $net]
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
    set tie ""
    if {[llength $drivers] == 1 && [llength [$net getBTerms]] == 0 && [is_tie [[lindex $drivers 0] getInst]]} {
        set tie [[lindex $drivers 0] getInst]
    }
    dict set ::tie_drivers $net $tie
    return $tie
}

# Sort the spare instances into islands by name. The longest island name is
# tried first, so that an island whose name begins with another's is not
# mistaken for it.
set spares {}
set ties {}
set members [dict create]
set island_of [dict create]
set strays {}
set island_names [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $planned]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {[is_tie $inst]} {
        lappend ties $inst
    } else {
        lappend spares $inst
    }
    set found ""
    foreach island $island_names {
        if {[string equal -length [string length spare_${island}_] spare_${island}_ $name]} {
            set found $island
            break
        }
    }
    if {$found eq ""} {
        lappend strays $name
    } else {
        dict lappend members $found $inst
        dict set island_of $name $found
    }
}

# Sort the spares into those that the patch uses and the rest
set used [dict create]
foreach entry $patch {
    lassign $entry number action name
    if {$action eq "connect" && [dict exists $island_of $name] && ![is_tie [$block findInst $name]]} {
        dict set used $name [dict get $island_of $name]
    }
}
set unused [lmap inst $spares {expr {[dict exists $used [$inst getName]] ? [continue] : $inst}}]
note "check_spares: [llength $spares] spare cells and [llength $ties] tie cells named spare_*"

# Compare each island with the plan, one row each
set measured [dict create]
check islands {
    require_plan
    set header [format "%-20s %-17s %-17s %6s %6s" island planned measured shift spread]
    foreach kind [dict keys $kinds] {
        append header [format " %*s" [expr {max([string length $kind], 2)}] $kind]
    }
    note "$header  tie     status"
    set wrong {}
    dict for {island point} $planned {
        lassign $point planned_x planned_y
        set problems {}
        set found [dict create]
        set tie_state missing
        set placed {}
        set island_members [expr {[dict exists $members $island] ? [dict get $members $island] : {}}]
        foreach inst $island_members {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set rest [string range $name [string length spare_${island}_] end]
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                lappend problems "$name is not placed"
            } else {
                lappend placed $inst
            }
            if {$rest eq "tielo"} {
                if {$master ne $tie_master} {
                    set tie_state master
                    lappend problems "$name is $master, not $tie_master"
                } elseif {[set outputs [signal_pins $inst OUTPUT]] eq "" || [[lindex $outputs 0] getNet] eq "NULL"} {
                    set tie_state open
                    lappend problems "$name drives no net"
                } else {
                    set tie_state ok
                }
            } elseif {[regexp {^(.+)_(0|[1-9][0-9]*)$} $rest -> kind index] && [dict exists $kinds $kind]
                    && $index < [lindex [dict get $kinds $kind] 1]} {
                if {$master ne [lindex [dict get $kinds $kind] 0]} {
                    lappend problems "$name is $master, not [lindex [dict get $kinds $kind] 0]"
                } else {
                    dict incr found $kind
                }
            } else {
                lappend problems "$name is not in the plan"
            }
        }
        if {[llength $island_members] == 0} {
            set problems [list "missing, none of its cells found"]
        }

        # Measure the centre over the island's placed cells
        if {[llength $placed] > 0} {
            set sum_x 0.0
            set sum_y 0.0
            foreach inst $placed {
                lassign [centre $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {$sum_x / [llength $placed]}]
            set y [expr {$sum_y / [llength $placed]}]
            dict set measured $island [list $x $y]
            set spread 0.0
            foreach inst $placed {
                lassign [centre $inst] cell_x cell_y
                set spread [expr {max($spread, abs($cell_x - $x) + abs($cell_y - $y))}]
            }
            set row [format "%-20s %-17s %-17s %6.2f %6.2f" $island [format "(%.2f, %.2f)" $planned_x $planned_y] \
                [format "(%.2f, %.2f)" $x $y] [expr {abs($x - $planned_x) + abs($y - $planned_y)}] $spread]
        } else {
            set row [format "%-20s %-17s %-17s %6s %6s" $island [format "(%.2f, %.2f)" $planned_x $planned_y] - - -]
        }

        # Count each kind against the plan
        dict for {kind entry} $kinds {
            set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
            if {$count != [lindex $entry 1] && [llength $island_members] > 0} {
                lappend problems "$count of [lindex $entry 1] $kind"
            }
            append row [format " %*s" [expr {max([string length $kind], 2)}] \
                [expr {$count == [lindex $entry 1] ? $count : "$count/[lindex $entry 1]"}]]
        }
        if {$tie_state eq "missing" && [llength $island_members] > 0} {
            lappend problems "spare_${island}_tielo missing"
        }
        note [format "%s  %-7s %s" $row $tie_state [expr {[llength $problems] ? "FAIL" : "PASS"}]]
        details $problems
        if {[llength $problems]} {
            lappend wrong "$island [lindex $problems 0]"
        }
    }
    set problems [concat $wrong [lmap name $strays {expr {"$name belongs to no island of the plan"}}]]
    report islands [expr {[llength $problems] == 0}] [format "%d of %d islands wrong, %d spare_* cells outside the plan%s" \
        [llength $wrong] [dict size $planned] [llength $strays] [expr {[llength $problems] ? ": [join [lrange $problems 0 2] {, }]" : ""}]]
    details [lrange $problems 3 end]
}

# Check that every input of an unused spare is on a net that a tie cell alone drives
check inputs {
    set pins 0
    set faults {}
    foreach inst $unused {
        foreach iterm [signal_pins $inst INPUT] {
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[pin_name $iterm] floating"
            } elseif {[tie_driver $net] eq ""} {
                lappend faults "[pin_name $iterm] on [$net getName], which no tie cell alone drives"
            }
        }
    }
    if {$pins == 0} {
        error "no spare input pins"
    }
    report inputs [expr {[llength $faults] == 0}] "[llength $faults] of $pins input pins of unused spares not on a tie\
        net[expr {[llength $faults] ? ": [lindex $faults 0]" : ""}]"
    details [lrange $faults 1 end]
}

# Check that every output of an unused spare is open, or alone on its net
check outputs {
    set pins 0
    set open 0
    set faults {}
    foreach inst $unused {
        foreach iterm [signal_pins $inst OUTPUT] {
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                incr open
                continue
            }
            set loads [lmap other [$net getITerms] {expr {$other ne $iterm ? [pin_name $other] : [continue]}}]
            lappend loads {*}[lmap bterm [$net getBTerms] {expr {"port [$bterm getName]"}}]
            if {[llength $loads]} {
                set more [expr {[llength $loads] > 3 ? " and [expr {[llength $loads] - 3}] more" : ""}]
                lappend faults "[pin_name $iterm] drives [$net getName] ([join [lrange $loads 0 2] {, }]$more)"
            }
        }
    }
    if {$pins == 0} {
        error "no spare output pins"
    }
    report outputs [expr {[llength $faults] == 0}] "[llength $faults] of $pins output pins of unused spares drive\
        anything, $open open[expr {[llength $faults] ? ": [lindex $faults 0]" : ""}]"
    details [lrange $faults 1 end]
}

# Check that every line of the patch table holds in the database
if {$patch_read} {
    check table {
        set faults {}
        set held 0
        set touched [dict create]
        dict for {name number} $patch_nets {
            if {[$block findNet $name] eq "NULL"} {
                lappend faults "line $number: no net $name"
            } else {
                dict set touched $name $number
            }
        }
        foreach entry $patch {
            lassign $entry number action name pin net_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "line $number: no instance $name"
                continue
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                lappend faults "line $number: $name has no pin $pin"
                continue
            }
            set net [$iterm getNet]
            set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {$action eq "connect" && $actual ne $net_name} {
                set where [expr {$actual eq "" ? "floating" : "on $actual"}]
                lappend faults "line $number: $name/$pin $where, not on $net_name"
            } elseif {$action eq "disconnect" && $actual eq $net_name} {
                lappend faults "line $number: $name/$pin still on $net_name"
            } elseif {$action eq "disconnect" && [dict exists $used $name] && [$iterm getIoType] eq "INPUT"
                    && $net_name ne "spare_[dict get $used $name]_tie"} {
                lappend faults "line $number: $name/$pin leaves $net_name, not spare_[dict get $used $name]_tie"
            } else {
                incr held
            }
            if {$action eq "connect" && ![dict exists $touched $net_name] && [$block findNet $net_name] ne "NULL"} {
                dict set touched $net_name $number
            }
        }

        # Count the drivers and loads on every net that the table creates or connects to
        # A tie cell taken off its net keeps a net of its own with no load,
        # so that the cell stays in the netlist
        set driven 0
        set tie_holders 0
        dict for {name number} $touched {
            set net [$block findNet $name]
            set drivers {}
            set loads 0
            set tie_only [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
            foreach iterm [$net getITerms] {
                if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    set tie_only 0
                }
                switch [$iterm getIoType] {
                    OUTPUT {lappend drivers [pin_name $iterm]}
                    INPUT {incr loads}
                }
            }
            if {$tie_only} {
                incr tie_holders
                continue
            }
            foreach bterm [$net getBTerms] {
                switch [$bterm getIoType] {
                    INPUT {lappend drivers "port [$bterm getName]"}
                    OUTPUT {incr loads}
                }
            }
            if {[llength $drivers] != 1} {
                lappend faults "$name (line $number) has [llength $drivers] drivers[expr {[llength $drivers] ?\
                    " ([join [lrange $drivers 0 2] {, }])" : ""}]"
            } elseif {$loads == 0} {
                lappend faults "$name (line $number) has no load"
            } else {
                incr driven
            }
        }
        report table [expr {[llength $faults] == 0}] "$held of [llength $patch] connect and disconnect lines hold,\
            $driven of [expr {[dict size $touched] - $tie_holders}] nets with one driver and loads, $tie_holders with a tie cell alone[expr {\
            [llength $faults] ? ": [lindex $faults 0]" : ""}]"
        details [lrange $faults 1 end]
    }

    # Check each pin of the used spares against the table
    check used {
        set faults {}
        set pins 0
        set by_kind [dict create]
        set by_island [dict create]
        foreach inst $spares {
            set name [$inst getName]
            if {![dict exists $used $name]} {
                continue
            }
            set island [dict get $used $name]
            set rest [string range $name [string length spare_${island}_] end]
            dict incr by_kind [regsub {_[0-9]+$} $rest {}]
            dict lappend by_island $island $rest
            foreach iterm [concat [signal_pins $inst INPUT] [signal_pins $inst OUTPUT]] {
                incr pins
                set pin [[$iterm getMTerm] getName]
                set input [expr {[$iterm getIoType] eq "INPUT"}]
                set connects {}
                set disconnects {}
                foreach entry $patch {
                    lassign $entry number action entry_name entry_pin net_name
                    if {$entry_name eq $name && $entry_pin eq $pin && $action eq "connect"} {
                        lappend connects $net_name
                    } elseif {$entry_name eq $name && $entry_pin eq $pin} {
                        lappend disconnects $net_name
                    }
                }
                set net [$iterm getNet]
                set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
                set where [expr {$actual eq "" ? "floating" : "on $actual"}]
                if {[llength $connects] > 1} {
                    lappend faults "$name/$pin joins [llength $connects] nets in the table ([join $connects {, }])"
                } elseif {[llength $connects] == 1} {
                    if {$actual ne [lindex $connects 0]} {
                        lappend faults "$name/$pin $where, not [lindex $connects 0]"
                    } elseif {$input && "spare_${island}_tie" ni $disconnects} {
                        lappend faults "$name/$pin has no line to leave spare_${island}_tie"
                    }
                } elseif {[llength $disconnects]} {
                    if {$actual ne ""} {
                        lappend faults "$name/$pin $where, which the table leaves open"
                    } elseif {$input} {
                        lappend faults "$name/$pin left floating by the table"
                    }
                } elseif {$input && ($actual eq "" || [tie_driver $net] eq "")} {
                    lappend faults "$name/$pin $where, off a tie net and not in the table"
                } elseif {!$input && $actual ne ""} {
                    lappend faults "$name/$pin drives $actual, which the table does not name"
                }
            }
        }
        dict for {island names} $by_island {
            note "    $island: [join [lsort $names] {, }]"
        }
        set kinds_used [join [lmap {kind count} [lsort -stride 2 $by_kind] {expr {"$count $kind"}}] {, }]
        if {$kinds_used eq ""} {
            set kinds_used none
        }
        report used [expr {[llength $faults] == 0}] "[dict size $used] spares used in [dict size $by_island] of\
            [dict size $planned] islands ($kinds_used), [llength $faults] of $pins pins off the table,\
            [llength $unused] unused spares checked as before[expr {[llength $faults] ? ": [lindex $faults 0]" : ""}]"
        details [lrange $faults 1 end]
    }
}

# Check dont_touch on the logic spares and tie cells. The spare registers are
# left free on purpose, since the tree builder stops at a dont-touch register.
check dont-touch {
    set faults {}
    set logic 0
    set held_registers 0
    foreach inst [concat $spares $ties] {
        if {[[$inst getMaster] isSequential]} {
            incr held_registers [$inst isDoNotTouch]
            continue
        }
        incr logic
        if {![$inst isDoNotTouch]} {
            lappend faults "[$inst getName] has no dont_touch"
        }
    }
    set held_nets [llength [lmap net [$block getNets] {
        expr {[string match spare_*_tie [$net getName]] && [$net isDoNotTouch] ? 1 : [continue]}
    }]]
    if {$logic == 0} {
        error "no logic spares or tie cells"
    }
    report dont-touch [expr {[llength $faults] == 0}] "[llength $faults] of $logic logic spares and tie cells without\
        dont_touch, $held_nets tie nets and $held_registers spare registers with it"
    details $faults
}

# Measure the distance from every functional register to the nearest
# island. Lockup latches are left out with the spare registers, since they
# serve only scan shift.
check distance {
    set reach 25.0
    if {[dict size $measured] == 0} {
        error "no island was measured"
    }
    set registers {}
    set by_master [dict create]
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {![$master isSequential] || [$master isBlock] || [string match spare_* $name] || [string match scan_lockup_* $name]} {
            continue
        }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
            continue
        }
        lappend registers $inst
        dict incr by_master [$master getName]
    }
    if {[llength $registers] == 0} {
        error "no placed functional registers, $unplaced unplaced"
    }
    note "check_spares: [llength $registers] functional registers ([join [lmap {master count} $by_master {
        expr {"$count $master"}}] {, }]) against [dict size $measured] islands"
    set centres [dict values $measured]
    set names [dict keys $measured]
    set distances {}
    set far {}
    set worst -1.0
    foreach inst $registers {
        lassign [centre $inst] x y
        set nearest 1e9
        set index 0
        foreach point $centres {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_index $index
            }
            incr index
        }
        lappend distances $nearest
        if {$nearest > $reach} {
            lappend far [format "%s at (%.2f, %.2f) is %.2f um from %s" [$inst getName] $x $y $nearest \
                [lindex $names $nearest_index]]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_register [$inst getName]
            set worst_point [list $x $y]
            set worst_island [lindex $names $nearest_index]
        }
    }

    # Count the registers in 5 um bins, and take the percentiles
    set sorted [lsort -real $distances]
    set count [llength $sorted]
    set median [lindex $sorted [expr {int(ceil(0.50 * $count)) - 1}]]
    set percentile [lindex $sorted [expr {int(ceil(0.99 * $count)) - 1}]]
    note [format "    %-16s %9s" "distance (um)" registers]
    foreach {low high} {0 5 5 10 10 15 15 20 20 25 25 1e9} {
        set in_bin [llength [lmap distance $sorted {expr {$distance >= $low && $distance < $high ? 1 : [continue]}}]]
        note [format "    %-16s %9d" [expr {$high > 1e8 ? "$low and over" : "$low to $high"}] $in_bin]
    }
    report distance [expr {$worst <= $reach && $unplaced == 0}] [format \
        "worst %s at (%.2f, %.2f) is %.2f um from %s (%.0f um), median %.2f um, 99th percentile %.2f um,\
         %d of %d registers over, %d unplaced" $worst_register {*}$worst_point $worst $worst_island $reach $median \
        $percentile [llength $far] $count $unplaced]
    details $far
}

# Add up the spares, and their share of the standard-cell area as the
# target check counts it
check totals {
    require_plan
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set spare_area [cell_area [concat $spares $ties]]
    set expected_spares [expr {[dict size $planned] * $island_size}]
    set passed [expr {[dict size $measured] == [dict size $planned] && [llength $spares] == $expected_spares
        && [llength $ties] == [dict size $planned]}]
    report totals $passed [format \
        "%d of %d islands, %d of %d spare cells, %d of %d tie cells, %.1f um2 of spares and ties,\
         %.2f%% of %.1f um2 of standard cells" [dict size $measured] [dict size $planned] [llength $spares] \
        $expected_spares [llength $ties] [dict size $planned] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
}

# Check that the unused spare registers' clock pins stay on tie nets, off the clock trees
check registers {
    require_plan
    set expected 0
    dict for {kind entry} $kinds {
        lassign $entry master count
        if {[[$db findMaster $master] isSequential]} {
            incr expected [expr {$count * [dict size $planned]}]
        }
    }
    set registers 0
    set faults {}
    foreach inst $spares {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        incr registers
        if {[dict exists $used [$inst getName]]} {
            continue
        }
        set clocks [lmap iterm [signal_pins $inst INPUT] {
            expr {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}
        }]
        if {[llength $clocks] == 0} {
            lappend faults "[$inst getName] has no clock pin"
        }
        foreach iterm $clocks {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[pin_name $iterm] floating"
            } elseif {[tie_driver $net] eq ""} {
                lappend faults "[pin_name $iterm] on [$net getName], not a tie net"
            }
        }
    }
    report registers [expr {$registers == $expected && [llength $faults] == 0}] \
        "$registers of $expected spare registers, [llength $faults] clock pins of unused ones off a tie net[expr {\
        [llength $faults] ? ": [lindex $faults 0]" : ""}]"
    details [lrange $faults 1 end]
}

# Close the report with the verdict
set verdict [expr {$checked == 0 ? "FAIL, no item was checked" : $failures ? "FAIL, $failures of $checked items failed"
    : "PASS, all $checked items passed"}]
puts $report_file "check_spares: $verdict"
close $report_file
puts "check_spares: report $work_dir/spares_report.txt"
finish check_spares
