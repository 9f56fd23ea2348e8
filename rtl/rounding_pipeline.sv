// Rounding shift with saturation

module rounding_pipeline #(
    parameter int INPUT_WIDTH = 12,
    parameter int SHIFT_WIDTH = 3,
    parameter int OUTPUT_WIDTH = 8
) (
    input  logic                    clk,
    input  logic [INPUT_WIDTH-1:0]  value,
    input  logic [SHIFT_WIDTH-1:0]  shift,
    output logic [OUTPUT_WIDTH-1:0] rounded
);

    localparam int EXCESS = INPUT_WIDTH - OUTPUT_WIDTH + 1;

    logic signed [INPUT_WIDTH:0]   doubled;
    logic signed [INPUT_WIDTH:0]   shifted;
    logic        [INPUT_WIDTH-1:0] halved;
    logic                          in_range;
    logic        [OUTPUT_WIDTH-1:0] limit;

    // Shift the doubled value, so that adding 2**(s-1) before the shift becomes a carry in
    // after it: (x + 2**(s-1)) >> s equals (2x >> s) >> 1 plus the bit shifted out last, and
    // s = 0 returns x unchanged.
    assign doubled = {value, 1'b0};

    always_ff @(posedge clk) begin
        shifted <= doubled >>> shift;
    end

    // round half up
    assign halved = shifted[INPUT_WIDTH:1] + {{(INPUT_WIDTH-1){1'b0}}, shifted[0]};

    // saturate to the output range
    assign in_range = (halved[INPUT_WIDTH-1 -: EXCESS] == {EXCESS{1'b0}}) || (halved[INPUT_WIDTH-1 -: EXCESS] == {EXCESS{1'b1}});
    assign limit = {halved[INPUT_WIDTH-1], {(OUTPUT_WIDTH-1){~halved[INPUT_WIDTH-1]}}};

    always_ff @(posedge clk) begin
        rounded <= in_range ? halved[OUTPUT_WIDTH-1:0] : limit;
    end

endmodule
