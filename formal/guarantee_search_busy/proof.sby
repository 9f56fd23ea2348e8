[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_verilog -lib macro_stubs.v
read_slang --top wrapper icg_model.sv reset_rules.sv ahb_rules.sv reset_port.sv ahb_slave.sv fabric_registers.sv command_crossing.sv acquisition_sequencer.sv clock_gate.sv sram_256x128.sv template_regfile.sv symbol_capture.sv pilot_control.sv symbol_window.sv pilot_template.sv pilot_lane.sv pilot_square.sv pilot_metric.sv pilot_peak.sv pilot_engine.sv wrapper.sv
prep -top wrapper
# The cover ends the 512-beat symbol capture at any beat, to reach a search
# within its depth. The prove task keeps the whole capture.
cover: cutpoint w:pilot.capture.last_beat
formalff -declockgate
opt_clean
check -assert

[files]
repo/formal/common/macro_stubs.v
repo/formal/common/icg_model.sv
repo/formal/common/reset_rules.sv
repo/formal/common/ahb_rules.sv
repo/rtl/reset_port.sv
repo/rtl/ahb_slave.sv
repo/rtl/fabric_registers.sv
repo/rtl/command_crossing.sv
repo/rtl/acquisition_sequencer.sv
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
repo/formal/guarantee_search_busy/wrapper.sv
