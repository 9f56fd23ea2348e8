// Handover output registers

module handover_output (
    input  logic        clk_core,
    input  logic        core_reset,
    input  logic        decision,
    input  logic [18:0] word_next,
    output logic        strobe,
    output logic [31:0] word
);

    logic unit_reset;

    // register unit reset
    always_ff @(posedge clk_core) begin
        unit_reset <= core_reset;
    end

    // load strobe and word at the strobe decision, inverting the sequence bit
    always_ff @(posedge clk_core) begin
        if (unit_reset) begin
            strobe <= 1'b0;
            word <= '0;
        end else begin
            strobe <= decision;
            if (decision) begin
                word <= {~word[31], 12'd0, word_next};
            end
        end
    end

endmodule
