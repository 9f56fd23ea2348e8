// Pilot metric

module pilot_metric (
    input  logic                       clock,
    input  logic                       control_clock,
    input  logic                       unit_reset,
    input  logic                       cancel,
    input  logic                       shadow_load,
    input  logic [7:0]                 shadow_group,
    input  logic [1:0]                 first_negate_real,
    input  logic [1:0]                 first_negate_imag,
    input  logic [7:0][1:0][1:0][16:0] lane_real,
    input  logic [7:0][1:0][1:0][16:0] lane_imag,
    output logic                       candidate_valid,
    output logic                       candidate_last,
    output logic [32:0]                candidate_metric,
    output logic [10:0]                candidate_offset,
    output logic                       candidate_order,
    output logic [1:0]                 candidate_quadrant_x,
    output logic [1:0]                 candidate_quadrant_y
);

    logic [63:0][16:0] lane_value;
    logic [63:0][16:0] shadow;
    logic [5:0]        stage_valid;
    logic [5:0][5:0]   stage_entry;
    logic [1:0]        next_part;
    logic [1:0]        correction;
    logic [16:0]       corrected_real;
    logic [16:0]       corrected_imag;
    logic              sum_negative;
    logic              difference_negative;
    logic [1:0]        quadrant;
    logic [15:0]       magnitude;
    logic [31:0]       square_sum;
    logic [31:0]       square_carry;
    logic [1:0]        pair_quadrant_x;
    logic [1:0]        pair_quadrant_y;
    logic [3:0]        delayed_quadrants;
    logic [3:0]        candidate_quadrants;
    logic [32:0]       metric;
    logic [32:0]       metric_base;
    logic [32:0]       partial_sum;
    logic [32:0]       partial_carry;

    // Order the shadow by offset, then order, then template polarization, then real before imaginary.
    // Order 0 takes the template polarization's own received polarization, order 1 the other one.
    for (genvar entry = 0; entry < 64; entry++) begin : entries
        localparam int OFFSET = entry / 8;
        localparam int POLARIZATION = (entry / 2) % 2;
        localparam int RECEIVED = POLARIZATION ^ ((entry / 4) % 2);
        if (entry % 2 == 0) begin : real_part
            assign lane_value[entry] = lane_real[OFFSET][RECEIVED][POLARIZATION];
        end else begin : imaginary_part
            assign lane_value[entry] = lane_imag[OFFSET][RECEIVED][POLARIZATION];
        end
    end

    // Copy the lane sums at the end of a group, then shift one entry a cycle into the metric.
    always_ff @(posedge clock) begin
        for (int entry = 0; entry < 63; entry++) begin
            if (shadow_load) begin
                shadow[entry] <= lane_value[entry];
            end else begin
                shadow[entry] <= shadow[entry + 1];
            end
        end
        if (shadow_load) begin
            shadow[63] <= lane_value[63];
        end
    end

    // entry tags along the pipeline
    always_ff @(posedge control_clock) begin
        if (unit_reset | cancel) begin
            stage_valid <= 6'd0;
        end else begin
            stage_valid[0] <= shadow_load | (stage_valid[0] & (stage_entry[0] != 6'd63));
            stage_valid[5:1] <= stage_valid[4:0];
        end
    end

    always_ff @(posedge control_clock) begin
        if (shadow_load) begin
            stage_entry[0] <= 6'd0;
        end else begin
            stage_entry[0] <= stage_entry[0] + 6'd1;
        end
        stage_entry[5:1] <= stage_entry[4:0];
    end

    // Add back the carry that each lane left out of its first term. The correction depends on the
    // template polarization and the part, which are bits 1 and 0 of the entry.
    assign next_part = stage_entry[0][1:0] + 2'd1;
    assign correction[0] = stage_entry[0][0] ? first_negate_imag[stage_entry[0][1]] : first_negate_real[stage_entry[0][1]];
    assign correction[1] = next_part[0] ? first_negate_imag[next_part[1]] : first_negate_real[next_part[1]];

    always_ff @(posedge clock) begin
        corrected_real <= shadow[0] + {16'd0, correction[0]};
        corrected_imag <= shadow[1] + {16'd0, correction[1]};
    end

    // quadrant of a real and imaginary pair
    assign sum_negative = ($signed({corrected_real[16], corrected_real}) + $signed({corrected_imag[16], corrected_imag})) < 18'sd0;
    assign difference_negative = ($signed({corrected_imag[16], corrected_imag}) - $signed({corrected_real[16], corrected_real})) < 18'sd0;

    // magnitude and quadrant
    always_ff @(posedge clock) begin
        if (corrected_real[16]) begin
            magnitude <= 16'(-corrected_real);
        end else begin
            magnitude <= corrected_real[15:0];
        end
        quadrant <= {sum_negative, ~(sum_negative ^ difference_negative)};
    end

    pilot_square square (
        .clock       (clock),
        .magnitude   (magnitude),
        .square_sum  (square_sum),
        .square_carry(square_carry)
    );

    // keep both quadrants of a pair until its metric is complete
    always_ff @(posedge clock) begin
        if (stage_entry[2][1:0] == 2'd0) begin
            pair_quadrant_x <= quadrant;
        end
        if (stage_entry[2][1:0] == 2'd2) begin
            pair_quadrant_y <= quadrant;
        end
        delayed_quadrants <= {pair_quadrant_y, pair_quadrant_x};
        candidate_quadrants <= delayed_quadrants;
    end

    // add the four squares of a pair
    assign metric_base = (stage_entry[4][1:0] == 2'd0) ? 33'd0 : metric;
    assign partial_sum = metric_base ^ {1'b0, square_sum} ^ {1'b0, square_carry};
    assign partial_carry = {(metric_base[31:0] & square_sum) | (metric_base[31:0] & square_carry) | (square_sum & square_carry), 1'b0};

    always_ff @(posedge clock) begin
        metric <= partial_sum + partial_carry;
    end

    // candidate of a complete pair
    assign candidate_valid = stage_valid[5] & (stage_entry[5][1:0] == 2'd3);
    assign candidate_last = (shadow_group == 8'd255) & (stage_entry[5][5:2] == 4'd15);
    assign candidate_metric = metric;
    assign candidate_offset = {shadow_group, stage_entry[5][5:3]};
    assign candidate_order = stage_entry[5][2];
    assign candidate_quadrant_x = candidate_quadrants[1:0];
    assign candidate_quadrant_y = candidate_quadrants[3:2];

endmodule
