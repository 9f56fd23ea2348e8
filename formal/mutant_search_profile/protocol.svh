// Protocol of the profile mutant

`define TEMPLATE_ADDRESS_ON_SEARCH_READS

// No rule holds search_profile while a search runs, because the sequencer
// moves it to the next listed profile while the following search runs. The
// original takes follow_profile at the wrap and the mutant keeps taking
// search_profile, so this proof fails on the current RTL.

// lemmas for the induction
always_comb begin
    if (!initial_step && !second_step && original_search_active) begin
        assert (original.profile == mutant.profile);
    end
end

// reach the mutated register
always_comb begin
    cover (original.profile != mutant.profile);
end
