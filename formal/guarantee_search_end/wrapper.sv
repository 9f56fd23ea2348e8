// A search ends within term 72 after its last group

module wrapper (
    input logic         clk,
    input logic         scan_en,
    input logic         core_reset,
    input logic         eq_symbol_valid,
    input logic         eq_symbol_marker,
    input logic [127:0] eq_symbol_data,
    input logic         capture_start,
    input logic         search_start,
    input logic [2:0]   search_profile,
    input logic         search_follow,
    input logic [2:0]   search_follow_profile,
    input logic         search_stop,
    input logic         cancel,
    input logic         template_write_enable,
    input logic [5:0]   template_write_address,
    input logic [63:0]  template_write_data,
    input logic [63:0]  template_write_mask,
    input logic         template_read_enable,
    input logic [5:0]   template_read_address
);

    logic first_cycle = 1'b1;

    // The template macro is a box here, so its write clock can be the core clock
    pilot_engine engine (
        .clk_core              (clk),
        .clk_fab               (clk),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .eq_symbol_valid       (eq_symbol_valid),
        .eq_symbol_marker      (eq_symbol_marker),
        .eq_symbol_data        (eq_symbol_data),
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
        .template_write_enable (template_write_enable),
        .template_write_address(template_write_address),
        .template_write_data   (template_write_data),
        .template_write_mask   (template_write_mask),
        .template_read_enable  (template_read_enable),
        .template_read_address (template_read_address),
        .template_read_data    ()
    );

    // power-up reset
    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always_comb begin
        if (first_cycle) begin
            assume (core_reset);
        end
    end

    // Lemmas for the induction, from the cycle after the unit reset. A shadow
    // load falls on term 2 of a group and the candidate pipeline carries its
    // entries through terms 3 to 71. After the last term the step counter
    // runs through the tail of group 256, whose pipeline posts the last
    // candidate at term 71, and the search ends at term 73. A following
    // search runs group 0 of its own in place of that tail, so the same
    // lemmas hold there while following is set.
    logic [6:0] term;
    logic       tail;
    logic       following;
    logic       last_group;
    logic       started = 1'b0;

    always_ff @(posedge clk) begin
        started <= ~first_cycle;
    end

    assign term = engine.control.step[6:0];
    assign tail = engine.search_active & (engine.control.step[16:15] == 2'b01);
    assign following = engine.control.following;
    assign last_group = tail | following;

    always_comb begin
        if (!started) begin
            assert (first_cycle || engine.unit_reset);
        end
        if (started) begin
            if (engine.shadow_load) begin
                assert (engine.search_active && term == 7'd2);
            end
            for (int stage = 0; stage < 6; stage++) begin
                if (engine.metric_pipeline.stage_valid[stage]) begin
                    assert (engine.search_active);
                    assert (term >= 7'(3 + stage) && term <= 7'(66 + stage));
                    assert (engine.metric_pipeline.stage_entry[stage] == 6'(term - 7'(3 + stage)));
                end
                if (last_group && term >= 7'(3 + stage) && term <= 7'(66 + stage)) begin
                    assert (engine.metric_pipeline.stage_valid[stage]);
                end
            end
            if (engine.peak.held_valid) begin
                assert (engine.search_active);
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

            // the rule that the tail reading mutant proof assumes
            if (tail) begin
                assert (engine.control.step[14:7] == 8'd0 && term <= 7'd72);
            end
            if (following) begin
                assert (engine.search_active && engine.control.step[16:7] == 10'd0 && term <= 7'd72);
            end
        end
    end

    // reach a search command after the unit reset
    always_comb begin
        cover (started && engine.search_command);
    end

endmodule
