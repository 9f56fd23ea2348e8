// Acquisition sequencer

module acquisition_sequencer (
    input  logic         clk_core,
    input  logic         core_reset,

    // commands from the crossing
    input  logic         start_command,
    input  logic         start_toggle_value,
    input  logic         abort_command,
    input  logic         fabric_in_reset,

    // configuration, CLK_FAB registers that are stable while busy
    input  logic [6:0]   frames,
    input  logic [3:0]   retries,
    input  logic [15:0]  frame_timeout,
    input  logic [15:0]  marker_timeout,
    input  logic [255:0] pilot_threshold,

    // spectrum engine
    output logic         pass_start,
    output logic         pass_first,
    output logic         peak_start,
    input  logic         spectrum_idle,
    input  logic         frame_started,
    input  logic         pass_done,
    input  logic         peak_done,
    input  logic [3:0]   candidate_count,
    input  logic [23:0]  candidate_list,

    // pilot engine
    output logic         capture_start,
    output logic         search_start,
    output logic [2:0]   search_profile,
    output logic         search_follow,
    output logic [2:0]   search_follow_profile,
    output logic         search_stop,
    input  logic         pilot_idle,
    input  logic         capture_started,
    input  logic         capture_done,
    input  logic         search_done,
    input  logic         marker_seen,
    input  logic [35:0]  pilot_peak,
    input  logic [10:0]  pilot_offset,
    input  logic         pilot_order,
    input  logic [1:0]   quadrant_x,
    input  logic [1:0]   quadrant_y,

    // both engines
    output logic         cancel,

    // handover output registers
    output logic         handover_decision,
    output logic [18:0]  handover_word_next,

    // results
    output logic         acknowledge_toggle,
    output logic [1:0]   outcome,
    output logic [2:0]   cause,
    output logic [4:0]   attempts,
    output logic [31:0]  acquisition_cycles
);

    localparam logic [1:0] OUTCOME_NONE = 2'd0;
    localparam logic [1:0] OUTCOME_LOCKED = 2'd1;
    localparam logic [1:0] OUTCOME_FAILED = 2'd2;
    localparam logic [1:0] OUTCOME_ABORTED = 2'd3;

    localparam logic [2:0] CAUSE_NONE = 3'd0;
    localparam logic [2:0] CAUSE_NO_CANDIDATE = 3'd1;
    localparam logic [2:0] CAUSE_WEAK_PILOT = 3'd2;
    localparam logic [2:0] CAUSE_FRAME_TIMEOUT = 3'd3;
    localparam logic [2:0] CAUSE_MARKER_TIMEOUT = 3'd4;

    typedef enum logic [3:0] {
        STATE_IDLE,
        STATE_DRAIN,
        STATE_FRAME_WAIT,
        STATE_FRAME_RUN,
        STATE_PEAK_RUN,
        STATE_PEAK_CHECK,
        STATE_CAPTURE_WAIT,
        STATE_CAPTURE_RUN,
        STATE_SEARCH_RUN,
        STATE_SEARCH_COMPARE,
        STATE_SEARCH_CHECK,
        STATE_HANDOVER_WAIT
    } sequencer_state;

    logic           unit_reset;
    sequencer_state state;
    sequencer_state state_next;

    logic        acquisition_toggle;
    logic [6:0]  frame_total;
    logic [6:0]  frames_left;
    logic [4:0]  attempt_count;
    logic [4:0]  attempt_limit;

    logic [1:0]  drain_cycles;
    logic        drain_ending;
    logic [1:0]  ending_outcome;
    logic [2:0]  ending_cause;
    logic        engines_settled;

    logic [5:0]  timer_ticks;
    logic [15:0] timer_units;
    logic [15:0] timer_limit;
    logic        timer_expired;

    logic [2:0]  candidate_index;
    logic [2:0]  following_index;
    logic [2:0]  following_profile;
    logic [31:0] threshold_selected;
    logic        pilot_passes;

    logic        acquisition_start;
    logic        attempt_start;
    logic        attempt_fails;
    logic [2:0]  failure_cause;
    logic        failure_cancels;
    logic        stop_request;
    logic        post_result;
    logic        next_search;
    logic        next_frame;
    logic        clear_timer;
    logic [15:0] limit_next;

    logic [15:0] cycles_low;
    logic [15:0] cycles_high;
    logic        cycles_carry;

    // register unit reset
    always_ff @(posedge clk_core) begin
        unit_reset <= core_reset;
    end

    // decide the strobe, the commit point of an acquisition
    // A fabric reset suppresses the strobe, an abort seen in the same cycle does not.
    assign handover_decision = (state == STATE_HANDOVER_WAIT) & marker_seen & ~fabric_in_reset;
    assign handover_word_next = {quadrant_y, quadrant_x, pilot_order, pilot_offset, search_profile};

    // flag settle, timeout and stop conditions
    assign engines_settled = (drain_cycles == 2'd3) & spectrum_idle & pilot_idle;
    assign stop_request = abort_command | fabric_in_reset;

    // select the next state
    always_comb begin
        state_next = state;
        acquisition_start = 1'b0;
        attempt_start = 1'b0;
        attempt_fails = 1'b0;
        failure_cause = CAUSE_NONE;
        failure_cancels = 1'b0;
        post_result = 1'b0;
        next_search = 1'b0;
        next_frame = 1'b0;

        case (state)
            STATE_IDLE: begin
                if (start_command) begin
                    acquisition_start = 1'b1;
                    state_next = STATE_DRAIN;
                end
            end

            STATE_DRAIN: begin
                if (engines_settled & drain_ending) begin
                    post_result = 1'b1;
                    state_next = STATE_IDLE;
                end else if (engines_settled) begin
                    attempt_start = 1'b1;
                    state_next = STATE_FRAME_WAIT;
                end
            end

            STATE_FRAME_WAIT: begin
                if (frame_started) begin
                    state_next = STATE_FRAME_RUN;
                end else if (timer_expired) begin
                    attempt_fails = 1'b1;
                    failure_cause = CAUSE_FRAME_TIMEOUT;
                    failure_cancels = 1'b1;
                end
            end

            STATE_FRAME_RUN: begin
                if (pass_done & (frames_left == 7'd1)) begin
                    state_next = STATE_PEAK_RUN;
                end else if (pass_done) begin
                    next_frame = 1'b1;
                    state_next = STATE_FRAME_WAIT;
                end
            end

            STATE_PEAK_RUN: begin
                if (peak_done) begin
                    state_next = STATE_PEAK_CHECK;
                end
            end

            STATE_PEAK_CHECK: begin
                if (candidate_count == 4'd0) begin
                    attempt_fails = 1'b1;
                    failure_cause = CAUSE_NO_CANDIDATE;
                end else begin
                    state_next = STATE_CAPTURE_WAIT;
                end
            end

            STATE_CAPTURE_WAIT: begin
                if (capture_started) begin
                    state_next = STATE_CAPTURE_RUN;
                end else if (timer_expired) begin
                    attempt_fails = 1'b1;
                    failure_cause = CAUSE_MARKER_TIMEOUT;
                    failure_cancels = 1'b1;
                end
            end

            STATE_CAPTURE_RUN: begin
                if (capture_done) begin
                    state_next = STATE_SEARCH_RUN;
                end
            end

            STATE_SEARCH_RUN: begin
                if (search_done) begin
                    state_next = STATE_SEARCH_COMPARE;
                end
            end

            STATE_SEARCH_COMPARE: begin
                state_next = STATE_SEARCH_CHECK;
            end

            STATE_SEARCH_CHECK: begin
                if (pilot_passes) begin
                    state_next = STATE_HANDOVER_WAIT;
                end else if ({1'b0, candidate_index} + 4'd1 == candidate_count) begin
                    attempt_fails = 1'b1;
                    failure_cause = CAUSE_WEAK_PILOT;
                end else begin
                    next_search = 1'b1;
                    state_next = STATE_SEARCH_RUN;
                end
            end

            STATE_HANDOVER_WAIT: begin
                if (handover_decision) begin
                    post_result = 1'b1;
                    state_next = STATE_IDLE;
                end else if (timer_expired) begin
                    attempt_fails = 1'b1;
                    failure_cause = CAUSE_MARKER_TIMEOUT;
                    failure_cancels = 1'b1;
                end
            end

            default: begin
                state_next = STATE_IDLE;
            end
        endcase

        if (attempt_fails) begin
            state_next = STATE_DRAIN;
        end
    end

    // select the timeout of the next wait, where 0 acts as 1
    always_comb begin
        if (state == STATE_DRAIN || state == STATE_FRAME_RUN) begin
            limit_next = frame_timeout;
        end else begin
            limit_next = marker_timeout;
        end
        if (limit_next == 16'd0) begin
            limit_next = 16'd1;
        end
    end

    assign clear_timer = attempt_start | next_frame | (state_next != state);

    // step the state and issue engine commands
    always_ff @(posedge clk_core) begin
        pass_start <= 1'b0;
        peak_start <= 1'b0;
        capture_start <= 1'b0;
        search_start <= 1'b0;
        search_stop <= 1'b0;
        cancel <= 1'b0;

        if (unit_reset) begin
            state <= STATE_IDLE;
            pass_first <= 1'b0;
            drain_cycles <= 2'd0;
            drain_ending <= 1'b0;
            ending_outcome <= OUTCOME_NONE;
            ending_cause <= CAUSE_NONE;
            attempt_count <= 5'd0;
            outcome <= OUTCOME_NONE;
            cause <= CAUSE_NONE;
        end else if (stop_request && state != STATE_IDLE && !(state == STATE_DRAIN && drain_ending)
                     && !handover_decision) begin
            // abort from any running state
            state <= STATE_DRAIN;
            cancel <= 1'b1;
            drain_cycles <= 2'd0;
            drain_ending <= 1'b1;
            ending_outcome <= OUTCOME_ABORTED;
            ending_cause <= CAUSE_NONE;
        end else begin
            state <= state_next;

            // start an acquisition
            if (acquisition_start) begin
                attempt_count <= 5'd0;
                drain_cycles <= 2'd0;
                drain_ending <= 1'b0;
                outcome <= OUTCOME_NONE;
                cause <= CAUSE_NONE;
            end

            // count drain cycles up to three
            if (state == STATE_DRAIN && drain_cycles != 2'd3) begin
                drain_cycles <= drain_cycles + 2'd1;
            end

            // start an attempt with the first frame
            if (attempt_start) begin
                attempt_count <= attempt_count + 5'd1;
                frames_left <= frame_total;
                pass_start <= 1'b1;
                pass_first <= 1'b1;
            end

            // start the next frame
            if (next_frame) begin
                frames_left <= frames_left - 7'd1;
                pass_start <= 1'b1;
                pass_first <= 1'b0;
            end

            // start the peak search after the last frame
            if (state == STATE_FRAME_RUN && state_next == STATE_PEAK_RUN) begin
                peak_start <= 1'b1;
            end

            // take the first candidate and start the pilot capture
            if (state == STATE_PEAK_CHECK && state_next == STATE_CAPTURE_WAIT) begin
                candidate_index <= 3'd0;
                search_profile <= candidate_list[2:0];
                capture_start <= 1'b1;
            end

            // search the first candidate
            if (state == STATE_CAPTURE_RUN && state_next == STATE_SEARCH_RUN) begin
                search_start <= 1'b1;
            end

            // move to the next candidate after a weak pilot
            // Its search already runs, since the engine goes on from the last
            // term of a search to the next listed profile.
            if (next_search) begin
                candidate_index <= candidate_index + 3'd1;
                search_profile <= following_profile;
            end

            // stop the following search after a pass
            if (state == STATE_SEARCH_CHECK && state_next == STATE_HANDOVER_WAIT) begin
                search_stop <= 1'b1;
            end

            // retry or end after a failed attempt
            if (attempt_fails) begin
                cancel <= failure_cancels;
                drain_cycles <= 2'd0;
                drain_ending <= (attempt_count == attempt_limit);
                ending_outcome <= OUTCOME_FAILED;
                ending_cause <= failure_cause;
            end

            // post the result
            if (post_result && state == STATE_HANDOVER_WAIT) begin
                outcome <= OUTCOME_LOCKED;
                cause <= CAUSE_NONE;
            end else if (post_result) begin
                outcome <= ending_outcome;
                cause <= ending_cause;
            end
        end
    end

    // latch the acquisition's toggle and limits at its start
    // The acknowledge follows the core copy of the start toggle during either reset,
    // so the fabric never matches a stale value against a new START.
    always_ff @(posedge clk_core) begin
        if (acquisition_start && !unit_reset) begin
            acquisition_toggle <= start_toggle_value;
            attempt_limit <= {1'b0, retries} + 5'd1;
            if (frames == 7'd0) begin
                frame_total <= 7'd1;
            end else if (frames > 7'd64) begin
                frame_total <= 7'd64;
            end else begin
                frame_total <= frames;
            end
        end

        if (unit_reset || fabric_in_reset) begin
            acquisition_toggle <= start_toggle_value;
            acknowledge_toggle <= start_toggle_value;
        end else if (post_result) begin
            acknowledge_toggle <= acquisition_toggle;
        end
    end

    assign attempts = attempt_count;

    // time each wait in units of 64 cycles
    // The expiry is registered to keep the compare off the state decode, so a
    // wait ends one cycle after its 64 * limit cycles.
    always_ff @(posedge clk_core) begin
        if (clear_timer) begin
            timer_ticks <= 6'd0;
            timer_units <= 16'd0;
            timer_limit <= limit_next;
            timer_expired <= 1'b0;
        end else begin
            timer_expired <= (timer_units == timer_limit);
            timer_ticks <= timer_ticks + 6'd1;
            if (timer_ticks == 6'd63) begin
                timer_units <= timer_units + 16'd1;
            end
        end
    end

    // select the pilot threshold and compare the peak every cycle
    // The comparison is used two cycles after search_done, so it is taken from
    // results that have settled and stays off the state decode path.
    assign following_index = candidate_index + 3'd1;

    always_ff @(posedge clk_core) begin
        threshold_selected <= pilot_threshold[32 * search_profile +: 32];
        following_profile <= candidate_list[3 * following_index +: 3];
        search_follow <= ({1'b0, candidate_index} + 4'd1) < candidate_count;
        pilot_passes <= (pilot_peak >= {threshold_selected, 4'd0});
    end

    assign search_follow_profile = following_profile;

    // count acquisition cycles in two halves with a registered carry
    always_ff @(posedge clk_core) begin
        if (unit_reset || acquisition_start) begin
            cycles_low <= 16'd0;
            cycles_high <= 16'd0;
            cycles_carry <= 1'b0;
        end else begin
            cycles_high <= cycles_high + {15'd0, cycles_carry};
            cycles_carry <= 1'b0;
            if (state != STATE_IDLE) begin
                cycles_low <= cycles_low + 16'd1;
                cycles_carry <= (cycles_low == 16'hFFFF);
            end
        end
    end

    assign acquisition_cycles = {cycles_high, cycles_low};

endmodule
