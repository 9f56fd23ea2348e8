[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 1
cover: mode cover
cover: depth 8

[engines]
smtbmc yices

[script]
prove: read_slang -D EQUAL_STATE --top miter -I. icg_model.sv pilot_square.sv pilot_metric.sv pilot_metric_mutant.sv correction_taint.sv miter.sv
cover: read_slang --top miter -I. icg_model.sv pilot_square.sv pilot_metric.sv pilot_metric_mutant.sv correction_taint.sv miter.sv
prep -top miter
formalff -declockgate
opt_clean
check -assert

[files]
repo/formal/common/icg_model.sv
repo/formal/common/correction_taint.sv
repo/rtl/pilot_square.sv
repo/rtl/pilot_metric.sv
repo/formal/mutant_next_part/miter.sv
generated/pilot_metric_mutant.sv
generated/initial_state.svh
