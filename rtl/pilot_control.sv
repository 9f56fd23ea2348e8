// Pilot search control

module pilot_control (
    input  logic        clock,
    input  logic        unit_reset,
    input  logic        search_command,
    input  logic [2:0]  search_profile,
    input  logic        follow,
    input  logic [2:0]  follow_profile,
    input  logic        cancel,
    input  logic        search_finished,
    output logic        search_active,
    output logic        read_request,
    output logic [7:0]  read_address,
    output logic [2:0]  symbol_select,
    output logic        window_load_group,
    output logic        second_load,
    output logic        template_read,
    output logic [5:0]  template_address,
    output logic        template_load,
    output logic        template_first,
    output logic        lane_first,
    output logic        shadow_load,
    output logic [7:0]  shadow_group,
    output logic        search_done,
    output logic [31:0] search_cycles
);

    // The step counter runs one cycle ahead of the lanes. Each control register below is loaded from the
    // decode of step, so it is valid in the cycle whose term index equals that step. Terms run from step 0
    // to 32767. The 136 steps before them run the tail of group 254 and all of group 255 with the lanes
    // discarding their sums, which primes the window and its second register with no special case.
    // A search that follows another needs no priming, because the last 136 terms of the one before leave
    // the window in the same state, so it starts at term 0 directly after the last term.
    localparam logic [16:0] STEP_FIRST = 17'h1ff78;
    localparam logic [16:0] STEP_TERM_LAST = 17'd32767;
    localparam logic [16:0] STEP_SHADOW_LAST = 17'd32769;

    logic [16:0] step;
    logic [6:0]  term;
    logic [7:0]  group;
    logic [2:0]  profile;
    logic        running;
    logic        reading;
    logic        shadow_step;
    logic        term_first;
    logic        term_last;
    logic        measuring;
    logic [16:0] term_cycles;
    logic [16:0] last_cycles;
    logic        wrap;
    logic        following;
    logic        follow_read;

    assign term = step[6:0];
    assign group = step[14:7];
    assign running = search_active & ~cancel;
    assign reading = running & (step[16] | ~step[15]);
    assign wrap = running & follow & (step == STEP_TERM_LAST);
    assign follow_read = follow & (step[16:15] == 2'b00) & (group == 8'd255) & (term[6:4] == 3'd7);
    assign shadow_step = (step == STEP_SHADOW_LAST)
                       | ((step[16:15] == 2'b00) & ((group != 8'd0) | following) & (term == 7'd1));

    // search state
    // While a following search runs, the finish that arrives belongs to the search before it, whose last
    // group is still in the metric, so the engine stays active.
    always_ff @(posedge clock) begin
        if (unit_reset) begin
            search_active <= 1'b0;
            search_done <= 1'b0;
            following <= 1'b0;
        end else begin
            search_active <= (search_active | search_command) & ~cancel & ~(search_finished & ~following);
            search_done <= search_finished;
            following <= ((following & ~search_finished) | wrap) & ~cancel;
        end
    end

    // step counter
    always_ff @(posedge clock) begin
        if (search_command) begin
            step <= STEP_FIRST;
            profile <= search_profile;
        end else if (wrap) begin
            step <= 17'd0;
            profile <= follow_profile;
        end else if (search_active) begin
            step <= step + 17'd1;
        end
    end

    // Read the word that enters the window during the next eight terms. The last read of a group
    // fetches the second word of the next group.
    assign read_request = reading & (term[2:0] == 3'd6);

    always_comb begin
        if (term[6:3] == 4'd15) begin
            read_address = group + 8'd2;
        end else begin
            read_address = group + 8'd2 + 8'(term[6:3]);
        end
    end

    // window, template and lane controls
    always_ff @(posedge clock) begin
        if (unit_reset) begin
            window_load_group <= 1'b0;
            second_load <= 1'b0;
            template_read <= 1'b0;
            template_load <= 1'b0;
            shadow_load <= 1'b0;
            term_first <= 1'b0;
            term_last <= 1'b0;
        end else begin
            window_load_group <= reading & (term == 7'd127);
            second_load <= reading & (term == 7'd8);
            template_read <= reading & (term[3:0] == 4'd0);
            template_load <= reading & (term[3:0] == 4'd14);
            shadow_load <= running & shadow_step;
            term_first <= running & (step == 17'd0);
            term_last <= running & (step == STEP_TERM_LAST);
        end
    end

    // The lanes add term i in the cycle after it, so their restart and the shadow copy fall on term 1.
    always_ff @(posedge clock) begin
        template_first <= term == 7'd0;
        lane_first <= term == 7'd1;
        symbol_select <= term[2:0];
        template_address <= {follow_read ? follow_profile : profile, term[6:4] + 3'd1};
    end

    // label the group that the shadow holds
    always_ff @(posedge clock) begin
        if (running & shadow_step) begin
            shadow_group <= group - 8'd1;
        end
    end

    // Count the cycles from the first term to the last. The count is 32768 by construction, so 17 bits
    // cover it with room for a longer search. It is kept at the last term, because a following search
    // starts counting before the search that it follows has finished.
    always_ff @(posedge clock) begin
        if (unit_reset | search_command | cancel) begin
            measuring <= 1'b0;
            term_cycles <= 17'd0;
        end else if (term_first) begin
            measuring <= ~term_last;
            term_cycles <= 17'd1;
        end else if (measuring) begin
            measuring <= ~term_last;
            term_cycles <= term_cycles + 17'd1;
        end
    end

    always_ff @(posedge clock) begin
        if (measuring & term_last) begin
            last_cycles <= term_cycles + 17'd1;
        end
    end

    always_ff @(posedge clock) begin
        if (unit_reset) begin
            search_cycles <= 32'd0;
        end else if (search_finished) begin
            search_cycles <= {15'd0, last_cycles};
        end
    end

endmodule
