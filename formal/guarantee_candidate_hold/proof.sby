[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 10
cover: mode cover
cover: depth 12

[engines]
smtbmc yices

[script]
read_slang --top wrapper carry_save_adder.sv candidate_ranking.sv peak_search.sv acquisition_sequencer.sv wrapper.sv
prep -top wrapper
# The sequencer selects the next candidate and the threshold by index, which
# reads undefined bits past the end of the list. Make them free values.
flatten
techmap
opt -fast
setundef -anyseq
opt_clean
check -assert

[files]
repo/rtl/carry_save_adder.sv
repo/rtl/candidate_ranking.sv
repo/rtl/peak_search.sv
repo/rtl/acquisition_sequencer.sv
repo/formal/guarantee_candidate_hold/wrapper.sv
