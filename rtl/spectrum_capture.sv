// Spectrum tap capture

module spectrum_capture (
    input  logic         clk,
    input  logic         gated_clk,
    input  logic         abort,
    input  logic         clock_on,
    input  logic         waiting,
    input  logic         capturing,
    input  logic [2:0]   shift,
    input  logic         fft_valid,
    input  logic         fft_frame_start,
    input  logic [191:0] fft_data,
    output logic         take,
    output logic         start_taken,
    output logic         last_taken,
    output logic         write_request,
    output logic [7:0]   write_address,
    output logic [63:0]  write_data_x,
    output logic [63:0]  write_data_y
);

    logic         tap_valid;
    logic         tap_start;
    logic [191:0] tap_data;
    logic [7:0]   beat_count;
    logic [127:0] rounded;

    // Register the tap at the port. A beat counts only when the gated data flops took it
    // at the same edge, so the valid flop is qualified with the gate enable.
    always_ff @(posedge clk) begin
        tap_valid <= fft_valid & clock_on;
        tap_start <= fft_frame_start;
    end

    always_ff @(posedge gated_clk) begin
        tap_data <= fft_data;
    end

    // take the start beat and the beats after it
    assign start_taken = tap_valid & waiting & tap_start;
    assign take = start_taken | (tap_valid & capturing);
    assign last_taken = tap_valid & capturing & (beat_count == 8'd255);

    // count the beats of the capture
    always_ff @(posedge clk) begin
        if (take) begin
            beat_count <= beat_count + 8'd1;
        end else if (!capturing) begin
            beat_count <= '0;
        end
    end

    // follow each beat to its write
    always_ff @(posedge clk) begin
        if (abort) begin
            write_request <= 1'b0;
        end else begin
            write_request <= take;
        end
    end

    always_ff @(posedge gated_clk) begin
        write_address <= beat_count;
    end

    // round every I and Q value to 8 bits
    for (genvar value = 0; value < 16; value++) begin : rounding
        rounding_pipeline #(
            .INPUT_WIDTH (12),
            .SHIFT_WIDTH (3),
            .OUTPUT_WIDTH(8)
        ) round (
            .clk    (gated_clk),
            .value  (tap_data[12*value +: 12]),
            .shift  (shift),
            .rounded(rounded[8*value +: 8])
        );
    end

    assign write_data_x = rounded[63:0];
    assign write_data_y = rounded[127:64];

endmodule
