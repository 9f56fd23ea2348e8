# Shared procedures of the checks

# Hold back the flow setup's Liberty reads until a check needs them. They take
# 20 s, and only the scan trace and the timing need Liberty.
set liberty_reads {}
rename read_liberty read_liberty_now
proc read_liberty {args} {
    lappend ::liberty_reads $args
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
rename read_liberty ""
rename read_liberty_now read_liberty

proc read_slow_liberty {} {
    foreach arguments $::liberty_reads {
        if {[lsearch -exact $arguments slow] >= 0} {
            read_liberty {*}$arguments
        }
    }
    set ::liberty_reads {}
}

set failures 0
set checked 0

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Print one result line and count failures
proc report {item passed text} {
    incr ::checked
    if {!$passed} {
        incr ::failures
    }
    puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

# Run one check. Anything that stops it is a failure, never a pass.
proc check {item body} {
    if {[info exists ::env(CHECK_ITEMS)] && $item ni $::env(CHECK_ITEMS)} {
        return
    }
    if {[catch {uplevel #0 $body} message]} {
        report $item 0 "cannot be measured: $message"
    }
}

proc finish {name} {
    if {$::checked == 0} {
        puts "$name: FAIL, no item was checked"
        exit 1
    }
    if {$::failures} {
        puts "$name: FAIL, $::failures of $::checked items failed"
        exit 1
    }
    puts "$name: PASS, all $::checked items passed"
    exit 0
}

proc open_placed {odb} {
    if {![file exists $odb] || [catch {read_db $odb} message]} {
        puts "FAIL read         cannot read $odb"
        puts "check: FAIL, the database cannot be read"
        exit 1
    }
}

# Standard cells and macros over the core, from another database
# Taps and end caps are counted apart and left out of the figure, as the
# floorplan sizes the core from the netlist's cells and macros.
proc floorplan_utilization {odb} {
    if {![file exists $odb]} {
        error "no database $odb"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set kind [expr {[$master isBlock] ? "macros" : [$master getType] in {CORE_WELLTAP ENDCAP} ? "taps" : "cells"}]
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    odb::dbDatabase_destroy $db
    set used [expr {[dict get $areas cells] + [dict get $areas macros]}]
    return [list [expr {100 * $used / $core_area}] {*}[dict values $areas] $core_area]
}

# Edge of a macro that holds its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set total [expr {$total + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "[$inst getName] has no signal pins"
    }
    expr {$total / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}

# Highest layer that a wire reaches
proc top_wire_layer {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set top ""
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_RULE $odb::dbWireDecoder_ITERM \
                $odb::dbWireDecoder_BTERM]} {
            continue
        }
        set layer [$decoder getLayer]
        if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
            set top $layer
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $top
}

# Trace the chains with the flow's scan report: {problems lengths lockups}
proc trace_chains {file} {
    file mkdir [file dirname $file]
    file delete $file
    set ::scan_chain_file $file
    set ::scan_report_defer 1
    read_slow_liberty
    source $::flow_dir/scan_report.tcl

    # Remember each net's driver. The report looks one up by walking the
    # net's pins, which takes minutes on clock and scan enable nets of
    # thousands of pins.
    if {[info commands scan::driver_of_net] eq ""} {
        rename scan::driver scan::driver_of_net
        proc scan::driver {net} {
            variable drivers
            if {![info exists drivers($net)]} {
                set drivers($net) [driver_of_net $net]
            }
            return $drivers($net)
        }
    }
    set problems ""
    if {[catch {scan::report_chains} message]} {
        set problems $message
    }
    if {![file exists $file]} {
        error "the scan report wrote no chain list: $problems"
    }
    set lengths {}
    set lockups 0
    set channel [open $file]
    set summary 0
    while {[gets $channel line] >= 0} {
        if {$line eq "# chain length lockups first last"} {
            set summary 1
        } elseif {$summary && [regexp {^# (\d+) (\d+) (\d+) } $line -> chain flops latches]} {
            lappend lengths $flops
            incr lockups $latches
        } else {
            set summary 0
        }
    }
    close $channel
    return [list $problems $lengths $lockups]
}

# Box of each array region: from its fence while the fence stands, else from
# the box that the flow keeps on the array's group once the fence is released
proc region_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        dict set boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach group [$block getGroups] {
        set property [odb::dbStringProperty_find $group box]
        if {$property ne "NULL" && ![dict exists $boxes [$group getName]]} {
            dict set boxes [$group getName] [$property getValue]
        }
    }
    return $boxes
}

# Cells and taps whose centre lies in each region: {name area cell_area percent}
proc region_density {} {
    set block [ord::get_db_block]
    set result {}
    dict for {name corners} [region_boxes] {
        lassign $corners x0 y0 x1 y1
        set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
        set cell_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} {
                continue
            }
            set bounds [$inst getBBox]
            set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
            set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
        lappend result [list $name $area $cell_area [expr {100 * $cell_area / $area}]]
    }
    return $result
}
