// AHB-Lite master rules seen by one slave

module ahb_rules (
    input  logic        clk,
    input  logic        fab_edge,
    input  logic        ahb_hsel,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    input  logic        ahb_hreadyout
);

    logic        data_phase = 1'b0;
    logic        write_phase = 1'b0;
    logic        write_held = 1'b0;
    logic [31:0] held_data;

    // follow the data phase of each transfer that this slave takes
    always_ff @(posedge clk) begin
        if (fab_edge) begin
            if (ahb_hready) begin
                data_phase <= ahb_hsel & ahb_htrans[1];
                write_phase <= ahb_hsel & ahb_htrans[1] & ahb_hwrite;
            end
            write_held <= write_phase & ~ahb_hready;
            held_data <= ahb_hwdata;
        end
    end

    // The bus takes HREADY from this slave during its own data phase, and a
    // master holds HWDATA through the wait states of a write. Both are rules of
    // AHB-Lite, which the AHB-Lite slave section of the Hoylake-ACQ interface
    // adopts. HREADY is free in every other cycle, as from another slave.
    always_comb begin
        if (data_phase) begin
            assume (ahb_hready == ahb_hreadyout);
        end
        if (write_held) begin
            assume (ahb_hwdata == held_data);
        end
    end

endmodule
