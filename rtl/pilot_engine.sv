// Pilot engine

module pilot_engine (
    input  logic         clk_core,
    input  logic         clk_fab,
    input  logic         scan_en,
    input  logic         core_reset,
    input  logic         eq_symbol_valid,
    input  logic         eq_symbol_marker,
    input  logic [127:0] eq_symbol_data,
    output logic         marker_seen,
    input  logic         capture_start,
    input  logic         search_start,
    input  logic [2:0]   search_profile,
    input  logic         search_follow,
    input  logic [2:0]   search_follow_profile,
    input  logic         search_stop,
    input  logic         cancel,
    output logic         engine_idle,
    output logic         capture_started,
    output logic         capture_done,
    output logic         search_done,
    output logic [35:0]  pilot_peak,
    output logic [10:0]  pilot_offset,
    output logic         pilot_order,
    output logic [1:0]   quadrant_x,
    output logic [1:0]   quadrant_y,
    output logic [31:0]  search_cycles,
    input  logic         template_write_enable,
    input  logic [5:0]   template_write_address,
    input  logic [63:0]  template_write_data,
    input  logic [63:0]  template_write_mask,
    input  logic         template_read_enable,
    input  logic [5:0]   template_read_address,
    output logic [63:0]  template_read_data
);

    logic                       unit_reset;
    logic                       capture_command;
    logic                       search_command;
    logic                       capture_idle;
    logic                       search_active;
    logic                       capture_clock_enable;
    logic                       capture_clock;
    logic                       lane_clock;
    logic                       write_request;
    logic [7:0]                 write_address;
    logic [127:0]               word_x;
    logic [127:0]               word_y;
    logic                       read_request;
    logic [7:0]                 read_address;
    logic                       memory_enable;
    logic                       memory_write;
    logic [7:0]                 memory_address;
    logic                       read_capture;
    logic [127:0]               read_data_x;
    logic [127:0]               read_data_y;
    logic [2:0]                 symbol_select;
    logic                       window_load_group;
    logic                       second_load;
    logic                       search_template_read;
    logic [5:0]                 search_template_address;
    logic                       template_port_enable;
    logic [5:0]                 template_port_address;
    logic [63:0]                template_data;
    logic                       template_load;
    logic [1:0]                 template_swap;
    logic [1:0]                 template_negate_real;
    logic [1:0]                 template_negate_imag;
    logic                       lane_first;
    logic                       template_first;
    logic [1:0]                 first_negate_real;
    logic [1:0]                 first_negate_imag;
    logic [1:0][7:0][8:0]       window_sum;
    logic [1:0][7:0][8:0]       window_difference;
    logic [7:0][1:0][1:0][16:0] lane_real;
    logic [7:0][1:0][1:0][16:0] lane_imag;
    logic                       shadow_load;
    logic [7:0]                 shadow_group;
    logic                       candidate_valid;
    logic                       candidate_last;
    logic [32:0]                candidate_metric;
    logic [10:0]                candidate_offset;
    logic                       candidate_order;
    logic [1:0]                 candidate_quadrant_x;
    logic [1:0]                 candidate_quadrant_y;
    logic                       search_finished;
    logic                       search_cancel;

    // unit reset
    always_ff @(posedge clk_core) begin
        unit_reset <= core_reset;
    end

    // Accept a command only when idle. Cancel wins, and a search start wins over a capture start in the
    // same cycle, so the two never share the store port.
    assign engine_idle = capture_idle & ~search_active;
    assign search_command = search_start & engine_idle & ~cancel;
    assign capture_command = capture_start & engine_idle & ~cancel & ~search_start;

    // symbol capture
    symbol_capture capture (
        .clock               (clk_core),
        .capture_clock       (capture_clock),
        .unit_reset          (unit_reset),
        .symbol_valid        (eq_symbol_valid),
        .symbol_marker       (eq_symbol_marker),
        .symbol_data         (eq_symbol_data),
        .capture_command     (capture_command),
        .cancel              (cancel),
        .marker_seen         (marker_seen),
        .capture_started     (capture_started),
        .capture_done        (capture_done),
        .capture_idle        (capture_idle),
        .capture_clock_enable(capture_clock_enable),
        .write_request       (write_request),
        .write_address       (write_address),
        .word_x              (word_x),
        .word_y              (word_y)
    );

    clock_gate capture_gate (
        .clk        (clk_core),
        .enable     (unit_reset | capture_clock_enable),
        .test_enable(scan_en),
        .gated_clk  (capture_clock)
    );

    // stop a following search once the one before it has passed
    assign search_cancel = cancel | search_stop;

    // search control
    pilot_control control (
        .clock            (clk_core),
        .unit_reset       (unit_reset),
        .search_command   (search_command),
        .search_profile   (search_profile),
        .follow           (search_follow),
        .follow_profile   (search_follow_profile),
        .cancel           (search_cancel),
        .search_finished  (search_finished),
        .search_active    (search_active),
        .read_request     (read_request),
        .read_address     (read_address),
        .symbol_select    (symbol_select),
        .window_load_group(window_load_group),
        .second_load      (second_load),
        .template_read    (search_template_read),
        .template_address (search_template_address),
        .template_load    (template_load),
        .template_first   (template_first),
        .lane_first       (lane_first),
        .shadow_load      (shadow_load),
        .shadow_group     (shadow_group),
        .search_done      (search_done),
        .search_cycles    (search_cycles)
    );

    clock_gate lane_gate (
        .clk        (clk_core),
        .enable     (unit_reset | search_active),
        .test_enable(scan_en),
        .gated_clk  (lane_clock)
    );

    // store port registers, shared by capture writes and search reads
    always_ff @(posedge clk_core) begin
        if (unit_reset) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            memory_enable <= write_request | read_request;
            memory_write <= write_request;
            read_capture <= memory_enable & ~memory_write;
        end
    end

    always_ff @(posedge clk_core) begin
        if (write_request) begin
            memory_address <= write_address;
        end else begin
            memory_address <= read_address;
        end
    end

    sram_256x128 store_x (
        .clk         (clk_core),
        .chip_enable (memory_enable),
        .write_enable(memory_write),
        .address     (memory_address),
        .write_data  (word_x),
        .read_data   (read_data_x)
    );

    sram_256x128 store_y (
        .clk         (clk_core),
        .chip_enable (memory_enable),
        .write_enable(memory_write),
        .address     (memory_address),
        .write_data  (word_y),
        .read_data   (read_data_y)
    );

    // template port, owned by the search while it runs
    assign template_port_enable = search_active ? search_template_read : template_read_enable;
    assign template_port_address = search_active ? search_template_address : template_read_address;
    assign template_read_data = template_data;

    template_regfile templates (
        .write_clk    (clk_fab),
        .write_enable (template_write_enable),
        .write_address(template_write_address),
        .write_data   (template_write_data),
        .write_mask   (template_write_mask),
        .read_clk     (clk_core),
        .read_enable  (template_port_enable),
        .read_address (template_port_address),
        .read_data    (template_data)
    );

    // symbol windows, index 0 for X and 1 for Y
    symbol_window window_x (
        .clock          (lane_clock),
        .read_capture   (read_capture),
        .read_data      (read_data_x),
        .symbol_select  (symbol_select),
        .second_load    (second_load),
        .load_group     (window_load_group),
        .lane_sum       (window_sum[0]),
        .lane_difference(window_difference[0])
    );

    symbol_window window_y (
        .clock          (lane_clock),
        .read_capture   (read_capture),
        .read_data      (read_data_y),
        .symbol_select  (symbol_select),
        .second_load    (second_load),
        .load_group     (window_load_group),
        .lane_sum       (window_sum[1]),
        .lane_difference(window_difference[1])
    );

    pilot_template template_feed (
        .clock            (lane_clock),
        .load             (template_load),
        .first_symbol     (template_first),
        .template_data    (template_data),
        .swap             (template_swap),
        .negate_real      (template_negate_real),
        .negate_imag      (template_negate_imag),
        .first_negate_real(first_negate_real),
        .first_negate_imag(first_negate_imag)
    );

    // lanes by offset, received polarization and template polarization
    for (genvar offset = 0; offset < 8; offset++) begin : offsets
        for (genvar received = 0; received < 2; received++) begin : received_polarizations
            for (genvar polarization = 0; polarization < 2; polarization++) begin : template_polarizations
                pilot_lane lane (
                    .clock            (lane_clock),
                    .symbol_sum       (window_sum[received][offset]),
                    .symbol_difference(window_difference[received][offset]),
                    .swap             (template_swap[polarization]),
                    .negate_real      (template_negate_real[polarization]),
                    .negate_imag      (template_negate_imag[polarization]),
                    .first            (lane_first),
                    .real_sum         (lane_real[offset][received][polarization]),
                    .imag_sum         (lane_imag[offset][received][polarization])
                );
            end
        end
    end

    // metric and peak
    pilot_metric metric_pipeline (
        .clock               (lane_clock),
        .control_clock       (clk_core),
        .unit_reset          (unit_reset),
        .cancel              (search_cancel),
        .shadow_load         (shadow_load),
        .shadow_group        (shadow_group),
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
        .control_clock       (clk_core),
        .unit_reset          (unit_reset),
        .search_command      (search_command),
        .cancel              (search_cancel),
        .candidate_valid     (candidate_valid),
        .candidate_last      (candidate_last),
        .candidate_metric    (candidate_metric),
        .candidate_offset    (candidate_offset),
        .candidate_order     (candidate_order),
        .candidate_quadrant_x(candidate_quadrant_x),
        .candidate_quadrant_y(candidate_quadrant_y),
        .search_finished     (search_finished),
        .pilot_peak          (pilot_peak),
        .pilot_offset        (pilot_offset),
        .pilot_order         (pilot_order),
        .quadrant_x          (quadrant_x),
        .quadrant_y          (quadrant_y)
    );

endmodule
