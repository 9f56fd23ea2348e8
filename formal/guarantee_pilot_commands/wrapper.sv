// Sequencer commands against the pilot search

module wrapper (
    input logic         clk,
    input logic         scan_en,
    input logic         core_reset,
    input logic         start_command,
    input logic         start_toggle_value,
    input logic         abort_command,
    input logic         fabric_in_reset,
    input logic [6:0]   frames,
    input logic [3:0]   retries,
    input logic [15:0]  frame_timeout,
    input logic [15:0]  marker_timeout,
    input logic [255:0] pilot_threshold,
    input logic         spectrum_idle,
    input logic         frame_started,
    input logic         pass_done,
    input logic         peak_done,
    input logic [3:0]   candidate_count,
    input logic [23:0]  candidate_list,
    input logic         eq_symbol_valid,
    input logic         eq_symbol_marker,
    input logic         template_read_enable,
    input logic [5:0]   template_read_address,
    input logic [35:0]  pilot_peak,
    input logic [10:0]  pilot_offset,
    input logic         pilot_order,
    input logic [1:0]   quadrant_x,
    input logic [1:0]   quadrant_y
);

    logic        first_cycle = 1'b1;
    logic        started = 1'b0;
    logic        capture_start;
    logic        search_start;
    logic [2:0]  search_profile;
    logic        search_follow;
    logic [2:0]  search_follow_profile;
    logic        search_stop;
    logic [3:0]  count_before;
    logic [23:0] list_before;
    logic        follow_before;
    logic [2:0]  follow_profile_before;
    logic        listed_after;
    logic [16:0] step;
    logic        last_group;
    logic        capture_busy;
    logic [6:0]  term;
    logic        cancel;
    logic        pilot_idle;
    logic        capture_started;
    logic        capture_done;
    logic        search_done;
    logic        marker_seen;

    // The spectrum engine, the crossing and the pilot results are free inputs,
    // so the rules hold for any order of their events and any pilot peak.
    acquisition_sequencer sequencer (
        .clk_core          (clk),
        .core_reset        (core_reset),
        .start_command     (start_command),
        .start_toggle_value(start_toggle_value),
        .abort_command     (abort_command),
        .fabric_in_reset   (fabric_in_reset),
        .frames            (frames),
        .retries           (retries),
        .frame_timeout     (frame_timeout),
        .marker_timeout    (marker_timeout),
        .pilot_threshold   (pilot_threshold),
        .pass_start        (),
        .pass_first        (),
        .peak_start        (),
        .spectrum_idle     (spectrum_idle),
        .frame_started     (frame_started),
        .pass_done         (pass_done),
        .peak_done         (peak_done),
        .candidate_count   (candidate_count),
        .candidate_list    (candidate_list),
        .capture_start     (capture_start),
        .search_start      (search_start),
        .search_profile    (search_profile),
        .search_follow     (search_follow),
        .search_follow_profile (search_follow_profile),
        .search_stop       (search_stop),
        .pilot_idle        (pilot_idle),
        .capture_started   (capture_started),
        .capture_done      (capture_done),
        .search_done       (search_done),
        .marker_seen       (marker_seen),
        .pilot_peak        (pilot_peak),
        .pilot_offset      (pilot_offset),
        .pilot_order       (pilot_order),
        .quadrant_x        (quadrant_x),
        .quadrant_y        (quadrant_y),
        .cancel            (cancel),
        .handover_decision (),
        .handover_word_next(),
        .acknowledge_toggle(),
        .outcome           (),
        .cause             (),
        .attempts          (),
        .acquisition_cycles()
    );

    // The template macro is a box here, so its write clock can be the core clock
    pilot_engine engine (
        .clk_core              (clk),
        .clk_fab               (clk),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .eq_symbol_valid       (eq_symbol_valid),
        .eq_symbol_marker      (eq_symbol_marker),
        .eq_symbol_data        ('0),
        .marker_seen           (marker_seen),
        .capture_start         (capture_start),
        .search_start          (search_start),
        .search_profile        (search_profile),
        .search_follow         (search_follow),
        .search_follow_profile (search_follow_profile),
        .search_stop           (search_stop),
        .cancel                (cancel),
        .engine_idle           (pilot_idle),
        .capture_started       (capture_started),
        .capture_done          (capture_done),
        .search_done           (search_done),
        .pilot_peak            (),
        .pilot_offset          (),
        .pilot_order           (),
        .quadrant_x            (),
        .quadrant_y            (),
        .search_cycles         (),
        .template_write_enable (1'b0),
        .template_write_address('0),
        .template_write_data   ('0),
        .template_write_mask   ('0),
        .template_read_enable  (template_read_enable),
        .template_read_address (template_read_address),
        .template_read_data    ()
    );

    // power-up reset, then both unit resets are loaded
    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
        started <= ~first_cycle;
        follow_before <= search_follow;
        follow_profile_before <= search_follow_profile;
    end

    always_comb begin
        if (first_cycle) begin
            assume (core_reset);
        end
    end

    // The spectrum engine holds its list from the peak check to the end of
    // the attempt, which the candidate_hold guarantee shows.
    always_ff @(posedge clk) begin
        count_before <= candidate_count;
        list_before <= candidate_list;
    end

    always_comb begin
        if (started && sequencer.state >= 4'd6 && sequencer.state <= 4'd11) begin
            assume (candidate_count == count_before);
            assume (candidate_list == list_before);
        end
    end

    // The rules that the pilot_control and pilot_engine mutant proofs assume.
    // No command comes while a search runs, and the drain reads engine_idle
    // only with no search left. While the search reads the last group's final
    // word, the follow inputs keep their value.
    always_comb begin
        if (started) begin
            assert (!search_start || !engine.search_active);
            assert (!capture_start || !engine.search_active);
            assert (!(sequencer.state == 4'd1 && sequencer.drain_cycles == 2'd3) || !engine.search_active);
        end
        if (started && !engine.unit_reset && engine.search_active && !cancel && !search_stop
            && step[16:7] == 10'h0FF && step[6:4] == 3'd7 && step[3:0] != 4'd0) begin
            assert (search_follow == follow_before);
            assert (search_follow_profile == follow_profile_before);
        end
    end

    // Lemmas for the induction, from the cycle after both unit resets. A
    // capture runs only in the sequencer's capture states, apart from its
    // cancel cycle, and never beside a search. The follow inputs are
    // registered from the candidate index and the held list.
    assign capture_busy = engine.capture.waiting | engine.capture.running | engine.capture.finishing;
    assign step = engine.control.step;
    assign term = step[6:0];
    assign last_group = engine.control.following | (engine.search_active & (step[16:15] == 2'b01));
    assign listed_after = ({1'b0, sequencer.candidate_index} + 4'd1) < candidate_count;

    always_comb begin
        if (!started) begin
            assert (first_cycle || (engine.unit_reset && sequencer.unit_reset));
        end
        if (started) begin
            assert (engine.unit_reset == sequencer.unit_reset);
            if (engine.capture.waiting) begin
                assert (engine.capture.beat_count == 9'd0 && !engine.capture.running);
            end
            if (engine.capture.finishing) begin
                assert (!engine.capture.waiting && !engine.capture.running);
            end
            if (capture_done) begin
                assert (!capture_busy);
            end
            if (capture_started) begin
                assert (engine.capture.running && engine.capture.beat_count == 9'd1);
            end
            if (sequencer.state == 4'd6 && engine.capture.running) begin
                assert (capture_started);
            end
            if (capture_busy) begin
                assert (!engine.search_active);
                assert (sequencer.state == 4'd6 || sequencer.state == 4'd7 || cancel || engine.unit_reset);
            end
            if (sequencer.state == 4'd6 && !engine.unit_reset) begin
                assert (engine.capture.waiting || engine.capture.running || capture_start);
            end
            if (sequencer.state == 4'd7 && !engine.unit_reset) begin
                assert (engine.capture.running || engine.capture.finishing || capture_done);
            end
            if (sequencer.state == 4'd0 || sequencer.state == 4'd2 || sequencer.state == 4'd3
                || sequencer.state == 4'd4 || sequencer.state == 4'd5) begin
                assert (!capture_busy && !engine.search_active && !capture_done);
            end
            if (engine.search_active) begin
                assert (sequencer.state == 4'd8 || (sequencer.state == 4'd1 && cancel) || engine.unit_reset
                        || (sequencer.state == 4'd9 && step == 17'd74)
                        || (sequencer.state == 4'd10 && step == 17'd75)
                        || (sequencer.state == 4'd11 && step == 17'd76 && search_stop));
            end
            if (search_done) begin
                assert (!engine.search_active || (step == 17'd73 && !engine.control.following));
            end

            // a following search runs the next listed profile
            if (engine.control.following) begin
                assert (engine.search_active && step[16:7] == 10'd0 && term <= 7'd72);
                assert (sequencer.state == 4'd8 || (sequencer.state == 4'd1 && cancel) || engine.unit_reset);
                assert (listed_after || sequencer.state == 4'd1 || engine.unit_reset);
            end
            for (int stage = 0; stage < 6; stage++) begin
                if (last_group && term >= 7'(3 + stage) && term <= 7'(66 + stage)) begin
                    assert (engine.metric_pipeline.stage_valid[stage]);
                end
            end
            if (last_group && term >= 7'd2) begin
                assert (engine.shadow_group == 8'd255);
            end
            if (last_group && term == 7'd2) begin
                assert (engine.shadow_load);
            end
            if (last_group && term == 7'd72) begin
                assert (engine.peak.held_valid && engine.peak.held_last);
            end
            for (int stage = 0; stage < 6; stage++) begin
                if (engine.metric_pipeline.stage_valid[stage]) begin
                    assert ((step[16:15] == 2'b00 && (step[14:7] != 8'd0 || engine.control.following))
                            || step[16:15] == 2'b01);
                end
            end
            if (engine.search_active && step[16:15] == 2'b00 && step[14:7] != 8'd0 && term >= 7'd2) begin
                assert (engine.shadow_group == step[14:7] - 8'd1);
            end
            if (engine.search_active && step[16:15] == 2'b01) begin
                assert (step[14:7] == 8'd0 && term <= 7'd72);
            end
            if (engine.search_active && step[16:15] == 2'b01 && term >= 7'd2) begin
                assert (engine.shadow_group == 8'd255);
            end
            if (engine.peak.held_valid && engine.peak.held_last) begin
                assert (term == 7'd72 && (step[16:15] == 2'b01 || engine.control.following));
            end
            if (engine.search_active && (search_done || sequencer.state == 4'd9 || sequencer.state == 4'd10)) begin
                assert (listed_after || sequencer.state == 4'd1 || engine.unit_reset);
            end
            if (sequencer.state >= 4'd6 && sequencer.state <= 4'd11) begin
                assert ({1'b0, sequencer.candidate_index} < candidate_count);
            end
            if (sequencer.state == 4'd7 || (sequencer.state == 4'd8 && (!engine.search_active || step != 17'd76))) begin
                assert (search_follow == listed_after);
                assert (search_follow_profile == candidate_list[3 * sequencer.following_index +: 3]);
            end
            if (!engine.unit_reset && (sequencer.state == 4'd9 || sequencer.state == 4'd10
                                       || (sequencer.state == 4'd8 && search_done))) begin
                assert (engine.search_active == listed_after);
            end
            if (sequencer.state == 4'd8 && !engine.search_active) begin
                assert (search_start || search_done || engine.unit_reset);
            end
            if (sequencer.state == 4'd8 && engine.search_active && step[16:15] == 2'b01) begin
                assert (!listed_after);
            end
            if (engine.shadow_load) begin
                assert (engine.search_active && term == 7'd2);
            end
            for (int stage = 0; stage < 6; stage++) begin
                if (engine.metric_pipeline.stage_valid[stage]) begin
                    assert (engine.search_active);
                    assert (term >= 7'(3 + stage) && term <= 7'(66 + stage));
                    assert (engine.metric_pipeline.stage_entry[stage] == 6'(term - 7'(3 + stage)));
                end
            end
            if (engine.peak.held_valid) begin
                assert (engine.search_active);
            end
            if (search_start) begin
                assert (sequencer.state == 4'd8 && !search_done && !engine.search_active);
            end
            if (sequencer.state == 4'd9 || sequencer.state == 4'd10 || sequencer.state == 4'd11) begin
                assert (!capture_busy);
            end
        end
    end

    // reach a capture wait with a listed candidate
    always_comb begin
        cover (started && sequencer.state == 4'd6);
    end

endmodule
