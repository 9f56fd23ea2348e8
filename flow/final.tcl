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

# Write a KLayout technology whose LEF paths count from the DEF's folder.
# Streamed with absolute or other paths, KLayout drops the signal vias with
# only a warning.
set file [open $platform_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs ""
foreach lef $lef_files {
    append lefs "<lef-files>[exec realpath --relative-to=$build_dir $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lefs technology
set file [open $build_dir/klayout.lyt w]
puts -nonewline $file $technology
close $file

# Stream the GDS with the platform's layer map, cells as instances. The
# macros have no layout and stay empty.
set cell_gds {}
foreach vt {L R SL} {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=hoylake_acq -rd in_def=$build_dir/6_final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
    -r $platform_dir/../../util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $build_dir/6_final.gds"
