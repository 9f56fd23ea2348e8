// Spectrum engine miter

module miter (
    input logic         clk,
    input logic         scan_en,
    input logic         core_reset,
    input logic         fft_valid,
    input logic         fft_frame_start,
    input logic [191:0] fft_data,
    input logic [2:0]   fft_shift,
    input logic [3:0]   band_shift,
    input logic [9:0]   lag_first,
    input logic [9:0]   lag_step,
    input logic [15:0]  band_enable,
    input logic [7:0]   profile_enable,
    input logic [55:0]  profile_lag_lo,
    input logic [55:0]  profile_lag_hi,
    input logic [255:0] profile_peak_threshold,
    input logic         pass_start,
    input logic         pass_first,
    input logic         peak_start,
    input logic         cancel
);

    logic         original_engine_idle;
    logic         original_frame_started;
    logic         original_pass_done;
    logic         original_peak_done;
    logic [3:0]   original_candidate_count;
    logic [23:0]  original_candidate_list;
    logic [255:0] original_peak_metric;
    logic [55:0]  original_peak_lag;
    logic [31:0]  original_frame_cycles;
    logic         mutant_engine_idle;
    logic         mutant_frame_started;
    logic         mutant_pass_done;
    logic         mutant_peak_done;
    logic [3:0]   mutant_candidate_count;
    logic [23:0]  mutant_candidate_list;
    logic [255:0] mutant_peak_metric;
    logic [55:0]  mutant_peak_lag;
    logic [31:0]  mutant_frame_cycles;
    logic         initial_step = 1'b1;

    // hoylake_acq sets CORRELATION_LANES to 4
    spectrum_engine #(.CORRELATION_LANES(4)) original (
        .clk_core              (clk),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .fft_valid             (fft_valid),
        .fft_frame_start       (fft_frame_start),
        .fft_data              (fft_data),
        .fft_shift             (fft_shift),
        .band_shift            (band_shift),
        .lag_first             (lag_first),
        .lag_step              (lag_step),
        .band_enable           (band_enable),
        .profile_enable        (profile_enable),
        .profile_lag_lo        (profile_lag_lo),
        .profile_lag_hi        (profile_lag_hi),
        .profile_peak_threshold(profile_peak_threshold),
        .pass_start            (pass_start),
        .pass_first            (pass_first),
        .peak_start            (peak_start),
        .cancel                (cancel),
        .engine_idle           (original_engine_idle),
        .frame_started         (original_frame_started),
        .pass_done             (original_pass_done),
        .peak_done             (original_peak_done),
        .candidate_count       (original_candidate_count),
        .candidate_list        (original_candidate_list),
        .peak_metric           (original_peak_metric),
        .peak_lag              (original_peak_lag),
        .frame_cycles          (original_frame_cycles)
    );

    spectrum_engine_mutant #(.CORRELATION_LANES(4)) mutant (
        .clk_core              (clk),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .fft_valid             (fft_valid),
        .fft_frame_start       (fft_frame_start),
        .fft_data              (fft_data),
        .fft_shift             (fft_shift),
        .band_shift            (band_shift),
        .lag_first             (lag_first),
        .lag_step              (lag_step),
        .band_enable           (band_enable),
        .profile_enable        (profile_enable),
        .profile_lag_lo        (profile_lag_lo),
        .profile_lag_hi        (profile_lag_hi),
        .profile_peak_threshold(profile_peak_threshold),
        .pass_start            (pass_start),
        .pass_first            (pass_first),
        .peak_start            (peak_start),
        .cancel                (cancel),
        .engine_idle           (mutant_engine_idle),
        .frame_started         (mutant_frame_started),
        .pass_done             (mutant_pass_done),
        .peak_done             (mutant_peak_done),
        .candidate_count       (mutant_candidate_count),
        .candidate_list        (mutant_candidate_list),
        .peak_metric           (mutant_peak_metric),
        .peak_lag              (mutant_peak_lag),
        .frame_cycles          (mutant_frame_cycles)
    );

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
    end

    `include "initial_state.svh"

    // power-up reset, as the top's port register gives it
    always_comb begin
        if (initial_step) begin
            assume (core_reset);
        end
    end

    // Give both copies one set of macros. A macro returns the same word to both
    // copies only in the cycle after a read, which the original's returned flags
    // mark, since its pins are compared below. In any other cycle its output is
    // unknown, and each copy sees its own.
    always_comb begin
        if (original.store.copy_a_returned) begin
            assume (original.store.copy_a_x_data == mutant.store.copy_a_x_data);
            assume (original.store.copy_a_y_data == mutant.store.copy_a_y_data);
        end
        if (original.store.copy_b_returned) begin
            assume (original.store.copy_b_x_data == mutant.store.copy_b_x_data);
            assume (original.store.copy_b_y_data == mutant.store.copy_b_y_data);
        end
        if (original.accumulators.returned[0]) begin
            assume (original.accumulators.read_data_0 == mutant.accumulators.read_data_0);
        end
        if (original.accumulators.returned[1]) begin
            assume (original.accumulators.read_data_1 == mutant.accumulators.read_data_1);
        end
    end

    `include "protocol.svh"

    // compare every output
    always_comb begin
        assert (original_engine_idle == mutant_engine_idle);
        assert (original_frame_started == mutant_frame_started);
        assert (original_pass_done == mutant_pass_done);
        assert (original_peak_done == mutant_peak_done);
        assert (original_candidate_count == mutant_candidate_count);
        assert (original_candidate_list == mutant_candidate_list);
        assert (original_peak_metric == mutant_peak_metric);
        assert (original_peak_lag == mutant_peak_lag);
        assert (original_frame_cycles == mutant_frame_cycles);
    end

    // Compare the macro pins, the address and data where the macro takes them.
    // A proof with COPY_B_STRAY compares copy B's enable in its protocol.
    always_comb begin
        assert (original.store.copy_a_enable == mutant.store.copy_a_enable);
`ifndef COPY_B_STRAY
        assert (original.store.copy_b_enable == mutant.store.copy_b_enable);
`endif
        if (original.store.copy_a_enable || original.store.copy_b_enable) begin
            assert (original.store.write_enable == mutant.store.write_enable);
        end
        if (original.store.copy_a_enable) begin
            assert (original.store.copy_a_address == mutant.store.copy_a_address);
        end
        if (original.store.copy_b_enable) begin
            assert (original.store.copy_b_address == mutant.store.copy_b_address);
        end
        if ((original.store.copy_a_enable || original.store.copy_b_enable) && original.store.write_enable) begin
            assert (original.store.write_data_x == mutant.store.write_data_x);
            assert (original.store.write_data_y == mutant.store.write_data_y);
        end
        assert (original.accumulators.memory_enable == mutant.accumulators.memory_enable);
        if (original.accumulators.memory_enable != 2'b00) begin
            assert (original.accumulators.memory_write == mutant.accumulators.memory_write);
            assert (original.accumulators.memory_address == mutant.accumulators.memory_address);
        end
        if (original.accumulators.memory_enable != 2'b00 && original.accumulators.memory_write) begin
            assert (original.accumulators.write_data == mutant.accumulators.write_data);
        end
    end

endmodule
