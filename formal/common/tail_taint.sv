// Pilot datapath taint of a search that reads past its last term

module tail_taint (
    input  logic       clk,
    input  logic       lane_enable,
    input  logic       unit_reset,
    input  logic       tail_read,
    input  logic       tail_second,
    input  logic       tail_group,
    input  logic       tail_template,
    input  logic       read_capture,
    input  logic       second_load,
    input  logic       load_group,
    input  logic       search_word,
    input  logic       template_load,
    input  logic       template_first,
    input  logic       lane_first,
    input  logic       shadow_load,
    input  logic [1:0] pair_entry,
    input  logic [1:0] metric_entry,
    input  logic       candidate_valid,
    output logic       issued = 1'b0,
    output logic       captured = 1'b0,
    output logic       read = 1'b0,
    output logic [7:0] window = '0,
    output logic [7:0] second = '0,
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

    // A bit is set where a copy whose search also reads past its last term
    // may hold another value. The tail inputs mark the cycles in which only
    // that copy reads the store, loads the second window register or the
    // window, or reads or loads the template.

    // store read port, on the core clock, whose registers the unit reset clears
    always_ff @(posedge clk) begin
        issued <= tail_read & ~unit_reset;
        captured <= issued & ~unit_reset;
    end

    // datapath, on the lane clock
    always_ff @(posedge clk) begin
        if (lane_enable) begin
            if (captured) begin
                read <= 1'b1;
            end else if (read_capture) begin
                read <= 1'b0;
            end
            if (tail_group) begin
                window <= 8'hFF;
            end else if (load_group) begin
                window <= second;
            end else begin
                window <= {read, window[7:1]};
            end
            if (tail_second) begin
                second <= 8'hFF;
            end else if (second_load) begin
                second <= window;
            end
            if (tail_template) begin
                symbols <= 1'b1;
            end else if (template_load) begin
                symbols <= ~search_word;
            end
            decode <= symbols;
            if (template_first) begin
                held <= decode;
                first <= held;
            end
            operand <= decode | (|window);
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
