// Quadrant taint of the second correction

module correction_taint (
    input  logic       clk,
    input  logic       lane_enable,
    input  logic [1:0] entry,
    input  logic [1:0] pair_entry,
    input  logic       candidate_valid,
    output logic       corrected = 1'b0,
    output logic       quadrant = 1'b0,
    output logic       pair_x = 1'b0,
    output logic       pair_y = 1'b0,
    output logic       delayed = 1'b0,
    output logic       candidate = 1'b0,
    output logic       candidate_clean
);

    // A bit is set where a copy whose imaginary correction of entry 1 takes
    // the wrong template polarization may hold another value. Every bit steps
    // on the lane clock only, as its registers do.
    always_ff @(posedge clk) begin
        if (lane_enable) begin
            corrected <= entry == 2'd1;
            quadrant <= corrected;
            if (pair_entry == 2'd0) begin
                pair_x <= quadrant;
            end
            if (pair_entry == 2'd2) begin
                pair_y <= quadrant;
            end
            delayed <= pair_x | pair_y;
            candidate <= delayed;
        end
    end

    // the point where pilot_peak takes the quadrants
    assign candidate_clean = ~(lane_enable & candidate_valid & candidate);

endmodule
