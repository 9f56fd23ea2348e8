// Macro models with free read data

// A proof that compares two copies of an engine gives each macro read data
// that is free in every cycle, and ties the copies together where it needs to.
module fakeram_256x128 (
    output [127:0] rd_out,
    input  [7:0]   addr_in,
    input          we_in,
    input  [127:0] wd_in,
    input          clk,
    input          ce_in
);
    assign rd_out = $anyseq;
endmodule

module fakeram_256x64 (
    output [63:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [63:0] wd_in,
    input         clk,
    input         ce_in
);
    assign rd_out = $anyseq;
endmodule

module fakeregfile_64x64 (
    input         wclk,
    input         wen_in,
    input  [5:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in,
    input         rclk,
    input         ren_in,
    input  [5:0]  raddr_in,
    output [63:0] rdata_out
);
    assign rdata_out = $anyseq;
endmodule
