[tasks]
equivalence
cover

[options]
equivalence: mode prove
equivalence: depth 2
cover: mode cover
cover: depth 12

[engines]
smtbmc yices

[script]
equivalence: read_slang -D EQUAL_STATE --top miter -I. icg_model.sv carry_save_adder.sv booth_multiplier.sv correlation_lane.sv replay_window.sv replay_control.sv correlation_array.sv correlation_array_mutant.sv miter.sv
cover: read_slang --top miter -I. icg_model.sv carry_save_adder.sv booth_multiplier.sv correlation_lane.sv replay_window.sv replay_control.sv correlation_array.sv correlation_array_mutant.sv miter.sv
# The replay's own check on START is not part of this proof
chformal -remove a:src=replay_control.sv*
prep -top miter
formalff -declockgate
opt_clean
check -assert

[files]
repo/formal/common/icg_model.sv
repo/rtl/carry_save_adder.sv
repo/rtl/booth_multiplier.sv
repo/rtl/correlation_lane.sv
repo/rtl/replay_window.sv
repo/rtl/replay_control.sv
repo/rtl/correlation_array.sv
repo/formal/mutant_band_sum/miter.sv
generated/correlation_array_mutant.sv
generated/initial_state.svh
