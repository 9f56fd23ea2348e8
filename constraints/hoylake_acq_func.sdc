# Hoylake-ACQ functional mode

# CLK_CORE
create_clock -name CLK_CORE -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks CLK_CORE]
set_clock_uncertainty -hold 10 [get_clocks CLK_CORE]

# CLK_FAB
# clk_fab is clk_core divided by two outside the block, with rising edges
# aligned, so every crossing is timed and takes the capturing clock's margin.
create_clock -name CLK_FAB -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks CLK_FAB]
set_clock_uncertainty -hold 10 [get_clocks CLK_FAB]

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

# Hold scan_en low, because the block only shifts in the shift mode
set_case_analysis 0 [get_ports scan_en]

# Hold scan_in low, because it reaches nothing but scan inputs, which scan_en deselects
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan_out gets no budget here, because each scan output is gated low while scan_en is low

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl

# CLK_CORE interfaces
set core_edge [at_mean_arrival CLK_CORE]

# core reset
set_input_delay {*}$core_edge -max 500 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 60 [get_ports rst_core_n]

# spectrum tap
set spectrum_tap [get_ports {fft_valid fft_frame_start {fft_data[*]}}]
set_input_delay {*}$core_edge -max 450 $spectrum_tap
set_input_delay {*}$core_edge -min 60 $spectrum_tap

# symbol tap
set symbol_tap [get_ports {eq_symbol_valid eq_symbol_marker {eq_symbol_data[*]}}]
set_input_delay {*}$core_edge -max 650 $symbol_tap
set_input_delay {*}$core_edge -min 60 $symbol_tap

# handover
set handover [get_ports {eq_handover_strobe {eq_handover_word[*]}}]
set_output_delay {*}$core_edge -max 650 $handover
set_output_delay {*}$core_edge -min 0 $handover

# CLK_FAB interfaces
set fab_edge [at_mean_arrival CLK_FAB]

# fabric reset
set_input_delay {*}$fab_edge -max 1000 [get_ports rst_fab_n]
set_input_delay {*}$fab_edge -min 100 [get_ports rst_fab_n]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel {ahb_haddr[*]} {ahb_htrans[*]} ahb_hwrite {ahb_hsize[*]} {ahb_hwdata[*]} ahb_hready}]
set_input_delay {*}$fab_edge -max 1000 $ahb_inputs
set_input_delay {*}$fab_edge -min 100 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp {ahb_hrdata[*]}}]
set_output_delay {*}$fab_edge -max 1000 $ahb_outputs
set_output_delay {*}$fab_edge -min 100 $ahb_outputs

# interrupt
set_output_delay {*}$fab_edge -max 1000 [get_ports irq]
set_output_delay {*}$fab_edge -min 100 [get_ports irq]
