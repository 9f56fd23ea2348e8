// Pilot engine miter, tail reading mutant

module miter (
    input logic         clk,
    input logic         scan_en,
    input logic         core_reset,
    input logic         eq_symbol_valid,
    input logic         eq_symbol_marker,
    input logic [127:0] eq_symbol_data,
    input logic         capture_start,
    input logic         search_start,
    input logic [2:0]   search_profile,
    input logic         search_follow,
    input logic [2:0]   search_follow_profile,
    input logic         search_stop,
    input logic         cancel,
    input logic         template_write_enable,
    input logic [5:0]   template_write_address,
    input logic [63:0]  template_write_data,
    input logic [63:0]  template_write_mask,
    input logic         template_read_enable,
    input logic [5:0]   template_read_address
);

    logic        initial_step = 1'b1;
    logic        search_word;
    logic        lane_enable;
    logic        shadow_clean;
    logic        candidate_clean;
    logic        original_marker_seen;
    logic        original_engine_idle;
    logic        original_capture_started;
    logic        original_capture_done;
    logic        original_search_done;
    logic [35:0] original_pilot_peak;
    logic [10:0] original_pilot_offset;
    logic        original_pilot_order;
    logic [1:0]  original_quadrant_x;
    logic [1:0]  original_quadrant_y;
    logic [31:0] original_search_cycles;
    logic        mutant_marker_seen;
    logic        mutant_engine_idle;
    logic        mutant_capture_started;
    logic        mutant_capture_done;
    logic        mutant_search_done;
    logic [35:0] mutant_pilot_peak;
    logic [10:0] mutant_pilot_offset;
    logic        mutant_pilot_order;
    logic [1:0]  mutant_quadrant_x;
    logic [1:0]  mutant_quadrant_y;
    logic [31:0] mutant_search_cycles;
    logic [63:0] original_template_read_data;
    logic [63:0] mutant_template_read_data;
    logic [63:0] template_memory [0:63];
    logic [63:0] original_template_word;
    logic [63:0] mutant_template_word;
    logic        host_read_before;
    logic        search_before;
    logic        tail;
    logic        tail_second = 1'b0;
    logic        tail_group = 1'b0;
    logic        tail_template = 1'b0;
    logic        tail_template_read = 1'b0;
    logic        template_apart = 1'b0;

    // Both copies take the host read port of the one crossing.
    pilot_engine original (
        .clk_core              (clk),
        .clk_fab               (clk),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .eq_symbol_valid       (eq_symbol_valid),
        .eq_symbol_marker      (eq_symbol_marker),
        .eq_symbol_data        (eq_symbol_data),
        .marker_seen           (original_marker_seen),
        .capture_start         (capture_start),
        .search_start          (search_start),
        .search_profile        (search_profile),
        .search_follow         (search_follow),
        .search_follow_profile (search_follow_profile),
        .search_stop           (search_stop),
        .cancel                (cancel),
        .engine_idle           (original_engine_idle),
        .capture_started       (original_capture_started),
        .capture_done          (original_capture_done),
        .search_done           (original_search_done),
        .pilot_peak            (original_pilot_peak),
        .pilot_offset          (original_pilot_offset),
        .pilot_order           (original_pilot_order),
        .quadrant_x            (original_quadrant_x),
        .quadrant_y            (original_quadrant_y),
        .search_cycles         (original_search_cycles),
        .template_write_enable (template_write_enable),
        .template_write_address(template_write_address),
        .template_write_data   (template_write_data),
        .template_write_mask   (template_write_mask),
        .template_read_enable  (template_read_enable),
        .template_read_address (template_read_address),
        .template_read_data    (original_template_read_data)
    );

    pilot_engine_mutant mutant (
        .clk_core              (clk),
        .clk_fab               (clk),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .eq_symbol_valid       (eq_symbol_valid),
        .eq_symbol_marker      (eq_symbol_marker),
        .eq_symbol_data        (eq_symbol_data),
        .marker_seen           (mutant_marker_seen),
        .capture_start         (capture_start),
        .search_start          (search_start),
        .search_profile        (search_profile),
        .search_follow         (search_follow),
        .search_follow_profile (search_follow_profile),
        .search_stop           (search_stop),
        .cancel                (cancel),
        .engine_idle           (mutant_engine_idle),
        .capture_started       (mutant_capture_started),
        .capture_done          (mutant_capture_done),
        .search_done           (mutant_search_done),
        .pilot_peak            (mutant_pilot_peak),
        .pilot_offset          (mutant_pilot_offset),
        .pilot_order           (mutant_pilot_order),
        .quadrant_x            (mutant_quadrant_x),
        .quadrant_y            (mutant_quadrant_y),
        .search_cycles         (mutant_search_cycles),
        .template_write_enable (template_write_enable),
        .template_write_address(template_write_address),
        .template_write_data   (template_write_data),
        .template_write_mask   (template_write_mask),
        .template_read_enable  (template_read_enable),
        .template_read_address (template_read_address),
        .template_read_data    (mutant_template_read_data)
    );

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
    end

    `include "initial_state.svh"

    // power-up reset
    always_comb begin
        if (initial_step) begin
            assume (core_reset);
        end
    end

    // Give both copies one symbol store. Its read data is free, and one word
    // where both copies take a read of one address, which is compared below.
    // No capture writes the store while a search runs.
    always_comb begin
        if (original.read_capture && mutant.read_capture) begin
            assume (original.read_data_x == mutant.read_data_x);
            assume (original.read_data_y == mutant.read_data_y);
        end
    end

    // One template macro content for both copies, written through the shared
    // write port, with a read register for each copy. A read during a write
    // returns the old word, as in the macro model.
    always_ff @(posedge clk) begin
        if (template_write_enable) begin
            template_memory[template_write_address] <= (template_memory[template_write_address] & ~template_write_mask)
                                                       | (template_write_data & template_write_mask);
        end
        if (original.template_port_enable) begin
            original_template_word <= template_memory[original.template_port_address];
        end
        if (mutant.template_port_enable) begin
            mutant_template_word <= template_memory[mutant.template_port_address];
        end
        if (original.template_port_enable && mutant.template_port_enable) begin
            template_apart <= 1'b0;
        end else if (original.template_port_enable || mutant.template_port_enable) begin
            template_apart <= 1'b1;
        end
        host_read_before <= template_read_enable;
        search_before <= original.search_active;
    end

    always_comb begin
        assume (original.template_data == original_template_word);
        assume (mutant.template_data == mutant_template_word);
        if (initial_step) begin
            assume (original_template_word == mutant_template_word);
        end
    end

    // The slave refuses template writes while STATUS.BUSY is 1, and the
    // search_busy guarantee shows that the search runs only then.
    always_comb begin
        if (original.search_active) begin
            assume (!template_write_enable);
        end
    end

    // follow the word that the search did not read itself
    search_read_tracker tracker (
        .clk                 (clk),
        .search_active       (original.search_active),
        .search_template_read(original.search_template_read),
        .search_word         (search_word)
    );

    // A search ends within term 72 after its last group, which the
    // search_end guarantee shows.
    always_comb begin
        if (!initial_step && original.search_active && original.control.step[16:15] == 2'b01) begin
            assume (original.control.step[14:7] == 8'd0 && original.control.step[6:0] <= 7'd72);
        end
    end

    // Mark the cycles in which only the mutant's search reads, past its last
    // term, as its control registers see them.
    assign tail = original.control.running & (original.control.step[16:15] == 2'b01);

    always_ff @(posedge clk) begin
        if (original.unit_reset) begin
            tail_second <= 1'b0;
            tail_group <= 1'b0;
            tail_template <= 1'b0;
            tail_template_read <= 1'b0;
        end else begin
            tail_second <= tail & (original.control.step[6:0] == 7'd8);
            tail_group <= tail & (original.control.step[6:0] == 7'd127);
            tail_template <= tail & (original.control.step[3:0] == 4'd14);
            tail_template_read <= tail & (original.control.step[3:0] == 4'd0);
        end
    end

    // mark the registers that descend from a word read before that
    assign lane_enable = original.unit_reset | original.search_active | scan_en;

    tail_taint taint (
        .clk            (clk),
        .unit_reset     (original.unit_reset),
        .lane_enable    (lane_enable),
        .tail_read      (tail & (original.control.step[2:0] == 3'd6)),
        .tail_second    (tail_second),
        .tail_group     (tail_group),
        .tail_template  (tail_template),
        .read_capture   (original.read_capture),
        .second_load    (original.second_load),
        .load_group     (original.window_load_group),
        .search_word    (search_word),
        .template_load  (original.template_load),
        .template_first (original.template_first),
        .lane_first     (original.lane_first),
        .shadow_load    (original.shadow_load),
        .pair_entry     (original.metric_pipeline.stage_entry[2][1:0]),
        .metric_entry   (original.metric_pipeline.stage_entry[4][1:0]),
        .candidate_valid(original.candidate_valid),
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

    // The metric takes no marked value, which the tail_taint guarantee shows.
    always_comb begin
        assume (shadow_clean);
        assume (candidate_clean);
    end

    // The mutant's control differs only where it reads past the last term, and
    // both copies hold one template word until then.
    always_comb begin
        if (!initial_step) begin
            assert (mutant.second_load == (original.second_load | tail_second));
            assert (mutant.window_load_group == (original.window_load_group | tail_group));
            assert (mutant.template_load == (original.template_load | tail_template));
            assert (mutant.search_template_read == (original.search_template_read | tail_template_read));
            if (!taint.issued) begin
                assert (mutant.memory_enable == original.memory_enable);
            end
            if (!taint.captured) begin
                assert (mutant.read_capture == original.read_capture);
            end
            if (original.memory_enable) begin
                    end
            if (!template_apart) begin
                assert (original_template_word == mutant_template_word);
            end else begin
                assert (!search_word || original.control.step[16:15] == 2'b01);
            end
        end
    end

    for (genvar entry = 0; entry < 8; entry++) begin : window_entries
        always_comb begin
            if (!taint.window[entry]) begin
                assert (original.window_sum[0][entry] == mutant.window_sum[0][entry]);
                assert (original.window_sum[1][entry] == mutant.window_sum[1][entry]);
                assert (original.window_difference[0][entry] == mutant.window_difference[0][entry]);
                assert (original.window_difference[1][entry] == mutant.window_difference[1][entry]);
            end
            if (!taint.second[entry]) begin
                assert (original.window_x.second_sum[entry] == mutant.window_x.second_sum[entry]);
                assert (original.window_y.second_sum[entry] == mutant.window_y.second_sum[entry]);
                assert (original.window_x.second_difference[entry] == mutant.window_x.second_difference[entry]);
                assert (original.window_y.second_difference[entry] == mutant.window_y.second_difference[entry]);
            end
        end
    end

    // hold every unmarked register equal, as lemmas for the induction
    always_comb begin
        if (!taint.read) begin
            assert (original.window_x.read_sum == mutant.window_x.read_sum);
            assert (original.window_y.read_sum == mutant.window_y.read_sum);
            assert (original.window_x.read_difference == mutant.window_x.read_difference);
            assert (original.window_y.read_difference == mutant.window_y.read_difference);
        end
        if (!taint.symbols) begin
            assert (original.template_feed.symbols == mutant.template_feed.symbols);
        end
        if (!taint.decode) begin
            assert (original.template_swap == mutant.template_swap);
            assert (original.template_negate_real == mutant.template_negate_real);
            assert (original.template_negate_imag == mutant.template_negate_imag);
        end
        if (!taint.held) begin
            assert (original.template_feed.symbol_negate_real == mutant.template_feed.symbol_negate_real);
            assert (original.template_feed.symbol_negate_imag == mutant.template_feed.symbol_negate_imag);
        end
        if (!taint.first) begin
            assert (original.first_negate_real == mutant.first_negate_real);
            assert (original.first_negate_imag == mutant.first_negate_imag);
        end
        if (!taint.sum) begin
            assert (original.lane_real == mutant.lane_real);
            assert (original.lane_imag == mutant.lane_imag);
        end
        if (!taint.corrected) begin
            assert (original.metric_pipeline.corrected_real == mutant.metric_pipeline.corrected_real);
            assert (original.metric_pipeline.corrected_imag == mutant.metric_pipeline.corrected_imag);
        end
        if (!taint.quadrant) begin
            assert (original.metric_pipeline.magnitude == mutant.metric_pipeline.magnitude);
            assert (original.metric_pipeline.quadrant == mutant.metric_pipeline.quadrant);
        end
        if (!taint.reduced) begin
            assert (original.metric_pipeline.square.reduced == mutant.metric_pipeline.square.reduced);
        end
        if (!taint.square) begin
            assert (original.metric_pipeline.square_sum == mutant.metric_pipeline.square_sum);
            assert (original.metric_pipeline.square_carry == mutant.metric_pipeline.square_carry);
        end
        if (!taint.metric) begin
            assert (original.candidate_metric == mutant.candidate_metric);
        end
        if (!taint.pair_x) begin
            assert (original.metric_pipeline.pair_quadrant_x == mutant.metric_pipeline.pair_quadrant_x);
        end
        if (!taint.pair_y) begin
            assert (original.metric_pipeline.pair_quadrant_y == mutant.metric_pipeline.pair_quadrant_y);
        end
        if (!taint.delayed) begin
            assert (original.metric_pipeline.delayed_quadrants == mutant.metric_pipeline.delayed_quadrants);
        end
        if (!taint.candidate) begin
            assert (original.metric_pipeline.candidate_quadrants == mutant.metric_pipeline.candidate_quadrants);
        end
    end

    for (genvar offset = 0; offset < 8; offset++) begin : offsets
        for (genvar received = 0; received < 2; received++) begin : received_polarizations
            for (genvar polarization = 0; polarization < 2; polarization++) begin : template_polarizations
                always_comb begin
                    if (!taint.operand) begin
                        assert (original.offsets[offset].received_polarizations[received].template_polarizations[polarization].lane.real_operand
                                == mutant.offsets[offset].received_polarizations[received].template_polarizations[polarization].lane.real_operand);
                        assert (original.offsets[offset].received_polarizations[received].template_polarizations[polarization].lane.imag_operand
                                == mutant.offsets[offset].received_polarizations[received].template_polarizations[polarization].lane.imag_operand);
                        assert (original.offsets[offset].received_polarizations[received].template_polarizations[polarization].lane.real_carry
                                == mutant.offsets[offset].received_polarizations[received].template_polarizations[polarization].lane.real_carry);
                        assert (original.offsets[offset].received_polarizations[received].template_polarizations[polarization].lane.imag_carry
                                == mutant.offsets[offset].received_polarizations[received].template_polarizations[polarization].lane.imag_carry);
                    end
                end
            end
        end
    end

    // compare every output and the search's side of the template port
    // The crossing takes the template read data only in the cycle after its
    // own read, so compare it there. Its read never meets a search in the
    // top, since the slave refuses template reads while STATUS.BUSY is 1 and
    // the search_busy guarantee shows that the search runs only then.
    always_comb begin
        if (host_read_before && !search_before) begin
            assert (original_template_read_data == mutant_template_read_data);
        end
        assert (original_marker_seen == mutant_marker_seen);
        assert (original_engine_idle == mutant_engine_idle);
        assert (original_capture_started == mutant_capture_started);
        assert (original_capture_done == mutant_capture_done);
        assert (original_search_done == mutant_search_done);
        assert (original_pilot_peak == mutant_pilot_peak);
        assert (original_pilot_offset == mutant_pilot_offset);
        assert (original_pilot_order == mutant_pilot_order);
        assert (original_quadrant_x == mutant_quadrant_x);
        assert (original_quadrant_y == mutant_quadrant_y);
        assert (original_search_cycles == mutant_search_cycles);
        assert (original.search_active == mutant.search_active);
        assert (original.search_template_address == mutant.search_template_address);
        assert (original.memory_write == mutant.memory_write);
        assert (original.word_x == mutant.word_x);
        assert (original.word_y == mutant.word_y);
    end

    // reach first negations that differ, taken from the word ahead of the first read
    always_comb begin
        cover (original.search_active && original.first_negate_real != mutant.first_negate_real);
    end

    // reach a store read of the mutant alone
    always_comb begin
        cover (!initial_step && mutant.memory_enable && !original.memory_enable);
    end

endmodule
