// Protocol of the term_cycles mutant

// Lemmas of the original copy for the induction, from the cycle after the
// power-up reset on. Outside a measurement the low 15 bits of the count are 0,
// and during one they trail the step counter by one while the search runs.
always_comb begin
    if (!initial_step && !second_step) begin
        assert (original.term_cycles == mutant.term_cycles);
        if (!original.measuring) begin
            assert (original.term_cycles[14:0] == 15'd0);
        end
        if (original.measuring && original.search_active) begin
            assert (original.term_cycles[14:0] == original.step[14:0] - 15'd1);
        end
    end
end

// reach a cycle that holds the count while a search runs, ahead of its first term
always_comb begin
    cover (!second_step && !unit_reset && original_search_active && !original.term_first && !original.measuring
           && !search_command && !cancel);
end
