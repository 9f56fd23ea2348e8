// Pipelined radix-4 Booth multiplier

module booth_multiplier #(
    parameter int WIDTH = 8,
    parameter int LOW_DIGITS = 2,
    parameter bit REGISTER_DIGITS = 1'b0
) (
    input  logic                      clk,
    input  logic signed [WIDTH-1:0]   multiplicand,
    input  logic signed [WIDTH-1:0]   multiplier,
    output logic signed [2*WIDTH-1:0] product
);

    localparam int DIGITS = (WIDTH + 1) / 2;
    localparam int HIGH_DIGITS = DIGITS - LOW_DIGITS;
    localparam int PARTIAL_WIDTH = WIDTH + 2;
    localparam int LOW_WIDTH = WIDTH + 2 * LOW_DIGITS;
    localparam int HIGH_WIDTH = WIDTH + 2 * HIGH_DIGITS;

    logic [2*DIGITS:0]                padded;
    logic [PARTIAL_WIDTH-1:0]         single;
    logic [PARTIAL_WIDTH-1:0]         double;
    logic [DIGITS-1:0]                one;
    logic [DIGITS-1:0]                two;
    logic [DIGITS-1:0]                negative;
    logic [PARTIAL_WIDTH-1:0]         partial [DIGITS];
    logic [2*DIGITS-1:0]              carries;
    logic [PARTIAL_WIDTH-1:0]         digit_product [DIGITS];
    logic [2*DIGITS-1:0]              digit_carries;
    logic signed [LOW_WIDTH-1:0]      low_running [LOW_DIGITS+1];
    logic signed [HIGH_WIDTH-1:0]     high_running [HIGH_DIGITS+1];
    logic signed [LOW_WIDTH-1:0]      low_sum;
    logic signed [HIGH_WIDTH-1:0]     high_sum;
    logic signed [2*WIDTH-1:0]        high_shifted;

    // recode the multiplier into digits of -2 to 2
    assign padded = {{(2*DIGITS-WIDTH){multiplier[WIDTH-1]}}, multiplier, 1'b0};
    assign single = {{2{multiplicand[WIDTH-1]}}, multiplicand};
    assign double = {multiplicand[WIDTH-1], multiplicand, 1'b0};

    // A negative digit gives the inverted magnitude, and its +1 enters as a carry at the
    // digit's own weight.
    for (genvar digit = 0; digit < DIGITS; digit++) begin : digits
        assign one[digit] = padded[2*digit+1] ^ padded[2*digit];
        assign two[digit] = (padded[2*digit+2] & ~padded[2*digit+1] & ~padded[2*digit]) | (~padded[2*digit+2] & padded[2*digit+1] & padded[2*digit]);
        assign negative[digit] = padded[2*digit+2];
        assign partial[digit] = ((one[digit] ? single : '0) | (two[digit] ? double : '0)) ^ {PARTIAL_WIDTH{negative[digit]}};
        assign carries[2*digit +: 2] = {1'b0, negative[digit]};
    end

    // Register the digit products first where the groups are long, so that the recoding
    // and the group sums fall in separate stages.
    if (REGISTER_DIGITS) begin : registered_digits
        for (genvar digit = 0; digit < DIGITS; digit++) begin : products
            always_ff @(posedge clk) begin
                digit_product[digit] <= partial[digit];
            end
        end

        always_ff @(posedge clk) begin
            digit_carries <= carries;
        end
    end else begin : direct_digits
        for (genvar digit = 0; digit < DIGITS; digit++) begin : products
            assign digit_product[digit] = partial[digit];
        end

        assign digit_carries = carries;
    end

    // add the low digits and the high digits, each group in its own sum
    assign low_running[0] = LOW_WIDTH'(digit_carries[2*LOW_DIGITS-1:0]);
    assign high_running[0] = HIGH_WIDTH'(digit_carries[2*DIGITS-1:2*LOW_DIGITS]);

    for (genvar digit = 0; digit < LOW_DIGITS; digit++) begin : low_digits
        assign low_running[digit+1] = low_running[digit] + (LOW_WIDTH'($signed(digit_product[digit])) <<< (2 * digit));
    end

    for (genvar digit = 0; digit < HIGH_DIGITS; digit++) begin : high_digits
        assign high_running[digit+1] = high_running[digit] + (HIGH_WIDTH'($signed(digit_product[LOW_DIGITS+digit])) <<< (2 * digit));
    end

    always_ff @(posedge clk) begin
        low_sum <= low_running[LOW_DIGITS];
        high_sum <= high_running[HIGH_DIGITS];
    end

    // combine the two groups
    assign high_shifted = (2*WIDTH)'({high_sum, {(2*LOW_DIGITS){1'b0}}});

    always_ff @(posedge clk) begin
        product <= (2*WIDTH)'(low_sum) + high_shifted;
    end

endmodule
