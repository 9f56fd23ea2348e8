// Protocol of the peak_accepted mutant

// The sequencer never raises pass_start and peak_start in one cycle, which
// guarantee_spectrum_commands shows from its first clock edge on. The first
// cycle here already follows such an edge, since core_reset is a register.
always_comb begin
    assume (!(pass_start && peak_start));
end

// reach a peak search
always_comb begin
    cover (original.peak_accepted);
end
