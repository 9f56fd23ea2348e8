// Datapath values from reads past a search's last term never reach the metric

module wrapper (
    input logic         clk,
    input logic         scan_en,
    input logic         core_reset,
    input logic         eq_symbol_valid,
    input logic         eq_symbol_marker,
    input logic         capture_start,
    input logic         search_start,
    input logic [2:0]   search_profile,
    input logic         search_follow,
    input logic [2:0]   search_follow_profile,
    input logic         search_stop,
    input logic         cancel,
    input logic         template_read_enable,
    input logic [5:0]   template_read_address
);

    logic initial_step = 1'b1;
    logic search_word;
    logic shadow_clean;
    logic candidate_clean;
    logic tail;
    logic tail_second = 1'b0;
    logic tail_group = 1'b0;
    logic tail_template = 1'b0;
    logic started = 1'b0;
    logic active;
    logic [16:0] step;
    logic [6:0] term;
    logic group_254;
    logic group_255;
    logic terms;
    logic after;
    logic following;
    logic last_group;

    // only the engine's control is kept, because no result is observed
    pilot_engine engine (
        .clk_core              (clk),
        .clk_fab               (clk),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .eq_symbol_valid       (eq_symbol_valid),
        .eq_symbol_marker      (eq_symbol_marker),
        .eq_symbol_data        ('0),
        .marker_seen           (),
        .capture_start         (capture_start),
        .search_start          (search_start),
        .search_profile        (search_profile),
        .search_follow         (search_follow),
        .search_follow_profile (search_follow_profile),
        .search_stop           (search_stop),
        .cancel                (cancel),
        .engine_idle           (),
        .capture_started       (),
        .capture_done          (),
        .search_done           (),
        .pilot_peak            (),
        .pilot_offset          (),
        .pilot_order           (),
        .quadrant_x            (),
        .quadrant_y            (),
        .search_cycles         (),
        .template_write_enable (1'b0),
        .template_write_address('0),
        .template_write_data   ('0),
        .template_write_mask   ('0),
        .template_read_enable  (template_read_enable),
        .template_read_address (template_read_address),
        .template_read_data    ()
    );

    // power-up reset
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
    end

    always_comb begin
        if (initial_step) begin
            assume (core_reset);
        end
    end

    // follow the word that the search did not read itself
    search_read_tracker tracker (
        .clk                 (clk),
        .search_active       (engine.search_active),
        .search_template_read(engine.search_template_read),
        .search_word         (search_word)
    );

    // Mark the cycles in which a search that reads on past its last term
    // would read where this one does not, as pilot_control's registers would
    // see them.
    assign tail = engine.control.running & (engine.control.step[16:15] == 2'b01);

    always_ff @(posedge clk) begin
        if (engine.unit_reset) begin
            tail_second <= 1'b0;
            tail_group <= 1'b0;
            tail_template <= 1'b0;
        end else begin
            tail_second <= tail & (engine.control.step[6:0] == 7'd8);
            tail_group <= tail & (engine.control.step[6:0] == 7'd127);
            tail_template <= tail & (engine.control.step[3:0] == 4'd14);
        end
    end

    tail_taint taint (
        .clk            (clk),
        .unit_reset     (engine.unit_reset),
        .lane_enable    (engine.unit_reset | engine.search_active | scan_en),
        .tail_read      (tail & (engine.control.step[2:0] == 3'd6)),
        .tail_second    (tail_second),
        .tail_group     (tail_group),
        .tail_template  (tail_template),
        .read_capture   (engine.read_capture),
        .second_load    (engine.second_load),
        .load_group     (engine.window_load_group),
        .search_word    (search_word),
        .template_load  (engine.template_load),
        .template_first (engine.template_first),
        .lane_first     (engine.lane_first),
        .shadow_load    (engine.shadow_load),
        .pair_entry     (engine.metric_pipeline.stage_entry[2][1:0]),
        .metric_entry   (engine.metric_pipeline.stage_entry[4][1:0]),
        .candidate_valid(engine.candidate_valid),
        .issued         (),
        .captured       (),
        .read           (),
        .window         (),
        .second         (),
        .symbols        (),
        .decode         (),
        .held           (),
        .first          (),
        .operand        (),
        .sum            (),
        .corrected      (),
        .quadrant       (),
        .reduced        (),
        .square         (),
        .metric         (),
        .pair_x         (),
        .pair_y         (),
        .delayed        (),
        .candidate      (),
        .shadow_clean   (shadow_clean),
        .candidate_clean(candidate_clean)
    );

    // Lemmas for the induction, from the cycle after the unit reset. A search
    // steps from term 120 of group 254 through group 255, where it primes the
    // window, its second register and the template, then through the terms
    // of groups 0 to 255 and the tail of group 256 up to term 72. A search
    // that follows another starts at term 0 of group 0, and the last group of
    // the search before runs through the metric in its group 0.
    always_ff @(posedge clk) begin
        started <= ~initial_step;
    end

    assign active = engine.search_active;
    assign step = engine.control.step;
    assign term = step[6:0];
    assign group_254 = step[16:7] == 10'h3FE;
    assign group_255 = step[16:7] == 10'h3FF;
    assign terms = step[16:15] == 2'b00;
    assign after = step[16:15] == 2'b01;
    assign following = engine.control.following;
    assign last_group = after | following;

    always_comb begin
        if (!started) begin
            assert (initial_step || engine.unit_reset);
        end
        if (started) begin
            // the step and the search's own template read
            if (active) begin
                assert (terms || (after && step[14:7] == 8'd0 && term <= 7'd72) || (group_254 && term >= 7'd120) || group_255);
                assert (tracker.read_done == ((group_255 && term >= 7'd2) || terms || after));
            end
            if (following) begin
                assert (active && step[16:7] == 10'd0 && term <= 7'd72);
            end
            if (engine.shadow_load) begin
                assert (active && term == 7'd2 && ((terms && (step[14:7] != 8'd0 || following)) || after));
            end
            for (int stage = 0; stage < 6; stage++) begin
                if (engine.metric_pipeline.stage_valid[stage]) begin
                    assert (active && ((terms && (step[14:7] != 8'd0 || following)) || after));
                    assert (term >= 7'(3 + stage) && term <= 7'(66 + stage));
                    assert (engine.metric_pipeline.stage_entry[stage] == 6'(term - 7'(3 + stage)));
                end
            end

            // the tail's candidate pipeline, which ends the search at term 73
            for (int stage = 0; stage < 6; stage++) begin
                if (active && last_group && term >= 7'(3 + stage) && term <= 7'(66 + stage)) begin
                    assert (engine.metric_pipeline.stage_valid[stage]);
                end
            end
            if (engine.peak.held_valid) begin
                assert (active);
            end
            if (active && last_group && term >= 7'd2) begin
                assert (engine.shadow_group == 8'd255);
            end
            if (active && last_group && term == 7'd2) begin
                assert (engine.shadow_load);
            end
            if (active && last_group && term == 7'd72) begin
                assert (engine.peak.held_valid && engine.peak.held_last);
            end

            // the capture stays apart from the search
            if (engine.capture.waiting || engine.capture.running || engine.capture.finishing || engine.memory_write) begin
                assert (!active);
            end

            // the marks, which priming clears and the tail sets again
            if (taint.issued) begin
                assert (active && after && term[2:0] == 3'd7);
            end
            if (taint.captured) begin
                assert (after && term[2:0] == 3'd0);
            end
            if (active && ((group_255 && term >= 7'd1) || terms || (after && term <= 7'd6))) begin
                assert (!taint.issued && !taint.captured);
            end
            if (active && ((group_255 && term >= 7'd1) || terms || (after && term <= 7'd8))) begin
                assert (!taint.read);
            end
            if (active && group_255 && term >= 7'd1 && term <= 7'd8) begin
                assert ((taint.window >> (7'd9 - term)) == 8'd0);
            end
            if (active && ((group_255 && term >= 7'd9) || terms || (after && term <= 7'd9))) begin
                assert (taint.window == 8'd0);
            end
            if (active && ((group_255 && term >= 7'd10) || terms || (after && term <= 7'd9))) begin
                assert (taint.second == 8'd0);
            end
            if (active && ((group_255 && term >= 7'd16) || terms || (after && term <= 7'd15))) begin
                assert (!taint.symbols);
            end
            if (active && ((group_255 && term >= 7'd17) || terms || (after && term <= 7'd16))) begin
                assert (!taint.decode);
            end
            if (active && ((group_255 && term >= 7'd18) || terms || (after && term <= 7'd10))) begin
                assert (!taint.operand);
            end
            if (active && ((terms && (step >= 17'd3 || following)) || (after && term <= 7'd11))) begin
                assert (!taint.sum);
            end
            if (active && ((terms && (step >= 17'd2 || following)) || after)) begin
                assert (!taint.held);
            end
            if (active && ((terms && (step >= 17'd130 || following)) || after)) begin
                assert (!taint.first);
            end
            if (active && ((terms && (step >= 17'd131 || following)) || after)) begin
                assert (!taint.corrected);
            end
            if (active && ((terms && (step >= 17'd132 || following)) || after)) begin
                assert (!taint.quadrant);
            end
            if (active && ((terms && (step >= 17'd133 || following)) || after)) begin
                assert (!taint.reduced);
            end
            if (active && ((terms && (step >= 17'd134 || following)) || after)) begin
                assert (!taint.square);
            end
            if (active && ((terms && (step >= 17'd136 || following)) || after)) begin
                assert (!taint.pair_x && !taint.pair_y);
            end
            if (active && ((terms && (step >= 17'd137 || following)) || after)) begin
                assert (!taint.delayed);
            end
            if (active && ((terms && (step >= 17'd138 || following)) || after)) begin
                assert (!taint.metric && !taint.candidate);
            end
        end
    end

    // the rules that the two-copy proof of the engine assumes
    always_comb begin
        assert (shadow_clean);
        assert (candidate_clean);
    end

    // reach a marked window while a search runs
    always_comb begin
        cover (engine.search_active && taint.window != 8'd0);
    end

endmodule
