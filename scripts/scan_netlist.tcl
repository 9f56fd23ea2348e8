# Netlist and chain list for the scan shift simulation

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set odb [setting SCAN_ODB $build_dir/3_place.odb]
set work_dir [setting CHECKS_DIR $project_root/build/checks/scan_shift]
file mkdir $work_dir
open_placed $odb
puts "scan_netlist: $odb"

# Trace the chains with the flow's scan report
lassign [trace_chains $work_dir/scan_chains.txt] problems lengths lockups
if {$problems ne ""} {
    puts "scan_netlist: FAIL, $problems"
    exit 1
}
puts "scan_netlist: [llength $lengths] chains, $lockups lockup latches, chain list in $work_dir/scan_chains.txt"

# Write the netlist unless one is given
if {[setting NETLIST ""] eq ""} {
    write_verilog $work_dir/netlist.v
    puts "scan_netlist: wrote $work_dir/netlist.v"
}
