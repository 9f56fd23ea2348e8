[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 1
cover: mode cover
cover: depth 4

[engines]
smtbmc yices

[script]
read_verilog -formal macro_free.v
prove: read_slang -D EQUAL_STATE --top miter -I. icg_model.sv clock_gate.sv sram_256x64.sv sram_256x128.sv carry_save_adder.sv booth_multiplier.sv rounding_pipeline.sv correlation_lane.sv replay_window.sv replay_control.sv correlation_array.sv spectrum_capture.sv spectrum_store.sv band_accumulator.sv accumulator_store.sv candidate_ranking.sv peak_search.sv spectrum_engine.sv spectrum_engine_mutant.sv spectrum_engine_miter.sv
cover: read_slang --top miter -I. icg_model.sv clock_gate.sv sram_256x64.sv sram_256x128.sv carry_save_adder.sv booth_multiplier.sv rounding_pipeline.sv correlation_lane.sv replay_window.sv replay_control.sv correlation_array.sv spectrum_capture.sv spectrum_store.sv band_accumulator.sv accumulator_store.sv candidate_ranking.sv peak_search.sv spectrum_engine.sv spectrum_engine_mutant.sv spectrum_engine_miter.sv
# The RTL's own checks are not part of this proof
chformal -remove t:$check a:src=spectrum_engine_miter.sv* a:src=initial_state.svh* a:src=protocol.svh* %u %u %d
prep -top miter
formalff -declockgate
opt_clean
check -assert

[files]
repo/formal/common/macro_free.v
repo/formal/common/icg_model.sv
repo/formal/common/spectrum_engine_miter.sv
repo/formal/mutant_peak_accepted/protocol.svh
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
generated/spectrum_engine_mutant.sv
generated/initial_state.svh
