// Conjugate multiply lane

module correlation_lane (
    input  logic               clk,
    input  logic [15:0]        direct_bin,
    input  logic [15:0]        lagged_bin,
    output logic signed [16:0] product_real,
    output logic signed [16:0] product_imag
);

    logic        [15:0] direct;
    logic        [15:0] lagged;
    logic signed [15:0] product_ii;
    logic signed [15:0] product_qq;
    logic signed [15:0] product_qi;
    logic signed [15:0] product_iq;

    // register the operands
    always_ff @(posedge clk) begin
        direct <= direct_bin;
        lagged <= lagged_bin;
    end

    // form the four real products
    booth_multiplier multiplier_ii (
        .clk         (clk),
        .multiplicand(direct[7:0]),
        .multiplier  (lagged[7:0]),
        .product     (product_ii)
    );

    booth_multiplier multiplier_qq (
        .clk         (clk),
        .multiplicand(direct[15:8]),
        .multiplier  (lagged[15:8]),
        .product     (product_qq)
    );

    booth_multiplier multiplier_qi (
        .clk         (clk),
        .multiplicand(direct[15:8]),
        .multiplier  (lagged[7:0]),
        .product     (product_qi)
    );

    booth_multiplier multiplier_iq (
        .clk         (clk),
        .multiplicand(direct[7:0]),
        .multiplier  (lagged[15:8]),
        .product     (product_iq)
    );

    // combine into the conjugate product
    always_ff @(posedge clk) begin
        product_real <= {product_ii[15], product_ii} + {product_qq[15], product_qq};
        product_imag <= {product_qi[15], product_qi} - {product_iq[15], product_iq};
    end

endmodule
