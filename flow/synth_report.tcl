# Synthesis area report

source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design hoylake_acq

# Totals
lassign [netlist_area] cell_count cell_area macro_area
puts [format "cells: %d, cell area: %.1f um2, macro area: %.1f um2" $cell_count $cell_area $macro_area]

# Area by unit, kind of cell and threshold voltage
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set unit_cells [dict create]
set unit_area [dict create]
set kind_cells [dict create flops 0 buffers 0 logic 0]
set kind_area [dict create flops 0.0 buffers 0.0 logic 0.0]
set vt_cells [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] == 1 ? "top" : [join [lrange $path 0 [expr {min(1, [llength $path] - 2)}]] /]}]
    regsub -all {\\\[[0-9]+\\\]} $unit {[*]} unit
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
    set name [$master getName]
    set kind [expr {[string match DFF* $name] ? "flops" : [string match BUF* $name] ? "buffers" : "logic"}]
    dict incr kind_cells $kind
    dict set kind_area $kind [expr {[dict get $kind_area $kind] + $area}]
    dict incr vt_cells [lindex [split $name _] end]
}
foreach unit [lsort [dict keys $unit_cells]] {
    puts [format "unit %-28s %7d cells %8.1f um2" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
foreach kind {flops buffers logic} {
    puts [format "kind %-8s %7d cells %8.1f um2" $kind [dict get $kind_cells $kind] [dict get $kind_area $kind]]
}
foreach vt {L R SL} {
    puts [format "threshold %-5s %7d cells (%.1f%%)" ${vt}VT [dict get $vt_cells $vt] \
        [expr {100.0 * [dict get $vt_cells $vt] / $cell_count}]]
}
