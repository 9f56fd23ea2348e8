// Spectrum engine power-up reset

module wrapper (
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

    logic first_cycle = 1'b1;
    logic second_cycle = 1'b0;

    // hoylake_acq sets CORRELATION_LANES to 4
    spectrum_engine #(.CORRELATION_LANES(4)) engine (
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
        .engine_idle           (),
        .frame_started         (),
        .pass_done             (),
        .peak_done             (),
        .candidate_count       (),
        .candidate_list        (),
        .peak_metric           (),
        .peak_lag              (),
        .frame_cycles          ()
    );

    // power-up reset
    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
        second_cycle <= first_cycle;
    end

    always_comb begin
        if (first_cycle) begin
            assume (core_reset);
        end
    end

    // the reset and abort that the frame_cycles proof assumes
    always_comb begin
        if (second_cycle) begin
            assert (engine.correlation.reset && engine.correlation.abort);
        end
    end

endmodule
