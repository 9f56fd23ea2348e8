# Spare-cell islands

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Read the plan
set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "$flow_dir/spare_islands.txt"}]
set file [open $plan_file]
set island_cells {}
set islands {}
foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
        tie {set tie_master [$db findMaster [lindex $line 1]]}
        cell {lappend island_cells [lindex $line 1] [$db findMaster [lindex $line 2]] [lindex $line 3]}
        island {lappend islands [lrange $line 1 3]}
    }
}
close $file
puts "spares: [llength $islands] islands from $plan_file"

# Build each island as a block of rows about 3.8 um wide around its centre,
# for the legalizer to settle. Every input goes to the island's tie cell and
# every output stays open. The registers' clock pins are tied too: a fix
# that takes one joins it to the nearest leaf of the tree that it needs.
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set row_width [expr {round(3.8 * $dbu)}]
set core [$block getCoreArea]
set spares {}
foreach island $islands {
    lassign $island name x y
    set tie_net [odb::dbNet_create $block spare_${name}_tie]
    $tie_net setSigType SIGNAL
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tielo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master count} $island_cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
    }
    set rows [expr {int(ceil([cell_area $members] / 3.8 / 0.27))}]
    set left [expr {round($x * $dbu) - $row_width / 2}]
    set bottom [expr {round($y * $dbu) - $rows * $row_height / 2}]
    set column_x $left
    set row 0
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$column_x + $width > $left + $row_width && $column_x > $left} {
            set column_x $left
            incr row
        }
        set location_x [expr {[$core xMin] + (($column_x - [$core xMin]) / $site) * $site}]
        set location_y [expr {[$core yMin] + (($bottom + $row * $row_height - [$core yMin]) / $row_height) * $row_height}]
        $inst setLocation $location_x $location_y
        $inst setPlacementStatus PLACED
        incr column_x $width
    }
    lappend spares {*}$members
}

# Tie the supplies, then keep the logic spares and tie cells out of repair
# and resizing. The spare registers stay free, since a dont-touch register
# stops the tree builder.
global_connect
set registers 0
foreach inst $spares {
    if {[[$inst getMaster] isSequential]} {
        incr registers
    } else {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "spares: %d cells, %d of them registers, %.1f um2" [llength $spares] $registers [cell_area $spares]]

# Stop on gaps in constraints, macros or supplies
source [file join [file dirname [info script]] stage_checks.tcl]
check_stage [list $func_sdc]

write_stage 3_spares
