// Protocol of the profile mutant

`define TEMPLATE_ADDRESS_ON_SEARCH_READS

// The sequencer holds search_profile while the search runs, which the
// pilot_commands guarantee shows.
logic [2:0] profile_before;

always_ff @(posedge clk) begin
    profile_before <= search_profile;
end

always_comb begin
    if (!initial_step && original_search_active) begin
        assume (search_profile == profile_before);
    end
end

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
