[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 12

[engines]
smtbmc yices

[script]
read_slang --top wrapper acquisition_sequencer.sv wrapper.sv
prep -top wrapper
opt_clean
check -assert

[files]
repo/rtl/acquisition_sequencer.sv
repo/formal/guarantee_spectrum_commands/wrapper.sv
