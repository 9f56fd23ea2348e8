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
prove: read_slang -D EQUAL_STATE --top miter -I. icg_model.sv clock_gate.sv sram_256x128.sv template_regfile.sv symbol_capture.sv pilot_control.sv symbol_window.sv pilot_template.sv pilot_lane.sv pilot_square.sv pilot_metric.sv pilot_peak.sv pilot_engine.sv acquisition_sequencer.sv acquisition_sequencer_mutant.sv miter.sv
cover: read_slang --top miter -I. icg_model.sv clock_gate.sv sram_256x128.sv template_regfile.sv symbol_capture.sv pilot_control.sv symbol_window.sv pilot_template.sv pilot_lane.sv pilot_square.sv pilot_metric.sv pilot_peak.sv pilot_engine.sv acquisition_sequencer.sv acquisition_sequencer_mutant.sv miter.sv
prep -top miter
formalff -declockgate
# The sequencer selects the next candidate and the threshold by index, which
# reads undefined bits past the end of the list. Make them free values.
flatten
techmap
opt -fast
setundef -anyseq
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
repo/formal/mutant_next_search_last/miter.sv
generated/acquisition_sequencer_mutant.sv
generated/initial_state.svh
