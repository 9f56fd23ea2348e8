// Pilot peak miter

module miter (
    input logic        clk,
    input logic        lane_enable,
    input logic        unit_reset,
    input logic        search_command,
    input logic        cancel,
    input logic        candidate_valid,
    input logic        candidate_last,
    input logic [32:0] candidate_metric,
    input logic [10:0] candidate_offset,
    input logic        candidate_order,
    input logic [1:0]  candidate_quadrant_x,
    input logic [1:0]  candidate_quadrant_y
);

    logic        lane_clock;
    logic        original_search_finished;
    logic [35:0] original_pilot_peak;
    logic [10:0] original_pilot_offset;
    logic        original_pilot_order;
    logic [1:0]  original_quadrant_x;
    logic [1:0]  original_quadrant_y;
    logic        mutant_search_finished;
    logic [35:0] mutant_pilot_peak;
    logic [10:0] mutant_pilot_offset;
    logic        mutant_pilot_order;
    logic [1:0]  mutant_quadrant_x;
    logic [1:0]  mutant_quadrant_y;
    logic        initial_step = 1'b1;
    logic        started;
    logic        stale;
    logic        candidate_before;
    logic        recovered = 1'b0;

    // lane clock as in pilot_engine
    ICGx1_ASAP7_75t_R lane_gate (
        .CLK (clk),
        .ENA (lane_enable),
        .SE  (1'b0),
        .GCLK(lane_clock)
    );

    pilot_peak original (
        .clock               (lane_clock),
        .control_clock       (clk),
        .unit_reset          (unit_reset),
        .search_command      (search_command),
        .cancel              (cancel),
        .candidate_valid     (candidate_valid),
        .candidate_last      (candidate_last),
        .candidate_metric    (candidate_metric),
        .candidate_offset    (candidate_offset),
        .candidate_order     (candidate_order),
        .candidate_quadrant_x(candidate_quadrant_x),
        .candidate_quadrant_y(candidate_quadrant_y),
        .search_finished     (original_search_finished),
        .pilot_peak          (original_pilot_peak),
        .pilot_offset        (original_pilot_offset),
        .pilot_order         (original_pilot_order),
        .quadrant_x          (original_quadrant_x),
        .quadrant_y          (original_quadrant_y)
    );

    pilot_peak_mutant mutant (
        .clock               (lane_clock),
        .control_clock       (clk),
        .unit_reset          (unit_reset),
        .search_command      (search_command),
        .cancel              (cancel),
        .candidate_valid     (candidate_valid),
        .candidate_last      (candidate_last),
        .candidate_metric    (candidate_metric),
        .candidate_offset    (candidate_offset),
        .candidate_order     (candidate_order),
        .candidate_quadrant_x(candidate_quadrant_x),
        .candidate_quadrant_y(candidate_quadrant_y),
        .search_finished     (mutant_search_finished),
        .pilot_peak          (mutant_pilot_peak),
        .pilot_offset        (mutant_pilot_offset),
        .pilot_order         (mutant_pilot_order),
        .quadrant_x          (mutant_quadrant_x),
        .quadrant_y          (mutant_quadrant_y)
    );

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
    end

    `include "initial_state.svh"

    // protocol of pilot_engine
    peak_protocol protocol (
        .clk             (clk),
        .unit_reset      (unit_reset),
        .cancel          (cancel),
        .search_command  (search_command),
        .candidate_valid (candidate_valid),
        .started         (started),
        .stale           (stale),
        .candidate_before(candidate_before)
    );

    // mark a search that follows a reset or cancel
    always_ff @(posedge clk) begin
        if (unit_reset | cancel) begin
            recovered <= 1'b0;
        end else if (stale & search_command) begin
            recovered <= 1'b1;
        end
    end

    `include "protocol.svh"

    // compare every output
    always_comb begin
        assert (original_search_finished == mutant_search_finished);
        assert (original_pilot_peak == mutant_pilot_peak);
        assert (original_pilot_offset == mutant_pilot_offset);
        assert (original_pilot_order == mutant_pilot_order);
        assert (original_quadrant_x == mutant_quadrant_x);
        assert (original_quadrant_y == mutant_quadrant_y);
    end

    // reach a result of a search after a reset or cancel
    always_comb begin
        cover (original_search_finished && recovered);
    end

endmodule
