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
    logic [2:0]  profile_before;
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
        profile_before <= search_profile;
    end

    always_comb begin
        if (first_cycle) begin
            assume (core_reset);
        end
    end

    // the rules that the pilot_control and pilot_engine mutant proofs assume
    always_comb begin
        if (started) begin
            assert (!search_start || !engine.search_active);
            assert (!capture_start || !engine.search_active);
            assert (!(sequencer.state == 4'd1 && sequencer.drain_cycles == 2'd3) || !engine.search_active);
            assert (!engine.search_active || search_profile == profile_before);
        end
    end

    // reach a capture command after the power-up reset
    always_comb begin
        cover (started && capture_start);
    end

endmodule
