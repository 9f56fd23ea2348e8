// Protocol of the copy_b_enable mutant

logic        second_step = 1'b0;
logic        compared = 1'b0;
logic        stray_enable = 1'b0;
logic        stray_returned = 1'b0;
logic        copy_b_equal;
logic        replay_active;
logic [10:0] window_token [3];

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

// The mutant also enables copy B in the cycle after an abort that meets a
// capture write or a replay read. Follow that access and the read it returns.
always_ff @(posedge clk) begin
    stray_enable <= original.abort & (original.write_request | original.copy_b_read);
    stray_returned <= ~original.abort & stray_enable & ~original.store.write_enable;
end

// The replay runs only while the engine correlates, with the correlation
// clock on, and starts only while idle, which guarantee_pass_containment
// shows. The copies' copy B macros differ only at words that a stray write
// took and the capture has not written since, and guarantee_copy_b_rewrite
// shows that the original never reads such a word, so the miter gives both
// copies one word after each of the original's reads.
assign replay_active = original.correlation.control.preloading | original.correlation.control.running
                     | original.correlation.control.token_delay[0][10] | original.correlation.control.token_delay[1][10]
                     | original.correlation.control.token_delay[2][10]
                     | original.correlation.beat_token[0][2] | original.correlation.beat_token[1][2]
                     | original.correlation.beat_token[2][2] | original.correlation.beat_token[3][2]
                     | original.correlation.beat_token[4][2] | original.correlation.beat_token[5][2];

