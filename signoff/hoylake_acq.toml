# Hoylake-ACQ sign-off configuration

include = ["signoff/hoylake_acq.limits.toml", "signoff/hoylake_acq.power.toml"]
design = "design.json"
patience = 4

# CLK_FAB is CLK_CORE divided by two outside the block, with rising edges aligned
related_clocks = [["CLK_CORE", "CLK_FAB"]]

# The flow's build folder and its last stage: the ECO on the routed block
[vars]
flow = "build/flow"
stage = "7_eco"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/$stage.gds"

# Committed hand-off views against the ones that the run built
[[rebuilt]]
committed = "handoff/hoylake_acq.lef"
built = "$flow/views/hoylake_acq.lef"

[[rebuilt]]
committed = "handoff/hoylake_acq_pins.txt"
built = "$flow/views/hoylake_acq_pins.txt"

[[rebuilt]]
committed = "handoff/hoylake_acq_*.lib"
built = "$flow/views/hoylake_acq_*.lib"

[[rebuilt]]
committed = "handoff/hoylake_acq_*_SS.sdc"
built = "$flow/views/hoylake_acq_*_SS.sdc"

[[rebuilt]]
committed = "handoff/hoylake_acq_*_TT.sdc"
built = "$flow/views/hoylake_acq_*_TT.sdc"

[[rebuilt]]
committed = "handoff/hoylake_acq_*_FF.sdc"
built = "$flow/views/hoylake_acq_*_FF.sdc"

# Modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/hoylake_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoylake_acq_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The kit's model of the template macro has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# Lockup latches where a scan chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch holds the last bit of one clock's chain segment for the next clock's first flop in shift"

# Outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["eq_handover_word[19]", "eq_handover_word[20]", "eq_handover_word[21]", "eq_handover_word[22]", "eq_handover_word[23]", "eq_handover_word[24]", "eq_handover_word[25]", "eq_handover_word[26]", "eq_handover_word[27]", "eq_handover_word[28]", "eq_handover_word[29]", "eq_handover_word[30]"]
reason = "bits [30:19] of the handover word are 0 (Hoylake-ACQ interface, Handover word)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ like SEQ and BUSY like IDLE, so only ahb_htrans[1] decides whether a transfer is taken (Hoylake-ACQ interface, AHB-Lite slave)"

# Coverage exclusions
[[coverage.exclude]]
module = "acquisition_sequencer"
text = ["default: begin"]
reason = "the state register is reset to IDLE and every arm of the case moves it to a named state, so the four unused codes of the 4-bit state never occur"

[[coverage.exclude]]
module = "spectrum_engine"
text = ["default: begin"]
reason = "the engine state is forced to IDLE while the unit is in reset and every arm of the case moves it to a named state, so the three unused codes of the 3-bit state never occur"

[[coverage.exclude]]
module = "fabric_registers"
text = ["default: begin"]
reason = "the slave answers the unnamed fourth word of each profile (0x04C + 16p) with ERROR, so no write to it commits"

[[coverage.exclude]]
module = "band_accumulator"
text = ["assign saturated = accumulated[32]"]
reason = "a band power is at most 2**25 and an attempt accumulates at most 64 frames, so a sum never exceeds 2**31 and bit 32 is never set"

# Planted faults of the handover sequence bit, whose reset and enable no
# mutant draw has reached
[[fault]]
name = "sequence_bit_reset"
patch = "tests/cases/fault_sequence_bit_reset.patch"
fails = "bench"

[[fault]]
name = "sequence_bit_enable"
patch = "tests/cases/fault_sequence_bit_enable.patch"
fails = "bench"
