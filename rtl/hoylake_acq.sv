// Hoylake-ACQ top

module hoylake_acq #(
    parameter int CORRELATION_LANES = 4
) (
    // core clock, reset and taps
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         fft_valid,
    input  logic         fft_frame_start,
    input  logic [191:0] fft_data,
    input  logic         eq_symbol_valid,
    input  logic         eq_symbol_marker,
    input  logic [127:0] eq_symbol_data,
    output logic [31:0]  eq_handover_word,
    output logic         eq_handover_strobe,

    // fabric clock, reset and AHB-Lite
    input  logic         clk_fab,
    input  logic         rst_fab_n,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,
    output logic         irq,

    // scan
    input  logic         scan_en,
    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out
);

    // port resets
    logic core_reset;
    logic fab_reset;

    // fabric registers
    logic [11:2]  read_address;
    logic [31:0]  read_data;
    logic         write_commit;
    logic [11:2]  write_address;
    logic         busy;
    logic         core_in_reset;
    logic         start_toggle;
    logic         abort_toggle;
    logic [6:0]   frames;
    logic [2:0]   fft_shift;
    logic [3:0]   band_shift;
    logic [9:0]   lag_first;
    logic [9:0]   lag_step;
    logic [15:0]  band_enable;
    logic [3:0]   retries;
    logic [15:0]  frame_timeout;
    logic [15:0]  marker_timeout;
    logic [7:0]   profile_enable;
    logic [55:0]  profile_lag_lo;
    logic [55:0]  profile_lag_hi;
    logic [255:0] peak_threshold;
    logic [255:0] pilot_threshold;

    // template access
    logic         template_write_enable;
    logic [5:0]   template_write_address;
    logic [63:0]  template_write_data;
    logic [63:0]  template_write_mask;
    logic         template_read_toggle;
    logic [6:0]   template_read_select;
    logic [31:0]  template_read_word;
    logic         template_read_enable;
    logic [5:0]   template_read_address;
    logic [63:0]  template_read_data;

    // crossing
    logic         core_unit_reset;
    logic         fabric_in_reset;
    logic         start_command;
    logic         start_toggle_value;
    logic         abort_command;

    // sequencer and results
    logic         acknowledge_toggle;
    logic [1:0]   outcome;
    logic [2:0]   cause;
    logic [4:0]   attempts;
    logic [31:0]  acquisition_cycles;
    logic         handover_decision;
    logic [18:0]  handover_word_next;
    logic         cancel;

    // spectrum engine
    logic         pass_start;
    logic         pass_first;
    logic         peak_start;
    logic         spectrum_idle;
    logic         frame_started;
    logic         pass_done;
    logic         peak_done;
    logic [3:0]   candidate_count;
    logic [23:0]  candidate_list;
    logic [255:0] peak_metric;
    logic [55:0]  peak_lag;
    logic [31:0]  frame_cycles;

    // pilot engine
    logic         marker_seen;
    logic         capture_start;
    logic         search_start;
    logic [2:0]   search_profile;
    logic         search_follow;
    logic [2:0]   search_follow_profile;
    logic         search_stop;
    logic         pilot_idle;
    logic         capture_started;
    logic         capture_done;
    logic         search_done;
    logic [35:0]  pilot_peak;
    logic [10:0]  pilot_offset;
    logic         pilot_order;
    logic [1:0]   quadrant_x;
    logic [1:0]   quadrant_y;
    logic [31:0]  search_cycles;

    // scan chains are stitched in the layout
    assign scan_out = 32'd0;

    // register the reset ports
    reset_port core_reset_port (
        .clk    (clk_core),
        .reset_n(rst_core_n),
        .reset  (core_reset)
    );

    reset_port fab_reset_port (
        .clk    (clk_fab),
        .reset_n(rst_fab_n),
        .reset  (fab_reset)
    );

    // AHB-Lite slave
    ahb_slave slave (
        .clk_fab               (clk_fab),
        .fab_reset             (fab_reset),
        .ahb_hsel              (ahb_hsel),
        .ahb_haddr             (ahb_haddr),
        .ahb_htrans            (ahb_htrans),
        .ahb_hwrite            (ahb_hwrite),
        .ahb_hsize             (ahb_hsize),
        .ahb_hwdata            (ahb_hwdata),
        .ahb_hready            (ahb_hready),
        .ahb_hreadyout         (ahb_hreadyout),
        .ahb_hresp             (ahb_hresp),
        .ahb_hrdata            (ahb_hrdata),
        .busy                  (busy),
        .core_in_reset         (core_in_reset),
        .read_address          (read_address),
        .read_data             (read_data),
        .write_commit          (write_commit),
        .write_address         (write_address),
        .template_write_enable (template_write_enable),
        .template_write_address(template_write_address),
        .template_write_data   (template_write_data),
        .template_write_mask   (template_write_mask),
        .template_read_toggle  (template_read_toggle),
        .template_read_select  (template_read_select),
        .template_read_word    (template_read_word)
    );

    // fabric registers
    fabric_registers #(
        .CORRELATION_LANES(CORRELATION_LANES)
    ) registers (
        .clk_fab           (clk_fab),
        .fab_reset         (fab_reset),
        .read_address      (read_address),
        .read_data         (read_data),
        .write_commit      (write_commit),
        .write_address     (write_address),
        .write_data        (ahb_hwdata),
        .busy              (busy),
        .core_in_reset     (core_in_reset),
        .core_port_reset   (core_reset),
        .core_unit_reset   (core_unit_reset),
        .acknowledge_toggle(acknowledge_toggle),
        .outcome           (outcome),
        .cause             (cause),
        .attempts          (attempts),
        .handover_word     (eq_handover_word),
        .candidate_count   (candidate_count),
        .candidate_list    (candidate_list),
        .pilot_peak        (pilot_peak[35:4]),
        .acquisition_cycles(acquisition_cycles),
        .frame_cycles      (frame_cycles),
        .search_cycles     (search_cycles),
        .peak_metric       (peak_metric),
        .peak_lag          (peak_lag),
        .start_toggle      (start_toggle),
        .abort_toggle      (abort_toggle),
        .frames            (frames),
        .fft_shift         (fft_shift),
        .band_shift        (band_shift),
        .lag_first         (lag_first),
        .lag_step          (lag_step),
        .band_enable       (band_enable),
        .retries           (retries),
        .frame_timeout     (frame_timeout),
        .marker_timeout    (marker_timeout),
        .profile_enable    (profile_enable),
        .profile_lag_lo    (profile_lag_lo),
        .profile_lag_hi    (profile_lag_hi),
        .peak_threshold    (peak_threshold),
        .pilot_threshold   (pilot_threshold),
        .irq               (irq)
    );

    // fabric to core crossing
    command_crossing crossing (
        .clk_core             (clk_core),
        .core_reset           (core_reset),
        .fab_reset            (fab_reset),
        .start_toggle         (start_toggle),
        .abort_toggle         (abort_toggle),
        .template_read_toggle (template_read_toggle),
        .template_read_select (template_read_select),
        .unit_reset           (core_unit_reset),
        .fabric_in_reset      (fabric_in_reset),
        .start_command        (start_command),
        .start_toggle_value   (start_toggle_value),
        .abort_command        (abort_command),
        .template_read_enable (template_read_enable),
        .template_read_address(template_read_address),
        .template_read_data   (template_read_data),
        .template_read_word   (template_read_word)
    );

    // acquisition sequencer
    acquisition_sequencer sequencer (
        .clk_core          (clk_core),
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
        .pass_first        (pass_first),
        .peak_start        (peak_start),
        .spectrum_idle     (spectrum_idle),
        .frame_started     (frame_started),
        .pass_done         (pass_done),
        .peak_done         (peak_done),
        .candidate_count   (candidate_count),
        .candidate_list    (candidate_list),
        .capture_start     (capture_start),
        .search_start      (search_start),
        .search_profile    (search_profile),
        .search_follow     (search_follow),
        .search_follow_profile(search_follow_profile),
        .search_stop       (search_stop),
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
        .cancel            (cancel),
        .handover_decision (handover_decision),
        .handover_word_next(handover_word_next),
        .acknowledge_toggle(acknowledge_toggle),
        .outcome           (outcome),
        .cause             (cause),
        .attempts          (attempts),
        .acquisition_cycles(acquisition_cycles)
    );

    // handover outputs next to the north pins
    handover_output handover (
        .clk_core  (clk_core),
        .core_reset(core_reset),
        .decision  (handover_decision),
        .word_next (handover_word_next),
        .strobe    (eq_handover_strobe),
        .word      (eq_handover_word)
    );

    // spectrum engine
    spectrum_engine #(
        .CORRELATION_LANES(CORRELATION_LANES)
    ) spectrum (
        .clk_core              (clk_core),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .fft_valid             (fft_valid),
        .fft_frame_start       (fft_frame_start),
        .fft_data              (fft_data),
        .fft_shift             (fft_shift),
        .band_shift            (band_shift),
        .lag_first             (lag_first),
        .lag_step              (lag_step),
        .band_enable           (band_enable),
        .profile_enable        (profile_enable),
        .profile_lag_lo        (profile_lag_lo),
        .profile_lag_hi        (profile_lag_hi),
        .profile_peak_threshold(peak_threshold),
        .pass_start            (pass_start),
        .pass_first            (pass_first),
        .peak_start            (peak_start),
        .cancel                (cancel),
        .engine_idle           (spectrum_idle),
        .frame_started         (frame_started),
        .pass_done             (pass_done),
        .peak_done             (peak_done),
        .candidate_count       (candidate_count),
        .candidate_list        (candidate_list),
        .peak_metric           (peak_metric),
        .peak_lag              (peak_lag),
        .frame_cycles          (frame_cycles)
    );

    // pilot engine
    pilot_engine pilot (
        .clk_core              (clk_core),
        .clk_fab               (clk_fab),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .eq_symbol_valid       (eq_symbol_valid),
        .eq_symbol_marker      (eq_symbol_marker),
        .eq_symbol_data        (eq_symbol_data),
        .marker_seen           (marker_seen),
        .capture_start         (capture_start),
        .search_start          (search_start),
        .search_profile        (search_profile),
        .search_follow         (search_follow),
        .search_follow_profile (search_follow_profile),
        .search_stop           (search_stop),
        .cancel                (cancel),
        .engine_idle           (pilot_idle),
        .capture_started       (capture_started),
        .capture_done          (capture_done),
        .search_done           (search_done),
        .pilot_peak            (pilot_peak),
        .pilot_offset          (pilot_offset),
        .pilot_order           (pilot_order),
        .quadrant_x            (quadrant_x),
        .quadrant_y            (quadrant_y),
        .search_cycles         (search_cycles),
        .template_write_enable (template_write_enable),
        .template_write_address(template_write_address),
        .template_write_data   (template_write_data),
        .template_write_mask   (template_write_mask),
        .template_read_enable  (template_read_enable),
        .template_read_address (template_read_address),
        .template_read_data    (template_read_data)
    );

endmodule
