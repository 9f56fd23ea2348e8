# Timing model written with set_driving_cell kept

# The model step of flow/views.tcl, run on the built block with the mode's
# constraints read whole. The driving cell's delay and slew then go into
# every input arc, which scripts/check_views.tcl must catch.
set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set corner $::env(CORNER)
set model $::env(BAD_MODEL)
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# Read this corner's libraries and the block
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach name {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$name.lib
}
read_db [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$build_dir/7_eco.odb"}]

# Read the functional constraints with set_driving_cell, and the hand-off
# SPEF in place of a new extraction
set ::clock_tree_built 1
read_sdc $views_dir/hoylake_acq_func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $views_dir/hoylake_acq_$corner.spef

# Write the model, with no source latency
set_clock_latency -source 0 [all_clocks]
file mkdir [file dirname $model]
write_timing_model -library_name hoylake_acq_$corner -cell_name hoylake_acq $model
puts "wrote $model"
