// Replay and band pipeline only while the spectrum engine correlates

module wrapper (
    input logic         clk,
    input logic         scan_en,
    input logic         core_reset,
    input logic         fft_valid,
    input logic         fft_frame_start,
    input logic [191:0] fft_data,
    input logic [2:0]   fft_shift,
    input logic [3:0]   band_shift,
    input logic [9:0]   lag_first,
    input logic [9:0]   lag_step,
    input logic [15:0]  band_enable,
    input logic [7:0]   profile_enable,
    input logic [55:0]  profile_lag_lo,
    input logic [55:0]  profile_lag_hi,
    input logic [255:0] profile_peak_threshold,
    input logic         pass_start,
    input logic         pass_first,
    input logic         peak_start,
    input logic         cancel
);

    localparam logic [2:0] CORRELATING = 3'd3;
    localparam logic [2:0] SEARCHING = 3'd4;

    logic        initial_step = 1'b1;
    logic        settled = 1'b0;
    logic        correlating;
    logic        abort;
    logic        start;
    logic        preloading;
    logic        running;
    logic [11:0] produced;
    logic [11:0] remaining;
    logic [11:0] inflight;
    logic [11:0] counted;
    logic [11:0] total;
    logic        replay_active;
    logic        band_active;
    logic [8:0]  token_product;
    logic [8:0]  token_last;

    // hoylake_acq sets CORRELATION_LANES to 4
    spectrum_engine #(.CORRELATION_LANES(4)) engine (
        .clk_core              (clk),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .fft_valid             (fft_valid),
        .fft_frame_start       (fft_frame_start),
        .fft_data              (fft_data),
        .fft_shift             (fft_shift),
        .band_shift            (band_shift),
        .lag_first             (lag_first),
        .lag_step              (lag_step),
        .band_enable           (band_enable),
        .profile_enable        (profile_enable),
        .profile_lag_lo        (profile_lag_lo),
        .profile_lag_hi        (profile_lag_hi),
        .profile_peak_threshold(profile_peak_threshold),
        .pass_start            (pass_start),
        .pass_first            (pass_first),
        .peak_start            (peak_start),
        .cancel                (cancel),
        .engine_idle           (),
        .frame_started         (),
        .pass_done             (),
        .peak_done             (),
        .candidate_count       (),
        .candidate_list        (),
        .peak_metric           (),
        .peak_lag              (),
        .frame_cycles          ()
    );

    // power-up reset, whose abort has acted from the third cycle on
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
        settled <= ~initial_step;
    end

    always_comb begin
        if (initial_step) begin
            assume (core_reset);
        end
    end

    assign correlating = engine.state == CORRELATING;
    assign abort = engine.abort;
    assign start = engine.capture_finished;
    assign preloading = engine.correlation.control.preloading;
    assign running = engine.correlation.control.running;

    // Count the bands of the pass: those the replay has still to start, those on
    // their way to the accumulator update (token bit 2 and beat token bit 0 mark
    // a band's last product), and those the update has counted.
    assign produced = {1'b0, engine.correlation.control.lag_index, 4'd0} + {8'd0, engine.correlation.control.beat[7:4]};
    assign remaining = running ? 12'd2048 - produced : preloading ? 12'd2048 : 12'd0;
    assign inflight = 12'(engine.correlation.control.token_delay[0][2]) + 12'(engine.correlation.control.token_delay[1][2])
                    + 12'(engine.correlation.control.token_delay[2][2])
                    + 12'(engine.correlation.beat_token[0][0]) + 12'(engine.correlation.beat_token[1][0])
                    + 12'(engine.correlation.beat_token[2][0]) + 12'(engine.correlation.beat_token[3][0])
                    + 12'(engine.correlation.beat_token[4][0]) + 12'(engine.correlation.beat_token[5][0])
                    + 12'(engine.correlation.band_ready) + 12'($countones(engine.accumulator.stage[9:1]));
    assign total = counted + inflight + remaining;

    always_ff @(posedge clk) begin
        if (abort || start || engine.pass_done) begin
            counted <= 12'd0;
        end else if (engine.accumulator.stage[9]) begin
            counted <= counted + 12'd1;
        end
    end

    // product and band end flags of the tokens in flight, youngest first
    for (genvar stage = 0; stage < 3; stage++) begin : replay_tokens
        assign token_product[stage] = engine.correlation.control.token_delay[stage][10];
        assign token_last[stage] = engine.correlation.control.token_delay[stage][2];
    end

    for (genvar stage = 0; stage < 6; stage++) begin : beat_tokens
        assign token_product[3+stage] = engine.correlation.beat_token[stage][2];
        assign token_last[3+stage] = engine.correlation.beat_token[stage][0];
    end

    assign replay_active = preloading | running
                         | engine.correlation.control.token_delay[0][10] | engine.correlation.control.token_delay[1][10]
                         | engine.correlation.control.token_delay[2][10]
                         | engine.correlation.beat_token[0][2] | engine.correlation.beat_token[1][2]
                         | engine.correlation.beat_token[2][2] | engine.correlation.beat_token[3][2]
                         | engine.correlation.beat_token[4][2] | engine.correlation.beat_token[5][2];
    assign band_active = engine.correlation.band_ready | (engine.accumulator.stage != 10'd0);

    // lemmas for the induction
    always_comb begin
        if (!initial_step && !settled) begin
            assert (engine.unit_reset);
        end
        if (settled) begin
            assert (engine.correlation_clock_on == correlating);
            assert (engine.accumulator_clock_on == (correlating || engine.state == SEARCHING));
            assert (!(preloading && running));
            assert (!start || correlating);
            if (!correlating) begin
                assert (!replay_active);
                assert (!band_active);
                assert (engine.correlation.control.token_delay[0][2] == 1'b0);
                assert (engine.correlation.control.token_delay[1][2] == 1'b0);
                assert (engine.correlation.control.token_delay[2][2] == 1'b0);
                assert (engine.correlation.beat_token[0][0] == 1'b0);
                assert (engine.correlation.beat_token[1][0] == 1'b0);
                assert (engine.correlation.beat_token[2][0] == 1'b0);
                assert (engine.correlation.beat_token[3][0] == 1'b0);
                assert (engine.correlation.beat_token[4][0] == 1'b0);
                assert (engine.correlation.beat_token[5][0] == 1'b0);
                assert (engine.accumulator.band_index == 11'd0);
                assert (counted == 12'd0);
            end else begin
                assert (total == 12'd2048 || (start && total == 12'd0));
            end
            if (start) begin
                assert (!replay_active && !band_active && counted == 12'd0 && engine.accumulator.band_index == 11'd0);
            end
            if (running) begin
                assert (produced < 12'd2048);
            end
            assert (engine.accumulator.band_index == counted[10:0]);
            assert (counted <= 12'd2048);
            if (engine.accumulator.stage[10]) begin
                assert (counted != 12'd0);
            end
            // Once the replay stops, the youngest product in flight ends a band.
            for (int stage = 0; stage < 9; stage++) begin
                assert (!token_last[stage] || token_product[stage]);
                if (!running && token_product[stage] && (token_product & ((9'd1 << stage) - 9'd1)) == 9'd0) begin
                    assert (token_last[stage]);
                end
            end
            if (engine.pass_done) begin
                assert (counted == 12'd2048 && !replay_active && !band_active);
            end
        end
    end

    // the rules that the correlation and accumulator proofs assume
    always_comb begin
        if (settled) begin
            if (replay_active) begin
                assert (engine.unit_reset || engine.correlation_clock_on);
            end
            if (band_active) begin
                assert (engine.unit_reset || engine.accumulator_clock_on);
            end
        end
    end

endmodule
