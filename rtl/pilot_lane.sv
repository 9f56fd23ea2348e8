// Pilot sign-add lane

module pilot_lane (
    input  logic        clock,
    input  logic [8:0]  symbol_sum,
    input  logic [8:0]  symbol_difference,
    input  logic        swap,
    input  logic        negate_real,
    input  logic        negate_imag,
    input  logic        first,
    output logic [16:0] real_sum,
    output logic [16:0] imag_sum
);

    logic [8:0] real_operand;
    logic [8:0] imag_operand;
    logic       real_carry;
    logic       imag_carry;

    // Pick and invert the terms a stage ahead of the accumulators, so the template controls, which
    // fan out to 16 lanes each, are not in series with the 17-bit add.
    always_ff @(posedge clock) begin
        real_operand <= (swap ? symbol_difference : symbol_sum) ^ {9{negate_real}};
        imag_operand <= (swap ? symbol_sum : symbol_difference) ^ {9{negate_imag}};
        real_carry <= negate_real;
        imag_carry <= negate_imag;
    end

    // Start a group with the inverted first term alone, so the restart only selects the result. The
    // first term's missing carry is the same in every group and is added back in the metric.
    always_ff @(posedge clock) begin
        if (first) begin
            real_sum <= {{8{real_operand[8]}}, real_operand};
            imag_sum <= {{8{imag_operand[8]}}, imag_operand};
        end else begin
            real_sum <= real_sum + {{8{real_operand[8]}}, real_operand} + {16'd0, real_carry};
            imag_sum <= imag_sum + {{8{imag_operand[8]}}, imag_operand} + {16'd0, imag_carry};
        end
    end

endmodule
