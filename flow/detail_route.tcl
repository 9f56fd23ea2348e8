# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
# Detailed routing alone runs on eight threads; a run repeats exactly at a
# fixed count.
set_thread_count 8
read_stage 5_grt.odb
if {![grt::have_routes]} {
    error "5_grt.odb holds no global routes"
}

# Route on M2 to M7 along the global routes
set_routing_layers -signal M2-M7 -clock M4-M7
set drc_file $build_dir/reports/5_route_drc.rpt
file mkdir [file dirname $drc_file]
# Stop after 24 iterations: a violation still open by then is left to the
# ECO stage, and the stock 64 iterations only repeat it.
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -droute_end_iter 24 -verbose 1

# Count what the router left
set violations [drt::detailed_route_num_drvs]
set file [open $build_dir/reports/5_route_drc_count.txt w]
puts $file "detailed route: $violations violations"
close $file
puts "detailed route: $violations violations"
if {![design_is_routed]} {
    error "nets are left unrouted"
}

write_stage 5_route
