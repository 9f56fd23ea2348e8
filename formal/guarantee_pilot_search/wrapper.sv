// Pilot engine search protocol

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
    logic started;
    logic stale;
    logic candidate_before;
    logic lane_enable;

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

    // the tracker that the peak proofs assume
    peak_protocol protocol (
        .clk             (clk),
        .unit_reset      (engine.unit_reset),
        .cancel          (engine.search_cancel),
        .search_command  (engine.search_command),
        .candidate_valid (engine.candidate_valid),
        .started         (started),
        .stale           (stale),
        .candidate_before(candidate_before)
    );

    // Check the enable of the lane clock gate alone, without scan_en
    assign lane_enable = engine.unit_reset | engine.search_active;

    always_comb begin
        if (started) begin
            assert (!(stale && engine.candidate_valid));
            assert (!engine.candidate_valid || lane_enable);
            assert (!candidate_before || lane_enable);
        end
    end

    // reach a search command after the power-up reset
    always_comb begin
        cover (started && !engine.unit_reset && engine.search_command);
    end

endmodule
