[tasks]
prove

[options]
prove: mode prove
prove: depth 1

[engines]
smtbmc yices

[script]
read_verilog -formal macro_free.v
read_slang --top wrapper icg_model.sv clock_gate.sv sram_256x64.sv sram_256x128.sv carry_save_adder.sv booth_multiplier.sv rounding_pipeline.sv correlation_lane.sv replay_window.sv replay_control.sv correlation_array.sv spectrum_capture.sv spectrum_store.sv band_accumulator.sv accumulator_store.sv candidate_ranking.sv peak_search.sv spectrum_engine.sv wrapper.sv
# The RTL's own checks are not part of this proof
chformal -remove t:$check a:src=wrapper.sv* %d
prep -top wrapper
formalff -declockgate
opt_clean
check -assert

[files]
repo/formal/common/macro_free.v
repo/formal/common/icg_model.sv
repo/rtl/clock_gate.sv
repo/rtl/sram_256x64.sv
repo/rtl/sram_256x128.sv
repo/rtl/carry_save_adder.sv
repo/rtl/booth_multiplier.sv
repo/rtl/rounding_pipeline.sv
repo/rtl/correlation_lane.sv
repo/rtl/replay_window.sv
repo/rtl/replay_control.sv
repo/rtl/correlation_array.sv
repo/rtl/spectrum_capture.sv
repo/rtl/spectrum_store.sv
repo/rtl/band_accumulator.sv
repo/rtl/accumulator_store.sv
repo/rtl/candidate_ranking.sv
repo/rtl/peak_search.sv
repo/rtl/spectrum_engine.sv
repo/formal/guarantee_accumulator_reads/wrapper.sv
