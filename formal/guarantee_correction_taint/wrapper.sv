// Quadrants of a candidate never come from the imaginary correction of entry 1

module wrapper (
    input logic         clk,
    input logic         scan_en,
    input logic         core_reset,
    input logic         eq_symbol_valid,
    input logic         eq_symbol_marker,
    input logic         capture_start,
    input logic         search_start,
    input logic [2:0]   search_profile,
    input logic         search_follow,
    input logic [2:0]   search_follow_profile,
    input logic         search_stop,
    input logic         cancel,
    input logic         template_read_enable,
    input logic [5:0]   template_read_address
);

    logic initial_step = 1'b1;
    logic candidate_clean;

    // only the engine's control is kept, because no result is observed
    pilot_engine engine (
        .clk_core              (clk),
        .clk_fab               (clk),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .eq_symbol_valid       (eq_symbol_valid),
        .eq_symbol_marker      (eq_symbol_marker),
        .eq_symbol_data        ('0),
        .marker_seen           (),
        .capture_start         (capture_start),
        .search_start          (search_start),
        .search_profile        (search_profile),
        .search_follow         (search_follow),
        .search_follow_profile (search_follow_profile),
        .search_stop           (search_stop),
        .cancel                (cancel),
        .engine_idle           (),
        .capture_started       (),
        .capture_done          (),
        .search_done           (),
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

    // power-up reset
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
    end

    always_comb begin
        if (initial_step) begin
            assume (core_reset);
        end
    end

    correction_taint taint (
        .clk            (clk),
        .lane_enable    (engine.unit_reset | engine.search_active | scan_en),
        .entry          (engine.metric_pipeline.stage_entry[0][1:0]),
        .pair_entry     (engine.metric_pipeline.stage_entry[2][1:0]),
        .candidate_valid(engine.candidate_valid),
        .corrected      (),
        .quadrant       (),
        .pair_x         (),
        .pair_y         (),
        .delayed        (),
        .candidate      (),
        .candidate_clean(candidate_clean)
    );

    // the rule that the next_part mutant proof assumes
    always_comb begin
        if (!initial_step) begin
            assert (candidate_clean);
        end
    end

    // reach a marked pair quadrant while a search runs
    always_comb begin
        cover (engine.search_active && taint.pair_x);
    end

endmodule
