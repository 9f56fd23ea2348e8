// Macro boxes for proofs

// The control proofs do not depend on memory contents, so every macro is a
// box and its read data is a free input to the logic around it.
(* blackbox *)
module fakeram_256x128 (
    output [127:0] rd_out,
    input  [7:0]   addr_in,
    input          we_in,
    input  [127:0] wd_in,
    input          clk,
    input          ce_in
);
endmodule

(* blackbox *)
module fakeram_256x64 (
    output [63:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [63:0] wd_in,
    input         clk,
    input         ce_in
);
endmodule

(* blackbox *)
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
endmodule
