// Template word ahead of the search's first read never reaches the metric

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
    logic search_word;
    logic shadow_clean;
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

    // follow the word that the search did not read itself
    search_read_tracker tracker (
        .clk                 (clk),
        .search_active       (engine.search_active),
        .search_template_read(engine.search_template_read),
        .search_word         (search_word)
    );

    priming_taint taint (
        .clk            (clk),
        .lane_enable    (engine.unit_reset | engine.search_active | scan_en),
        .search_word    (search_word),
        .template_load  (engine.template_load),
        .template_first (engine.template_first),
        .lane_first     (engine.lane_first),
        .shadow_load    (engine.shadow_load),
        .pair_entry     (engine.metric_pipeline.stage_entry[2][1:0]),
        .metric_entry   (engine.metric_pipeline.stage_entry[4][1:0]),
        .candidate_valid(engine.candidate_valid),
        .symbols        (),
        .decode         (),
        .held           (),
        .first          (),
        .operand        (),
        .sum            (),
        .corrected      (),
        .quadrant       (),
        .reduced        (),
        .square         (),
        .metric         (),
        .pair_x         (),
        .pair_y         (),
        .delayed        (),
        .candidate      (),
        .shadow_clean   (shadow_clean),
        .candidate_clean(candidate_clean)
    );

    // the rules that the two-copy proof of the engine assumes
    always_comb begin
        assert (shadow_clean);
        assert (candidate_clean);
    end

    // reach first negations taken from a word that the search did not read
    always_comb begin
        cover (engine.search_active && taint.first);
    end

endmodule
