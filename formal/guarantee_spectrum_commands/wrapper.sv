// Sequencer never sends pass_start and peak_start together

module wrapper (
    input logic         clk,
    input logic         core_reset,
    input logic         start_command,
    input logic         start_toggle_value,
    input logic         abort_command,
    input logic         fabric_in_reset,
    input logic [6:0]   frames,
    input logic [3:0]   retries,
    input logic [15:0]  frame_timeout,
    input logic [15:0]  marker_timeout,
    input logic [255:0] pilot_threshold,
    input logic         spectrum_idle,
    input logic         frame_started,
    input logic         pass_done,
    input logic         peak_done,
    input logic [3:0]   candidate_count,
    input logic [23:0]  candidate_list,
    input logic         pilot_idle,
    input logic         capture_started,
    input logic         capture_done,
    input logic         search_done,
    input logic         marker_seen,
    input logic [35:0]  pilot_peak,
    input logic [10:0]  pilot_offset,
    input logic         pilot_order,
    input logic [1:0]   quadrant_x,
    input logic [1:0]   quadrant_y
);

    logic initial_step = 1'b1;
    logic pass_start;
    logic peak_start;

    // Every input is free, so the rule holds for any engine and configuration.
    acquisition_sequencer sequencer (
        .clk_core          (clk),
        .core_reset        (core_reset),
        .start_command     (start_command),
        .start_toggle_value(start_toggle_value),
        .abort_command     (abort_command),
        .fabric_in_reset   (fabric_in_reset),
        .frames            (frames),
        .retries           (retries),
        .frame_timeout     (frame_timeout),
        .marker_timeout    (marker_timeout),
        .pilot_threshold   (pilot_threshold),
        .pass_start        (pass_start),
        .pass_first        (),
        .peak_start        (peak_start),
        .spectrum_idle     (spectrum_idle),
        .frame_started     (frame_started),
        .pass_done         (pass_done),
        .peak_done         (peak_done),
        .candidate_count   (candidate_count),
        .candidate_list    (candidate_list),
        .capture_start     (),
        .search_start      (),
        .search_profile    (),
        .search_follow     (),
        .search_follow_profile (),
        .search_stop       (),
        .pilot_idle        (pilot_idle),
        .capture_started   (capture_started),
        .capture_done      (capture_done),
        .search_done       (search_done),
        .marker_seen       (marker_seen),
        .pilot_peak        (pilot_peak),
        .pilot_offset      (pilot_offset),
        .pilot_order       (pilot_order),
        .quadrant_x        (quadrant_x),
        .quadrant_y        (quadrant_y),
        .cancel            (),
        .handover_decision (),
        .handover_word_next(),
        .acknowledge_toggle(),
        .outcome           (),
        .cause             (),
        .attempts          (),
        .acquisition_cycles()
    );

    // power-up cycle, after which every command register has taken one edge
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
    end

    // the rule that the peak_accepted proof assumes
    always_comb begin
        if (!initial_step) begin
            assert (!(pass_start && peak_start));
        end
    end

    // reach both commands
    always_comb begin
        cover (!initial_step && pass_start);
        cover (!initial_step && peak_start);
    end

endmodule
