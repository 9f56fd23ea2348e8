// Protocol of the accumulator returned mutant

logic second_step = 1'b0;
logic compared = 1'b0;
logic accumulator_clock_on;
logic wrote_0 = 1'b0;
logic stale_0 = 1'b0;
logic read_valid;
logic scan_active;
logic band_active;

// functional mode, where scan_en is 0 by case analysis
always_comb begin
    assume (!scan_en);
end

// the power-up steps, after which the engine's own rules hold
always_ff @(posedge clk) begin
    second_step <= initial_step;
    compared <= compared | second_step;
end

always_comb begin
    if (!initial_step && !second_step) begin
        assert (compared);
    end
    if (second_step) begin
        assert (original.unit_reset);
    end
end

// Mark the word that the mutant's stored_0 takes in the cycle after a write of
// macro 0, where the macro returns no read data, until a read reaches it again.
assign accumulator_clock_on = original.unit_reset | original.accumulator_clock_on;

always_ff @(posedge clk) begin
    wrote_0 <= ~original.abort & original.accumulators.memory_enable[0] & original.accumulators.memory_write;
    if (accumulator_clock_on && wrote_0) begin
        stale_0 <= 1'b1;
    end else if (accumulator_clock_on && original.accumulators.returned[0]) begin
        stale_0 <= 1'b0;
    end
end

// The accumulator clock runs while a band or a scan is under way, and neither
// reads stored_0 while it is marked, which guarantee_pass_containment and
// guarantee_accumulator_reads show for one engine.
assign read_valid = original.search.read_token[2][1];
assign scan_active = original.search.scan_enable | original.search.read_token[0][1]
                   | original.search.read_token[1][1] | read_valid | original.search.reduced_valid
                   | original.search.address_valid | original.search.metric_valid;
assign band_active = original.correlation.band_ready | (original.accumulator.stage != 10'd0);

always_comb begin
    if (compared) begin
        if (band_active || scan_active) begin
            assume (accumulator_clock_on);
        end
        if ((original.accumulator.stage[7] || original.accumulator.stage[9]) && !original.accumulator.band[2]) begin
            assume (!stale_0);
        end
        if (read_valid) begin
            assume (!stale_0);
        end
    end
end

// Lemmas for the induction. They hold in the first two cycles as well, in which
// both copies still hold equal words everywhere.
always_comb begin
    assert (mutant.accumulators.returned == (original.accumulators.returned | {1'b0, wrote_0}));
    assert (!(wrote_0 && original.accumulators.returned[0]));
    if (!stale_0) begin
        assert (original.stored_0 == mutant.stored_0);
    end
    if (original.accumulator.stage[8]) begin
        assert (original.accumulator.previous == mutant.accumulator.previous);
    end
    if (original.accumulator.stage[9]) begin
        assert (original.accumulator.accumulated == mutant.accumulator.accumulated);
    end
    if (original.accumulator.stage[10]) begin
        assert (original.update_data == mutant.update_data);
    end
    if (original.search.reduced_valid) begin
        assert (original.search.reduced_sum == mutant.search.reduced_sum);
        assert (original.search.reduced_carry == mutant.search.reduced_carry);
    end
    if (original.search.address_valid) begin
        assert (original.search.address_total == mutant.search.address_total);
    end
end

// reach a stored_0 that the mutant took after a write
always_comb begin
    cover (compared && original.stored_0 != mutant.stored_0);
end
