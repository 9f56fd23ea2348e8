// Pilot peak

module pilot_peak (
    input  logic        clock,
    input  logic        control_clock,
    input  logic        unit_reset,
    input  logic        search_command,
    input  logic        cancel,
    input  logic        candidate_valid,
    input  logic        candidate_last,
    input  logic [32:0] candidate_metric,
    input  logic [10:0] candidate_offset,
    input  logic        candidate_order,
    input  logic [1:0]  candidate_quadrant_x,
    input  logic [1:0]  candidate_quadrant_y,
    output logic        search_finished,
    output logic [35:0] pilot_peak,
    output logic [10:0] pilot_offset,
    output logic        pilot_order,
    output logic [1:0]  quadrant_x,
    output logic [1:0]  quadrant_y
);

    logic        held_valid;
    logic        held_last;
    logic        best_valid;
    logic        greater;
    logic [32:0] held_metric;
    logic [10:0] held_offset;
    logic        held_order;
    logic [1:0]  held_quadrant_x;
    logic [1:0]  held_quadrant_y;
    logic [32:0] best_metric;
    logic [10:0] best_offset;
    logic        best_order;
    logic [1:0]  best_quadrant_x;
    logic [1:0]  best_quadrant_y;

    // candidate flags
    always_ff @(posedge control_clock) begin
        if (unit_reset | cancel) begin
            held_valid <= 1'b0;
            held_last <= 1'b0;
        end else begin
            held_valid <= candidate_valid;
            held_last <= candidate_valid & candidate_last;
        end
    end

    // Compare in a stage of its own. Candidates arrive in ascending offset and order, four cycles
    // apart, so a strict compare keeps the lowest offset and order 0 on a tie, and the best is always
    // updated before the next compare.
    always_ff @(posedge clock) begin
        if (candidate_valid) begin
            greater <= ~best_valid | (candidate_metric > best_metric);
            held_metric <= candidate_metric;
            held_offset <= candidate_offset;
            held_order <= candidate_order;
            held_quadrant_x <= candidate_quadrant_x;
            held_quadrant_y <= candidate_quadrant_y;
        end
    end

    // best so far
    always_ff @(posedge clock) begin
        if (held_valid & greater) begin
            best_metric <= held_metric;
            best_offset <= held_offset;
            best_order <= held_order;
            best_quadrant_x <= held_quadrant_x;
            best_quadrant_y <= held_quadrant_y;
        end
    end

    always_ff @(posedge control_clock) begin
        if (unit_reset | search_command | search_finished) begin
            best_valid <= 1'b0;
        end else if (held_valid) begin
            best_valid <= 1'b1;
        end
    end

    // post the result of the last candidate
    assign search_finished = held_valid & held_last & ~cancel;

    always_ff @(posedge control_clock) begin
        if (unit_reset) begin
            pilot_peak <= 36'd0;
            pilot_offset <= 11'd0;
            pilot_order <= 1'b0;
            quadrant_x <= 2'd0;
            quadrant_y <= 2'd0;
        end else if (search_finished & greater) begin
            pilot_peak <= {3'b000, held_metric};
            pilot_offset <= held_offset;
            pilot_order <= held_order;
            quadrant_x <= held_quadrant_x;
            quadrant_y <= held_quadrant_y;
        end else if (search_finished) begin
            pilot_peak <= {3'b000, best_metric};
            pilot_offset <= best_offset;
            pilot_order <= best_order;
            quadrant_x <= best_quadrant_x;
            quadrant_y <= best_quadrant_y;
        end
    end

endmodule
