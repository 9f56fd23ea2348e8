# Pin report against the committed pin order

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
set source_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "7_eco"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "$flow_dir/pin_order.txt"}]
set report [expr {[info exists ::env(PIN_REPORT)] ? $::env(PIN_REPORT) : "$views_dir/hoylake_acq_pins.txt"}]
set database [expr {[info exists ::env(PINS_ODB)] ? $::env(PINS_ODB) : "$build_dir/$source_stage.odb"}]
puts "pin_order: $database against $pin_order"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find each signal pin's edge and place. The supply pins are the M9 straps.
set placed [dict create]
set problems 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set shapes 0
        foreach bpin [$bterm getBPins] {
            incr shapes [llength [$bpin getBoxes]]
        }
        puts "pin_order: $name is a supply pin with $shapes shapes, left out"
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            continue
        }
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] != 1} {
        puts "pin_order: FAIL, $name has [llength $boxes] placed shapes, not one"
        incr problems
        continue
    }
    set box [lindex $boxes 0]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } else {
        puts "pin_order: FAIL, $name lies on no edge of the die"
        incr problems
        continue
    }
    dict set placed $name [list $edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [[$box getTechLayer] getName]]
}

# Number the pins along each edge, west to east or south to north
set along [dict create]
dict for {name place} $placed {
    lassign $place edge x y
    dict lappend along $edge [list $name [expr {$edge in {north south} ? $x : $y}]]
}
set order [dict create]
dict for {edge pins} $along {
    set index 0
    foreach pin [lsort -real -index 1 $pins] {
        dict set order [lindex $pin 0] [incr index]
    }
}

# Write the report
file mkdir [file dirname $report]
set file [open $report w]
puts $file "# Hoylake-ACQ pins of $source_stage, written by flow/pin_report.tcl"
puts $file "# pin edge order x_um y_um layer"
foreach name [lsort -dictionary [dict keys $placed]] {
    lassign [dict get $placed $name] edge x y layer
    puts $file [format "%s %s %d %.3f %.3f %s" $name $edge [dict get $order $name] $x $y $layer]
}
close $file
puts "pin_order: wrote $report, [dict size $placed] pins"
dict for {edge pins} $along {
    puts "pin_order: $edge edge [llength $pins] pins"
}

# Read the pin order. The spans of an edge are listed west to east, like the
# pins inside each span, so the listed order runs along the whole edge.
set expected [dict create]
set counts [dict create]
set edge ""
set file [open $pin_order]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^\[(\w+) (\w+)\]$} $line -> edge part]} {
        if {$edge ni {north south east west}} {
            error "pin_order: line $number of $pin_order names no edge: $line"
        }
        continue
    }
    if {$edge eq "" || ![regexp {^[\w\[\]]+$} $line]} {
        error "pin_order: line $number of $pin_order is no pin in a span: $line"
    }
    if {[dict exists $expected $line]} {
        puts "pin_order: FAIL, $line is listed twice in $pin_order"
        incr problems
        continue
    }
    dict incr counts $edge
    dict set expected $line [list $edge [dict get $counts $edge]]
}
close $file
if {![dict size $expected]} {
    error "pin_order: $pin_order lists no pins"
}

# Compare edge and order of every pin
dict for {name place} $expected {
    lassign $place edge index
    if {![dict exists $placed $name]} {
        if {[$block findBTerm $name] eq "NULL"} {
            puts "pin_order: FAIL, $name is listed but the block has no such pin"
            incr problems
        }
        continue
    }
    set actual_edge [lindex [dict get $placed $name] 0]
    set actual_index [dict get $order $name]
    if {$actual_edge ne $edge || $actual_index != $index} {
        puts "pin_order: FAIL, $name is pin $actual_index on the $actual_edge edge, the pin order has it as pin $index on the $edge edge"
        incr problems
    }
}
dict for {name place} $placed {
    if {![dict exists $expected $name]} {
        puts "pin_order: FAIL, $name is not listed in $pin_order"
        incr problems
    }
}
if {$problems} {
    puts "pin_order: FAIL, $problems pins differ from $pin_order"
    exit 1
}
puts "pin_order: PASS, all [dict size $expected] pins keep their edge and order"
