// Sequencer miter, acquisition_toggle reset mutant

module miter (
    input logic         clk,
    input logic         rst_core_n,
    input logic         rst_fab_n,
    input logic         start_toggle,
    input logic         abort_toggle,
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

    logic         fab_edge;
    logic         settled;
    logic         clk_fab;
    logic         core_reset;
    logic         fab_reset;
    logic         initial_step = 1'b1;

    // crossing
    logic         fabric_in_reset;
    logic         start_command;
    logic         start_toggle_value;
    logic         abort_command;

    // both copies of the sequencer
    logic         original_pass_start;
    logic         original_pass_first;
    logic         original_peak_start;
    logic         original_capture_start;
    logic         original_search_start;
    logic [2:0]   original_search_profile;
    logic         original_cancel;
    logic         original_handover_decision;
    logic [18:0]  original_handover_word_next;
    logic         original_acknowledge_toggle;
    logic [1:0]   original_outcome;
    logic [2:0]   original_cause;
    logic [4:0]   original_attempts;
    logic [31:0]  original_acquisition_cycles;
    logic         mutant_pass_start;
    logic         mutant_pass_first;
    logic         mutant_peak_start;
    logic         mutant_capture_start;
    logic         mutant_search_start;
    logic [2:0]   mutant_search_profile;
    logic         mutant_cancel;
    logic         mutant_handover_decision;
    logic [18:0]  mutant_handover_word_next;
    logic         mutant_acknowledge_toggle;
    logic [1:0]   mutant_outcome;
    logic [2:0]   mutant_cause;
    logic [4:0]   mutant_attempts;
    logic [31:0]  mutant_acquisition_cycles;

    // idle rules of the engines
    logic         spectrum_quiet;
    logic         pilot_quiet;

    // clocks and resets of the environment
    reset_rules rules (
        .clk       (clk),
        .rst_core_n(rst_core_n),
        .rst_fab_n (rst_fab_n),
        .fab_edge  (fab_edge),
        .settled   (settled)
    );

    ICGx1_ASAP7_75t_R fabric_gate (
        .CLK (clk),
        .ENA (fab_edge),
        .SE  (1'b0),
        .GCLK(clk_fab)
    );

    reset_port core_reset_port (
        .clk    (clk),
        .reset_n(rst_core_n),
        .reset  (core_reset)
    );

    reset_port fab_reset_port (
        .clk    (clk_fab),
        .reset_n(rst_fab_n),
        .reset  (fab_reset)
    );

    // The fabric's command toggles are free, which covers every order of
    // START and ABORT writes.
    command_crossing crossing (
        .clk_core             (clk),
        .core_reset           (core_reset),
        .fab_reset            (fab_reset),
        .start_toggle         (start_toggle),
        .abort_toggle         (abort_toggle),
        .template_read_toggle (1'b0),
        .template_read_select ('0),
        .unit_reset           (),
        .fabric_in_reset      (fabric_in_reset),
        .start_command        (start_command),
        .start_toggle_value   (start_toggle_value),
        .abort_command        (abort_command),
        .template_read_enable (),
        .template_read_address(),
        .template_read_data   ('0),
        .template_read_word   ()
    );

    // Both copies take one set of engine outputs, which the engines would
    // give alike because every command to them is compared below.
    acquisition_sequencer original (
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
        .pass_start        (original_pass_start),
        .pass_first        (original_pass_first),
        .peak_start        (original_peak_start),
        .spectrum_idle     (spectrum_idle),
        .frame_started     (frame_started),
        .pass_done         (pass_done),
        .peak_done         (peak_done),
        .candidate_count   (candidate_count),
        .candidate_list    (candidate_list),
        .capture_start     (original_capture_start),
        .search_start      (original_search_start),
        .search_profile    (original_search_profile),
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
        .cancel            (original_cancel),
        .handover_decision (original_handover_decision),
        .handover_word_next(original_handover_word_next),
        .acknowledge_toggle(original_acknowledge_toggle),
        .outcome           (original_outcome),
        .cause             (original_cause),
        .attempts          (original_attempts),
        .acquisition_cycles(original_acquisition_cycles)
    );

    acquisition_sequencer_mutant mutant (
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
        .pass_start        (mutant_pass_start),
        .pass_first        (mutant_pass_first),
        .peak_start        (mutant_peak_start),
        .spectrum_idle     (spectrum_idle),
        .frame_started     (frame_started),
        .pass_done         (pass_done),
        .peak_done         (peak_done),
        .candidate_count   (candidate_count),
        .candidate_list    (candidate_list),
        .capture_start     (mutant_capture_start),
        .search_start      (mutant_search_start),
        .search_profile    (mutant_search_profile),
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
        .cancel            (mutant_cancel),
        .handover_decision (mutant_handover_decision),
        .handover_word_next(mutant_handover_word_next),
        .acknowledge_toggle(mutant_acknowledge_toggle),
        .outcome           (mutant_outcome),
        .cause             (mutant_cause),
        .attempts          (mutant_attempts),
        .acquisition_cycles(mutant_acquisition_cycles)
    );

    // Each engine is idle from the cycle after a cancel, a unit reset or the
    // done event that may end an attempt, until its next command. Both rules
    // are still unproved, so this folder is not among the mutant proofs. The
    // peak_done rule needs the relation of metric_lag to scan_address in
    // peak_search, and the search_done rule the like in pilot_metric.
    engine_settle spectrum_rule (
        .clk       (clk),
        .core_reset(core_reset),
        .cancel    (original_cancel),
        .done      (peak_done),
        .command   (original_pass_start | original_peak_start),
        .quiet     (spectrum_quiet)
    );

    engine_settle pilot_rule (
        .clk       (clk),
        .core_reset(core_reset),
        .cancel    (original_cancel),
        .done      (search_done),
        .command   (original_capture_start | original_search_start),
        .quiet     (pilot_quiet)
    );

    always_comb begin
        if (spectrum_quiet) begin
            assume (spectrum_idle);
        end
        if (pilot_quiet) begin
            assume (pilot_idle);
        end
    end

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
    end

    `include "initial_state.svh"

    // Compare every output once the power-up reset has acted. Before it, a
    // start state with the fabric reset level already high can post a drain
    // at once, which the core reset then clears in both copies.
    always_comb begin
        if (settled) begin
            assert (original_pass_start == mutant_pass_start);
            assert (original_pass_first == mutant_pass_first);
            assert (original_peak_start == mutant_peak_start);
            assert (original_capture_start == mutant_capture_start);
            assert (original_search_start == mutant_search_start);
            assert (original_search_profile == mutant_search_profile);
            assert (original_cancel == mutant_cancel);
            assert (original_handover_decision == mutant_handover_decision);
            assert (original_handover_word_next == mutant_handover_word_next);
            assert (original_acknowledge_toggle == mutant_acknowledge_toggle);
            assert (original_outcome == mutant_outcome);
            assert (original_cause == mutant_cause);
            assert (original_attempts == mutant_attempts);
            assert (original_acquisition_cycles == mutant_acquisition_cycles);
        end
    end

    // reach a drain that ends inside a fabric reset, with the toggles parted
    always_comb begin
        cover (settled && fabric_in_reset && original.post_result
               && original.acquisition_toggle != mutant.acquisition_toggle);
    end

endmodule
