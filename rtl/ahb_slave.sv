// AHB-Lite slave

module ahb_slave (
    input  logic        clk_fab,
    input  logic        fab_reset,

    // bus
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    // register file
    input  logic        busy,
    input  logic        core_in_reset,
    output logic [11:2] read_address,
    input  logic [31:0] read_data,
    output logic        write_commit,
    output logic [11:2] write_address,

    // template write port, CLK_FAB
    output logic        template_write_enable,
    output logic [5:0]  template_write_address,
    output logic [63:0] template_write_data,
    output logic [63:0] template_write_mask,

    // template read through the core
    output logic        template_read_toggle,
    output logic [6:0]  template_read_select,
    input  logic [31:0] template_read_word
);

    typedef enum logic [3:0] {
        PHASE_NONE,
        PHASE_WRITE,
        PHASE_ERROR_FIRST,
        PHASE_ERROR_SECOND,
        PHASE_READ_WAIT,
        PHASE_TEMPLATE_FIRST,
        PHASE_TEMPLATE_SECOND,
        PHASE_CONTROL_WAIT,
        PHASE_HELD
    } data_phase;

    logic        unit_reset;
    data_phase   phase;
    logic [11:2] address;
    logic        write;
    logic        shape_valid;

    logic        transfer_taken;
    logic        launch_held;
    logic        launch;
    logic [11:2] launch_address;
    logic        launch_write;
    logic        launch_shape_valid;
    logic        previous_write;
    logic        start_in_flight;
    logic        busy_effective;
    logic        address_is_template;
    logic        address_is_core_side;

    logic        fabric_read_only;
    logic        control;
    logic        interrupt;
    logic        configuration;
    logic        core_side;
    logic        template;
    logic        mapped;
    logic        launch_error;
    logic        launch_control_wait;
    logic        control_refused;
    data_phase   error_phase;

    // register unit reset
    always_ff @(posedge clk_fab) begin
        unit_reset <= fab_reset;
    end

    // take a transfer, or launch the one held through a reset
    assign transfer_taken = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign launch_held = (phase == PHASE_HELD);
    assign launch = transfer_taken | launch_held;
    assign launch_address = launch_held ? address : ahb_haddr[11:2];
    assign launch_write = launch_held ? write : ahb_hwrite;
    assign launch_shape_valid = launch_held ? shape_valid : (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);

    // classify the launched address
    always_comb begin
        fabric_read_only = (launch_address == 10'h000) | (launch_address == 10'h001) | (launch_address == 10'h003);
        control = (launch_address == 10'h002);
        interrupt = (launch_address == 10'h004) | (launch_address == 10'h005);
        configuration = ((launch_address >= 10'h008) & (launch_address <= 10'h00D))
                      | ((launch_address[11:8] == 4'd0) & (launch_address[7:4] >= 4'd4)
                         & (launch_address[7:4] <= 4'd11) & (launch_address[3:2] != 2'd3));
        core_side = (launch_address[11:8] == 4'd1) & (launch_address[7:5] <= 3'd2) & (launch_address != 10'h047);
        template = (launch_address[11:9] == 3'b100);
        mapped = fabric_read_only | control | interrupt | configuration | core_side | template;
    end

    // find a START that commits at this edge, so it counts as busy
    assign address_is_template = (address[11:9] == 3'b100);
    assign address_is_core_side = (address[11:8] == 4'd1) & (address[7:5] <= 3'd2) & (address != 10'h047);
    assign start_in_flight = (phase == PHASE_WRITE) & (address == 10'h002) & ahb_hwdata[0] & ~ahb_hwdata[1];
    assign busy_effective = busy | start_in_flight;

    // check the launched transfer
    assign launch_error = ~launch_shape_valid
                        | ~mapped
                        | (launch_write & (fabric_read_only | core_side))
                        | (launch_write & configuration & busy_effective)
                        | (template & busy_effective)
                        | (~launch_write & (core_side | template) & core_in_reset);

    // hold a CONTROL write for one cycle to see its data
    // START alone while busy or in core reset is refused, which needs the
    // write data before the response, so such a write waits one cycle.
    assign launch_control_wait = launch_write & control & (busy_effective | core_in_reset);
    assign control_refused = ahb_hwdata[0] & ~ahb_hwdata[1];

    // begin an ERROR response only where the unit reset cannot cut it
    // The port-registered reset is seen one edge before the unit reset, which
    // would clear the response after its first cycle. A transfer that would
    // begin one at that edge keeps HRESP at OKAY and is lost to the reset.
    assign error_phase = fab_reset ? PHASE_NONE : PHASE_ERROR_FIRST;

    // read after write waits one cycle so the write takes effect first
    assign previous_write = (phase == PHASE_WRITE) | ((phase == PHASE_ERROR_SECOND) & write);

    // select the read address
    always_comb begin
        if (launch_held || phase == PHASE_READ_WAIT) begin
            read_address = address;
        end else begin
            read_address = ahb_haddr[11:2];
        end
    end

    // commit a write at the end of its data phase
    assign write_commit = (phase == PHASE_WRITE) & ~unit_reset & ~address_is_template;
    assign write_address = address;

    // capture the address phase of every transfer taken
    always_ff @(posedge clk_fab) begin
        if (transfer_taken) begin
            address <= ahb_haddr[11:2];
            write <= ahb_hwrite;
            shape_valid <= (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
        end
    end

    // step the data phase
    always_ff @(posedge clk_fab) begin
        template_write_enable <= 1'b0;

        if (unit_reset) begin
            // hold a transfer taken in reset until the logic is out of reset
            if (transfer_taken) begin
                phase <= PHASE_HELD;
            end else begin
                phase <= PHASE_NONE;
            end
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= 32'd0;
            template_read_toggle <= 1'b0;
        end else if (launch && launch_error) begin
            phase <= error_phase;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= ~fab_reset;
        end else if (launch && launch_control_wait) begin
            phase <= PHASE_CONTROL_WAIT;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
        end else if (launch && launch_write) begin
            phase <= PHASE_WRITE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            template_write_enable <= template;
        end else if (launch && transfer_taken && previous_write) begin
            phase <= PHASE_READ_WAIT;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
        end else if (launch && template) begin
            phase <= PHASE_TEMPLATE_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            template_read_toggle <= ~template_read_toggle;
        end else if (launch) begin
            phase <= PHASE_NONE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= read_data;
        end else begin
            case (phase)
                PHASE_ERROR_FIRST: begin
                    phase <= PHASE_ERROR_SECOND;
                    ahb_hreadyout <= 1'b1;
                end

                // refuse a core-side read whose wait state met a core reset
                // Its data is taken at this edge, when the core logic may
                // already be in reset.
                PHASE_READ_WAIT: begin
                    if (address_is_template) begin
                        phase <= PHASE_TEMPLATE_FIRST;
                        template_read_toggle <= ~template_read_toggle;
                    end else if (address_is_core_side & core_in_reset) begin
                        phase <= error_phase;
                        ahb_hresp <= ~fab_reset;
                    end else begin
                        phase <= PHASE_NONE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata <= read_data;
                    end
                end

                PHASE_TEMPLATE_FIRST: begin
                    phase <= PHASE_TEMPLATE_SECOND;
                end

                // refuse a template read whose round trip met a core reset
                // The core drops the read and clears its word in reset, and a
                // core reset lasts longer than the round trip, so the fabric
                // still sees it here.
                PHASE_TEMPLATE_SECOND: begin
                    if (core_in_reset) begin
                        phase <= error_phase;
                        ahb_hresp <= ~fab_reset;
                    end else begin
                        phase <= PHASE_NONE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata <= template_read_word;
                    end
                end

                PHASE_CONTROL_WAIT: begin
                    if (control_refused) begin
                        phase <= error_phase;
                        ahb_hresp <= ~fab_reset;
                    end else begin
                        phase <= PHASE_WRITE;
                        ahb_hreadyout <= 1'b1;
                    end
                end

                default: begin
                    // lower HREADYOUT a cycle early when idle before a reset
                    // The port-registered reset is seen one edge before the units,
                    // so a transfer is not taken on the first edge in reset and lost.
                    phase <= PHASE_NONE;
                    ahb_hreadyout <= ~fab_reset;
                    ahb_hresp <= 1'b0;
                end
            endcase
        end
    end

    // drive the template write port from the bus data
    assign template_write_address = address[8:3];
    assign template_write_data = {ahb_hwdata, ahb_hwdata};
    assign template_write_mask = address[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    assign template_read_select = address[8:2];

endmodule
