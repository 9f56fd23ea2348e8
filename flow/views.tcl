# Hand-off views for one corner

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$project_root/constraints/hoylake_acq_func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$project_root/constraints/hoylake_acq_shift.sdc"}]
set source_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "7_eco"}]
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# Read this corner's libraries alone. With several corners loaded, the fast
# model takes the slow corner's clock-to-output and hides hold at the top.
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach name {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$name.lib
}
read_db $build_dir/$source_stage.odb

# Extract with the kit's via resistances, as sign-off does
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/hoylake_acq_$corner.spef
puts "wrote $views_dir/hoylake_acq_$corner.spef"

# Read the functional constraints without set_driving_cell, which the model
# would otherwise count into every arc
set file [open $func_sdc]
set text [read $file]
close $file
set model_sdc $views_dir/hoylake_acq_func_model.sdc
set file [open $model_sdc w]
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $file $line
    }
}
close $file
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $views_dir/hoylake_acq_$corner.spef

# Write the timing model, with no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hoylake_acq_$corner -cell_name hoylake_acq $views_dir/hoylake_acq_$corner.lib
puts "wrote $views_dir/hoylake_acq_$corner.lib"

# Write the abstract, the netlist and the constraints
write_abstract_lef -bloat_occupied_layers $views_dir/hoylake_acq.lef
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views_dir/hoylake_acq.v
file copy -force $func_sdc $views_dir/hoylake_acq_func.sdc
file copy -force $shift_sdc $views_dir/hoylake_acq_shift.sdc
puts "wrote $views_dir/hoylake_acq.lef, hoylake_acq.v, hoylake_acq_func.sdc and hoylake_acq_shift.sdc"
