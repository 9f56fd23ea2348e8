// Protocol of the greater mutant

// The first cycle is the power-up cycle of pilot_engine, whose own unit reset
// register comes out of reset in the second cycle.
always_comb begin
    if (started) begin
        assume (!candidate_valid || lane_enable);
    end
end

// reach the mutated register
always_comb begin
    cover (original.greater != mutant.greater);
end
