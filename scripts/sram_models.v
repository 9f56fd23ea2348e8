// SRAM models for netlist simulation

// The kit's fakeram models do not parse in Icarus. These read and write one
// word a cycle while ce_in is 1, hold rd_out otherwise, and start unknown. An
// unknown enable or address makes the read word and the written word unknown.

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
            if (we_in !== 1'b0) begin
                mem[addr_in] <= we_in === 1'b1 ? wd_in : 64'bx;
            end
            rd_out <= mem[addr_in];
        end else if (ce_in !== 1'b0) begin
            rd_out <= 64'bx;
        end
    end

endmodule

module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
            if (we_in !== 1'b0) begin
                mem[addr_in] <= we_in === 1'b1 ? wd_in : 128'bx;
            end
            rd_out <= mem[addr_in];
        end else if (ce_in !== 1'b0) begin
            rd_out <= 128'bx;
        end
    end

endmodule
