// Protocol of the held_valid mutant

// The first cycle is the power-up cycle of pilot_engine, whose own unit reset
// register comes out of reset in the second cycle.
always_comb begin
    if (started) begin
        assume (!(stale && candidate_valid));
        assume (!candidate_before || lane_enable);
    end
end

// reach the mutated flag
always_comb begin
    cover (original.held_valid != mutant.held_valid);
end
