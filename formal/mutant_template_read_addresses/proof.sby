[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 24

[engines]
smtbmc yices

[script]
prove: read_slang -D EQUAL_STATE --top miter -I. pilot_control.sv pilot_control_mutant.sv search_read_tracker.sv pilot_control_miter.sv
cover: read_slang --top miter -I. pilot_control.sv pilot_control_mutant.sv search_read_tracker.sv pilot_control_miter.sv
prep -top miter
check -assert

[files]
repo/rtl/pilot_control.sv
repo/formal/common/search_read_tracker.sv
repo/formal/common/pilot_control_miter.sv
repo/formal/mutant_template_read_addresses/protocol.svh
generated/pilot_control_mutant.sv
generated/initial_state.svh
