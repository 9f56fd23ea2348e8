# Shift-mode hold repair after the tree

source [file join [file dirname [info script]] setup.tcl]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$project_root/constraints/hoylake_acq_shift.sdc"}]
read_db $build_dir/4_cts_func.odb
set block [ord::get_db_block]

# Read the shift constraints on the built tree
set ::clock_tree_built 1
read_sdc $shift_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
estimate_parasitics -placement
puts "shift before repair: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Repair hold with the delay cells freed, and count the buffers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 8} message]} {
    puts "hold repair stopped early: $message"
}
set_dont_use $hold_cells
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
lassign [netlist_area] cells area
puts [format "hold pass shift: %d buffers, %.1f um2 (%.2f%% of standard-cell area)" [llength $added] \
    [cell_area $added] [expr {100 * [cell_area $added] / $area}]]

# Legalize and check
join_regions
pad_spares
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift after repair: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

write_stage 4_cts
