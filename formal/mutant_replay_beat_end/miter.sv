// Correlation array miter, replay beat end mutant

module miter (
    input logic        clk,
    input logic        correlation_clock_enable,
    input logic        reset,
    input logic        abort,
    input logic        start,
    input logic [9:0]  lag_first,
    input logic [9:0]  lag_step,
    input logic [63:0] copy_a_x,
    input logic [63:0] copy_a_y,
    input logic [63:0] copy_b_x,
    input logic [63:0] copy_b_y
);

    // hoylake_acq sets CORRELATION_LANES to 4
    localparam int LANES = 4;

    logic        correlation_clock;
    logic        original_copy_a_read;
    logic [7:0]  original_copy_a_address;
    logic        original_copy_b_read;
    logic [7:0]  original_copy_b_address;
    logic        original_band_ready;
    logic [23:0] original_band_real;
    logic [23:0] original_band_imag;
    logic [16:0] original_frame_cycles;
    logic        mutant_copy_a_read;
    logic [7:0]  mutant_copy_a_address;
    logic        mutant_copy_b_read;
    logic [7:0]  mutant_copy_b_address;
    logic        mutant_band_ready;
    logic [23:0] mutant_band_real;
    logic [23:0] mutant_band_imag;
    logic [16:0] mutant_frame_cycles;
    logic        initial_step = 1'b1;
    logic        second_step = 1'b0;
    logic        compared = 1'b0;

    // correlation clock as in spectrum_engine
    ICGx1_ASAP7_75t_R correlation_gate (
        .CLK (clk),
        .ENA (correlation_clock_enable),
        .SE  (1'b0),
        .GCLK(correlation_clock)
    );

    correlation_array #(.CORRELATION_LANES(LANES)) original (
        .clk           (clk),
        .gated_clk     (correlation_clock),
        .reset         (reset),
        .abort         (abort),
        .start         (start),
        .lag_first     (lag_first),
        .lag_step      (lag_step),
        .copy_a_read   (original_copy_a_read),
        .copy_a_address(original_copy_a_address),
        .copy_b_read   (original_copy_b_read),
        .copy_b_address(original_copy_b_address),
        .copy_a_x      (copy_a_x),
        .copy_a_y      (copy_a_y),
        .copy_b_x      (copy_b_x),
        .copy_b_y      (copy_b_y),
        .band_ready    (original_band_ready),
        .band_real     (original_band_real),
        .band_imag     (original_band_imag),
        .frame_cycles  (original_frame_cycles)
    );

    correlation_array_mutant #(.CORRELATION_LANES(LANES)) mutant (
        .clk           (clk),
        .gated_clk     (correlation_clock),
        .reset         (reset),
        .abort         (abort),
        .start         (start),
        .lag_first     (lag_first),
        .lag_step      (lag_step),
        .copy_a_read   (mutant_copy_a_read),
        .copy_a_address(mutant_copy_a_address),
        .copy_b_read   (mutant_copy_b_read),
        .copy_b_address(mutant_copy_b_address),
        .copy_a_x      (copy_a_x),
        .copy_a_y      (copy_a_y),
        .copy_b_x      (copy_b_x),
        .copy_b_y      (copy_b_y),
        .band_ready    (mutant_band_ready),
        .band_real     (mutant_band_real),
        .band_imag     (mutant_band_imag),
        .frame_cycles  (mutant_frame_cycles)
    );

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
        second_step <= initial_step;
        compared <= compared | second_step;
    end

    `include "initial_state.svh"

    // The first cycle is the power-up cycle of spectrum_engine, whose reset
    // and abort come from its unit reset register in the second cycle.
    always_comb begin
        if (second_step) begin
            assume (reset && abort);
        end
    end

    // The correlation clock runs whenever the replay or a product is under way,
    // which guarantee_pass_containment shows for spectrum_engine.
    logic replay_active;

    assign replay_active = original.control.preloading | original.control.running
                         | original.control.token_delay[0][10] | original.control.token_delay[1][10]
                         | original.control.token_delay[2][10]
                         | original.beat_token[0][2] | original.beat_token[1][2] | original.beat_token[2][2]
                         | original.beat_token[3][2] | original.beat_token[4][2] | original.beat_token[5][2];

    always_comb begin
        if (compared && replay_active) begin
            assume (correlation_clock_enable);
        end
    end

    // A replay starts only while none runs, which the same proof shows.
    always_comb begin
        if (compared && start) begin
            assume (!original.control.preloading && !original.control.running);
        end
    end

    // Token bit 9 ends a beat and loads the window's previous word. The mutant
    // also sets it while idle, in tokens that carry no product and start no lag.
    logic [10:0] original_token [3];
    logic [10:0] mutant_token [3];
    logic        previous_equal;

    for (genvar stage = 0; stage < 3; stage++) begin : tokens
        assign original_token[stage] = original.control.token_delay[stage];
        assign mutant_token[stage] = mutant.control.token_delay[stage];
    end

    assign previous_equal = (original.window.window_x[63:0] == mutant.window.window_x[63:0])
                          && (original.window.window_y[63:0] == mutant.window.window_y[63:0]);

    // the power-up steps come in order, so the lemmas below hold from the third cycle
    always_comb begin
        if (!initial_step && !second_step) begin
            assert (compared);
        end
    end

    always_comb begin
        if (compared) begin
            for (int stage = 0; stage < 3; stage++) begin
                assert ((original_token[stage] & ~11'h200) == (mutant_token[stage] & ~11'h200));
                assert (!original_token[stage][9] || mutant_token[stage][9]);
                if (mutant_token[stage][9] && !original_token[stage][9]) begin
                    assert (!original_token[stage][10] && !original_token[stage][8]);
                end

                // a preload token is followed by the first beats of the frame
                if (original_token[stage][8] && !original_token[stage][10]) begin
                    assert (original.control.running && original.control.lag_index == 7'd0
                            && {original.control.beat, original.control.half} == 9'(stage));
                end
                if (original_token[stage][9] && !original_token[stage][10]) begin
                    assert (original_token[stage][8]);
                end
                if (original_token[stage][8]) begin
                    assert (original_token[stage][9]);
                end
                if (original.control.running && original.control.lag_index == 7'd0
                    && {original.control.beat, original.control.half} == 9'(stage)) begin
                    assert (original_token[stage][8] && !original_token[stage][10]);
                end
            end

            // products follow the preload token or another product
            if (original.control.running) begin
                assert (original_token[0][10] || original_token[0][8]);
            end
            for (int stage = 0; stage < 2; stage++) begin
                if (original_token[stage][10]) begin
                    assert (original_token[stage+1][10] || original_token[stage+1][8]);
                end
            end

            // A differing previous word is loaded again by the preload token before
            // the first product reaches the window.
            if (!previous_equal) begin
                assert (!original_token[2][10]);
                assert (!original_token[1][10] || original_token[2][9]);
                assert (!original_token[0][10] || original_token[2][9] || original_token[1][9]);
                assert (!original.control.running || original_token[2][9] || original_token[1][9]
                        || original_token[0][9]);
            end

            // every product in the lanes and the tree comes from equal words
            if (original.beat_token[0][2]) begin
                assert (original.lanes[0].multiply.lagged == mutant.lanes[0].multiply.lagged);
                assert (original.lanes[1].multiply.lagged == mutant.lanes[1].multiply.lagged);
                assert (original.lanes[2].multiply.lagged == mutant.lanes[2].multiply.lagged);
                assert (original.lanes[3].multiply.lagged == mutant.lanes[3].multiply.lagged);
            end
            if (original.beat_token[1][2]) begin
                assert (original.lanes[0].multiply.multiplier_ii.low_sum == mutant.lanes[0].multiply.multiplier_ii.low_sum);
                assert (original.lanes[0].multiply.multiplier_ii.high_sum == mutant.lanes[0].multiply.multiplier_ii.high_sum);
                assert (original.lanes[0].multiply.multiplier_qq.low_sum == mutant.lanes[0].multiply.multiplier_qq.low_sum);
                assert (original.lanes[0].multiply.multiplier_qq.high_sum == mutant.lanes[0].multiply.multiplier_qq.high_sum);
                assert (original.lanes[0].multiply.multiplier_qi.low_sum == mutant.lanes[0].multiply.multiplier_qi.low_sum);
                assert (original.lanes[0].multiply.multiplier_qi.high_sum == mutant.lanes[0].multiply.multiplier_qi.high_sum);
                assert (original.lanes[0].multiply.multiplier_iq.low_sum == mutant.lanes[0].multiply.multiplier_iq.low_sum);
                assert (original.lanes[0].multiply.multiplier_iq.high_sum == mutant.lanes[0].multiply.multiplier_iq.high_sum);
                assert (original.lanes[1].multiply.multiplier_ii.low_sum == mutant.lanes[1].multiply.multiplier_ii.low_sum);
                assert (original.lanes[1].multiply.multiplier_ii.high_sum == mutant.lanes[1].multiply.multiplier_ii.high_sum);
                assert (original.lanes[1].multiply.multiplier_qq.low_sum == mutant.lanes[1].multiply.multiplier_qq.low_sum);
                assert (original.lanes[1].multiply.multiplier_qq.high_sum == mutant.lanes[1].multiply.multiplier_qq.high_sum);
                assert (original.lanes[1].multiply.multiplier_qi.low_sum == mutant.lanes[1].multiply.multiplier_qi.low_sum);
                assert (original.lanes[1].multiply.multiplier_qi.high_sum == mutant.lanes[1].multiply.multiplier_qi.high_sum);
                assert (original.lanes[1].multiply.multiplier_iq.low_sum == mutant.lanes[1].multiply.multiplier_iq.low_sum);
                assert (original.lanes[1].multiply.multiplier_iq.high_sum == mutant.lanes[1].multiply.multiplier_iq.high_sum);
                assert (original.lanes[2].multiply.multiplier_ii.low_sum == mutant.lanes[2].multiply.multiplier_ii.low_sum);
                assert (original.lanes[2].multiply.multiplier_ii.high_sum == mutant.lanes[2].multiply.multiplier_ii.high_sum);
                assert (original.lanes[2].multiply.multiplier_qq.low_sum == mutant.lanes[2].multiply.multiplier_qq.low_sum);
                assert (original.lanes[2].multiply.multiplier_qq.high_sum == mutant.lanes[2].multiply.multiplier_qq.high_sum);
                assert (original.lanes[2].multiply.multiplier_qi.low_sum == mutant.lanes[2].multiply.multiplier_qi.low_sum);
                assert (original.lanes[2].multiply.multiplier_qi.high_sum == mutant.lanes[2].multiply.multiplier_qi.high_sum);
                assert (original.lanes[2].multiply.multiplier_iq.low_sum == mutant.lanes[2].multiply.multiplier_iq.low_sum);
                assert (original.lanes[2].multiply.multiplier_iq.high_sum == mutant.lanes[2].multiply.multiplier_iq.high_sum);
                assert (original.lanes[3].multiply.multiplier_ii.low_sum == mutant.lanes[3].multiply.multiplier_ii.low_sum);
                assert (original.lanes[3].multiply.multiplier_ii.high_sum == mutant.lanes[3].multiply.multiplier_ii.high_sum);
                assert (original.lanes[3].multiply.multiplier_qq.low_sum == mutant.lanes[3].multiply.multiplier_qq.low_sum);
                assert (original.lanes[3].multiply.multiplier_qq.high_sum == mutant.lanes[3].multiply.multiplier_qq.high_sum);
                assert (original.lanes[3].multiply.multiplier_qi.low_sum == mutant.lanes[3].multiply.multiplier_qi.low_sum);
                assert (original.lanes[3].multiply.multiplier_qi.high_sum == mutant.lanes[3].multiply.multiplier_qi.high_sum);
                assert (original.lanes[3].multiply.multiplier_iq.low_sum == mutant.lanes[3].multiply.multiplier_iq.low_sum);
                assert (original.lanes[3].multiply.multiplier_iq.high_sum == mutant.lanes[3].multiply.multiplier_iq.high_sum);
            end
            if (original.beat_token[2][2]) begin
                assert (original.lanes[0].multiply.product_ii == mutant.lanes[0].multiply.product_ii);
                assert (original.lanes[0].multiply.product_qq == mutant.lanes[0].multiply.product_qq);
                assert (original.lanes[0].multiply.product_qi == mutant.lanes[0].multiply.product_qi);
                assert (original.lanes[0].multiply.product_iq == mutant.lanes[0].multiply.product_iq);
                assert (original.lanes[1].multiply.product_ii == mutant.lanes[1].multiply.product_ii);
                assert (original.lanes[1].multiply.product_qq == mutant.lanes[1].multiply.product_qq);
                assert (original.lanes[1].multiply.product_qi == mutant.lanes[1].multiply.product_qi);
                assert (original.lanes[1].multiply.product_iq == mutant.lanes[1].multiply.product_iq);
                assert (original.lanes[2].multiply.product_ii == mutant.lanes[2].multiply.product_ii);
                assert (original.lanes[2].multiply.product_qq == mutant.lanes[2].multiply.product_qq);
                assert (original.lanes[2].multiply.product_qi == mutant.lanes[2].multiply.product_qi);
                assert (original.lanes[2].multiply.product_iq == mutant.lanes[2].multiply.product_iq);
                assert (original.lanes[3].multiply.product_ii == mutant.lanes[3].multiply.product_ii);
                assert (original.lanes[3].multiply.product_qq == mutant.lanes[3].multiply.product_qq);
                assert (original.lanes[3].multiply.product_qi == mutant.lanes[3].multiply.product_qi);
                assert (original.lanes[3].multiply.product_iq == mutant.lanes[3].multiply.product_iq);
            end
            if (original.beat_token[3][2]) begin
                assert (original.lane_real == mutant.lane_real);
                assert (original.lane_imag == mutant.lane_imag);
            end
            if (original.beat_token[4][2]) begin
                assert (original.tree[0].node_real[0] == mutant.tree[0].node_real[0]);
                assert (original.tree[0].node_real[1] == mutant.tree[0].node_real[1]);
                assert (original.tree[0].node_imag[0] == mutant.tree[0].node_imag[0]);
                assert (original.tree[0].node_imag[1] == mutant.tree[0].node_imag[1]);
            end
            if (original.beat_token[5][2]) begin
                assert (original.tree[1].node_real[0] == mutant.tree[1].node_real[0]);
                assert (original.tree[1].node_imag[0] == mutant.tree[1].node_imag[0]);
            end
        end
    end

    // compare every output once the power-up reset has been taken
    always_comb begin
        if (compared) begin
            assert (original_copy_a_read == mutant_copy_a_read);
            assert (original_copy_a_address == mutant_copy_a_address);
            assert (original_copy_b_read == mutant_copy_b_read);
            assert (original_copy_b_address == mutant_copy_b_address);
            assert (original_band_ready == mutant_band_ready);
            assert (original_band_real == mutant_band_real);
            assert (original_band_imag == mutant_band_imag);
            assert (original_frame_cycles == mutant_frame_cycles);
        end
    end

    // reach a previous word that differs while the replay is idle
    always_comb begin
        cover (compared && !previous_equal);
    end

endmodule
