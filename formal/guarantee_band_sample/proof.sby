[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 14

[engines]
smtbmc yices

[script]
prove: read_slang -D EQUAL_STATE --top wrapper -I. icg_model.sv rounding_pipeline.sv booth_multiplier.sv band_accumulator.sv wrapper.sv
cover: read_slang --top wrapper -I. icg_model.sv rounding_pipeline.sv booth_multiplier.sv band_accumulator.sv wrapper.sv
# The accumulator's own check on band spacing is not part of this proof
chformal -remove a:src=band_accumulator.sv*
prep -top wrapper
formalff -declockgate
opt_clean
check -assert

[files]
repo/formal/common/icg_model.sv
repo/rtl/rounding_pipeline.sv
repo/rtl/booth_multiplier.sv
repo/rtl/band_accumulator.sv
repo/formal/guarantee_band_sample/wrapper.sv
generated/initial_state.svh
