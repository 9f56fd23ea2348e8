// Idle rule of an engine

// An engine is idle from the cycle after a cancel, a unit reset or its done
// event, until the sequencer sends it a command. Each of the three wins over
// a command in the same cycle. The first cycles carry the power-up reset to
// the engine and set nothing.
module engine_settle (
    input  logic clk,
    input  logic core_reset,
    input  logic cancel,
    input  logic done,
    input  logic command,
    output logic quiet
);

    logic [1:0] age = 2'd0;
    logic       unit_reset;
    logic       quiet_state = 1'b0;

    // register the reset as each engine does
    always_ff @(posedge clk) begin
        if (age != 2'd3) begin
            age <= age + 2'd1;
        end
        unit_reset <= core_reset;
    end

    always_ff @(posedge clk) begin
        if (age != 2'd3) begin
            quiet_state <= 1'b0;
        end else if (unit_reset | cancel | done) begin
            quiet_state <= 1'b1;
        end else if (command) begin
            quiet_state <= 1'b0;
        end
    end

    assign quiet = quiet_state;

endmodule
