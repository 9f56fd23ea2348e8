// Accumulator read data used only after a read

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
    logic        clock_on;
    logic        wrote_0 = 1'b0;
    logic        stale_0 = 1'b0;
    logic        read_valid;
    logic        scan_active;
    logic        searching;
    logic        scan_start;
    logic [8:0]  issued;
    logic [8:0]  passed;
    logic [8:0]  scan_inflight;
    logic [19:0] band_end;
    logic [4:0]  band_position;
    logic        ranking_active;
    logic [5:0]  scan_valid;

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


    // functional mode, where scan_en is 0 by case analysis
    always_comb begin
        assume (!scan_en);
    end

    // Mark the word that stored_0 would take at a clock edge right after a
    // write of accumulator macro 0, where the macro returns no read data. The
    // next read that reaches stored_0 clears the mark.
    assign clock_on = engine.unit_reset | engine.accumulator_clock_on;

    always_ff @(posedge clk) begin
        wrote_0 <= ~engine.abort & engine.accumulators.memory_enable[0] & engine.accumulators.memory_write;
        if (clock_on && wrote_0) begin
            stale_0 <= 1'b1;
        end else if (clock_on && engine.accumulators.returned[0]) begin
            stale_0 <= 1'b0;
        end
    end

    // Bands end 32 cycles apart. Follow the end of the last band from the replay
    // token to its write, one flag for each cycle of age from 1 to 20.
    assign band_end = {engine.accumulator.stage[10:1], engine.correlation.band_ready,
                       engine.correlation.beat_token[5][0], engine.correlation.beat_token[4][0],
                       engine.correlation.beat_token[3][0], engine.correlation.beat_token[2][0],
                       engine.correlation.beat_token[1][0], engine.correlation.beat_token[0][0],
                       engine.correlation.control.token_delay[2][2], engine.correlation.control.token_delay[1][2],
                       engine.correlation.control.token_delay[0][2]};
    assign band_position = {engine.correlation.control.beat[3:0], engine.correlation.control.half};

    // Count the reads of a scan and those that have left the address stage.
    assign searching = engine.state == SEARCHING;
    assign scan_start = engine.peak_accepted;
    assign read_valid = engine.search.read_token[2][1];
    assign scan_inflight = 9'(engine.search.read_token[0][1]) + 9'(engine.search.read_token[1][1])
                         + 9'(read_valid) + 9'(engine.search.reduced_valid) + 9'(engine.search.address_valid);
    assign scan_active = engine.search.scan_enable | engine.search.read_token[0][1] | engine.search.read_token[1][1]
                       | read_valid | engine.search.reduced_valid | engine.search.address_valid
                       | engine.search.metric_valid;
    assign scan_valid = {engine.search.address_valid, engine.search.reduced_valid, read_valid,
                         engine.search.read_token[1][1], engine.search.read_token[0][1], engine.search.scan_enable};
    assign ranking_active = engine.search.compare_last | engine.search.ranking_start
                          | engine.search.ranking.selecting | engine.search.ranking.done;

    always_ff @(posedge clk) begin
        if (abort || scan_start) begin
            issued <= 9'd0;
            passed <= 9'd0;
        end else begin
            issued <= issued + 9'(engine.search.scan_enable);
            passed <= passed + 9'(engine.search.address_valid);
        end
    end

    always_comb begin
        if (settled) begin
            // one band end at a time, at the age that the replay's position gives
            assert ($countones(band_end) <= 1);
            for (int age = 1; age <= 20; age++) begin
                if (band_end[age-1] && running) begin
                    assert (band_position + 5'd1 == 5'(age));
                end
            end
            if (running && band_end == 20'd0) begin
                assert (band_position >= 5'd20
                        || (engine.correlation.control.lag_index == 7'd0 && engine.correlation.control.beat[7:4] == 4'd0));
            end

            // the accumulator pipeline of a band
            if (engine.accumulators.memory_enable != 2'b00) begin
                assert (engine.accumulators.memory_write == engine.accumulator.stage[10]);
            end
            if (engine.accumulator.stage[5]) begin
                assert (engine.accumulators.memory_enable == (engine.accumulator.band[2] ? 2'b10 : 2'b01));
            end
            if (engine.accumulator.stage[6]) begin
                assert (engine.accumulators.returned == (engine.accumulator.band[2] ? 2'b10 : 2'b01));
            end
            if (wrote_0) begin
                assert (engine.accumulators.returned == 2'b00);
                assert (band_end == 20'd0 && (!running || band_position == 5'd20));
            end
            if ((engine.accumulator.stage[7] || engine.accumulator.stage[8] || engine.accumulator.stage[9])
                && !engine.accumulator.band[2]) begin
                assert (!stale_0);
            end

            // the compares end, then the ranking starts, selects and ends
            assert ($countones({engine.search.compare_last, engine.search.ranking_start,
                                engine.search.ranking.selecting, engine.search.ranking.done}) <= 1);
            if (engine.search.ranking_start || engine.search.ranking.selecting || engine.search.ranking.done) begin
                assert (!engine.search.compare_valid);
            end
            if (engine.search.compare_last) begin
                assert (engine.search.compare_valid);
            end

            // the scan runs only while searching, and the ranking only after it
            if (!searching) begin
                assert (!scan_active && !ranking_active && !engine.search.scan_enable);
            end
            if (searching) begin
                assert (!band_active && !wrote_0);
                assert (issued <= 9'd256);
                assert (engine.search.scan_enable == (issued < 9'd256) || scan_start);
                if (engine.search.scan_enable) begin
                    assert (issued[7:0] == engine.search.scan_address);
                end
                assert (issued == passed + scan_inflight);
                assert ({2'b00, engine.search.metric_lag} + 9'(engine.search.metric_valid) == {1'b0, passed[8:1]}
                        || (passed == 9'd256 && engine.search.metric_lag == 7'd0 && !engine.search.metric_valid));
                if (ranking_active) begin
                    assert (issued == 9'd256 && scan_inflight == 9'd0 && !engine.search.metric_valid);
                end
            end
            // the reads of a scan follow each other with no gap
            for (int stage = 1; stage < 5; stage++) begin
                if (!scan_valid[stage]) begin
                    assert ((scan_valid & ((6'd1 << stage) - 6'd1)) == 6'd0 || (scan_valid >> (stage + 1)) == 6'd0);
                end
            end
            // each read in flight has the parity of its place in the scan
            if (engine.search.address_valid) begin
                assert (engine.search.address_odd == passed[0]);
            end
            if (engine.search.reduced_valid) begin
                assert (engine.search.reduced_odd == 1'(passed + 9'(scan_valid[5])));
            end
            if (read_valid) begin
                assert (engine.search.read_token[2][0] == 1'(passed + 9'(scan_valid[5]) + 9'(scan_valid[4])));
            end
            if (engine.search.read_token[1][1]) begin
                assert (engine.search.read_token[1][0]
                        == 1'(passed + 9'(scan_valid[5]) + 9'(scan_valid[4]) + 9'(scan_valid[3])));
            end
            if (engine.search.read_token[0][1]) begin
                assert (engine.search.read_token[0][0]
                        == 1'(passed + 9'(scan_valid[5]) + 9'(scan_valid[4]) + 9'(scan_valid[3]) + 9'(scan_valid[2])));
            end

            // the reads of a scan
            if (engine.search.read_token[0][1]) begin
                assert (engine.accumulators.memory_enable == 2'b11 && !engine.accumulators.memory_write);
            end
            if (engine.search.read_token[1][1]) begin
                assert (engine.accumulators.returned == 2'b11);
            end
        end
    end

    // the rules that the accumulator store proof assumes
    always_comb begin
        if (settled) begin
            if ((engine.accumulator.stage[7] || engine.accumulator.stage[9]) && !engine.accumulator.band[2]) begin
                assert (!stale_0);
            end
            if (read_valid) begin
                assert (!stale_0);
            end
            if (scan_active) begin
                assert (clock_on);
            end
        end
    end

endmodule
