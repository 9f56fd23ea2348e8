// Lag metric and profile peaks

module peak_search (
    input  logic         clk,
    input  logic         gated_clk,
    input  logic         reset,
    input  logic         abort,
    input  logic         start,
    input  logic [15:0]  band_enable,
    input  logic [7:0]   profile_enable,
    input  logic [55:0]  profile_lag_lo,
    input  logic [55:0]  profile_lag_hi,
    input  logic [255:0] profile_peak_threshold,
    input  logic [127:0] stored_0,
    input  logic [127:0] stored_1,
    output logic         scan_enable,
    output logic [7:0]   scan_address,
    output logic [255:0] peak_metric,
    output logic [55:0]  peak_lag,
    output logic [3:0]   candidate_count,
    output logic [23:0]  candidate_list,
    output logic         done
);

    localparam int READ_DELAY = 3;

    logic [1:0]   read_token [READ_DELAY];
    logic         read_valid;
    logic         read_odd;
    logic [3:0]   mask_0;
    logic [3:0]   mask_1;
    logic [255:0] masked;
    logic [279:0] operand;
    logic [34:0]  sum [6];
    logic [34:0]  carry [6];
    logic         reduced_valid;
    logic         reduced_odd;
    logic [34:0]  reduced_sum;
    logic [34:0]  reduced_carry;
    logic         address_valid;
    logic         address_odd;
    logic [34:0]  address_total;
    logic [34:0]  first_half;
    logic [35:0]  metric;
    logic         metric_valid;
    logic [6:0]   metric_lag;
    logic [7:0]   window_valid;
    logic [7:0]   greater;
    logic [7:0]   in_window;
    logic         compare_valid;
    logic         compare_last;
    logic [6:0]   compare_lag;
    logic [287:0] peak_value;
    logic         ranking_start;

    // read both macros once, one address per cycle
    always_ff @(posedge clk) begin
        if (abort) begin
            scan_enable <= 1'b0;
        end else if (start) begin
            scan_enable <= 1'b1;
        end else if (scan_address == 8'd255) begin
            scan_enable <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            scan_address <= '0;
        end else if (scan_enable) begin
            scan_address <= scan_address + 8'd1;
        end
    end

    // follow each read to the read registers
    always_ff @(posedge clk) begin
        if (abort) begin
            for (int stage = 0; stage < READ_DELAY; stage++) begin
                read_token[stage] <= '0;
            end
        end else begin
            read_token[0] <= {scan_enable, scan_address[0]};
            for (int stage = 1; stage < READ_DELAY; stage++) begin
                read_token[stage] <= read_token[stage-1];
            end
        end
    end

    assign {read_valid, read_odd} = read_token[READ_DELAY-1];

    // Mask the disabled bands. An even address holds bands 0-3 and 4-7, an odd one 8-11 and 12-15.
    assign mask_0 = read_odd ? band_enable[11:8] : band_enable[3:0];
    assign mask_1 = read_odd ? band_enable[15:12] : band_enable[7:4];

    for (genvar lane = 0; lane < 4; lane++) begin : masking
        assign masked[32*lane +: 32] = stored_0[32*lane +: 32] & {32{mask_0[lane]}};
        assign masked[128+32*lane +: 32] = stored_1[32*lane +: 32] & {32{mask_1[lane]}};
    end

    // Reduce the eight accumulators of an address to a sum and a carry word in one stage,
    // so that each lag needs a single carry-propagate adder.
    for (genvar lane = 0; lane < 8; lane++) begin : widen
        assign operand[35*lane +: 35] = {3'b000, masked[32*lane +: 32]};
    end

    carry_save_adder #(.WIDTH(35)) reduce_0 (
        .first (operand[0 +: 35]),
        .second(operand[35 +: 35]),
        .third (operand[70 +: 35]),
        .sum   (sum[0]),
        .carry (carry[0])
    );

    carry_save_adder #(.WIDTH(35)) reduce_1 (
        .first (operand[105 +: 35]),
        .second(operand[140 +: 35]),
        .third (operand[175 +: 35]),
        .sum   (sum[1]),
        .carry (carry[1])
    );

    carry_save_adder #(.WIDTH(35)) reduce_2 (
        .first (sum[0]),
        .second(carry[0]),
        .third (sum[1]),
        .sum   (sum[2]),
        .carry (carry[2])
    );

    carry_save_adder #(.WIDTH(35)) reduce_3 (
        .first (carry[1]),
        .second(operand[210 +: 35]),
        .third (operand[245 +: 35]),
        .sum   (sum[3]),
        .carry (carry[3])
    );

    carry_save_adder #(.WIDTH(35)) reduce_4 (
        .first (sum[2]),
        .second(carry[2]),
        .third (sum[3]),
        .sum   (sum[4]),
        .carry (carry[4])
    );

    carry_save_adder #(.WIDTH(35)) reduce_5 (
        .first (sum[4]),
        .second(carry[4]),
        .third (carry[3]),
        .sum   (sum[5]),
        .carry (carry[5])
    );

    always_ff @(posedge gated_clk) begin
        reduced_sum <= sum[5];
        reduced_carry <= carry[5];
    end

    always_ff @(posedge clk) begin
        if (abort) begin
            reduced_valid <= 1'b0;
        end else begin
            reduced_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        reduced_odd <= read_odd;
    end

    // add the sum and carry words of the address
    always_ff @(posedge gated_clk) begin
        address_total <= reduced_sum + reduced_carry;
    end

    always_ff @(posedge clk) begin
        if (abort) begin
            address_valid <= 1'b0;
        end else begin
            address_valid <= reduced_valid;
        end
    end

    always_ff @(posedge clk) begin
        address_odd <= reduced_odd;
    end

    // add the two addresses of a lag into its metric
    always_ff @(posedge gated_clk) begin
        if (address_valid && !address_odd) begin
            first_half <= address_total;
        end
        if (address_valid && address_odd) begin
            metric <= {1'b0, first_half} + {1'b0, address_total};
        end
    end

    always_ff @(posedge clk) begin
        if (abort) begin
            metric_valid <= 1'b0;
        end else begin
            metric_valid <= address_valid & address_odd;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            metric_lag <= '0;
        end else if (metric_valid) begin
            metric_lag <= metric_lag + 7'd1;
        end
    end

    // Compare the metric with every profile's peak, then update a cycle later. A new
    // metric arrives every second cycle, so the update is in place before the next compare.
    for (genvar profile = 0; profile < 8; profile++) begin : profiles
        logic [6:0] lag_lo;
        logic [6:0] lag_hi;

        assign lag_lo = profile_lag_lo[7*profile +: 7];
        assign lag_hi = profile_lag_hi[7*profile +: 7];
        assign window_valid[profile] = profile_enable[profile] & (lag_lo <= lag_hi);

        always_ff @(posedge clk) begin
            greater[profile] <= metric > peak_value[36*profile +: 36];
            in_window[profile] <= window_valid[profile] & (metric_lag >= lag_lo) & (metric_lag <= lag_hi);
        end

        // start from zero at the low end of the window, so that the lowest lag wins a tie
        always_ff @(posedge clk) begin
            if (reset) begin
                peak_value[36*profile +: 36] <= '0;
                peak_lag[7*profile +: 7] <= '0;
            end else if (start) begin
                peak_value[36*profile +: 36] <= '0;
                peak_lag[7*profile +: 7] <= window_valid[profile] ? lag_lo : 7'd0;
            end else if (compare_valid && greater[profile] && in_window[profile]) begin
                peak_value[36*profile +: 36] <= metric;
                peak_lag[7*profile +: 7] <= compare_lag;
            end
        end

        assign peak_metric[32*profile +: 32] = peak_value[36*profile+4 +: 32];
    end

    always_ff @(posedge clk) begin
        if (abort) begin
            compare_valid <= 1'b0;
            compare_last <= 1'b0;
        end else begin
            compare_valid <= metric_valid;
            compare_last <= metric_valid & (metric_lag == 7'd127);
        end
    end

    always_ff @(posedge clk) begin
        compare_lag <= metric_lag;
    end

    // rank the passing profiles once the last lag is in
    always_ff @(posedge clk) begin
        if (abort) begin
            ranking_start <= 1'b0;
        end else begin
            ranking_start <= compare_last;
        end
    end

    candidate_ranking ranking (
        .clk            (clk),
        .reset          (reset),
        .abort          (abort),
        .clear          (start),
        .start          (ranking_start),
        .window_valid   (window_valid),
        .peak_value     (peak_value),
        .peak_threshold (profile_peak_threshold),
        .candidate_count(candidate_count),
        .candidate_list (candidate_list),
        .done           (done)
    );

endmodule
