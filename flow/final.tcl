# Fill, final checks and GDS

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_route.odb
set block [ord::get_db_block]

# Fill every gap in the rows. The fillers carry only the M1 rails, so the
# routed wires stay as they are. Each threshold voltage needs its own filler,
# since a gap takes the implant of the cells beside it (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Check the supply nets and the routing
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {![design_is_routed -verbose]} {
    error "nets are left unrouted"
}

# Write the database, the DEF and the netlist without physical-only cells
write_stage 6_final
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# Stream the GDS, cells as instances
source $flow_dir/stream.tcl
stream_gds $build_dir/6_final.def $build_dir/6_final.gds
