[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 12

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top miter -I. icg_model.sv pilot_peak.sv pilot_peak_mutant.sv peak_protocol.sv pilot_peak_miter.sv
prep -top miter
formalff -declockgate
opt_clean
check -assert

[files]
repo/formal/common/icg_model.sv
repo/rtl/pilot_peak.sv
repo/formal/common/pilot_peak_miter.sv
repo/formal/common/peak_protocol.sv
repo/formal/mutant_greater_enable/protocol.svh
generated/pilot_peak_mutant.sv
generated/initial_state.svh
