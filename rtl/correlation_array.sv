// Correlation array

module correlation_array #(
    parameter int CORRELATION_LANES = 8
) (
    input  logic        clk,
    input  logic        gated_clk,
    input  logic        reset,
    input  logic        abort,
    input  logic        start,
    input  logic [9:0]  lag_first,
    input  logic [9:0]  lag_step,
    output logic        copy_a_read,
    output logic [7:0]  copy_a_address,
    output logic        copy_b_read,
    output logic [7:0]  copy_b_address,
    input  logic [63:0] copy_a_x,
    input  logic [63:0] copy_a_y,
    input  logic [63:0] copy_b_x,
    input  logic [63:0] copy_b_y,
    output logic        band_ready,
    output logic [23:0] band_real,
    output logic [23:0] band_imag,
    output logic [16:0] frame_cycles
);

    localparam int TREE_LEVELS = $clog2(CORRELATION_LANES);
    localparam int SUM_WIDTH = 17 + TREE_LEVELS;
    localparam int BEAT_DELAY = 4 + TREE_LEVELS;

    logic                            window_product;
    logic                            window_beat_end;
    logic                            window_lag_start;
    logic                            window_wrap;
    logic [1:0]                      window_offset;
    logic                            window_half;
    logic                            window_band_first;
    logic                            window_band_last;
    logic                            window_frame_first;
    logic                            window_frame_last;
    logic [16*CORRELATION_LANES-1:0] lane_direct;
    logic [16*CORRELATION_LANES-1:0] lane_lagged;
    logic [17*CORRELATION_LANES-1:0] lane_real;
    logic [17*CORRELATION_LANES-1:0] lane_imag;
    logic [2:0]                      beat_token [BEAT_DELAY];
    logic                            beat_valid;
    logic                            beat_band_first;
    logic                            beat_band_last;
    logic signed [SUM_WIDTH-1:0]     beat_real;
    logic signed [SUM_WIDTH-1:0]     beat_imag;
    logic signed [23:0]              term_real;
    logic signed [23:0]              term_imag;
    logic signed [23:0]              sum_real;
    logic signed [23:0]              sum_imag;
    logic signed [23:0]              kept_real;
    logic signed [23:0]              kept_imag;
    logic                            counting;
    logic [16:0]                     span;

    // sequence the reads of both copies
    replay_control #(.CORRELATION_LANES(CORRELATION_LANES)) control (
        .clk               (clk),
        .abort             (abort),
        .start             (start),
        .lag_first         (lag_first),
        .lag_step          (lag_step),
        .copy_a_read       (copy_a_read),
        .copy_a_address    (copy_a_address),
        .copy_b_read       (copy_b_read),
        .copy_b_address    (copy_b_address),
        .window_product    (window_product),
        .window_beat_end   (window_beat_end),
        .window_lag_start  (window_lag_start),
        .window_wrap       (window_wrap),
        .window_offset     (window_offset),
        .window_half       (window_half),
        .window_band_first (window_band_first),
        .window_band_last  (window_band_last),
        .window_frame_first(window_frame_first),
        .window_frame_last (window_frame_last)
    );

    // select the bins of each beat
    replay_window #(.CORRELATION_LANES(CORRELATION_LANES)) window (
        .clk        (gated_clk),
        .copy_a_x   (copy_a_x),
        .copy_a_y   (copy_a_y),
        .copy_b_x   (copy_b_x),
        .copy_b_y   (copy_b_y),
        .beat_end   (window_beat_end),
        .lag_start  (window_lag_start),
        .wrap       (window_wrap),
        .offset     (window_offset),
        .half       (window_half),
        .lane_direct(lane_direct),
        .lane_lagged(lane_lagged)
    );

    // multiply each bin with the conjugate of its lagged bin
    for (genvar lane = 0; lane < CORRELATION_LANES; lane++) begin : lanes
        correlation_lane multiply (
            .clk         (gated_clk),
            .direct_bin  (lane_direct[16*lane +: 16]),
            .lagged_bin  (lane_lagged[16*lane +: 16]),
            .product_real(lane_real[17*lane +: 17]),
            .product_imag(lane_imag[17*lane +: 17])
        );
    end

    // add the lane products in pairs, one level per stage
    for (genvar level = 0; level < TREE_LEVELS; level++) begin : tree
        localparam int NODES = CORRELATION_LANES >> (level + 1);
        localparam int WIDTH = 18 + level;
        logic signed [WIDTH-1:0] node_real [NODES];
        logic signed [WIDTH-1:0] node_imag [NODES];
        for (genvar node = 0; node < NODES; node++) begin : pair
            if (level == 0) begin : leaf
                always_ff @(posedge gated_clk) begin
                    node_real[node] <= WIDTH'($signed(lane_real[34*node +: 17])) + WIDTH'($signed(lane_real[34*node+17 +: 17]));
                    node_imag[node] <= WIDTH'($signed(lane_imag[34*node +: 17])) + WIDTH'($signed(lane_imag[34*node+17 +: 17]));
                end
            end else begin : inner
                always_ff @(posedge gated_clk) begin
                    node_real[node] <= WIDTH'(tree[level-1].node_real[2*node]) + WIDTH'(tree[level-1].node_real[2*node+1]);
                    node_imag[node] <= WIDTH'(tree[level-1].node_imag[2*node]) + WIDTH'(tree[level-1].node_imag[2*node+1]);
                end
            end
        end
    end

    assign beat_real = tree[TREE_LEVELS-1].node_real[0];
    assign beat_imag = tree[TREE_LEVELS-1].node_imag[0];

    // follow each beat through the lanes and the tree
    always_ff @(posedge clk) begin
        if (abort) begin
            for (int stage = 0; stage < BEAT_DELAY; stage++) begin
                beat_token[stage] <= '0;
            end
        end else begin
            beat_token[0] <= {window_product, window_band_first, window_band_last};
            for (int stage = 1; stage < BEAT_DELAY; stage++) begin
                beat_token[stage] <= beat_token[stage-1];
            end
        end
    end

    assign {beat_valid, beat_band_first, beat_band_last} = beat_token[BEAT_DELAY-1];

    // sum the beats of each band
    assign term_real = 24'(beat_real);
    assign term_imag = 24'(beat_imag);

    // Gate the operands rather than the result, so that the adder is the last logic
    // before the register.
    assign kept_real = beat_band_first ? 24'd0 : sum_real;
    assign kept_imag = beat_band_first ? 24'd0 : sum_imag;

    always_ff @(posedge gated_clk) begin
        if (beat_valid) begin
            sum_real <= kept_real + term_real;
            sum_imag <= kept_imag + term_imag;
        end
    end

    always_ff @(posedge clk) begin
        if (abort) begin
            band_ready <= 1'b0;
        end else begin
            band_ready <= beat_valid & beat_band_last;
        end
    end

    assign band_real = sum_real;
    assign band_imag = sum_imag;

    // measure the span from the first to the last product of the frame
    always_ff @(posedge clk) begin
        if (abort) begin
            counting <= 1'b0;
        end else if (window_frame_first) begin
            counting <= 1'b1;
        end else if (window_frame_last) begin
            counting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (window_frame_first) begin
            span <= 17'd1;
        end else if (counting) begin
            span <= span + 17'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_cycles <= '0;
        end else if (counting && window_frame_last) begin
            frame_cycles <= span + 17'd1;
        end
    end

endmodule
