// Sequencer miter, next_search on the last listed profile

module miter (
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

    logic        initial_step = 1'b1;
    logic        started = 1'b0;
    logic [3:0]  count_before;
    logic [23:0] list_before;
    logic        pilot_idle;
    logic        capture_started;
    logic        capture_done;
    logic        search_done;
    logic        marker_seen;
    logic        capture_busy;
    logic [16:0] step;
    logic [6:0]  term;
    logic        last_group;
    logic        listed_after;

    logic        original_pass_start;
    logic        original_pass_first;
    logic        original_peak_start;
    logic        original_capture_start;
    logic        original_search_start;
    logic [2:0]  original_search_profile;
    logic        original_search_follow;
    logic [2:0]  original_search_follow_profile;
    logic        original_search_stop;
    logic        original_cancel;
    logic        original_handover_decision;
    logic [18:0] original_handover_word_next;
    logic        original_acknowledge_toggle;
    logic [1:0]  original_outcome;
    logic [2:0]  original_cause;
    logic [4:0]  original_attempts;
    logic [31:0] original_acquisition_cycles;

    logic        mutant_pass_start;
    logic        mutant_pass_first;
    logic        mutant_peak_start;
    logic        mutant_capture_start;
    logic        mutant_search_start;
    logic [2:0]  mutant_search_profile;
    logic        mutant_search_follow;
    logic [2:0]  mutant_search_follow_profile;
    logic        mutant_search_stop;
    logic        mutant_cancel;
    logic        mutant_handover_decision;
    logic [18:0] mutant_handover_word_next;
    logic        mutant_acknowledge_toggle;
    logic [1:0]  mutant_outcome;
    logic [2:0]  mutant_cause;
    logic [4:0]  mutant_attempts;
    logic [31:0] mutant_acquisition_cycles;

    // The spectrum engine, the crossing and the pilot results are free inputs
    // and one value for both copies. The pilot engine is driven by the
    // original, and the mutant must give it equal commands wherever it takes
    // them, so a pilot engine of its own would run in step.
    acquisition_sequencer original (
        .clk_core             (clk),
        .core_reset           (core_reset),
        .start_command        (start_command),
        .start_toggle_value   (start_toggle_value),
        .abort_command        (abort_command),
        .fabric_in_reset      (fabric_in_reset),
        .frames               (frames),
        .retries              (retries),
        .frame_timeout        (frame_timeout),
        .marker_timeout       (marker_timeout),
        .pilot_threshold      (pilot_threshold),
        .pass_start           (original_pass_start),
        .pass_first           (original_pass_first),
        .peak_start           (original_peak_start),
        .spectrum_idle        (spectrum_idle),
        .frame_started        (frame_started),
        .pass_done            (pass_done),
        .peak_done            (peak_done),
        .candidate_count      (candidate_count),
        .candidate_list       (candidate_list),
        .capture_start        (original_capture_start),
        .search_start         (original_search_start),
        .search_profile       (original_search_profile),
        .search_follow        (original_search_follow),
        .search_follow_profile(original_search_follow_profile),
        .search_stop          (original_search_stop),
        .pilot_idle           (pilot_idle),
        .capture_started      (capture_started),
        .capture_done         (capture_done),
        .search_done          (search_done),
        .marker_seen          (marker_seen),
        .pilot_peak           (pilot_peak),
        .pilot_offset         (pilot_offset),
        .pilot_order          (pilot_order),
        .quadrant_x           (quadrant_x),
        .quadrant_y           (quadrant_y),
        .cancel               (original_cancel),
        .handover_decision    (original_handover_decision),
        .handover_word_next   (original_handover_word_next),
        .acknowledge_toggle   (original_acknowledge_toggle),
        .outcome              (original_outcome),
        .cause                (original_cause),
        .attempts             (original_attempts),
        .acquisition_cycles   (original_acquisition_cycles)
    );

    acquisition_sequencer_mutant mutant (
        .clk_core             (clk),
        .core_reset           (core_reset),
        .start_command        (start_command),
        .start_toggle_value   (start_toggle_value),
        .abort_command        (abort_command),
        .fabric_in_reset      (fabric_in_reset),
        .frames               (frames),
        .retries              (retries),
        .frame_timeout        (frame_timeout),
        .marker_timeout       (marker_timeout),
        .pilot_threshold      (pilot_threshold),
        .pass_start           (mutant_pass_start),
        .pass_first           (mutant_pass_first),
        .peak_start           (mutant_peak_start),
        .spectrum_idle        (spectrum_idle),
        .frame_started        (frame_started),
        .pass_done            (pass_done),
        .peak_done            (peak_done),
        .candidate_count      (candidate_count),
        .candidate_list       (candidate_list),
        .capture_start        (mutant_capture_start),
        .search_start         (mutant_search_start),
        .search_profile       (mutant_search_profile),
        .search_follow        (mutant_search_follow),
        .search_follow_profile(mutant_search_follow_profile),
        .search_stop          (mutant_search_stop),
        .pilot_idle           (pilot_idle),
        .capture_started      (capture_started),
        .capture_done         (capture_done),
        .search_done          (search_done),
        .marker_seen          (marker_seen),
        .pilot_peak           (pilot_peak),
        .pilot_offset         (pilot_offset),
        .pilot_order          (pilot_order),
        .quadrant_x           (quadrant_x),
        .quadrant_y           (quadrant_y),
        .cancel               (mutant_cancel),
        .handover_decision    (mutant_handover_decision),
        .handover_word_next   (mutant_handover_word_next),
        .acknowledge_toggle   (mutant_acknowledge_toggle),
        .outcome              (mutant_outcome),
        .cause                (mutant_cause),
        .attempts             (mutant_attempts),
        .acquisition_cycles   (mutant_acquisition_cycles)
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
        .capture_start         (original_capture_start),
        .search_start          (original_search_start),
        .search_profile        (original_search_profile),
        .search_follow         (original_search_follow),
        .search_follow_profile (original_search_follow_profile),
        .search_stop           (original_search_stop),
        .cancel                (original_cancel),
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

    // start both sequencers in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
        started <= ~initial_step;
        count_before <= candidate_count;
        list_before <= candidate_list;
    end

    `include "initial_state.svh"

    // power-up reset
    always_comb begin
        if (initial_step) begin
            assume (core_reset);
        end
    end

    // The spectrum engine holds its list from the peak check to the end of
    // the attempt, which the candidate_hold guarantee shows.
    always_comb begin
        if (started && original.state >= 4'd6 && original.state <= 4'd11) begin
            assume (candidate_count == count_before);
            assume (candidate_list == list_before);
        end
    end

    // Compare every output that leaves the sequencer. The pilot engine takes
    // the profile only with a search command, the follow inputs only while a
    // search runs, and the handover word only with the decision.
    always_comb begin
        if (started) begin
            assert (original_pass_start == mutant_pass_start);
            assert (original_pass_first == mutant_pass_first);
            assert (original_peak_start == mutant_peak_start);
            assert (original_capture_start == mutant_capture_start);
            assert (original_search_start == mutant_search_start);
            assert (original_search_stop == mutant_search_stop);
            assert (original_cancel == mutant_cancel);
            assert (original_handover_decision == mutant_handover_decision);
            assert (original_acknowledge_toggle == mutant_acknowledge_toggle);
            assert (original_outcome == mutant_outcome);
            assert (original_cause == mutant_cause);
            assert (original_attempts == mutant_attempts);
            assert (original_acquisition_cycles == mutant_acquisition_cycles);
            if (original_search_start) begin
                assert (original_search_profile == mutant_search_profile);
            end
            if (engine.search_active) begin
                assert (original_search_follow == mutant_search_follow);
                assert (original_search_follow_profile == mutant_search_follow_profile);
            end
            if (original_handover_decision) begin
                assert (original_handover_word_next == mutant_handover_word_next);
            end
        end
    end

    // Lemmas for the induction, from the cycle after both unit resets. The
    // engine lemmas are those of the pilot_commands guarantee. The copies
    // differ only in the candidate index, the profile and the registers
    // loaded from them, from a failed last search to the next peak check,
    // while no search runs.
    assign capture_busy = engine.capture.waiting | engine.capture.running | engine.capture.finishing;
    assign step = engine.control.step;
    assign term = step[6:0];
    assign last_group = engine.control.following | (engine.search_active & (step[16:15] == 2'b01));
    assign listed_after = ({1'b0, original.candidate_index} + 4'd1) < candidate_count;

    always_comb begin
        if (!started) begin
            assert (initial_step || (engine.unit_reset && original.unit_reset));
        end
        if (started) begin
            assert (engine.unit_reset == original.unit_reset);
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
            if (original.state == 4'd6 && engine.capture.running) begin
                assert (capture_started);
            end
            if (capture_busy) begin
                assert (!engine.search_active);
                assert (original.state == 4'd6 || original.state == 4'd7 || original_cancel || engine.unit_reset);
            end
            if (original.state == 4'd6 && !engine.unit_reset) begin
                assert (engine.capture.waiting || engine.capture.running || original_capture_start);
            end
            if (original.state == 4'd7 && !engine.unit_reset) begin
                assert (engine.capture.running || engine.capture.finishing || capture_done);
            end
            if (original.state == 4'd0 || original.state == 4'd2 || original.state == 4'd3
                || original.state == 4'd4 || original.state == 4'd5) begin
                assert (!capture_busy && !engine.search_active && !capture_done);
            end
            if (engine.search_active) begin
                assert (original.state == 4'd8 || (original.state == 4'd1 && original_cancel) || engine.unit_reset
                        || (original.state == 4'd9 && step == 17'd74)
                        || (original.state == 4'd10 && step == 17'd75)
                        || (original.state == 4'd11 && step == 17'd76 && original_search_stop));
            end
            if (search_done) begin
                assert (!engine.search_active || (step == 17'd73 && !engine.control.following));
            end

            // a following search runs the next listed profile
            if (engine.control.following) begin
                assert (engine.search_active && step[16:7] == 10'd0 && term <= 7'd72);
                assert (original.state == 4'd8 || (original.state == 4'd1 && original_cancel) || engine.unit_reset);
                assert (listed_after || original.state == 4'd1 || engine.unit_reset);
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
            if (engine.search_active && (search_done || original.state == 4'd9 || original.state == 4'd10)) begin
                assert (listed_after || original.state == 4'd1 || engine.unit_reset);
            end
            if (original.state >= 4'd6 && original.state <= 4'd11) begin
                assert ({1'b0, original.candidate_index} < candidate_count);
            end
            if (original.state == 4'd7 || (original.state == 4'd8 && (!engine.search_active || step != 17'd76))) begin
                assert (original_search_follow == listed_after);
                assert (original_search_follow_profile == candidate_list[3 * original.following_index +: 3]);
            end
            if (!engine.unit_reset && (original.state == 4'd9 || original.state == 4'd10
                                       || (original.state == 4'd8 && search_done))) begin
                assert (engine.search_active == listed_after);
            end
            if (original.state == 4'd8 && !engine.search_active) begin
                assert (original_search_start || search_done || engine.unit_reset);
            end
            if (original.state == 4'd8 && engine.search_active && step[16:15] == 2'b01) begin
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
            if (original_search_start) begin
                assert (original.state == 4'd8 && !search_done && !engine.search_active);
            end
            if (original.state == 4'd9 || original.state == 4'd10 || original.state == 4'd11) begin
                assert (!capture_busy);
            end
        end
    end


    always_comb begin
        if (started) begin
            if (original.state >= 4'd6 && original.state <= 4'd11) begin
                assert (original.candidate_index == mutant.candidate_index);
                assert (original.search_profile == mutant.search_profile);
            end
            if (original.state >= 4'd7 && original.state <= 4'd11) begin
                assert (original.following_profile == mutant.following_profile);
                assert (original.search_follow == mutant.search_follow);
                assert (original.threshold_selected == mutant.threshold_selected);
            end
            if (original.state >= 4'd8 && original.state <= 4'd11) begin
                assert (original.pilot_passes == mutant.pilot_passes);
            end
            if (original.candidate_index != mutant.candidate_index || original.search_profile != mutant.search_profile
                || original.following_profile != mutant.following_profile || original.search_follow != mutant.search_follow) begin
                assert (!engine.search_active);
            end
        end
    end

    // reach the mutated next_search
    always_comb begin
        cover (started && original.candidate_index != mutant.candidate_index);
    end

endmodule
