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

    logic [7:0][8:0] read_sum;
    logic [7:0][8:0] read_difference;
    logic [8:0]      entering_sum;
    logic [8:0]      entering_difference;
    logic [7:0][8:0] second_sum;
    logic [7:0][8:0] second_difference;

    // Form I + Q and I - Q of every symbol of the word as it leaves the store, so
    // that the symbol select drives only a multiplexer. Every lane term is one of
    // them or its negation.
    always_ff @(posedge clock) begin
        if (read_capture) begin
            for (int symbol = 0; symbol < 8; symbol++) begin
                read_sum[symbol] <= {read_data[16 * symbol + 7], read_data[16 * symbol +: 8]}
                                  + {read_data[16 * symbol + 15], read_data[16 * symbol + 8 +: 8]};
                read_difference[symbol] <= {read_data[16 * symbol + 7], read_data[16 * symbol +: 8]}
                                         - {read_data[16 * symbol + 15], read_data[16 * symbol + 8 +: 8]};
            end
        end
    end

    // select the entering symbol
    assign entering_sum = read_sum[symbol_select];
    assign entering_difference = read_difference[symbol_select];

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
