// Correlation array miter, frame_cycles mutant

module miter (
    input logic        clk,
    input logic        correlation_clock_enable,
    input logic        reset,
    input logic        abort,
    input logic        start,
    input logic [9:0]  lag_first,
    input logic [9:0]  lag_step,
    input logic [63:0] copy_a_x,
    input logic [63:0] copy_a_y,
    input logic [63:0] copy_b_x,
    input logic [63:0] copy_b_y
);

    // hoylake_acq sets CORRELATION_LANES to 4
    localparam int LANES = 4;

    logic        correlation_clock;
    logic        original_copy_a_read;
    logic [7:0]  original_copy_a_address;
    logic        original_copy_b_read;
    logic [7:0]  original_copy_b_address;
    logic        original_band_ready;
    logic [23:0] original_band_real;
    logic [23:0] original_band_imag;
    logic [16:0] original_frame_cycles;
    logic        mutant_copy_a_read;
    logic [7:0]  mutant_copy_a_address;
    logic        mutant_copy_b_read;
    logic [7:0]  mutant_copy_b_address;
    logic        mutant_band_ready;
    logic [23:0] mutant_band_real;
    logic [23:0] mutant_band_imag;
    logic [16:0] mutant_frame_cycles;
    logic        initial_step = 1'b1;
    logic        second_step = 1'b0;
    logic        compared = 1'b0;

    // correlation clock as in spectrum_engine
    ICGx1_ASAP7_75t_R correlation_gate (
        .CLK (clk),
        .ENA (correlation_clock_enable),
        .SE  (1'b0),
        .GCLK(correlation_clock)
    );

    correlation_array #(.CORRELATION_LANES(LANES)) original (
        .clk           (clk),
        .gated_clk     (correlation_clock),
        .reset         (reset),
        .abort         (abort),
        .start         (start),
        .lag_first     (lag_first),
        .lag_step      (lag_step),
        .copy_a_read   (original_copy_a_read),
        .copy_a_address(original_copy_a_address),
        .copy_b_read   (original_copy_b_read),
        .copy_b_address(original_copy_b_address),
        .copy_a_x      (copy_a_x),
        .copy_a_y      (copy_a_y),
        .copy_b_x      (copy_b_x),
        .copy_b_y      (copy_b_y),
        .band_ready    (original_band_ready),
        .band_real     (original_band_real),
        .band_imag     (original_band_imag),
        .frame_cycles  (original_frame_cycles)
    );

    correlation_array_mutant #(.CORRELATION_LANES(LANES)) mutant (
        .clk           (clk),
        .gated_clk     (correlation_clock),
        .reset         (reset),
        .abort         (abort),
        .start         (start),
        .lag_first     (lag_first),
        .lag_step      (lag_step),
        .copy_a_read   (mutant_copy_a_read),
        .copy_a_address(mutant_copy_a_address),
        .copy_b_read   (mutant_copy_b_read),
        .copy_b_address(mutant_copy_b_address),
        .copy_a_x      (copy_a_x),
        .copy_a_y      (copy_a_y),
        .copy_b_x      (copy_b_x),
        .copy_b_y      (copy_b_y),
        .band_ready    (mutant_band_ready),
        .band_real     (mutant_band_real),
        .band_imag     (mutant_band_imag),
        .frame_cycles  (mutant_frame_cycles)
    );

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
        second_step <= initial_step;
        compared <= compared | second_step;
    end

    `include "initial_state.svh"

    // The first cycle is the power-up cycle of spectrum_engine, whose reset
    // and abort come from its unit reset register in the second cycle.
    always_comb begin
        if (second_step) begin
            assume (reset && abort);
        end
    end

    // The replay never ends a frame while counting is clear. One task proves
    // this on the original alone with the lemmas below, which make it
    // inductive, and the equivalence task assumes it.
    always_comb begin
        if (compared) begin
`ifdef CHECK_REPLAY
            assert (!original.window_frame_last || original.counting);
`else
            assume (!original.window_frame_last || original.counting);
`endif
        end
    end

`ifdef CHECK_REPLAY
    logic       first_pending;
    logic       last_pending;
    logic       frame_start;

    // Token bit 1 marks the first product of a frame, bit 0 the last
    assign first_pending = original.control.token_delay[0][1] | original.control.token_delay[1][1]
                         | original.control.token_delay[2][1];
    assign last_pending = original.control.token_delay[0][0] | original.control.token_delay[1][0]
                        | original.control.token_delay[2][0];
    assign frame_start = (original.control.beat == 8'd0) & (original.control.lag_index == 7'd0)
                       & ~original.control.half;

    always_comb begin
        if (compared) begin
            assert (!first_pending || (original.control.running && original.control.lag_index == 7'd0
                                       && original.control.beat <= 8'd1));
            assert (!(original.control.running && !frame_start) || original.counting || first_pending);
            assert (!last_pending || original.counting);
        end
    end
`endif

    // compare every output once the power-up reset has been taken
`ifndef CHECK_REPLAY
    always_comb begin
        if (compared) begin
            assert (original_copy_a_read == mutant_copy_a_read);
            assert (original_copy_a_address == mutant_copy_a_address);
            assert (original_copy_b_read == mutant_copy_b_read);
            assert (original_copy_b_address == mutant_copy_b_address);
            assert (original_band_ready == mutant_band_ready);
            assert (original_band_real == mutant_band_real);
            assert (original_band_imag == mutant_band_imag);
            assert (original_frame_cycles == mutant_frame_cycles);
        end
    end
`endif

    // reach the start of a frame after the abort
    always_comb begin
        cover (compared && original.window_frame_first);
    end

endmodule
