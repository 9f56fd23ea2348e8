// Pilot engine miter

module miter (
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

    logic        initial_step = 1'b1;
    logic        started = 1'b0;
    logic        original_marker_seen;
    logic        original_engine_idle;
    logic        original_capture_started;
    logic        original_capture_done;
    logic        original_search_done;
    logic [35:0] original_pilot_peak;
    logic [10:0] original_pilot_offset;
    logic        original_pilot_order;
    logic [1:0]  original_quadrant_x;
    logic [1:0]  original_quadrant_y;
    logic [31:0] original_search_cycles;
    logic [63:0] original_template_read_data;
    logic        mutant_marker_seen;
    logic        mutant_engine_idle;
    logic        mutant_capture_started;
    logic        mutant_capture_done;
    logic        mutant_search_done;
    logic [35:0] mutant_pilot_peak;
    logic [10:0] mutant_pilot_offset;
    logic        mutant_pilot_order;
    logic [1:0]  mutant_quadrant_x;
    logic [1:0]  mutant_quadrant_y;
    logic [31:0] mutant_search_cycles;
    logic [63:0] mutant_template_read_data;

    pilot_engine original (
        .clk_core              (clk),
        .clk_fab               (clk),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .eq_symbol_valid       (eq_symbol_valid),
        .eq_symbol_marker      (eq_symbol_marker),
        .eq_symbol_data        (eq_symbol_data),
        .marker_seen           (original_marker_seen),
        .capture_start         (capture_start),
        .search_start          (search_start),
        .search_profile        (search_profile),
        .search_follow         (search_follow),
        .search_follow_profile (search_follow_profile),
        .search_stop           (search_stop),
        .cancel                (cancel),
        .engine_idle           (original_engine_idle),
        .capture_started       (original_capture_started),
        .capture_done          (original_capture_done),
        .search_done           (original_search_done),
        .pilot_peak            (original_pilot_peak),
        .pilot_offset          (original_pilot_offset),
        .pilot_order           (original_pilot_order),
        .quadrant_x            (original_quadrant_x),
        .quadrant_y            (original_quadrant_y),
        .search_cycles         (original_search_cycles),
        .template_write_enable (template_write_enable),
        .template_write_address(template_write_address),
        .template_write_data   (template_write_data),
        .template_write_mask   (template_write_mask),
        .template_read_enable  (template_read_enable),
        .template_read_address (template_read_address),
        .template_read_data    (original_template_read_data)
    );

    pilot_engine_mutant mutant (
        .clk_core              (clk),
        .clk_fab               (clk),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .eq_symbol_valid       (eq_symbol_valid),
        .eq_symbol_marker      (eq_symbol_marker),
        .eq_symbol_data        (eq_symbol_data),
        .marker_seen           (mutant_marker_seen),
        .capture_start         (capture_start),
        .search_start          (search_start),
        .search_profile        (search_profile),
        .search_follow         (search_follow),
        .search_follow_profile (search_follow_profile),
        .search_stop           (search_stop),
        .cancel                (cancel),
        .engine_idle           (mutant_engine_idle),
        .capture_started       (mutant_capture_started),
        .capture_done          (mutant_capture_done),
        .search_done           (mutant_search_done),
        .pilot_peak            (mutant_pilot_peak),
        .pilot_offset          (mutant_pilot_offset),
        .pilot_order           (mutant_pilot_order),
        .quadrant_x            (mutant_quadrant_x),
        .quadrant_y            (mutant_quadrant_y),
        .search_cycles         (mutant_search_cycles),
        .template_write_enable (template_write_enable),
        .template_write_address(template_write_address),
        .template_write_data   (template_write_data),
        .template_write_mask   (template_write_mask),
        .template_read_enable  (template_read_enable),
        .template_read_address (template_read_address),
        .template_read_data    (mutant_template_read_data)
    );

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
        started <= initial_step;
    end

    `include "initial_state.svh"

    // power-up reset
    always_comb begin
        if (initial_step) begin
            assume (core_reset);
        end
    end

    `include "protocol.svh"

`ifndef OWN_CAPTURE_EVENTS
    // Every macro's read data is free in every cycle, and one value for both
    // copies: their macro ports are compared below.
    always_comb begin
        assume (original.read_data_x == mutant.read_data_x);
        assume (original.read_data_y == mutant.read_data_y);
        assume (original.template_data == mutant.template_data);
    end
`endif

    // compare every output and every macro port
    always_comb begin
        assert (original_marker_seen == mutant_marker_seen);
`ifndef OWN_ENGINE_IDLE
`ifndef OWN_CAPTURE_EVENTS
        assert (original_engine_idle == mutant_engine_idle);
`endif
`endif
`ifndef OWN_CAPTURE_EVENTS
        assert (original_capture_started == mutant_capture_started);
        assert (original_capture_done == mutant_capture_done);
`endif
        assert (original_search_done == mutant_search_done);
        assert (original_pilot_peak == mutant_pilot_peak);
        assert (original_pilot_offset == mutant_pilot_offset);
        assert (original_pilot_order == mutant_pilot_order);
        assert (original_quadrant_x == mutant_quadrant_x);
        assert (original_quadrant_y == mutant_quadrant_y);
        assert (original_search_cycles == mutant_search_cycles);
        assert (original_template_read_data == mutant_template_read_data);
`ifndef OWN_CAPTURE_EVENTS
        assert (original.memory_enable == mutant.memory_enable);
        assert (original.memory_write == mutant.memory_write);
        assert (original.memory_address == mutant.memory_address);
`endif
        assert (original.word_x == mutant.word_x);
        assert (original.word_y == mutant.word_y);
        assert (original.template_port_enable == mutant.template_port_enable);
        assert (original.template_port_address == mutant.template_port_address);
    end

endmodule
