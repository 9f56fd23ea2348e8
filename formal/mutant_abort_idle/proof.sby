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
read_slang --top miter -I. icg_model.sv reset_rules.sv ahb_rules.sv reset_port.sv ahb_slave.sv fabric_registers.sv fabric_registers_mutant.sv command_crossing.sv acquisition_sequencer.sv miter.sv
prep -top miter
formalff -declockgate
opt_clean
# An index past a register read mux's range gives x bits, which the AIGER
# export refuses. No index of the RTL goes past its range, so any value
# stands for them.
techmap t:$shiftx
setundef -anyseq
check -assert

[files]
repo/formal/common/icg_model.sv
repo/formal/common/reset_rules.sv
repo/formal/common/ahb_rules.sv
repo/rtl/reset_port.sv
repo/rtl/ahb_slave.sv
repo/rtl/fabric_registers.sv
repo/rtl/command_crossing.sv
repo/rtl/acquisition_sequencer.sv
repo/formal/mutant_abort_idle/miter.sv
generated/fabric_registers_mutant.sv
generated/initial_state.svh
