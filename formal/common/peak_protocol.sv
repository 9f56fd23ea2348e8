// Pilot peak input protocol tracker

module peak_protocol (
    input  logic clk,
    input  logic unit_reset,
    input  logic cancel,
    input  logic search_command,
    input  logic candidate_valid,
    output logic started = 1'b0,
    output logic stale = 1'b0,
    output logic candidate_before = 1'b0
);

    // Leave out the power-up cycle, before the unit reset register is loaded
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // A reset or a cancel leaves the peak stale until the next search
    // command outside the reset.
    always_ff @(posedge clk) begin
        if (unit_reset | cancel) begin
            stale <= 1'b1;
        end else if (search_command) begin
            stale <= 1'b0;
        end
        candidate_before <= candidate_valid & ~unit_reset & ~cancel;
    end

endmodule
