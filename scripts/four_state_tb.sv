// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

    localparam int CORE_RESET_CYCLES = 8;
    localparam int FABRIC_RESET_CYCLES = 4;
    localparam int CHECKED_CYCLES = 600;

    logic         clk_core = 1'b0;
    logic         clk_fab = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_fab_n = 1'b0;
    logic         fft_valid = 1'b0;
    logic         fft_frame_start = 1'b0;
    logic [191:0] fft_data = '0;
    logic         eq_symbol_valid = 1'b0;
    logic         eq_symbol_marker = 1'b0;
    logic [127:0] eq_symbol_data = '0;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'b010;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready = 1'b1;
    logic         scan_en = 1'b0;
    logic [31:0]  scan_in = '0;
    wire  [31:0]  eq_handover_word;
    wire          eq_handover_strobe;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    wire          irq;
    wire  [31:0]  scan_out;

    hoylake_acq dut (.*);

    // Run clk_fab at half of clk_core, rising edges aligned
    always #0.5 clk_core = ~clk_core;
    always @(posedge clk_core) clk_fab <= ~clk_fab;

    // Release each reset after its minimum length
    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.1 rst_core_n = 1'b1;
    end
    initial begin
        repeat (FABRIC_RESET_CYCLES) @(posedge clk_fab);
        #0.1 rst_fab_n = 1'b1;
    end

    // Check the control outputs in the middle of every core cycle
    int unknown_cycles = 0;
    int cycle;
    initial begin
        $display("four_state: resets held for %0d core and %0d fabric cycles, then %0d cycles checked",
                 CORE_RESET_CYCLES, FABRIC_RESET_CYCLES, CHECKED_CYCLES);
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        for (cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
            #0.45;
            // Test each output alone, because Icarus 13 flags a concatenation of these nets as unknown
            if ($isunknown(eq_handover_strobe) || $isunknown(eq_handover_word) || $isunknown(ahb_hreadyout)
                    || $isunknown(ahb_hresp) || $isunknown(irq)) begin
                if (unknown_cycles < 10) begin
                    $display("four_state: cycle %0d unknown: strobe=%b word=%h hreadyout=%b hresp=%b irq=%b",
                             cycle, eq_handover_strobe, eq_handover_word, ahb_hreadyout, ahb_hresp, irq);
                end
                unknown_cycles++;
            end
            if (cycle % 100 == 0) begin
                $display("four_state: cycle %0d strobe=%b word=%h hreadyout=%b hresp=%b irq=%b",
                         cycle, eq_handover_strobe, eq_handover_word, ahb_hreadyout, ahb_hresp, irq);
            end
            @(posedge clk_core);
        end
        if (unknown_cycles == 0) begin
            $display("four_state: PASS, no control output unknown in %0d cycles", CHECKED_CYCLES);
        end else begin
            $display("four_state: FAIL, control outputs unknown in %0d of %0d cycles", unknown_cycles, CHECKED_CYCLES);
        end
        $finish;
    end

endmodule
