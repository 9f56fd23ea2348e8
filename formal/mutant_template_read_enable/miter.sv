// Fabric side miter, template_read_enable mutant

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
    input logic         acknowledge_toggle,
    input logic [1:0]   outcome,
    input logic [31:0]  register_word,
    input logic [63:0]  template_word,
    input logic         search_active,
    input logic         search_template_read,
    input logic [5:0]   search_template_address
);

    logic         fab_edge;
    logic         settled;
    logic         clk_fab;
    logic         core_reset;
    logic         fab_reset;
    logic         initial_step = 1'b1;
    logic         search_word;

    // shared fabric registers
    logic         busy;
    logic         core_in_reset;
    logic         start_toggle;
    logic         abort_toggle;
    logic         irq;

    // both copies of the slave
    logic [11:2]  original_read_address;
    logic         original_write_commit;
    logic [11:2]  original_write_address;
    logic         original_hreadyout;
    logic         original_hresp;
    logic [31:0]  original_hrdata;
    logic         original_write_enable;
    logic [5:0]   original_write_address_template;
    logic [63:0]  original_write_data;
    logic [63:0]  original_write_mask;
    logic         original_read_toggle;
    logic [6:0]   original_read_select;
    logic [11:2]  mutant_read_address;
    logic         mutant_write_commit;
    logic [11:2]  mutant_write_address;
    logic         mutant_hreadyout;
    logic         mutant_hresp;
    logic [31:0]  mutant_hrdata;
    logic         mutant_write_enable;
    logic [5:0]   mutant_write_address_template;
    logic [63:0]  mutant_write_data;
    logic [63:0]  mutant_write_mask;
    logic         mutant_read_toggle;
    logic [6:0]   mutant_read_select;

    // both copies of the crossing and the template port
    logic         original_unit_reset;
    logic         original_fabric_in_reset;
    logic         original_start_command;
    logic         original_start_toggle_value;
    logic         original_abort_command;
    logic         original_read_enable;
    logic [5:0]   original_read_port_address;
    logic [63:0]  original_read_data;
    logic [31:0]  original_read_word;
    logic         original_port_enable;
    logic [5:0]   original_port_address;
    logic         mutant_unit_reset;
    logic         mutant_fabric_in_reset;
    logic         mutant_start_command;
    logic         mutant_start_toggle_value;
    logic         mutant_abort_command;
    logic         mutant_read_enable;
    logic [5:0]   mutant_read_port_address;
    logic [63:0]  mutant_read_data;
    logic [31:0]  mutant_read_word;
    logic         mutant_port_enable;
    logic [5:0]   mutant_port_address;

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
        .ahb_hreadyout(original_hreadyout)
    );

    ahb_slave original_slave (
        .clk_fab               (clk_fab),
        .fab_reset             (fab_reset),
        .ahb_hsel              (ahb_hsel),
        .ahb_haddr             (ahb_haddr),
        .ahb_htrans            (ahb_htrans),
        .ahb_hwrite            (ahb_hwrite),
        .ahb_hsize             (ahb_hsize),
        .ahb_hwdata            (ahb_hwdata),
        .ahb_hready            (ahb_hready),
        .ahb_hreadyout         (original_hreadyout),
        .ahb_hresp             (original_hresp),
        .ahb_hrdata            (original_hrdata),
        .busy                  (busy),
        .core_in_reset         (core_in_reset),
        .read_address          (original_read_address),
        .read_data             (register_word),
        .write_commit          (original_write_commit),
        .write_address         (original_write_address),
        .template_write_enable (original_write_enable),
        .template_write_address(original_write_address_template),
        .template_write_data   (original_write_data),
        .template_write_mask   (original_write_mask),
        .template_read_toggle  (original_read_toggle),
        .template_read_select  (original_read_select),
        .template_read_word    (original_read_word)
    );

    ahb_slave mutant_slave (
        .clk_fab               (clk_fab),
        .fab_reset             (fab_reset),
        .ahb_hsel              (ahb_hsel),
        .ahb_haddr             (ahb_haddr),
        .ahb_htrans            (ahb_htrans),
        .ahb_hwrite            (ahb_hwrite),
        .ahb_hsize             (ahb_hsize),
        .ahb_hwdata            (ahb_hwdata),
        .ahb_hready            (ahb_hready),
        .ahb_hreadyout         (mutant_hreadyout),
        .ahb_hresp             (mutant_hresp),
        .ahb_hrdata            (mutant_hrdata),
        .busy                  (busy),
        .core_in_reset         (core_in_reset),
        .read_address          (mutant_read_address),
        .read_data             (register_word),
        .write_commit          (mutant_write_commit),
        .write_address         (mutant_write_address),
        .template_write_enable (mutant_write_enable),
        .template_write_address(mutant_write_address_template),
        .template_write_data   (mutant_write_data),
        .template_write_mask   (mutant_write_mask),
        .template_read_toggle  (mutant_read_toggle),
        .template_read_select  (mutant_read_select),
        .template_read_word    (mutant_read_word)
    );

    // One copy of the registers serves both slaves, whose register ports are
    // compared below. Both slaves read one free word in place of the register
    // read mux, so the configuration registers drop out of the proof.
    fabric_registers #(.CORRELATION_LANES(4)) registers (
        .clk_fab           (clk_fab),
        .fab_reset         (fab_reset),
        .read_address      (original_read_address),
        .read_data         (),
        .write_commit      (original_write_commit),
        .write_address     (original_write_address),
        .write_data        (ahb_hwdata),
        .busy              (busy),
        .core_in_reset     (core_in_reset),
        .core_port_reset   (core_reset),
        .core_unit_reset   (original_unit_reset),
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
        .irq               (irq)
    );

    command_crossing original (
        .clk_core             (clk),
        .core_reset           (core_reset),
        .fab_reset            (fab_reset),
        .start_toggle         (start_toggle),
        .abort_toggle         (abort_toggle),
        .template_read_toggle (original_read_toggle),
        .template_read_select (original_read_select),
        .unit_reset           (original_unit_reset),
        .fabric_in_reset      (original_fabric_in_reset),
        .start_command        (original_start_command),
        .start_toggle_value   (original_start_toggle_value),
        .abort_command        (original_abort_command),
        .template_read_enable (original_read_enable),
        .template_read_address(original_read_port_address),
        .template_read_data   (original_read_data),
        .template_read_word   (original_read_word)
    );

    command_crossing_mutant mutant (
        .clk_core             (clk),
        .core_reset           (core_reset),
        .fab_reset            (fab_reset),
        .start_toggle         (start_toggle),
        .abort_toggle         (abort_toggle),
        .template_read_toggle (mutant_read_toggle),
        .template_read_select (mutant_read_select),
        .unit_reset           (mutant_unit_reset),
        .fabric_in_reset      (mutant_fabric_in_reset),
        .start_command        (mutant_start_command),
        .start_toggle_value   (mutant_start_toggle_value),
        .abort_command        (mutant_abort_command),
        .template_read_enable (mutant_read_enable),
        .template_read_address(mutant_read_port_address),
        .template_read_data   (mutant_read_data),
        .template_read_word   (mutant_read_word)
    );

    // Each template port is muxed as in pilot_engine, owned by the search while
    // it runs. The search's side is one set of inputs for both copies, because
    // the two-copy proof of pilot_engine shows it equal in both tops.
    assign original_port_enable = search_active ? search_template_read : original_read_enable;
    assign original_port_address = search_active ? search_template_address : original_read_port_address;
    assign mutant_port_enable = search_active ? search_template_read : mutant_read_enable;
    assign mutant_port_address = search_active ? search_template_address : mutant_read_port_address;

    // The two macros hold one content, because their write ports are compared
    // below. Each read register therefore takes one shared free word on a
    // read, which covers every content as long as two reads in one cycle use
    // one address. That is asserted below as well.
    always_ff @(posedge clk) begin
        if (original_port_enable) begin
            original_read_data <= template_word;
        end
        if (mutant_port_enable) begin
            mutant_read_data <= template_word;
        end
    end

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
    end

    `include "initial_state.svh"

    always_comb begin
        if (initial_step) begin
            assume (original_slave.unit_reset == mutant_slave.unit_reset);
            assume (original_slave.phase == mutant_slave.phase);
            assume (original_slave.address == mutant_slave.address);
            assume (original_slave.write == mutant_slave.write);
            assume (original_slave.shape_valid == mutant_slave.shape_valid);
            assume (original_hreadyout == mutant_hreadyout);
            assume (original_hresp == mutant_hresp);
            assume (original_hrdata == mutant_hrdata);
            assume (original_write_enable == mutant_write_enable);
            assume (original_read_toggle == mutant_read_toggle);
            assume (original_read_data == mutant_read_data);
        end
    end

    // The pilot search runs only while STATUS.BUSY is 1, which the search_busy
    // guarantee shows for the block after its power-up reset.
    always_comb begin
        if (settled) begin
            assume (!search_active || busy);
        end
    end

    // compare every signal to the core and every register port
    always_comb begin
        assert (original_unit_reset == mutant_unit_reset);
        assert (original_fabric_in_reset == mutant_fabric_in_reset);
        assert (original_start_command == mutant_start_command);
        assert (original_start_toggle_value == mutant_start_toggle_value);
        assert (original_abort_command == mutant_abort_command);
        assert (original_read_address == mutant_read_address);
        assert (original_write_commit == mutant_write_commit);
        assert (original_write_address == mutant_write_address);
        assert (original_write_enable == mutant_write_enable);
        assert (original_write_address_template == mutant_write_address_template);
        assert (original_write_data == mutant_write_data);
        assert (original_write_mask == mutant_write_mask);
        assert (original_hreadyout == mutant_hreadyout);
        assert (original_hresp == mutant_hresp);
        if (original_port_enable && mutant_port_enable) begin
            assert (original_port_address == mutant_port_address);
        end
    end

    // Read data can differ only until the power-up reset clears the slave.
    always_comb begin
        if (settled) begin
            assert (original_hrdata == mutant_hrdata);
        end
    end

    // The search's template word is the same once it has read its own.
    search_read_tracker tracker (
        .clk                 (clk),
        .search_active       (search_active),
        .search_template_read(search_template_read),
        .search_word         (search_word)
    );

    always_comb begin
        if (search_word) begin
            assert (original_read_data == mutant_read_data);
        end
    end

    // reach a template read after the power-up reset
    // Phase 6 is PHASE_TEMPLATE_SECOND, which the frontend cannot name from here.
    always_comb begin
        cover (settled && original_slave.phase == 4'd6 && original_read_word != 32'd0);
    end

endmodule
