// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    // Chain count, lengths and output polarities, from the traced chain list
    `include "scan_chains.svh"

    localparam int EXTRA_BITS = 64;
    localparam int CYCLES = LONGEST + EXTRA_BITS;

    logic         scan_clk = 1'b0;
    logic         scan_en = 1'b0;
    logic [31:0]  scan_in = '0;
    wire  [31:0]  scan_out;
    wire  [31:0]  eq_handover_word;
    wire          eq_handover_strobe;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    wire          irq;

    hoylake_acq dut (
        .clk_core(scan_clk),
        .rst_core_n(1'b1),
        .fft_valid(1'b0),
        .fft_frame_start(1'b0),
        .fft_data(192'b0),
        .eq_symbol_valid(1'b0),
        .eq_symbol_marker(1'b0),
        .eq_symbol_data(128'b0),
        .eq_handover_word(eq_handover_word),
        .eq_handover_strobe(eq_handover_strobe),
        .clk_fab(scan_clk),
        .rst_fab_n(1'b1),
        .ahb_hsel(1'b0),
        .ahb_haddr(12'b0),
        .ahb_htrans(2'b00),
        .ahb_hwrite(1'b0),
        .ahb_hsize(3'b010),
        .ahb_hwdata(32'b0),
        .ahb_hready(1'b1),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_hrdata(ahb_hrdata),
        .irq(irq),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // SCAN_CLK at 100 MHz on both clock ports
    always #5 scan_clk = ~scan_clk;

    logic [31:0] pattern [0:CYCLES-1];
    int compared [0:CHAINS-1];
    int mismatches [0:CHAINS-1];
    int unknowns [0:CHAINS-1];
    int seed = 1;
    int cycle;
    int chain;
    int failed_chains = 0;
    logic expected;

    // The shift constraints cut scan_en from the scan_out gates. That holds
    // only while the tester keeps scan_en at 1 for at least one SCAN_CLK
    // period before each scan_out compare; every compare checks it here.
    // +scan_en_glitch=N drops scan_en for 1 ns ahead of shift cycle N, the
    // bad input that this assertion must catch.
    localparam realtime SCAN_PERIOD = 10.0;
    realtime scan_en_changed = 0.0;
    int protocol_errors = 0;
    int glitch_cycle = -1;
    always @(scan_en) scan_en_changed = $realtime;

    initial begin
        // Make a random pattern, one bit a chain and cycle
        for (cycle = 0; cycle < CYCLES; cycle++) begin
            pattern[cycle] = $random(seed);
        end
        for (chain = 0; chain < CHAINS; chain++) begin
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
        end
        $display("scan_shift: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, LONGEST, CYCLES);
        void'($value$plusargs("scan_en_glitch=%d", glitch_cycle));

        // Two capture cycles, then scan_en rises at a falling edge
        repeat (2) @(posedge scan_clk);
        @(negedge scan_clk);
        scan_en = 1'b1;

        // Shift: scan_in changes at the falling edge, scan_out is read 4 ns after the rising edge
        for (cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge scan_clk);
            scan_in = pattern[cycle];
            if (cycle == glitch_cycle) begin
                scan_en = 1'b0;
                #1 scan_en = 1'b1;
            end
            @(posedge scan_clk);
            #4;
            for (chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= chain_length(chain) - 1) begin
                    if (scan_en !== 1'b1 || $realtime - scan_en_changed < SCAN_PERIOD) begin
                        protocol_errors++;
                    end
                    expected = pattern[cycle - chain_length(chain) + 1][chain] ^ chain_polarity(chain);
                    compared[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknowns[chain]++;
                    end else if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                    end
                end
            end
            if (cycle % 100 == 0) begin
                $display("scan_shift: cycle %0d scan_out %b", cycle, scan_out);
            end
        end

        // Report each chain
        for (chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] || unknowns[chain] || compared[chain] < EXTRA_BITS) begin
                failed_chains++;
            end
            $display("scan_shift: chain %2d, %3d flops, polarity %0d, %0d bits compared, %0d wrong, %0d unknown: %s",
                     chain, chain_length(chain), chain_polarity(chain), compared[chain], mismatches[chain],
                     unknowns[chain], mismatches[chain] || unknowns[chain] || compared[chain] < EXTRA_BITS ? "FAIL" : "PASS");
        end
        if (protocol_errors) begin
            $display("scan_shift: scan_en changed within one SCAN_CLK period of %0d scan_out compares", protocol_errors);
        end
        if (failed_chains == 0 && protocol_errors == 0) begin
            $display("scan_shift: PASS, all %0d chains shift", CHAINS);
        end else if (failed_chains == 0) begin
            $display("scan_shift: FAIL, scan_en protocol");
        end else begin
            $display("scan_shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
        end
        $finish;
    end

endmodule
