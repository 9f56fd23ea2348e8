// Copy B replay window

module replay_window #(
    parameter int CORRELATION_LANES = 8
) (
    input  logic                            clk,
    input  logic [63:0]                     copy_a_x,
    input  logic [63:0]                     copy_a_y,
    input  logic [63:0]                     copy_b_x,
    input  logic [63:0]                     copy_b_y,
    input  logic                            beat_end,
    input  logic                            lag_start,
    input  logic                            wrap,
    input  logic [1:0]                      offset,
    input  logic                            half,
    output logic [16*CORRELATION_LANES-1:0] lane_direct,
    output logic [16*CORRELATION_LANES-1:0] lane_lagged
);

    localparam int LANES_PER_POLARIZATION = CORRELATION_LANES / 2;

    logic [63:0]  previous_x;
    logic [63:0]  previous_y;
    logic [63:0]  first_x;
    logic [63:0]  first_y;
    logic [127:0] window_x;
    logic [127:0] window_y;
    logic [63:0]  selected_x;
    logic [63:0]  selected_y;
    logic [16*LANES_PER_POLARIZATION-1:0] direct_x;
    logic [16*LANES_PER_POLARIZATION-1:0] direct_y;
    logic [16*LANES_PER_POLARIZATION-1:0] lagged_x;
    logic [16*LANES_PER_POLARIZATION-1:0] lagged_y;

    // Keep the word before the current one, and the first word of the lag, which the
    // last beat of the lag needs after the read address has moved on to the next lag.
    always_ff @(posedge clk) begin
        if (beat_end) begin
            previous_x <= copy_b_x;
            previous_y <= copy_b_y;
        end
        if (lag_start) begin
            first_x <= copy_b_x;
            first_y <= copy_b_y;
        end
    end

    // select the four lagged bins of each polarization
    assign window_x = {wrap ? first_x : copy_b_x, previous_x};
    assign window_y = {wrap ? first_y : copy_b_y, previous_y};
    assign selected_x = window_x[16*offset +: 64];
    assign selected_y = window_y[16*offset +: 64];

    // Hand each lane its bin. With four lanes the upper two bins of each polarization
    // follow in the second cycle of the beat.
    assign direct_x = (16*LANES_PER_POLARIZATION)'(copy_a_x >> (32 * half));
    assign direct_y = (16*LANES_PER_POLARIZATION)'(copy_a_y >> (32 * half));
    assign lagged_x = (16*LANES_PER_POLARIZATION)'(selected_x >> (32 * half));
    assign lagged_y = (16*LANES_PER_POLARIZATION)'(selected_y >> (32 * half));

    for (genvar lane = 0; lane < LANES_PER_POLARIZATION; lane++) begin : lanes
        assign lane_direct[16*lane +: 16] = direct_x[16*lane +: 16];
        assign lane_lagged[16*lane +: 16] = lagged_x[16*lane +: 16];
        assign lane_direct[16*(lane+LANES_PER_POLARIZATION) +: 16] = direct_y[16*lane +: 16];
        assign lane_lagged[16*(lane+LANES_PER_POLARIZATION) +: 16] = lagged_y[16*lane +: 16];
    end

endmodule
