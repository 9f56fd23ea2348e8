# Run by ORFS synthesis right after the RTL is read (SYNTH_CANONICALIZE_TCL).
# Keep every register as the RTL writes it, so that the netlist's flops carry
# the RTL's names and encodings:
# - processes are lowered and register arrays (pipeline tokens) are mapped to
#   flops here, one flop per array element and bit, named as the RTL indexes them;
# - no state machine is re-encoded (fsm_encoding "none" on every wire), so the
#   AHB slave's data phase stays the RTL's binary encoding.
yosys proc -norom
yosys memory_collect
yosys memory_map
yosys opt_clean
yosys setattr -set fsm_encoding "\"none\"" w:*
