// Pilot metric miter, next_part mutant

module miter (
    input logic                       clk,
    input logic                       scan_en,
    input logic                       lane_enable,
    input logic                       unit_reset,
    input logic                       cancel,
    input logic                       shadow_load,
    input logic [7:0]                 shadow_group,
    input logic [1:0]                 first_negate_real,
    input logic [1:0]                 first_negate_imag,
    input logic [7:0][1:0][1:0][16:0] lane_real,
    input logic [7:0][1:0][1:0][16:0] lane_imag
);

    logic        initial_step = 1'b1;
    logic        lane_clock;
    logic        candidate_clean;
    logic        original_candidate_valid;
    logic        original_candidate_last;
    logic [32:0] original_candidate_metric;
    logic [10:0] original_candidate_offset;
    logic        original_candidate_order;
    logic [1:0]  original_candidate_quadrant_x;
    logic [1:0]  original_candidate_quadrant_y;
    logic        mutant_candidate_valid;
    logic        mutant_candidate_last;
    logic [32:0] mutant_candidate_metric;
    logic [10:0] mutant_candidate_offset;
    logic        mutant_candidate_order;
    logic [1:0]  mutant_candidate_quadrant_x;
    logic [1:0]  mutant_candidate_quadrant_y;

    // lane clock as in pilot_engine
    ICGx1_ASAP7_75t_R lane_gate (
        .CLK (clk),
        .ENA (lane_enable),
        .SE  (scan_en),
        .GCLK(lane_clock)
    );

    pilot_metric original (
        .clock               (lane_clock),
        .control_clock       (clk),
        .unit_reset          (unit_reset),
        .cancel              (cancel),
        .shadow_load         (shadow_load),
        .shadow_group        (shadow_group),
        .first_negate_real   (first_negate_real),
        .first_negate_imag   (first_negate_imag),
        .lane_real           (lane_real),
        .lane_imag           (lane_imag),
        .candidate_valid     (original_candidate_valid),
        .candidate_last      (original_candidate_last),
        .candidate_metric    (original_candidate_metric),
        .candidate_offset    (original_candidate_offset),
        .candidate_order     (original_candidate_order),
        .candidate_quadrant_x(original_candidate_quadrant_x),
        .candidate_quadrant_y(original_candidate_quadrant_y)
    );

    pilot_metric_mutant mutant (
        .clock               (lane_clock),
        .control_clock       (clk),
        .unit_reset          (unit_reset),
        .cancel              (cancel),
        .shadow_load         (shadow_load),
        .shadow_group        (shadow_group),
        .first_negate_real   (first_negate_real),
        .first_negate_imag   (first_negate_imag),
        .lane_real           (lane_real),
        .lane_imag           (lane_imag),
        .candidate_valid     (mutant_candidate_valid),
        .candidate_last      (mutant_candidate_last),
        .candidate_metric    (mutant_candidate_metric),
        .candidate_offset    (mutant_candidate_offset),
        .candidate_order     (mutant_candidate_order),
        .candidate_quadrant_x(mutant_candidate_quadrant_x),
        .candidate_quadrant_y(mutant_candidate_quadrant_y)
    );

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
    end

    `include "initial_state.svh"

    // mark the registers that may differ
    correction_taint taint (
        .clk            (clk),
        .lane_enable    (lane_enable | scan_en),
        .entry          (original.stage_entry[0][1:0]),
        .pair_entry     (original.stage_entry[2][1:0]),
        .candidate_valid(original_candidate_valid),
        .corrected      (),
        .quadrant       (),
        .pair_x         (),
        .pair_y         (),
        .delayed        (),
        .candidate      (),
        .candidate_clean(candidate_clean)
    );

    // pilot_engine takes no marked quadrant into a candidate, which the
    // correction_taint guarantee shows
    always_comb begin
        if (!initial_step) begin
            assume (candidate_clean);
        end
    end

    // hold every unmarked register equal, as lemmas for the induction
    always_comb begin
        if (!taint.corrected) begin
            assert (original.corrected_imag == mutant.corrected_imag);
        end
        if (!taint.quadrant) begin
            assert (original.quadrant == mutant.quadrant);
        end
        if (!taint.pair_x) begin
            assert (original.pair_quadrant_x == mutant.pair_quadrant_x);
        end
        if (!taint.pair_y) begin
            assert (original.pair_quadrant_y == mutant.pair_quadrant_y);
        end
        if (!taint.delayed) begin
            assert (original.delayed_quadrants == mutant.delayed_quadrants);
        end
        if (!taint.candidate) begin
            assert (original.candidate_quadrants == mutant.candidate_quadrants);
        end
    end

    // Compare every output. pilot_peak takes the quadrants on the lane clock
    // with candidate_valid only, so compare them there.
    always_comb begin
        assert (original_candidate_valid == mutant_candidate_valid);
        assert (original_candidate_last == mutant_candidate_last);
        assert (original_candidate_metric == mutant_candidate_metric);
        assert (original_candidate_offset == mutant_candidate_offset);
        assert (original_candidate_order == mutant_candidate_order);
        if ((lane_enable || scan_en) && original_candidate_valid) begin
            assert (original_candidate_quadrant_x == mutant_candidate_quadrant_x);
            assert (original_candidate_quadrant_y == mutant_candidate_quadrant_y);
        end
    end

    // reach a pair quadrant that differs
    always_comb begin
        cover (original.pair_quadrant_x != mutant.pair_quadrant_x);
    end

endmodule
