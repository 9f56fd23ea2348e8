# Timing repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_spares.odb
estimate_parasitics -placement

# Repair setup, worst at the slow corner, then hold, worst at the fast corner
repair_timing -setup -repair_tns 100 -max_passes 4
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use $hold_cells
join_regions

# Tie the new buffers to the supplies
global_connect

# Release the fences, then legalize. The legalizer's own fence handling tore
# the arrays apart (a hole in the pilot array, wire length up 184%), while the
# arrays already stand in their regions from global placement. Each array
# stays a group, with its region's box as a property, for the reports.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set name [$region getName]
    set fenced [lindex [$region getGroups] 0]
    set box [[odb::dbStringProperty_find $fenced box] getValue]
    set members [$fenced getInsts]
    foreach inst $members {
        $fenced removeInst $inst
    }
    odb::dbGroup_destroy $fenced
    odb::dbRegion_destroy $region
    set group [odb::dbGroup_create $block $name]
    odb::dbStringProperty_create $group box $box
    foreach inst $members {
        $group addInst $inst
    }
}
pad_spares
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Cells, area and regions
lassign [netlist_area] cell_count cell_area macro_area tap_area
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "placed: %d cells, %.1f um2 of cells, %.1f um2 of taps, utilization %.1f%%" $cell_count \
    $cell_area $tap_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
report_regions

# Measure how far the equalizer's port flops stand from the north edge
set farthest 0.0
foreach inst [[$block findGroup equalizer] getInsts] {
    set farthest [expr {max($farthest, double([[$block getDieArea] yMax] - [lindex [$inst getLocation] 1]) / $dbu)}]
}
puts [format "equalizer port flops: at most %.2f um below the north edge" $farthest]

# Slack by clock at each corner
proc clock_slack {clock corner delay} {
    set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner] 0] slack]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr count
    }
    puts [format "%-9s %-5s %-5s WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" \
        $clock $corner $delay $worst $total $count]
}
foreach clock {CLK_CORE CLK_FAB} {
    clock_slack $clock slow max
    clock_slack $clock fast min
}

# Worst paths
set report $build_dir/reports/3_place_timing.txt
file mkdir [file dirname $report]
file delete $report
foreach clock {CLK_CORE CLK_FAB} {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 5 \
        -fields {fanout cap slew} -format full_clock_expanded >> $report
}
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} \
    -format full_clock_expanded >> $report
puts "wrote $report"

write_def $build_dir/3_place.def
# Stop on gaps in constraints, macros or supplies
source [file join [file dirname [info script]] stage_checks.tcl]
check_stage [list $func_sdc]

write_stage 3_place
