# Array regions

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc macro_box {path} {
    set inst [[ord::get_db_block] findInst $path]
    if {$inst eq "NULL"} {
        error "no macro at $path"
    }
    return [$inst getBBox]
}

# Each region is its channel and the south band under it, up to the band's top
set band_top [[macro_box spectrum/accumulators/accumulator_0/macro] yMax]
set boxes [dict create \
    correlation [list [[macro_box spectrum/store/copy_a_x_macro/macro] xMax] [$core yMin] \
        [[macro_box spectrum/store/copy_b_x_macro/macro] xMin] $band_top] \
    pilot [list [[macro_box pilot/store_x/macro] xMax] [$core yMin] \
        [[macro_box pilot/store_y/macro] xMin] $band_top]]

# Fence each array's cells into its region
dict for {name box} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set cells [array_cells [dict get $array_paths $name]]
    if {[llength $cells] == 0} {
        error "no cells match the $name array"
    }
    foreach inst $cells {
        $group addInst $inst
    }
    lassign $box x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    puts [format "region %-12s (%.3f %.3f) (%.3f %.3f), %.0f um2, %d cells, %.0f um2, density %.1f%%" \
        $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
        [expr {double($y1) / $dbu}] $area [llength $cells] [cell_area $cells] \
        [expr {100 * [cell_area $cells] / $area}]]
}

write_stage 2_regions
