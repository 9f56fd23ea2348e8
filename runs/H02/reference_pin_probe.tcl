# Probe of run H02: the hold slack from scan_in[19] at SS in the shift mode,
# with the mode's SDC read before (ORDER=sdc_first) or after (ORDER=spef_first)
# the block's SPEF. Run from the project's root:
#   ORDER=sdc_first ODB=build/flow/7_eco.odb SPEF=build/flow/views/hoylake_acq_SS.spef \
#       openroad -no_init -exit -threads 4 runs/H02/reference_pin_probe.tcl
source flow/parasitics.tcl
set platform_dir /opt/orfs/flow/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
if {$::env(ORDER) eq "spef_first"} {
    read_parasitics $::env(SPEF)
}
read_sdc constraints/hoylake_acq_shift.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
if {$::env(ORDER) ne "spef_first"} {
    read_parasitics $::env(SPEF)
}
set reference [lindex $scan_edge end]
puts "ORDER $::env(ORDER): reference pin [get_full_name $reference]"
report_checks -path_delay min -from [get_ports {scan_in[19]}] -format end
