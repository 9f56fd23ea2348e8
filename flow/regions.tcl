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

# Take each channel and the south band under it, up to the band's top
set band_top [[macro_box spectrum/accumulators/accumulator_0/macro] yMax]
set boxes [dict create \
    correlation [list [[macro_box spectrum/store/copy_a_x_macro/macro] xMax] [$core yMin] \
        [[macro_box spectrum/store/copy_b_x_macro/macro] xMin] $band_top] \
    pilot [list [[macro_box pilot/store_x/macro] xMax] [$core yMin] \
        [[macro_box pilot/store_y/macro] xMin] $band_top]]

# Hold the equalizer's port flops within 10 um of their pins, in a strip
# along the north edge over the pilot pair
set strip_height 6.48
dict set boxes equalizer [list [[macro_box pilot/store_x/macro] xMin] \
    [expr {[$core yMax] - round($strip_height * $dbu)}] [[macro_box pilot/store_y/macro] xMax] [$core yMax]]
set port_flops {}
foreach cell [concat [get_fanout -from [get_ports {eq_symbol_*}] -endpoints_only -only_cells] \
                  [get_fanin -to [get_ports {eq_handover_*}] -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend port_flops $inst
    }
}
set members [dict create equalizer [lsort -unique $port_flops] \
    correlation [array_cells [dict get $array_paths correlation]] \
    pilot [array_cells [dict get $array_paths pilot]]]

# Fence each array's cells into its region
dict for {name box} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    odb::dbStringProperty_create $group box [join $box]
    set cells [dict get $members $name]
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
