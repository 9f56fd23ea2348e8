# Global routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 4_cts.odb
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Route signals on M2 to M7 and clocks on M4 to M7. M1 carries only pins and
# rails, and M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route, and stop on overflow once the congestion report and picture are written
set congestion_file $build_dir/reports/5_grt_congestion.rpt
file mkdir [file dirname $congestion_file]
file delete $congestion_file
pin_access
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
set overflow 0
if {[file exists $congestion_file]} {
    set file [open $congestion_file]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
}
set file [open $build_dir/reports/5_grt_overflow.txt w]
puts $file "global route: $overflow congested gcell edges"
close $file
puts "global route: $overflow congested gcell edges"
write_guides $build_dir/5_grt.guide
if {$overflow > 0} {
    write_db $build_dir/5_grt_congested.odb
    error "global route overflows in $overflow gcell edges, see $congestion_file"
}

# Repair at global-route parasitics, and route the moved cells again
estimate_parasitics -global_routing
puts "global route: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
global_route -start_incremental

# Repair slew and capacitance 10% inside the limits, because extraction
# reads more. At R06 the net into scan_out_gate_3/A read 310 ps here and
# 332 ps extracted at SS, against the 320 ps limit, which left the repair to
# the ECO.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 4
unset_dont_use $hold_cells

# Repair hold with the margin that extraction takes back. On R05's block,
# extracted hold at FF fell up to 13.6 ps below this estimate at the D pins
# that ended under 5 ps, and up to 10.3 ps at scan inputs (99th percentiles
# 13.6 and 6.0 ps over all endpoints under 20 ps), because the estimate puts
# the launch clock later than the capture clock by more than extraction
# does. D pins get 20 ps. Scan inputs get 12 ps, in a pass of their own,
# since 20 ps there would take about 7,000 buffers.
set scan_inputs [get_pins -hierarchical */SI]
if {[catch {repair_timing -hold -hold_margin 12 -max_buffer_percent 5} message]} {
    puts "hold repair stopped early: $message"
}
set_false_path -hold -to $scan_inputs
if {[catch {repair_timing -hold -hold_margin 20 -max_buffer_percent 5} message]} {
    puts "hold repair stopped early: $message"
}
unset_path_exceptions -hold -to $scan_inputs
set_dont_use $hold_cells
join_regions
pad_spares
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing
puts "global route repaired: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

write_stage 5_grt
