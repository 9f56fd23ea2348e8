[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 24

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top miter -I. icg_model.sv reset_rules.sv ahb_rules.sv search_read_tracker.sv reset_port.sv ahb_slave.sv fabric_registers.sv command_crossing.sv command_crossing_mutant.sv miter.sv
prep -top miter
formalff -declockgate
opt_clean
check -assert

[files]
repo/formal/common/icg_model.sv
repo/formal/common/reset_rules.sv
repo/formal/common/ahb_rules.sv
repo/formal/common/search_read_tracker.sv
repo/rtl/reset_port.sv
repo/rtl/ahb_slave.sv
repo/rtl/fabric_registers.sv
repo/rtl/command_crossing.sv
repo/formal/mutant_template_read_enable/miter.sv
generated/command_crossing_mutant.sv
generated/initial_state.svh
