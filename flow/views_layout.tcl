# Hand-off layout views and netlists

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
set source_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "7_eco"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$project_root/constraints/hoylake_acq_func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$project_root/constraints/hoylake_acq_shift.sdc"}]
file mkdir $views_dir
set_thread_count 4

# Copy the DEF and GDS that the stage wrote from its database. A copy older
# than the database belongs to an earlier run.
set database $build_dir/$source_stage.odb
foreach extension {def gds} {
    set source $build_dir/$source_stage.$extension
    if {![file exists $source] || [file mtime $source] < [file mtime $database]} {
        error "views: $source is missing or older than $database"
    }
    file copy -force $source $views_dir/hoylake_acq.$extension
    puts "views: copied $source to $views_dir/hoylake_acq.$extension"
}

read_db $database

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views_dir/hoylake_acq.lef
puts "views: wrote $views_dir/hoylake_acq.lef"

# Write the netlist without taps and fillers, and with them and their supplies
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views_dir/hoylake_acq.v
write_verilog -include_pwr_gnd $views_dir/hoylake_acq_physical.v
puts "views: wrote $views_dir/hoylake_acq.v and, with [llength $physical_only] physical-only cell types, $views_dir/hoylake_acq_physical.v"

# Copy the block's own constraints. They need the sign-off helper, so the top
# reads the per-corner files that flow/views.tcl writes instead.
file copy -force $func_sdc $views_dir/hoylake_acq_func.sdc
file copy -force $shift_sdc $views_dir/hoylake_acq_shift.sdc
puts "views: copied $func_sdc and $shift_sdc"
