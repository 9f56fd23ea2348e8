// Candidate list held from the peak check to the end of the attempt

module wrapper (
    input logic         clk,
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
    input logic [255:0] peak_threshold,
    input logic [15:0]  band_enable,
    input logic [7:0]   profile_enable,
    input logic [55:0]  profile_lag_lo,
    input logic [55:0]  profile_lag_hi,
    input logic [127:0] stored_0,
    input logic [127:0] stored_1,
    input logic         spectrum_idle,
    input logic         frame_started,
    input logic         pass_done,
    input logic         pilot_idle,
    input logic         capture_started,
    input logic         capture_done,
    input logic         search_done,
    input logic         marker_seen,
    input logic [35:0]  pilot_peak,
    input logic [10:0]  pilot_offset,
    input logic         pilot_order,
    input logic [1:0]   quadrant_x,
    input logic [1:0]   quadrant_y
);

    logic        first_cycle = 1'b1;
    logic        started = 1'b0;
    logic        pass_start;
    logic        pass_first;
    logic        peak_start;
    logic        cancel;
    logic        peak_done;
    logic        unit_reset;
    logic        abort;
    logic        peak_accepted;
    logic [3:0]  candidate_count;
    logic [23:0] candidate_list;
    logic [3:0]  count_before;
    logic [23:0] list_before;

    // The pilot engine and its results are free inputs, so the rule holds for
    // any order of the pilot events.
    acquisition_sequencer sequencer (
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
        .pass_start           (pass_start),
        .pass_first           (pass_first),
        .peak_start           (peak_start),
        .spectrum_idle        (spectrum_idle),
        .frame_started        (frame_started),
        .pass_done            (pass_done),
        .peak_done            (peak_done),
        .candidate_count      (candidate_count),
        .candidate_list       (candidate_list),
        .capture_start        (),
        .search_start         (),
        .search_profile       (),
        .search_follow        (),
        .search_follow_profile(),
        .search_stop          (),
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
        .cancel               (cancel),
        .handover_decision    (),
        .handover_word_next   (),
        .acknowledge_toggle   (),
        .outcome              (),
        .cause                (),
        .attempts             (),
        .acquisition_cycles   ()
    );

    // The peak search of spectrum_engine, which owns the candidate list. The
    // engine takes a peak command only while idle, and that state is left
    // free here. The accumulator data are free inputs, so the registers on
    // the gated accumulator clock can run on the core clock and still take
    // every value.
    always_ff @(posedge clk) begin
        unit_reset <= core_reset;
    end

    assign abort = unit_reset | cancel;
    assign peak_accepted = spectrum_idle & peak_start & ~pass_start & ~abort;

    peak_search search (
        .clk                   (clk),
        .gated_clk             (clk),
        .reset                 (unit_reset),
        .abort                 (abort),
        .start                 (peak_accepted),
        .band_enable           (band_enable),
        .profile_enable        (profile_enable),
        .profile_lag_lo        (profile_lag_lo),
        .profile_lag_hi        (profile_lag_hi),
        .profile_peak_threshold(peak_threshold),
        .stored_0              (stored_0),
        .stored_1              (stored_1),
        .scan_enable           (),
        .scan_address          (),
        .peak_metric           (),
        .peak_lag              (),
        .candidate_count       (candidate_count),
        .candidate_list        (candidate_list),
        .done                  (peak_done)
    );

    // power-up reset, then both unit resets are loaded
    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
        started <= ~first_cycle;
        count_before <= candidate_count;
        list_before <= candidate_list;
    end

    always_comb begin
        if (first_cycle) begin
            assume (core_reset);
        end
    end

    // the rule that the pilot command proofs assume
    always_comb begin
        if (started && sequencer.state >= 4'd6 && sequencer.state <= 4'd11) begin
            assert (candidate_count == count_before);
            assert (candidate_list == list_before);
        end
    end

    // Lemmas for the induction, from the cycle after the unit resets. A peak
    // command comes only in the first cycle of PEAK_RUN. The scan issues one
    // address a cycle, and every odd address adds one lag metric, so the lag
    // and the odd tokens in flight add up to the odd addresses issued. Only
    // PEAK_RUN, or the cycle of its cancel, sees the scan or the ranking.
    logic [7:0] odd_tokens;
    logic       tokens;
    logic       busy;

    assign odd_tokens = 8'(search.read_token[0][1] & search.read_token[0][0])
                      + 8'(search.read_token[1][1] & search.read_token[1][0])
                      + 8'(search.read_token[2][1] & search.read_token[2][0])
                      + 8'(search.reduced_valid & search.reduced_odd)
                      + 8'(search.address_valid & search.address_odd)
                      + 8'(search.metric_valid);
    assign tokens = search.read_token[0][1] | search.read_token[1][1] | search.read_token[2][1]
                  | search.reduced_valid | search.address_valid | search.metric_valid
                  | search.compare_valid | search.compare_last;
    assign busy = search.scan_enable | tokens | search.ranking_start | search.ranking.selecting | search.ranking.done;

    always_comb begin
        if (started) begin
            assert (unit_reset == sequencer.unit_reset);
            if (peak_start) begin
                assert (sequencer.state == 4'd4 && !busy);
            end
            if (!unit_reset && !(sequencer.state == 4'd4) && !(sequencer.state == 4'd1 && cancel)) begin
                assert (!busy);
            end
            if (search.scan_enable) begin
                assert ({1'b0, search.scan_address[7:1]} == {1'b0, search.metric_lag} + odd_tokens);
            end
            if (!search.scan_enable && odd_tokens != 8'd0) begin
                assert ({1'b0, search.metric_lag} + odd_tokens == 8'd128);
            end
            if (search.ranking_start || search.ranking.selecting || search.ranking.done) begin
                assert (!search.scan_enable && !tokens);
            end
            if (search.ranking.done) begin
                assert (!search.ranking.selecting);
            end
        end
    end

    // reach a frame wait after the power-up reset
    always_comb begin
        cover (started && sequencer.state == 4'd2);
    end

endmodule
