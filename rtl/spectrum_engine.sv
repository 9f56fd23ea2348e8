// Spectrum engine

module spectrum_engine #(
    parameter int CORRELATION_LANES = 8
) (
    input  logic         clk_core,
    input  logic         scan_en,
    input  logic         core_reset,
    input  logic         fft_valid,
    input  logic         fft_frame_start,
    input  logic [191:0] fft_data,
    input  logic [2:0]   fft_shift,
    input  logic [3:0]   band_shift,
    input  logic [9:0]   lag_first,
    input  logic [9:0]   lag_step,
    input  logic [15:0]  band_enable,
    input  logic [7:0]   profile_enable,
    input  logic [55:0]  profile_lag_lo,
    input  logic [55:0]  profile_lag_hi,
    input  logic [255:0] profile_peak_threshold,
    input  logic         pass_start,
    input  logic         pass_first,
    input  logic         peak_start,
    input  logic         cancel,
    output logic         engine_idle,
    output logic         frame_started,
    output logic         pass_done,
    output logic         peak_done,
    output logic [3:0]   candidate_count,
    output logic [23:0]  candidate_list,
    output logic [255:0] peak_metric,
    output logic [55:0]  peak_lag,
    output logic [31:0]  frame_cycles
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] WAITING = 3'd1;
    localparam logic [2:0] CAPTURING = 3'd2;
    localparam logic [2:0] CORRELATING = 3'd3;
    localparam logic [2:0] SEARCHING = 3'd4;

    logic         unit_reset;
    logic         abort;
    logic [2:0]   state;
    logic [2:0]   state_next;
    logic         pass_accepted;
    logic         peak_accepted;
    logic         first_pass;
    logic [2:0]   capture_shift;
    logic [3:0]   rounding_shift;
    logic         capture_clock_on;
    logic         correlation_clock_on;
    logic         accumulator_clock_on;
    logic         capture_clk;
    logic         correlation_clk;
    logic         accumulator_clk;
    logic         take;
    logic         start_taken;
    logic         last_taken;
    logic         capture_finished;
    logic         write_request;
    logic [7:0]   write_address;
    logic [63:0]  write_data_x;
    logic [63:0]  write_data_y;
    logic         copy_a_read;
    logic [7:0]   copy_a_address;
    logic         copy_b_read;
    logic [7:0]   copy_b_address;
    logic [63:0]  copy_a_x;
    logic [63:0]  copy_a_y;
    logic [63:0]  copy_b_x;
    logic [63:0]  copy_b_y;
    logic         band_ready;
    logic [23:0]  band_real;
    logic [23:0]  band_imag;
    logic [16:0]  measured_cycles;
    logic [1:0]   update_enable;
    logic         update_write;
    logic [7:0]   update_address;
    logic [127:0] update_data;
    logic         scan_enable;
    logic [7:0]   scan_address;
    logic [127:0] stored_0;
    logic [127:0] stored_1;

    // register the unit reset
    always_ff @(posedge clk_core) begin
        unit_reset <= core_reset;
    end

    assign abort = unit_reset | cancel;

    // accept a command only while idle, cancel taking priority
    assign pass_accepted = (state == IDLE) & pass_start & ~abort;
    assign peak_accepted = (state == IDLE) & peak_start & ~pass_start & ~abort;

    always_comb begin
        state_next = state;
        if (abort) begin
            state_next = IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (pass_accepted) begin
                        state_next = WAITING;
                    end else if (peak_accepted) begin
                        state_next = SEARCHING;
                    end
                end
                WAITING: begin
                    if (start_taken) begin
                        state_next = CAPTURING;
                    end
                end
                CAPTURING: begin
                    if (last_taken) begin
                        state_next = CORRELATING;
                    end
                end
                CORRELATING: begin
                    if (pass_done) begin
                        state_next = IDLE;
                    end
                end
                SEARCHING: begin
                    if (peak_done) begin
                        state_next = IDLE;
                    end
                end
                default: begin
                    state_next = IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk_core) begin
        state <= state_next;
    end

    assign engine_idle = state == IDLE;

    // hold the pass settings, which the configuration keeps stable while a pass runs
    always_ff @(posedge clk_core) begin
        if (pass_accepted) begin
            first_pass <= pass_first;
            capture_shift <= fft_shift;
            rounding_shift <= band_shift;
        end
    end

    // Open each array clock a cycle ahead of its registers. The capture clock stays on for
    // a beat taken as the capture ends, so that the beat still reaches its write.
    always_ff @(posedge clk_core) begin
        if (unit_reset) begin
            capture_clock_on <= 1'b0;
            correlation_clock_on <= 1'b0;
            accumulator_clock_on <= 1'b0;
        end else begin
            capture_clock_on <= (state_next == WAITING) | (state_next == CAPTURING) | (take & ~abort);
            correlation_clock_on <= state_next == CORRELATING;
            accumulator_clock_on <= (state_next == CORRELATING) | (state_next == SEARCHING);
        end
    end

    clock_gate capture_gate (
        .clk        (clk_core),
        .enable     (unit_reset | capture_clock_on),
        .test_enable(scan_en),
        .gated_clk  (capture_clk)
    );

    clock_gate correlation_gate (
        .clk        (clk_core),
        .enable     (unit_reset | correlation_clock_on),
        .test_enable(scan_en),
        .gated_clk  (correlation_clk)
    );

    clock_gate accumulator_gate (
        .clk        (clk_core),
        .enable     (unit_reset | accumulator_clock_on),
        .test_enable(scan_en),
        .gated_clk  (accumulator_clk)
    );

    // capture the frame into both copies
    spectrum_capture capture (
        .clk            (clk_core),
        .gated_clk      (capture_clk),
        .abort          (abort),
        .clock_on       (capture_clock_on),
        .waiting        (state == WAITING),
        .capturing      (state == CAPTURING),
        .shift          (capture_shift),
        .fft_valid      (fft_valid),
        .fft_frame_start(fft_frame_start),
        .fft_data       (fft_data),
        .take           (take),
        .start_taken    (start_taken),
        .last_taken     (last_taken),
        .write_request  (write_request),
        .write_address  (write_address),
        .write_data_x   (write_data_x),
        .write_data_y   (write_data_y)
    );

    always_ff @(posedge clk_core) begin
        if (abort) begin
            frame_started <= 1'b0;
            capture_finished <= 1'b0;
        end else begin
            frame_started <= start_taken;
            capture_finished <= last_taken;
        end
    end

    spectrum_store store (
        .clk                (clk_core),
        .read_clk           (correlation_clk),
        .abort              (abort),
        .write_request      (write_request),
        .write_address      (write_address),
        .write_data_x       (write_data_x),
        .write_data_y       (write_data_y),
        .copy_a_read        (copy_a_read),
        .copy_a_read_address(copy_a_address),
        .copy_b_read        (copy_b_read),
        .copy_b_read_address(copy_b_address),
        .copy_a_x           (copy_a_x),
        .copy_a_y           (copy_a_y),
        .copy_b_x           (copy_b_x),
        .copy_b_y           (copy_b_y)
    );

    // Start the replay after the last capture write has been requested, so that the
    // preload read of copy B comes after it.
    correlation_array #(.CORRELATION_LANES(CORRELATION_LANES)) correlation (
        .clk           (clk_core),
        .gated_clk     (correlation_clk),
        .reset         (unit_reset),
        .abort         (abort),
        .start         (capture_finished),
        .lag_first     (lag_first),
        .lag_step      (lag_step),
        .copy_a_read   (copy_a_read),
        .copy_a_address(copy_a_address),
        .copy_b_read   (copy_b_read),
        .copy_b_address(copy_b_address),
        .copy_a_x      (copy_a_x),
        .copy_a_y      (copy_a_y),
        .copy_b_x      (copy_b_x),
        .copy_b_y      (copy_b_y),
        .band_ready    (band_ready),
        .band_real     (band_real),
        .band_imag     (band_imag),
        .frame_cycles  (measured_cycles)
    );

    assign frame_cycles = {15'd0, measured_cycles};

    // accumulate the band powers
    band_accumulator accumulator (
        .clk           (clk_core),
        .gated_clk     (accumulator_clk),
        .abort         (abort),
        .first_pass    (first_pass),
        .band_shift    (rounding_shift),
        .band_ready    (band_ready),
        .band_real     (band_real),
        .band_imag     (band_imag),
        .stored_0      (stored_0),
        .stored_1      (stored_1),
        .update_enable (update_enable),
        .update_write  (update_write),
        .update_address(update_address),
        .write_data    (update_data),
        .done          (pass_done)
    );

    accumulator_store accumulators (
        .clk           (clk_core),
        .read_clk      (accumulator_clk),
        .abort         (abort),
        .update_enable (update_enable),
        .update_write  (update_write),
        .update_address(update_address),
        .scan_enable   (scan_enable),
        .scan_address  (scan_address),
        .write_data    (update_data),
        .stored_0      (stored_0),
        .stored_1      (stored_1)
    );

    // search the peaks and rank the profiles
    peak_search search (
        .clk                   (clk_core),
        .gated_clk             (accumulator_clk),
        .reset                 (unit_reset),
        .abort                 (abort),
        .start                 (peak_accepted),
        .band_enable           (band_enable),
        .profile_enable        (profile_enable),
        .profile_lag_lo        (profile_lag_lo),
        .profile_lag_hi        (profile_lag_hi),
        .profile_peak_threshold(profile_peak_threshold),
        .stored_0              (stored_0),
        .stored_1              (stored_1),
        .scan_enable           (scan_enable),
        .scan_address          (scan_address),
        .peak_metric           (peak_metric),
        .peak_lag              (peak_lag),
        .candidate_count       (candidate_count),
        .candidate_list        (candidate_list),
        .done                  (peak_done)
    );

endmodule
