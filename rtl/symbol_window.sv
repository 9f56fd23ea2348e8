// Sliding symbol window

module symbol_window (
    input  logic            clock,
    input  logic            read_capture,
    input  logic [127:0]    read_data,
    input  logic [2:0]      symbol_select,
    input  logic            second_load,
    input  logic            load_group,
    output logic [7:0][8:0] lane_sum,
    output logic [7:0][8:0] lane_difference
);

    logic [127:0]    read_word;
    logic [15:0]     entering;
    logic [8:0]      entering_sum;
    logic [8:0]      entering_difference;
    logic [7:0][8:0] second_sum;
    logic [7:0][8:0] second_difference;

    // store output register, placed at the macro
    always_ff @(posedge clock) begin
        if (read_capture) begin
            read_word <= read_data;
        end
    end

    // Form I + Q and I - Q of the entering symbol. Every lane term is one of them or its negation.
    assign entering = read_word[16 * symbol_select +: 16];
    assign entering_sum = {entering[7], entering[7:0]} + {entering[15], entering[15:8]};
    assign entering_difference = {entering[7], entering[7:0]} - {entering[15], entering[15:8]};

    // Keep the window as it stands eight terms into a group. It then holds the next group's first word.
    always_ff @(posedge clock) begin
        if (second_load) begin
            second_sum <= lane_sum;
            second_difference <= lane_difference;
        end
    end

    // slide by one symbol, restart at a group boundary
    always_ff @(posedge clock) begin
        if (load_group) begin
            lane_sum <= second_sum;
            lane_difference <= second_difference;
        end else begin
            lane_sum <= {entering_sum, lane_sum[7:1]};
            lane_difference <= {entering_difference, lane_difference[7:1]};
        end
    end

endmodule
