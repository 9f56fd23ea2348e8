// Pilot search only while STATUS.BUSY

module wrapper (
    input logic         clk,
    input logic         rst_core_n,
    input logic         rst_fab_n,
    input logic         scan_en,
    input logic         ahb_hsel,
    input logic [11:0]  ahb_haddr,
    input logic [1:0]   ahb_htrans,
    input logic         ahb_hwrite,
    input logic [2:0]   ahb_hsize,
    input logic [31:0]  ahb_hwdata,
    input logic         ahb_hready,
    input logic         eq_symbol_valid,
    input logic         eq_symbol_marker,
    input logic         spectrum_idle,
    input logic         frame_started,
    input logic         pass_done,
    input logic         peak_done,
    input logic [3:0]   candidate_count,
    input logic [23:0]  candidate_list,
    input logic [35:0]  pilot_peak,
    input logic [6:0]   frames,
    input logic [3:0]   retries,
    input logic [15:0]  frame_timeout,
    input logic [15:0]  marker_timeout
);

    logic         fab_edge;
    logic         settled;
    logic         clk_fab;
    logic         core_reset;
    logic         fab_reset;
    logic [11:2]  read_address;
    logic         write_commit;
    logic [11:2]  write_address;
    logic         template_read_toggle;
    logic [6:0]   template_read_select;
    logic         busy;
    logic         core_in_reset;
    logic         hreadyout;
    logic         start_toggle;
    logic         abort_toggle;
    logic         core_unit_reset;
    logic         fabric_in_reset;
    logic         start_command;
    logic         start_toggle_value;
    logic         abort_command;
    logic         acknowledge_toggle;
    logic [1:0]   outcome;
    logic         cancel;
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
    logic         marker_seen;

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

    ahb_rules bus (
        .clk          (clk),
        .fab_edge     (fab_edge),
        .ahb_hsel     (ahb_hsel),
        .ahb_htrans   (ahb_htrans),
        .ahb_hwrite   (ahb_hwrite),
        .ahb_hwdata   (ahb_hwdata),
        .ahb_hready   (ahb_hready),
        .ahb_hreadyout(hreadyout)
    );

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
        .ahb_hreadyout         (hreadyout),
        .ahb_hresp             (),
        .ahb_hrdata            (),
        .busy                  (busy),
        .core_in_reset         (core_in_reset),
        .read_address          (read_address),
        .read_data             ('0),
        .write_commit          (write_commit),
        .write_address         (write_address),
        .template_write_enable (),
        .template_write_address(),
        .template_write_data   (),
        .template_write_mask   (),
        .template_read_toggle  (template_read_toggle),
        .template_read_select  (template_read_select),
        .template_read_word    ('0)
    );

    // The core's results that the fabric only displays are 0.
    fabric_registers #(.CORRELATION_LANES(4)) registers (
        .clk_fab           (clk_fab),
        .fab_reset         (fab_reset),
        .read_address      (read_address),
        .read_data         (),
        .write_commit      (write_commit),
        .write_address     (write_address),
        .write_data        (ahb_hwdata),
        .busy              (busy),
        .core_in_reset     (core_in_reset),
        .core_port_reset   (core_reset),
        .core_unit_reset   (core_unit_reset),
        .acknowledge_toggle(acknowledge_toggle),
        .outcome           (outcome),
        .cause             ('0),
        .attempts          ('0),
        .handover_word     ('0),
        .candidate_count   ('0),
        .candidate_list    ('0),
        .pilot_peak        ('0),
        .acquisition_cycles('0),
        .frame_cycles      ('0),
        .search_cycles     ('0),
        .peak_metric       ('0),
        .peak_lag          ('0),
        .start_toggle      (start_toggle),
        .abort_toggle      (abort_toggle),
        .frames            (),
        .fft_shift         (),
        .band_shift        (),
        .lag_first         (),
        .lag_step          (),
        .band_enable       (),
        .retries           (),
        .frame_timeout     (),
        .marker_timeout    (),
        .profile_enable    (),
        .profile_lag_lo    (),
        .profile_lag_hi    (),
        .peak_threshold    (),
        .pilot_threshold   (),
        .irq               ()
    );

    command_crossing crossing (
        .clk_core             (clk),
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
        .template_read_enable (),
        .template_read_address(),
        .template_read_data   ('0),
        .template_read_word   ()
    );

    // The spectrum engine, the pilot results and the configuration are free
    // inputs.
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
        .pilot_threshold   ('0),
        .pass_start        (),
        .pass_first        (),
        .peak_start        (),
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
        .search_follow_profile (search_follow_profile),
        .search_stop       (search_stop),
        .pilot_idle        (pilot_idle),
        .capture_started   (capture_started),
        .capture_done      (capture_done),
        .search_done       (search_done),
        .marker_seen       (marker_seen),
        .pilot_peak        (pilot_peak),
        .pilot_offset      ('0),
        .pilot_order       (1'b0),
        .quadrant_x        ('0),
        .quadrant_y        ('0),
        .cancel            (cancel),
        .handover_decision (),
        .handover_word_next(),
        .acknowledge_toggle(acknowledge_toggle),
        .outcome           (outcome),
        .cause             (),
        .attempts          (),
        .acquisition_cycles()
    );

    pilot_engine pilot (
        .clk_core              (clk),
        .clk_fab               (clk_fab),
        .scan_en               (scan_en),
        .core_reset            (core_reset),
        .eq_symbol_valid       (eq_symbol_valid),
        .eq_symbol_marker      (eq_symbol_marker),
        .eq_symbol_data        ('0),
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
        .template_read_enable  (1'b0),
        .template_read_address ('0),
        .template_read_data    ()
    );

    // the rule that the fabric side proof of the template mutant assumes
    always_comb begin
        if (settled) begin
            assert (!pilot.search_active || busy);
        end
    end

    // reach a search after the power-up reset
    always_comb begin
        cover (settled && pilot.search_active);
    end

endmodule
