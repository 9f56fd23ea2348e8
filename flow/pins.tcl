# Pin placement from the committed pin order

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc macro_box {path} {
    set inst [[ord::get_db_block] findInst $path]
    if {$inst eq "NULL"} {
        error "no macro at $path"
    }
    return [$inst getBBox]
}

# Spans along the edges, from the placed macros
set spectrum_west [microns [[macro_box spectrum/store/copy_a_x_macro/macro] xMin]]
set spectrum_east [microns [[macro_box spectrum/store/copy_b_x_macro/macro] xMax]]
set accumulator_west [microns [[macro_box spectrum/accumulators/accumulator_0/macro] xMin]]
set accumulator_east [microns [[macro_box spectrum/accumulators/accumulator_1/macro] xMax]]
set pilot_west [microns [[macro_box pilot/store_x/macro] xMin]]
set pilot_east [microns [[macro_box pilot/store_y/macro] xMax]]
set spans [dict create \
    {north spectrum} [list $spectrum_west $spectrum_east] \
    {north accumulator} [list $accumulator_west $accumulator_east] \
    {north pilot} [list $pilot_west $pilot_east] \
    {south west} [list [microns [$core xMin]] $accumulator_west] \
    {south accumulator} [list $accumulator_west $accumulator_east] \
    {south east} [list $accumulator_east [microns [$core xMax]]]]

# Read the pin order
set order [dict create]
set span ""
set file [open $flow_dir/pin_order.txt]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^\[(\w+) (\w+)\]$} $line -> edge part]} {
        set span "$edge $part"
        if {![dict exists $spans $span]} {
            error "unknown span $span in pin_order.txt"
        }
        continue
    }
    dict lappend order $span $line
}
close $file

# Every port is listed exactly once
set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $listed $name] < 0} {
        error "port $name is missing from pin_order.txt"
    }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
    error "pin_order.txt lists a port twice"
}
if {[llength $listed] != [llength [$block getBTerms]]} {
    error "pin_order.txt lists [llength $listed] ports, the netlist has [llength [$block getBTerms]]"
}

# Spread each span's pins evenly on M5 tracks (pitch 0.048 um, offset 0.012 um)
set track_pitch 0.048
set track_offset 0.012
set north_y [microns [$die yMax]]
set south_y [microns [$die yMin]]
dict for {span pins} $order {
    lassign $span edge part
    lassign [dict get $spans $span] west east
    set count [llength $pins]
    set pitch [expr {($east - $west) / $count}]
    puts [format "%-18s %3d pins over %.2f um, %.3f um a pin (%.1f tracks)" \
        $span $count [expr {$east - $west}] $pitch [expr {$pitch / $track_pitch}]]
    if {$pitch < 2 * $track_pitch} {
        error "span $span does not fit its pins at two M5 tracks a pin"
    }
    set y [expr {$edge eq "north" ? $north_y : $south_y}]
    set index 0
    foreach pin $pins {
        set x [expr {$west + ($index + 0.5) * $pitch}]
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
            -force_to_die_boundary -placed_status
        incr index
    }
}

# Count the pins on each edge
set north 0
set south 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMax] == [$die yMax]} {
            incr north
        } elseif {[$box yMin] == [$die yMin]} {
            incr south
        }
    }
}
puts "pins: $north north, $south south"
if {$north + $south != [llength $listed]} {
    error "[expr {[llength $listed] - $north - $south}] pins are off the north and south edges"
}

write_stage 2_pins
