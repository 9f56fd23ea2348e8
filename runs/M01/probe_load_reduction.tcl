# Probe of run M01: does OpenSTA see a port load that changes after the
# port's net was first timed? Times two outputs of the routed block at SS in
# the func mode at the loads of PROBE_LOADS, in that order, in one session.
# PROBE_REREAD says what is read again after each set_load: nothing, the
# whole SPEF of PROBE_SPEF (full) or the output nets' SPEF of port_spef.py
# in PORT_SPEF (ports).

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build $::env(FLOW_BUILD)
set spef $::env(PROBE_SPEF)
set platform_dir /opt/orfs/flow/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $build/7_eco.odb
set file [open $root/constraints/hoylake_acq_func.sdc]
set text [read $file]
close $file
set sdc [file tempfile sdc_path .sdc]
foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        puts $sdc $line
    }
}
close $sdc
set loads $::env(PROBE_LOADS)
set reread $::env(PROBE_REREAD)
set_load -pin_load [lindex $loads 0] [all_outputs]
set ::clock_tree_built 1
read_sdc $sdc_path
file delete $sdc_path
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef
set_clock_latency -source 0 [all_clocks]

proc arrival {port transition side} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $port] vertices] 0] $transition $side]
    format %.2f [sta::time_sta_ui [$path arrival]]
}
foreach load $loads {
    set_load -pin_load $load [all_outputs]
    set start [clock milliseconds]
    switch $reread {
        none {}
        full {read_spef $spef}
        ports {read_spef $::env(PORT_SPEF)}
        default {error "probe: PROBE_REREAD must be none, full or ports"}
    }
    set read_ms [expr {[clock milliseconds] - $start}]
    puts "probe: reread $reread, load $load fF (read in $read_ms ms): eq_handover_word\[14\] late rise\
        [arrival {eq_handover_word[14]} rise max] fall [arrival {eq_handover_word[14]} fall max] early rise\
        [arrival {eq_handover_word[14]} rise min], irq late rise [arrival irq rise max] ps"
    puts "probe: worst setup slack of the block [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}
