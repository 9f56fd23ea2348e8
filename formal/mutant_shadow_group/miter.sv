// Pilot control miter with the candidate pipeline, shadow_group mutant

module miter (
    input logic                       clk,
    input logic                       scan_en,
    input logic                       core_reset,
    input logic                       capture_idle,
    input logic                       search_start,
    input logic [2:0]                 search_profile,
    input logic                       follow,
    input logic [2:0]                 follow_profile,
    input logic                       cancel,
    input logic [1:0]                 first_negate_real,
    input logic [1:0]                 first_negate_imag,
    input logic [7:0][1:0][1:0][16:0] lane_real,
    input logic [7:0][1:0][1:0][16:0] lane_imag
);

    logic        initial_step = 1'b1;
    logic        second_step = 1'b0;
    logic        unit_reset;
    logic        search_command;
    logic        search_finished;
    logic        lane_clock;
    logic        candidate_valid;
    logic        candidate_last;
    logic [32:0] candidate_metric;
    logic [10:0] candidate_offset;
    logic        candidate_order;
    logic [1:0]  candidate_quadrant_x;
    logic [1:0]  candidate_quadrant_y;
    logic        original_search_active;
    logic        original_read_request;
    logic [7:0]  original_read_address;
    logic [2:0]  original_symbol_select;
    logic        original_window_load_group;
    logic        original_second_load;
    logic        original_template_read;
    logic [5:0]  original_template_address;
    logic        original_template_load;
    logic        original_template_first;
    logic        original_lane_first;
    logic        original_shadow_load;
    logic [7:0]  original_shadow_group;
    logic        original_search_done;
    logic [31:0] original_search_cycles;
    logic        mutant_search_active;
    logic        mutant_read_request;
    logic [7:0]  mutant_read_address;
    logic [2:0]  mutant_symbol_select;
    logic        mutant_window_load_group;
    logic        mutant_second_load;
    logic        mutant_template_read;
    logic [5:0]  mutant_template_address;
    logic        mutant_template_load;
    logic        mutant_template_first;
    logic        mutant_lane_first;
    logic        mutant_shadow_load;
    logic [7:0]  mutant_shadow_group;
    logic        mutant_search_done;
    logic [31:0] mutant_search_cycles;

    // unit reset, command gate and lane clock as in pilot_engine
    always_ff @(posedge clk) begin
        unit_reset <= core_reset;
    end

    assign search_command = search_start & capture_idle & ~original_search_active & ~cancel;

    ICGx1_ASAP7_75t_R lane_gate (
        .CLK (clk),
        .ENA (unit_reset | original_search_active),
        .SE  (scan_en),
        .GCLK(lane_clock)
    );

    pilot_control original (
        .clock            (clk),
        .unit_reset       (unit_reset),
        .search_command   (search_command),
        .search_profile   (search_profile),
        .follow           (follow),
        .follow_profile   (follow_profile),
        .cancel           (cancel),
        .search_finished  (search_finished),
        .search_active    (original_search_active),
        .read_request     (original_read_request),
        .read_address     (original_read_address),
        .symbol_select    (original_symbol_select),
        .window_load_group(original_window_load_group),
        .second_load      (original_second_load),
        .template_read    (original_template_read),
        .template_address (original_template_address),
        .template_load    (original_template_load),
        .template_first   (original_template_first),
        .lane_first       (original_lane_first),
        .shadow_load      (original_shadow_load),
        .shadow_group     (original_shadow_group),
        .search_done      (original_search_done),
        .search_cycles    (original_search_cycles)
    );

    pilot_control_mutant mutant (
        .clock            (clk),
        .unit_reset       (unit_reset),
        .search_command   (search_command),
        .search_profile   (search_profile),
        .follow           (follow),
        .follow_profile   (follow_profile),
        .cancel           (cancel),
        .search_finished  (search_finished),
        .search_active    (mutant_search_active),
        .read_request     (mutant_read_request),
        .read_address     (mutant_read_address),
        .symbol_select    (mutant_symbol_select),
        .window_load_group(mutant_window_load_group),
        .second_load      (mutant_second_load),
        .template_read    (mutant_template_read),
        .template_address (mutant_template_address),
        .template_load    (mutant_template_load),
        .template_first   (mutant_template_first),
        .lane_first       (mutant_lane_first),
        .shadow_load      (mutant_shadow_load),
        .shadow_group     (mutant_shadow_group),
        .search_done      (mutant_search_done),
        .search_cycles    (mutant_search_cycles)
    );

    // One candidate pipeline and peak, as pilot_engine connects them to the
    // original control. The lane sums are free.
    pilot_metric metric_pipeline (
        .clock               (lane_clock),
        .control_clock       (clk),
        .unit_reset          (unit_reset),
        .cancel              (cancel),
        .shadow_load         (original_shadow_load),
        .shadow_group        (original_shadow_group),
        .first_negate_real   (first_negate_real),
        .first_negate_imag   (first_negate_imag),
        .lane_real           (lane_real),
        .lane_imag           (lane_imag),
        .candidate_valid     (candidate_valid),
        .candidate_last      (candidate_last),
        .candidate_metric    (candidate_metric),
        .candidate_offset    (candidate_offset),
        .candidate_order     (candidate_order),
        .candidate_quadrant_x(candidate_quadrant_x),
        .candidate_quadrant_y(candidate_quadrant_y)
    );

    pilot_peak peak (
        .clock               (lane_clock),
        .control_clock       (clk),
        .unit_reset          (unit_reset),
        .search_command      (search_command),
        .cancel              (cancel),
        .candidate_valid     (candidate_valid),
        .candidate_last      (candidate_last),
        .candidate_metric    (candidate_metric),
        .candidate_offset    (candidate_offset),
        .candidate_order     (candidate_order),
        .candidate_quadrant_x(candidate_quadrant_x),
        .candidate_quadrant_y(candidate_quadrant_y),
        .search_finished     (search_finished),
        .pilot_peak          (),
        .pilot_offset        (),
        .pilot_order         (),
        .quadrant_x          (),
        .quadrant_y          ()
    );

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
        second_step <= initial_step;
    end

    `include "initial_state.svh"

    // power-up reset
    always_comb begin
        if (initial_step) begin
            assume (core_reset);
        end
    end

    // Compare every output but shadow_group in every cycle. pilot_metric reads
    // shadow_group only into candidate_offset and candidate_last, which
    // pilot_peak takes only with candidate_valid, so compare it there.
    always_comb begin
        assert (original_search_active == mutant_search_active);
        assert (original_read_request == mutant_read_request);
        assert (original_read_address == mutant_read_address);
        assert (original_symbol_select == mutant_symbol_select);
        assert (original_window_load_group == mutant_window_load_group);
        assert (original_second_load == mutant_second_load);
        assert (original_template_read == mutant_template_read);
        assert (original_template_address == mutant_template_address);
        assert (original_template_load == mutant_template_load);
        assert (original_template_first == mutant_template_first);
        assert (original_lane_first == mutant_lane_first);
        assert (original_shadow_load == mutant_shadow_load);
        assert (original_search_done == mutant_search_done);
        assert (original_search_cycles == mutant_search_cycles);
        if (!initial_step && !second_step && candidate_valid) begin
            assert (original_shadow_group == mutant_shadow_group);
        end
    end

    // Lemmas of the original copy for the induction, from the cycle after the
    // power-up reset on. A shadow load falls on term 2 of a group, and the
    // candidate pipeline carries its entries through terms 3 to 71 of the
    // same group, where both copies label the shadow with the group before.
    logic [6:0] term;
    logic [7:0] group;

    assign term = original.step[6:0];
    assign group = original.step[14:7];

    always_comb begin
        if (!initial_step && !second_step) begin
            if (original_shadow_load) begin
                assert (original_search_active && term == 7'd2 && original_shadow_group == group - 8'd1);
            end
            for (int stage = 0; stage < 6; stage++) begin
                if (metric_pipeline.stage_valid[stage]) begin
                    assert (original_search_active);
                    assert (term >= 7'(3 + stage) && term <= 7'(66 + stage));
                    assert (metric_pipeline.stage_entry[stage] == 6'(term - 7'(3 + stage)));
                end
            end
            if (metric_pipeline.stage_valid != 6'd0) begin
                assert (original_shadow_group == group - 8'd1);
                assert (mutant_shadow_group == group - 8'd1);
            end
        end
    end

    // reach the mutated register
    always_comb begin
        cover (!initial_step && !second_step && original_shadow_group != mutant_shadow_group);
    end

endmodule
