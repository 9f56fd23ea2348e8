# Hoylake-ACQ scan shift mode

# SCAN_CLK
# The tester drives one clock onto both clock pins, so both trees carry it.
create_clock -name SCAN_CLK -period 10000 [get_ports {clk_core clk_fab}]
set_clock_uncertainty -setup 300 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 10 [get_clocks SCAN_CLK]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories twice as much, because they have a typical view only
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Port budgets from the mean register clock arrival
# Every input keeps 60 ps as its minimum, the most that the shift limits allow,
# so rst_fab_n and the AHB inputs get less than their functional 100 ps.
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival SCAN_CLK]

# scan
# scan_en stays a timed input here. An ICG cell with SE held at 1 passes no
# edge in the timer, which would leave every gated register unclocked.
set scan_inputs [get_ports {scan_en {scan_in[*]}}]
set_input_delay {*}$scan_edge -max 5000 $scan_inputs
set_input_delay {*}$scan_edge -min 60 $scan_inputs
set_output_delay {*}$scan_edge -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]

# Cut scan_en from the scan_out gates, because the tester settles scan_en
# before the first shift edge and compares scan_out only after it. The scan
# shift testbench (scripts/scan_shift_tb.sv) asserts this at every scan_out
# compare: scan_en has been 1 for a full SCAN_CLK period. The gates exist once
# the chains are stitched.
if {[llength [get_cells -quiet scan_out_gate_*]]} {
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# resets
set resets [get_ports {rst_core_n rst_fab_n}]
set_input_delay {*}$scan_edge -max 5000 $resets
set_input_delay {*}$scan_edge -min 60 $resets

# spectrum and symbol taps
set taps [get_ports {fft_valid fft_frame_start {fft_data[*]} eq_symbol_valid eq_symbol_marker {eq_symbol_data[*]}}]
set_input_delay {*}$scan_edge -max 5000 $taps
set_input_delay {*}$scan_edge -min 60 $taps

# handover
set handover [get_ports {eq_handover_strobe {eq_handover_word[*]}}]
set_output_delay {*}$scan_edge -max 5000 $handover
set_output_delay {*}$scan_edge -min 0 $handover

# AHB-Lite and interrupt
set ahb_inputs [get_ports {ahb_hsel {ahb_haddr[*]} {ahb_htrans[*]} ahb_hwrite {ahb_hsize[*]} {ahb_hwdata[*]} ahb_hready}]
set_input_delay {*}$scan_edge -max 5000 $ahb_inputs
set_input_delay {*}$scan_edge -min 60 $ahb_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp {ahb_hrdata[*]} irq}]
set_output_delay {*}$scan_edge -max 5000 $fabric_outputs
set_output_delay {*}$scan_edge -min 0 $fabric_outputs
