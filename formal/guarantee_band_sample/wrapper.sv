// Band accumulator takes the band sums only with band_ready

module wrapper (
    input logic         clk,
    input logic         accumulator_clock_enable,
    input logic         abort,
    input logic         first_pass,
    input logic [3:0]   band_shift,
    input logic         band_ready,
    input logic [23:0]  original_band_real,
    input logic [23:0]  original_band_imag,
    input logic [23:0]  mutant_band_real,
    input logic [23:0]  mutant_band_imag,
    input logic [127:0] stored_0,
    input logic [127:0] stored_1
);

    logic         accumulator_clock;
    logic [1:0]   original_update_enable;
    logic         original_update_write;
    logic [7:0]   original_update_address;
    logic [127:0] original_write_data;
    logic         original_done;
    logic [1:0]   mutant_update_enable;
    logic         mutant_update_write;
    logic [7:0]   mutant_update_address;
    logic [127:0] mutant_write_data;
    logic         mutant_done;
    logic         initial_step = 1'b1;
    logic         second_step = 1'b0;
    logic         compared = 1'b0;
    logic [10:1]  stage;

    // accumulator clock as in spectrum_engine
    ICGx1_ASAP7_75t_R accumulator_gate (
        .CLK (clk),
        .ENA (accumulator_clock_enable),
        .SE  (1'b0),
        .GCLK(accumulator_clock)
    );

    // Two unmodified copies, whose band sums agree only where band_ready is 1
    band_accumulator original (
        .clk           (clk),
        .gated_clk     (accumulator_clock),
        .abort         (abort),
        .first_pass    (first_pass),
        .band_shift    (band_shift),
        .band_ready    (band_ready),
        .band_real     (original_band_real),
        .band_imag     (original_band_imag),
        .stored_0      (stored_0),
        .stored_1      (stored_1),
        .update_enable (original_update_enable),
        .update_write  (original_update_write),
        .update_address(original_update_address),
        .write_data    (original_write_data),
        .done          (original_done)
    );

    band_accumulator mutant (
        .clk           (clk),
        .gated_clk     (accumulator_clock),
        .abort         (abort),
        .first_pass    (first_pass),
        .band_shift    (band_shift),
        .band_ready    (band_ready),
        .band_real     (mutant_band_real),
        .band_imag     (mutant_band_imag),
        .stored_0      (stored_0),
        .stored_1      (stored_1),
        .update_enable (mutant_update_enable),
        .update_write  (mutant_update_write),
        .update_address(mutant_update_address),
        .write_data    (mutant_write_data),
        .done          (mutant_done)
    );

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
        second_step <= initial_step;
        compared <= compared | second_step;
    end

    `include "initial_state.svh"

    // The first cycle is the power-up cycle of spectrum_engine, whose abort
    // comes from its unit reset register in the second cycle.
    always_comb begin
        if (second_step) begin
            assume (abort);
        end
        if (!initial_step && !second_step) begin
            assert (compared);
        end
    end

    // Both copies see one band sum where band_ready marks it, and the clock runs
    // while a band is under way, which guarantee_pass_containment shows.
    assign stage = original.stage;

    always_comb begin
        if (band_ready) begin
            assume (original_band_real == mutant_band_real);
            assume (original_band_imag == mutant_band_imag);
        end
        if (compared && (band_ready || stage != 10'd0)) begin
            assume (accumulator_clock_enable);
        end
    end

    // the rounding and squaring stages of a band hold equal values
    always_comb begin
        if (compared) begin
            if (stage[1]) begin
                assert (original.imag_hold == mutant.imag_hold);
            end
            if (stage[1] || stage[2]) begin
                assert (original.round.shifted == mutant.round.shifted);
            end
            if (stage[2] || stage[3]) begin
                assert (original.rounded == mutant.rounded);
            end
            if (stage[3] || stage[4]) begin
                assert (original.squarer.digit_carries == mutant.squarer.digit_carries);
                for (int digit = 0; digit < 7; digit++) begin
                    assert (original.squarer.digit_product[digit] == mutant.squarer.digit_product[digit]);
                end
            end
            if (stage[4] || stage[5]) begin
                assert (original.squarer.low_sum == mutant.squarer.low_sum);
                assert (original.squarer.high_sum == mutant.squarer.high_sum);
            end
            if (stage[5] || stage[6]) begin
                assert (original.square == mutant.square);
            end
        end
    end

    // Compare every output. The accumulator store writes write_data in the
    // cycle after update_write, which is stage 10.
    always_comb begin
        if (compared) begin
            assert (original_update_enable == mutant_update_enable);
            assert (original_update_write == mutant_update_write);
            assert (original_update_address == mutant_update_address);
            assert (original_done == mutant_done);
            if (stage[10]) begin
                assert (original_write_data == mutant_write_data);
            end
        end
    end

    // reach a write of a band whose sums differed outside band_ready
    always_comb begin
        cover (compared && stage[10] && original.round.shifted != mutant.round.shifted);
    end

endmodule
