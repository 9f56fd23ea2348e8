// Pilot engine results without the template word ahead of the search's first read

module wrapper (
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
    input logic         original_read_enable,
    input logic [5:0]   original_read_address,
    input logic         mutant_read_enable,
    input logic [5:0]   mutant_read_address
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

    // Every macro's read data is free in every cycle. The host read port of
    // each copy is its own input, as in the two tops, where the crossings
    // differ.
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
        .template_read_enable  (original_read_enable),
        .template_read_address (original_read_address),
        .template_read_data    ()
    );

    pilot_engine mutant (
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
        .template_read_enable  (mutant_read_enable),
        .template_read_address (mutant_read_address),
        .template_read_data    ()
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

    // Give both copies one symbol store. Its read data is free, and the
    // store's inputs are compared below.
    always_comb begin
        assume (original.read_data_x == mutant.read_data_x);
        assume (original.read_data_y == mutant.read_data_y);
    end

    // Give both copies one template word once the search has read its own,
    // which the fabric side proof shows for the two tops.
    search_read_tracker tracker (
        .clk                 (clk),
        .search_active       (original.search_active),
        .search_template_read(original.search_template_read),
        .search_word         (search_word)
    );

    always_comb begin
        if (search_word) begin
            assume (original.template_data == mutant.template_data);
        end
    end

    // mark the registers that descend from a word read before that
    assign lane_enable = original.unit_reset | original.search_active | scan_en;

    priming_taint taint (
        .clk            (clk),
        .lane_enable    (lane_enable),
        .search_word    (search_word),
        .template_load  (original.template_load),
        .template_first (original.template_first),
        .lane_first     (original.lane_first),
        .shadow_load    (original.shadow_load),
        .pair_entry     (original.metric_pipeline.stage_entry[2][1:0]),
        .metric_entry   (original.metric_pipeline.stage_entry[4][1:0]),
        .candidate_valid(original.candidate_valid),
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

    // The metric takes no marked value, which a single-copy proof of the
    // engine shows.
    always_comb begin
        assume (shadow_clean);
        assume (candidate_clean);
    end

    // hold every unmarked register equal, as lemmas for the induction
    always_comb begin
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
    always_comb begin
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
        assert (original.search_template_read == mutant.search_template_read);
        assert (original.search_template_address == mutant.search_template_address);
        assert (original.memory_enable == mutant.memory_enable);
        assert (original.memory_write == mutant.memory_write);
        assert (original.memory_address == mutant.memory_address);
        assert (original.word_x == mutant.word_x);
        assert (original.word_y == mutant.word_y);
    end

    // reach first negations that differ, taken from the word ahead of the first read
    always_comb begin
        cover (original.search_active && original.first_negate_real != mutant.first_negate_real);
    end

endmodule
