[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 24

[engines]
smtbmc yices

[script]
read_verilog -lib macro_stubs.v
read_slang --top wrapper icg_model.sv clock_gate.sv sram_256x128.sv template_regfile.sv symbol_capture.sv pilot_control.sv symbol_window.sv pilot_template.sv pilot_lane.sv pilot_square.sv pilot_metric.sv pilot_peak.sv pilot_engine.sv acquisition_sequencer.sv wrapper.sv
prep -top wrapper
formalff -declockgate
opt_clean
check -assert

[files]
repo/formal/common/macro_stubs.v
repo/formal/common/icg_model.sv
repo/rtl/clock_gate.sv
repo/rtl/sram_256x128.sv
repo/rtl/template_regfile.sv
repo/rtl/symbol_capture.sv
repo/rtl/pilot_control.sv
repo/rtl/symbol_window.sv
repo/rtl/pilot_template.sv
repo/rtl/pilot_lane.sv
repo/rtl/pilot_square.sv
repo/rtl/pilot_metric.sv
repo/rtl/pilot_peak.sv
repo/rtl/pilot_engine.sv
repo/rtl/acquisition_sequencer.sv
repo/formal/guarantee_pilot_commands/wrapper.sv
