// Correlation array miter, band sum mutant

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

    // The correlation clock runs whenever the replay or a product is under way,
    // which guarantee_pass_containment shows for spectrum_engine.
    logic replay_active;

    assign replay_active = original.control.preloading | original.control.running
                         | original.control.token_delay[0][10] | original.control.token_delay[1][10]
                         | original.control.token_delay[2][10]
                         | original.beat_token[0][2] | original.beat_token[1][2] | original.beat_token[2][2]
                         | original.beat_token[3][2] | original.beat_token[4][2] | original.beat_token[5][2];

    always_comb begin
        if (compared && replay_active) begin
            assume (correlation_clock_enable);
        end
    end

    // Products come in runs that start with the first beat of a band, oldest
    // first from the adder tree back to the replay's next token.
    logic [9:0] product;
    logic [9:0] band_first;
    logic       sum_equal;

    for (genvar stage = 0; stage < 6; stage++) begin : beat_stages
        assign product[stage] = original.beat_token[5-stage][2];
        assign band_first[stage] = original.beat_token[5-stage][1];
    end

    for (genvar stage = 0; stage < 3; stage++) begin : token_stages
        assign product[6+stage] = original.control.token_delay[2-stage][10];
        assign band_first[6+stage] = original.control.token_delay[2-stage][3];
    end

    assign product[9] = original.control.running;
    assign band_first[9] = (original.control.beat[3:0] == 4'd0) && !original.control.half;
    assign sum_equal = (original.sum_real == mutant.sum_real) && (original.sum_imag == mutant.sum_imag);

    // the power-up steps come in order, so the lemmas below hold from the third cycle
    always_comb begin
        if (!initial_step && !second_step) begin
            assert (compared);
        end
    end

    always_comb begin
        if (compared) begin
            for (int stage = 1; stage < 10; stage++) begin
                if (!product[stage-1] && product[stage]) begin
                    assert (band_first[stage]);
                end
            end

            // the mutant's sums differ only until the next band starts
            if (!sum_equal) begin
                assert (!product[0] || band_first[0]);
            end
            if (original_band_ready) begin
                assert (sum_equal);
            end
        end
    end

    // Compare every output once the power-up reset has been taken. The band sums
    // are compared where band_ready marks them, the only cycle in which
    // band_accumulator takes them (guarantee_band_sample).
    always_comb begin
        if (compared) begin
            assert (original_copy_a_read == mutant_copy_a_read);
            assert (original_copy_a_address == mutant_copy_a_address);
            assert (original_copy_b_read == mutant_copy_b_read);
            assert (original_copy_b_address == mutant_copy_b_address);
            assert (original_band_ready == mutant_band_ready);
            assert (original_frame_cycles == mutant_frame_cycles);
            if (original_band_ready) begin
                assert (original_band_real == mutant_band_real);
                assert (original_band_imag == mutant_band_imag);
            end
        end
    end

    // reach sums that differ while no beat is valid
    always_comb begin
        cover (compared && !sum_equal);
    end

endmodule
