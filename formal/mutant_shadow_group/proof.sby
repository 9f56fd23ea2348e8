[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 8

[engines]
smtbmc yices

[script]
prove: read_slang -D EQUAL_STATE --top miter -I. icg_model.sv pilot_control.sv pilot_control_mutant.sv pilot_square.sv pilot_metric.sv pilot_peak.sv miter.sv
cover: read_slang --top miter -I. icg_model.sv pilot_control.sv pilot_control_mutant.sv pilot_square.sv pilot_metric.sv pilot_peak.sv miter.sv
prep -top miter
formalff -declockgate
opt_clean
check -assert

[files]
repo/formal/common/icg_model.sv
repo/rtl/pilot_control.sv
repo/rtl/pilot_square.sv
repo/rtl/pilot_metric.sv
repo/rtl/pilot_peak.sv
repo/formal/mutant_shadow_group/miter.sv
generated/pilot_control_mutant.sv
generated/initial_state.svh
