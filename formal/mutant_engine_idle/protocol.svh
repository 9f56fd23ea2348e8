// Protocol of the engine_idle mutant

`define OWN_ENGINE_IDLE

// The sequencer gives no command in the power-up cycle, and after it none
// while the search runs, which the pilot_commands guarantee shows.
always_comb begin
    if (initial_step || original.search_active) begin
        assume (!search_start);
        assume (!capture_start);
    end
end

// The sequencer reads engine_idle only in its drain, where the
// pilot_commands guarantee shows that no search runs.
always_comb begin
    if (!original.search_active) begin
        assert (original_engine_idle == mutant_engine_idle);
    end
end

// reach the mutated output
always_comb begin
    cover (original_engine_idle != mutant_engine_idle);
end