always_comb begin
    if (compared && replay_active) begin
        assume (original.unit_reset || original.correlation_clock_on);
    end
    if (compared && original.capture_finished) begin
        assume (!replay_active);
    end
    if (compared && replay_active) begin
        assume (original.state == 3'd3);
    end
end

for (genvar stage = 0; stage < 3; stage++) begin : tokens
    assign window_token[stage] = original.correlation.control.token_delay[stage];
end

assign copy_b_equal = (original.copy_b_x == mutant.copy_b_x) && (original.copy_b_y == mutant.copy_b_y);

// Lemmas for the induction. A stray access comes while the engine is idle, and
// the word it returns is replaced by the next replay's preload read before any
// token reaches the window.
always_comb begin
    assert (mutant.store.copy_b_enable == (original.store.copy_b_enable | stray_enable));
    assert (mutant.store.copy_b_returned == (original.store.copy_b_returned | stray_returned));
    assert (!(stray_enable && original.store.copy_b_enable));
    if (compared) begin
        if (stray_enable) begin
            assert (original.state == 3'd0);
        end
        if (stray_enable || stray_returned) begin
            assert (original.state != 3'd2 && original.state != 3'd3 && !original.capture_finished);
            assert (!replay_active);
            assert ((window_token[0] & 11'h700) == 11'd0);
            assert ((window_token[1] & 11'h700) == 11'd0);
            assert ((window_token[2] & 11'h700) == 11'd0);
        end

        // the engine's states, and no capture write once the replay runs
        assert (original.state <= 3'd4);
        if (original.correlation.control.preloading || original.correlation.control.running) begin
            assert (!original.write_request);
        end
        if (original.correlation.control.running) begin
            assert (!original.store.write_enable);
        end
        if (original.correlation.control.preloading) begin
            assert (!original.correlation.control.running);
            assert (((window_token[0] | window_token[1] | window_token[2]) & 11'h700) == 11'd0);
        end

        // Bit 10 of a token marks a product, bit 9 a beat end and bit 8 a lag
        // start. The preload token has bits 9 and 8 and comes first.
        for (int stage = 0; stage < 3; stage++) begin
            if (window_token[stage][9] && !window_token[stage][10]) begin
                assert (window_token[stage][8]);
            end
            if (window_token[stage][8]) begin
                assert (window_token[stage][9]);
            end
            if (window_token[stage][8] && !window_token[stage][10]) begin
                assert (original.correlation.control.running && original.correlation.control.lag_index == 7'd0
                        && {original.correlation.control.beat, original.correlation.control.half} == 9'(stage));
            end
            if (original.correlation.control.running && original.correlation.control.lag_index == 7'd0
                && {original.correlation.control.beat, original.correlation.control.half} == 9'(stage)) begin
                assert (window_token[stage][8] && !window_token[stage][10]);
            end
        end
        if (original.correlation.control.running) begin
            assert (window_token[0][10] || window_token[0][8]);
        end
        for (int stage = 0; stage < 2; stage++) begin
            if (window_token[stage][10]) begin
                assert (window_token[stage+1][10] || window_token[stage+1][8]);
            end
        end
    end
end

// A differing copy B word is replaced before a token reaches the window. In the
// first two cycles both copies hold one word.
always_comb begin
    if (!copy_b_equal) begin
        assert ((window_token[2] & 11'h700) == 11'd0);
        if ((window_token[1] & 11'h700) != 11'd0) begin
            assert (original.store.copy_b_returned);
        end
        if ((window_token[0] & 11'h700) != 11'd0) begin
            assert (original.store.copy_b_enable && !original.store.write_enable);
        end
        if (original.correlation.control.running) begin
            assert (original.correlation.control.lag_index == 7'd0
                    && {original.correlation.control.beat, original.correlation.control.half} <= 9'd1);
        end
    end
end

// every product in the lanes and the tree comes from equal words
for (genvar lane = 0; lane < 4; lane++) begin : lanes
    always_comb begin
        if (original.correlation.beat_token[0][2]) begin
            assert (original.correlation.lanes[lane].multiply.lagged == mutant.correlation.lanes[lane].multiply.lagged);
        end
        if (original.correlation.beat_token[1][2]) begin
            assert (original.correlation.lanes[lane].multiply.multiplier_ii.low_sum
                    == mutant.correlation.lanes[lane].multiply.multiplier_ii.low_sum);
            assert (original.correlation.lanes[lane].multiply.multiplier_ii.high_sum
                    == mutant.correlation.lanes[lane].multiply.multiplier_ii.high_sum);
            assert (original.correlation.lanes[lane].multiply.multiplier_qq.low_sum
                    == mutant.correlation.lanes[lane].multiply.multiplier_qq.low_sum);
            assert (original.correlation.lanes[lane].multiply.multiplier_qq.high_sum
                    == mutant.correlation.lanes[lane].multiply.multiplier_qq.high_sum);
            assert (original.correlation.lanes[lane].multiply.multiplier_qi.low_sum
                    == mutant.correlation.lanes[lane].multiply.multiplier_qi.low_sum);
            assert (original.correlation.lanes[lane].multiply.multiplier_qi.high_sum
                    == mutant.correlation.lanes[lane].multiply.multiplier_qi.high_sum);
            assert (original.correlation.lanes[lane].multiply.multiplier_iq.low_sum
                    == mutant.correlation.lanes[lane].multiply.multiplier_iq.low_sum);
            assert (original.correlation.lanes[lane].multiply.multiplier_iq.high_sum
                    == mutant.correlation.lanes[lane].multiply.multiplier_iq.high_sum);
        end
        if (original.correlation.beat_token[2][2]) begin
            assert (original.correlation.lanes[lane].multiply.product_ii == mutant.correlation.lanes[lane].multiply.product_ii);
            assert (original.correlation.lanes[lane].multiply.product_qq == mutant.correlation.lanes[lane].multiply.product_qq);
            assert (original.correlation.lanes[lane].multiply.product_qi == mutant.correlation.lanes[lane].multiply.product_qi);
            assert (original.correlation.lanes[lane].multiply.product_iq == mutant.correlation.lanes[lane].multiply.product_iq);
        end
        if (original.correlation.beat_token[3][2]) begin
            assert (original.correlation.lanes[lane].multiply.product_real
                    == mutant.correlation.lanes[lane].multiply.product_real);
            assert (original.correlation.lanes[lane].multiply.product_imag
                    == mutant.correlation.lanes[lane].multiply.product_imag);
        end
    end
end

always_comb begin
    if (original.correlation.beat_token[4][2]) begin
        assert (original.correlation.tree[0].node_real[0] == mutant.correlation.tree[0].node_real[0]);
        assert (original.correlation.tree[0].node_real[1] == mutant.correlation.tree[0].node_real[1]);
        assert (original.correlation.tree[0].node_imag[0] == mutant.correlation.tree[0].node_imag[0]);
        assert (original.correlation.tree[0].node_imag[1] == mutant.correlation.tree[0].node_imag[1]);
    end
    if (original.correlation.beat_token[5][2]) begin
        assert (original.correlation.tree[1].node_real[0] == mutant.correlation.tree[1].node_real[0]);
        assert (original.correlation.tree[1].node_imag[0] == mutant.correlation.tree[1].node_imag[0]);
    end
end

// reach a stray access of copy B
always_comb begin
    cover (compared && stray_enable);
end
