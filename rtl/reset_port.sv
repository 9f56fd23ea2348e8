// Reset port register

module reset_port (
    input  logic clk,
    input  logic reset_n,
    output logic reset
);

    always_ff @(posedge clk) begin
        reset <= ~reset_n;
    end

endmodule
