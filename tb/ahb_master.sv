// AHB-Lite master

module ahb_master (
    input  logic        clk_fab,
    input  logic        clk_core,
    input  longint      cycle,
    output logic        ahb_hsel,
    output logic [11:0] ahb_haddr,
    output logic [1:0]  ahb_htrans,
    output logic        ahb_hwrite,
    output logic [2:0]  ahb_hsize,
    output logic [31:0] ahb_hwdata,
    output logic        ahb_hready,
    input  logic        ahb_hreadyout,
    input  logic        ahb_hresp,
    input  logic [31:0] ahb_hrdata
);

    localparam int DEPTH = 1024;
    localparam int STALL_LIMIT = 4000;

    // transfers to send, filled by the testbench
    int          count;
    logic [11:0] queue_addr  [DEPTH];
    bit          queue_write [DEPTH];
    logic [31:0] queue_wdata [DEPTH];
    logic [2:0]  queue_size  [DEPTH];
    logic [1:0]  queue_trans [DEPTH];
    bit          queue_sel   [DEPTH];
    bit          cancel_after_error;

    // outcome of each transfer
    bit          result_error     [DEPTH];
    bit          result_cancelled [DEPTH];
    logic [31:0] result_rdata     [DEPTH];
    int          result_waits     [DEPTH];
    longint      result_taken     [DEPTH];
    longint      result_done      [DEPTH];
    string       result_fault     [DEPTH];
    int          faults;

    initial begin
        count = 0;
        cancel_after_error = 0;
        faults = 0;
        ahb_hsel = 0;
        ahb_haddr = 0;
        ahb_htrans = 0;
        ahb_hwrite = 0;
        ahb_hsize = 3'd2;
        ahb_hwdata = 0;
    end

    // A single slave, so the bus ready is its own ready, driven away from the edge. While
    // other_ready is set the bus ready comes from another slave instead and stays 1.
    bit other_ready;

    initial other_ready = 0;

    always @(negedge clk_core)
        ahb_hready = ahb_hreadyout | other_ready;

    // Wait for the next fabric edge, then move to the falling core edge after it.
    task automatic tick();
        @(posedge clk_fab);
        @(negedge clk_core);
    endtask

    task automatic drive_idle();
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
    endtask

    // Send the queued transfers, pipelined, and record what the slave answered.
    // Outputs are driven and sampled on the falling core edge after each fabric edge, so a
    // value seen there is the one the slave presents until the next fabric edge.
    task automatic run();
        int address;
        int data;
        bit ready_before;
        bit error_first;
        bit cancel_next;
        int stall;

        for (int i = 0; i < count; i++) begin
            result_error[i] = 0;
            result_cancelled[i] = 0;
            result_rdata[i] = 0;
            result_waits[i] = 0;
            result_taken[i] = -1;
            result_done[i] = -1;
            result_fault[i] = "";
        end

        address = 0;
        data = -1;
        ready_before = 0;
        error_first = 0;
        cancel_next = 0;
        stall = 0;

        forever begin
            tick();

            // the edge just passed ends the data phase and takes the address phase when ready
            if (ready_before) begin
                if (data >= 0)
                    result_done[data] = cycle;
                data = -1;
                error_first = 0;
                if (address < count) begin
                    if (cancel_next) begin
                        result_cancelled[address] = 1;
                    end else begin
                        data = address;
                        result_taken[address] = cycle;
                    end
                    address++;
                end
                cancel_next = 0;
                stall = 0;
            end
            if (data < 0 && address >= count && ready_before)
                break;

            // address phase
            if (address < count && !cancel_next) begin
                ahb_hsel = queue_sel[address];
                ahb_haddr = queue_addr[address];
                ahb_htrans = queue_trans[address];
                ahb_hwrite = queue_write[address];
                ahb_hsize = queue_size[address];
            end else begin
                drive_idle();
            end

            // data phase
            if (data >= 0 && queue_write[data])
                ahb_hwdata = queue_wdata[data];

            // slave response in this cycle
            ready_before = ahb_hreadyout;
            if (data >= 0) begin
                if (!ahb_hreadyout && !ahb_hresp) begin
                    if (error_first)
                        record_fault(data, "ERROR first cycle followed by a wait state");
                    result_waits[data]++;
                end else if (!ahb_hreadyout && ahb_hresp) begin
                    if (error_first)
                        record_fault(data, "ERROR first cycle repeated");
                    error_first = 1;
                    if (cancel_after_error && address < count)
                        cancel_next = 1;
                end else if (ahb_hreadyout && ahb_hresp) begin
                    if (!error_first)
                        record_fault(data, "one-cycle ERROR response");
                    result_error[data] = 1;
                end else begin
                    if (error_first)
                        record_fault(data, "ERROR first cycle followed by OKAY");
                    result_rdata[data] = ahb_hrdata;
                end
            end

            stall++;
            if (stall > STALL_LIMIT) begin
                record_fault(data >= 0 ? data : address, "slave stalled the bus");
                drive_idle();
                break;
            end
        end
        drive_idle();
        count = 0;
    endtask

    function automatic void record_fault(input int index, input string text);
        faults++;
        if (index >= 0 && index < DEPTH && result_fault[index] == "")
            result_fault[index] = text;
    endfunction

    // Take one transfer at the next fabric edge with the bus ready from another slave, then
    // follow its data phase on this slave's ready. Call it on the falling core edge after a
    // fabric edge, with no queue running.
    task automatic other_slave_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                                        input logic [2:0] size, output bit error, output logic [31:0] rdata,
                                        output int waits, output string fault);
        bit error_first;
        int stall;

        error = 0;
        rdata = 0;
        waits = 0;
        fault = "";
        error_first = 0;

        // address phase
        other_ready = 1;
        ahb_hready = 1;
        ahb_hsel = 1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_hsize = size;
        tick();

        // data phase
        other_ready = 0;
        ahb_hready = ahb_hreadyout;
        drive_idle();
        if (write)
            ahb_hwdata = data;
        for (stall = 0; stall < STALL_LIMIT; stall++) begin
            if (!ahb_hreadyout && !ahb_hresp) begin
                if (error_first)
                    fault = "ERROR first cycle followed by a wait state";
                waits++;
            end else if (!ahb_hreadyout && ahb_hresp) begin
                if (error_first)
                    fault = "ERROR first cycle repeated";
                error_first = 1;
            end else if (ahb_hreadyout && ahb_hresp) begin
                if (!error_first)
                    fault = "one-cycle ERROR response";
                error = 1;
                break;
            end else begin
                if (error_first)
                    fault = "ERROR first cycle followed by OKAY";
                rdata = ahb_hrdata;
                break;
            end
            tick();
        end
        if (stall >= STALL_LIMIT)
            fault = "slave stalled the bus";
        if (fault != "")
            faults++;
    endtask

    // Drive nothing for a number of fabric cycles.
    task automatic idle(input int cycles);
        repeat (cycles) begin
            tick();
            drive_idle();
        end
    endtask

endmodule
