// Band power accumulation

module band_accumulator (
    input  logic         clk,
    input  logic         gated_clk,
    input  logic         abort,
    input  logic         first_pass,
    input  logic [3:0]   band_shift,
    input  logic         band_ready,
    input  logic [23:0]  band_real,
    input  logic [23:0]  band_imag,
    input  logic [127:0] stored_0,
    input  logic [127:0] stored_1,
    output logic [1:0]   update_enable,
    output logic         update_write,
    output logic [7:0]   update_address,
    output logic [127:0] write_data,
    output logic         done
);

    logic [10:1]        stage;
    logic [10:0]        band_index;
    logic [3:0]         band;
    logic [23:0]        imag_hold;
    logic [23:0]        component;
    logic [12:0]        rounded;
    logic signed [25:0] square;
    logic [25:0]        real_square;
    logic [25:0]        imag_square;
    logic [25:0]        power;
    logic [127:0]       stored;
    logic [31:0]        previous;
    logic [32:0]        accumulated;
    logic [31:0]        saturated;

    // Time the steps of one band from its arrival. Bands arrive at least 16 cycles apart,
    // so the read-modify-write (read at step 4, write at step 10) never meets the next one.
    always_ff @(posedge clk) begin
        if (abort) begin
            stage <= '0;
        end else begin
            stage <= {stage[9:1], band_ready};
        end
    end

    // count the bands of the pass, lag major
    always_ff @(posedge clk) begin
        if (abort) begin
            band_index <= '0;
        end else if (stage[9]) begin
            band_index <= band_index + 11'd1;
        end
    end

    assign band = band_index[3:0];

    // check that no band arrives while the previous one is still in its read-modify-write
    assert property (@(posedge clk) disable iff (abort) (!band_ready || (stage[9:1] == 9'd0)));

    // round the real part, then the imaginary part a cycle later
    always_ff @(posedge gated_clk) begin
        imag_hold <= band_imag;
    end

    assign component = stage[1] ? imag_hold : band_real;

    rounding_pipeline #(
        .INPUT_WIDTH (24),
        .SHIFT_WIDTH (4),
        .OUTPUT_WIDTH(13)
    ) round (
        .clk    (gated_clk),
        .value  (component),
        .shift  (band_shift),
        .rounded(rounded)
    );

    // square both parts and add them
    booth_multiplier #(.WIDTH(13), .LOW_DIGITS(4), .REGISTER_DIGITS(1'b1)) squarer (
        .clk         (gated_clk),
        .multiplicand(rounded),
        .multiplier  (rounded),
        .product     (square)
    );

    always_ff @(posedge gated_clk) begin
        if (stage[5]) begin
            real_square <= square[25:0];
        end
        if (stage[6]) begin
            imag_square <= square[25:0];
        end
        power <= real_square + imag_square;
    end

    // read the accumulator word: macro band[2], address {lag, band[3]}, lane band[1:0]
    assign update_enable[0] = (stage[4] | stage[9]) & ~band[2];
    assign update_enable[1] = (stage[4] | stage[9]) & band[2];
    assign update_write = stage[9];
    assign update_address = {band_index[10:4], band[3]};

    // add the power, the first frame of a pass starting from zero
    assign stored = band[2] ? stored_1 : stored_0;

    always_ff @(posedge gated_clk) begin
        previous <= first_pass ? 32'd0 : stored[32*band[1:0] +: 32];
        accumulated <= {1'b0, previous} + {7'd0, power};
    end

    // saturate and write the word back
    assign saturated = accumulated[32] ? 32'hFFFF_FFFF : accumulated[31:0];

    always_ff @(posedge gated_clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            write_data[32*lane +: 32] <= (band[1:0] == lane[1:0]) ? saturated : stored[32*lane +: 32];
        end
    end

    // report the write of the last band, after which the counter has wrapped to zero
    always_ff @(posedge clk) begin
        if (abort) begin
            done <= 1'b0;
        end else begin
            done <= stage[10] & (band_index == 11'd0);
        end
    end

endmodule
