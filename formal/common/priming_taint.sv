// Pilot datapath taint of the template word

module priming_taint (
    input  logic       clk,
    input  logic       lane_enable,
    input  logic       search_word,
    input  logic       template_load,
    input  logic       template_first,
    input  logic       lane_first,
    input  logic       shadow_load,
    input  logic [1:0] pair_entry,
    input  logic [1:0] metric_entry,
    input  logic       candidate_valid,
    output logic       symbols = 1'b0,
    output logic       decode = 1'b0,
    output logic       held = 1'b0,
    output logic       first = 1'b0,
    output logic       operand = 1'b0,
    output logic       sum = 1'b0,
    output logic       corrected = 1'b0,
    output logic       quadrant = 1'b0,
    output logic       reduced = 1'b0,
    output logic       square = 1'b0,
    output logic       metric = 1'b0,
    output logic       pair_x = 1'b0,
    output logic       pair_y = 1'b0,
    output logic       delayed = 1'b0,
    output logic       candidate = 1'b0,
    output logic       shadow_clean,
    output logic       candidate_clean
);

    // A bit is set where the two copies' registers may hold different values,
    // because they descend from a template word read before the search's own
    // first read. Every bit steps on the lane clock only, as its registers do.
    always_ff @(posedge clk) begin
        if (lane_enable) begin
            if (template_load) begin
                symbols <= ~search_word;
            end
            decode <= symbols;
            if (template_first) begin
                held <= decode;
                first <= held;
            end
            operand <= decode;
            sum <= lane_first ? operand : (sum | operand);
            corrected <= first;
            quadrant <= corrected;
            reduced <= quadrant;
            square <= reduced;
            metric <= square | ((metric_entry != 2'd0) & metric);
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

    // the two points where the metric takes lane data
    assign shadow_clean = ~(lane_enable & shadow_load & sum);
    assign candidate_clean = ~(lane_enable & candidate_valid & (metric | candidate));

endmodule
