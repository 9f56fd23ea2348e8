// Control miter, abort_commit busy mutant

module miter (
    input logic         clk,
    input logic         rst_core_n,
    input logic         rst_fab_n,
    input logic         ahb_hsel,
    input logic [11:0]  ahb_haddr,
    input logic [1:0]   ahb_htrans,
    input logic         ahb_hwrite,
    input logic [2:0]   ahb_hsize,
    input logic [31:0]  ahb_hwdata,
    input logic         ahb_hready,
    input logic [31:0]  handover_word,
    input logic [35:4]  pilot_peak_bits,
    input logic [31:0]  frame_cycles,
    input logic [31:0]  search_cycles,
    input logic [255:0] peak_metric,
    input logic [55:0]  peak_lag,
    input logic [31:0]  template_read_word,
    input logic [63:0]  template_read_data,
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

    // slave
    logic [11:2]  read_address;
    logic         write_commit;
    logic [11:2]  write_address;
    logic         hreadyout;
    logic         template_read_toggle;
    logic [6:0]   template_read_select;

    // both copies of the registers
    logic [31:0]  original_read_data;
    logic         original_busy;
    logic         original_core_in_reset;
    logic         original_start_toggle;
    logic         original_abort_toggle;
    logic [6:0]   original_frames;
    logic [2:0]   original_fft_shift;
    logic [3:0]   original_band_shift;
    logic [9:0]   original_lag_first;
    logic [9:0]   original_lag_step;
    logic [15:0]  original_band_enable;
    logic [3:0]   original_retries;
    logic [15:0]  original_frame_timeout;
    logic [15:0]  original_marker_timeout;
    logic [7:0]   original_profile_enable;
    logic [55:0]  original_profile_lag_lo;
    logic [55:0]  original_profile_lag_hi;
    logic [255:0] original_peak_threshold;
    logic [255:0] original_pilot_threshold;
    logic         original_irq;
    logic [31:0]  mutant_read_data;
    logic         mutant_busy;
    logic         mutant_core_in_reset;
    logic         mutant_start_toggle;
    logic         mutant_abort_toggle;
    logic [6:0]   mutant_frames;
    logic [2:0]   mutant_fft_shift;
    logic [3:0]   mutant_band_shift;
    logic [9:0]   mutant_lag_first;
    logic [9:0]   mutant_lag_step;
    logic [15:0]  mutant_band_enable;
    logic [3:0]   mutant_retries;
    logic [15:0]  mutant_frame_timeout;
    logic [15:0]  mutant_marker_timeout;
    logic [7:0]   mutant_profile_enable;
    logic [55:0]  mutant_profile_lag_lo;
    logic [55:0]  mutant_profile_lag_hi;
    logic [255:0] mutant_peak_threshold;
    logic [255:0] mutant_pilot_threshold;
    logic         mutant_irq;

    // both copies of the crossing
    logic         original_unit_reset;
    logic         original_fabric_in_reset;
    logic         original_start_command;
    logic         original_start_toggle_value;
    logic         original_abort_command;
    logic         original_template_read_enable;
    logic [5:0]   original_template_read_address;
    logic [31:0]  original_template_word;
    logic         mutant_unit_reset;
    logic         mutant_fabric_in_reset;
    logic         mutant_start_command;
    logic         mutant_start_toggle_value;
    logic         mutant_abort_command;
    logic         mutant_template_read_enable;
    logic [5:0]   mutant_template_read_address;
    logic [31:0]  mutant_template_word;

    // sequencer of the original
    logic         acknowledge_toggle;
    logic [1:0]   outcome;
    logic [2:0]   cause;
    logic [4:0]   attempts;
    logic [31:0]  acquisition_cycles;
    logic         ignores_stop;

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

    // One slave serves both copies of the registers, whose ports to it are
    // compared below.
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
        .busy                  (original_busy),
        .core_in_reset         (original_core_in_reset),
        .read_address          (read_address),
        .read_data             (original_read_data),
        .write_commit          (write_commit),
        .write_address         (write_address),
        .template_write_enable (),
        .template_write_address(),
        .template_write_data   (),
        .template_write_mask   (),
        .template_read_toggle  (template_read_toggle),
        .template_read_select  (template_read_select),
        .template_read_word    (original_template_word)
    );

    fabric_registers #(.CORRELATION_LANES(4)) original (
        .clk_fab           (clk_fab),
        .fab_reset         (fab_reset),
        .read_address      (read_address),
        .read_data         (original_read_data),
        .write_commit      (write_commit),
        .write_address     (write_address),
        .write_data        (ahb_hwdata),
        .busy              (original_busy),
        .core_in_reset     (original_core_in_reset),
        .core_port_reset   (core_reset),
        .core_unit_reset   (original_unit_reset),
        .acknowledge_toggle(acknowledge_toggle),
        .outcome           (outcome),
        .cause             (cause),
        .attempts          (attempts),
        .handover_word     (handover_word),
        .candidate_count   (candidate_count),
        .candidate_list    (candidate_list),
        .pilot_peak        (pilot_peak_bits),
        .acquisition_cycles(acquisition_cycles),
        .frame_cycles      (frame_cycles),
        .search_cycles     (search_cycles),
        .peak_metric       (peak_metric),
        .peak_lag          (peak_lag),
        .start_toggle      (original_start_toggle),
        .abort_toggle      (original_abort_toggle),
        .frames            (original_frames),
        .fft_shift         (original_fft_shift),
        .band_shift        (original_band_shift),
        .lag_first         (original_lag_first),
        .lag_step          (original_lag_step),
        .band_enable       (original_band_enable),
        .retries           (original_retries),
        .frame_timeout     (original_frame_timeout),
        .marker_timeout    (original_marker_timeout),
        .profile_enable    (original_profile_enable),
        .profile_lag_lo    (original_profile_lag_lo),
        .profile_lag_hi    (original_profile_lag_hi),
        .peak_threshold    (original_peak_threshold),
        .pilot_threshold   (original_pilot_threshold),
        .irq               (original_irq)
    );

    fabric_registers_mutant #(.CORRELATION_LANES(4)) mutant (
        .clk_fab           (clk_fab),
        .fab_reset         (fab_reset),
        .read_address      (read_address),
        .read_data         (mutant_read_data),
        .write_commit      (write_commit),
        .write_address     (write_address),
        .write_data        (ahb_hwdata),
        .busy              (mutant_busy),
        .core_in_reset     (mutant_core_in_reset),
        .core_port_reset   (core_reset),
        .core_unit_reset   (original_unit_reset),
        .acknowledge_toggle(acknowledge_toggle),
        .outcome           (outcome),
        .cause             (cause),
        .attempts          (attempts),
        .handover_word     (handover_word),
        .candidate_count   (candidate_count),
        .candidate_list    (candidate_list),
        .pilot_peak        (pilot_peak_bits),
        .acquisition_cycles(acquisition_cycles),
        .frame_cycles      (frame_cycles),
        .search_cycles     (search_cycles),
        .peak_metric       (peak_metric),
        .peak_lag          (peak_lag),
        .start_toggle      (mutant_start_toggle),
        .abort_toggle      (mutant_abort_toggle),
        .frames            (mutant_frames),
        .fft_shift         (mutant_fft_shift),
        .band_shift        (mutant_band_shift),
        .lag_first         (mutant_lag_first),
        .lag_step          (mutant_lag_step),
        .band_enable       (mutant_band_enable),
        .retries           (mutant_retries),
        .frame_timeout     (mutant_frame_timeout),
        .marker_timeout    (mutant_marker_timeout),
        .profile_enable    (mutant_profile_enable),
        .profile_lag_lo    (mutant_profile_lag_lo),
        .profile_lag_hi    (mutant_profile_lag_hi),
        .peak_threshold    (mutant_peak_threshold),
        .pilot_threshold   (mutant_pilot_threshold),
        .irq               (mutant_irq)
    );

    command_crossing original_crossing (
        .clk_core             (clk),
        .core_reset           (core_reset),
        .fab_reset            (fab_reset),
        .start_toggle         (original_start_toggle),
        .abort_toggle         (original_abort_toggle),
        .template_read_toggle (template_read_toggle),
        .template_read_select (template_read_select),
        .unit_reset           (original_unit_reset),
        .fabric_in_reset      (original_fabric_in_reset),
        .start_command        (original_start_command),
        .start_toggle_value   (original_start_toggle_value),
        .abort_command        (original_abort_command),
        .template_read_enable (original_template_read_enable),
        .template_read_address(original_template_read_address),
        .template_read_data   (template_read_data),
        .template_read_word   (original_template_word)
    );

    command_crossing mutant_crossing (
        .clk_core             (clk),
        .core_reset           (core_reset),
        .fab_reset            (fab_reset),
        .start_toggle         (mutant_start_toggle),
        .abort_toggle         (mutant_abort_toggle),
        .template_read_toggle (template_read_toggle),
        .template_read_select (template_read_select),
        .unit_reset           (mutant_unit_reset),
        .fabric_in_reset      (mutant_fabric_in_reset),
        .start_command        (mutant_start_command),
        .start_toggle_value   (mutant_start_toggle_value),
        .abort_command        (mutant_abort_command),
        .template_read_enable (mutant_template_read_enable),
        .template_read_address(mutant_template_read_address),
        .template_read_data   (template_read_data),
        .template_read_word   (mutant_template_word)
    );

    // The engines and the handover outputs are free inputs. The sequencer
    // reads the abort command only in its stop condition, checked below.
    acquisition_sequencer sequencer (
        .clk_core          (clk),
        .core_reset        (core_reset),
        .start_command     (original_start_command),
        .start_toggle_value(original_start_toggle_value),
        .abort_command     (original_abort_command),
        .fabric_in_reset   (original_fabric_in_reset),
        .frames            (original_frames),
        .retries           (original_retries),
        .frame_timeout     (original_frame_timeout),
        .marker_timeout    (original_marker_timeout),
        .pilot_threshold   (original_pilot_threshold),
        .pass_start        (),
        .pass_first        (),
        .peak_start        (),
        .spectrum_idle     (spectrum_idle),
        .frame_started     (frame_started),
        .pass_done         (pass_done),
        .peak_done         (peak_done),
        .candidate_count   (candidate_count),
        .candidate_list    (candidate_list),
        .capture_start     (),
        .search_start      (),
        .search_profile    (),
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
        .cancel            (),
        .handover_decision (),
        .handover_word_next(),
        .acknowledge_toggle(acknowledge_toggle),
        .outcome           (outcome),
        .cause             (cause),
        .attempts          (attempts),
        .acquisition_cycles(acquisition_cycles)
    );

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
    end

    `include "initial_state.svh"

    always_comb begin
        if (initial_step) begin
            assume (original_crossing.unit_reset == mutant_crossing.unit_reset);
            assume (original_crossing.fabric_in_reset == mutant_crossing.fabric_in_reset);
            assume (original_crossing.start_toggle_value == mutant_crossing.start_toggle_value);
            assume (original_crossing.start_seen == mutant_crossing.start_seen);
            assume (original_crossing.abort_sampled == mutant_crossing.abort_sampled);
            assume (original_crossing.abort_seen == mutant_crossing.abort_seen);
            assume (original_crossing.template_sampled == mutant_crossing.template_sampled);
            assume (original_crossing.template_seen == mutant_crossing.template_seen);
            assume (original_crossing.template_select_sampled == mutant_crossing.template_select_sampled);
            assume (original_crossing.template_capture == mutant_crossing.template_capture);
            assume (original_crossing.template_read_word == mutant_crossing.template_read_word);
        end
    end

    // compare every register port and every signal to the core but the abort
    always_comb begin
        assert (original_read_data == mutant_read_data);
        assert (original_busy == mutant_busy);
        assert (original_core_in_reset == mutant_core_in_reset);
        assert (original_start_toggle == mutant_start_toggle);
        assert (original_frames == mutant_frames);
        assert (original_fft_shift == mutant_fft_shift);
        assert (original_band_shift == mutant_band_shift);
        assert (original_lag_first == mutant_lag_first);
        assert (original_lag_step == mutant_lag_step);
        assert (original_band_enable == mutant_band_enable);
        assert (original_retries == mutant_retries);
        assert (original_frame_timeout == mutant_frame_timeout);
        assert (original_marker_timeout == mutant_marker_timeout);
        assert (original_profile_enable == mutant_profile_enable);
        assert (original_profile_lag_lo == mutant_profile_lag_lo);
        assert (original_profile_lag_hi == mutant_profile_lag_hi);
        assert (original_peak_threshold == mutant_peak_threshold);
        assert (original_pilot_threshold == mutant_pilot_threshold);
        assert (original_irq == mutant_irq);
        assert (original_unit_reset == mutant_unit_reset);
        assert (original_fabric_in_reset == mutant_fabric_in_reset);
        assert (original_start_command == mutant_start_command);
        assert (original_start_toggle_value == mutant_start_toggle_value);
        assert (original_template_read_enable == mutant_template_read_enable);
        assert (original_template_read_address == mutant_template_read_address);
        assert (original_template_word == mutant_template_word);
    end

    // Where the abort commands differ, the sequencer must take the same step
    // with either. It reads abort_command only in stop_request, which it
    // ignores in reset, while idle, while it drains to the end, and in the
    // cycle of a strobe decision. A fabric reset raises stop_request alone.
    // State codes 0 and 1 are STATE_IDLE and STATE_DRAIN, which the frontend
    // cannot name from here.
    assign ignores_stop = sequencer.unit_reset | original_fabric_in_reset | (sequencer.state == 4'd0)
                          | ((sequencer.state == 4'd1) & sequencer.drain_ending) | sequencer.handover_decision;

    always_comb begin
        if (original_abort_command != mutant_abort_command) begin
            assert (ignores_stop);
        end
    end

    // reach an abort command that only the mutant sends
    always_comb begin
        cover (settled && mutant_abort_command && !original_abort_command);
    end

endmodule
