// Replay read sequencing

module replay_control #(
    parameter int CORRELATION_LANES = 8
) (
    input  logic       clk,
    input  logic       abort,
    input  logic       start,
    input  logic [9:0] lag_first,
    input  logic [9:0] lag_step,
    output logic       copy_a_read,
    output logic [7:0] copy_a_address,
    output logic       copy_b_read,
    output logic [7:0] copy_b_address,
    output logic       window_product,
    output logic       window_beat_end,
    output logic       window_lag_start,
    output logic       window_wrap,
    output logic [1:0] window_offset,
    output logic       window_half,
    output logic       window_band_first,
    output logic       window_band_last,
    output logic       window_frame_first,
    output logic       window_frame_last
);

    localparam int TOKEN_WIDTH = 11;
    localparam int TOKEN_DELAY = 3;

    logic                   preloading;
    logic                   running;
    logic [7:0]             beat;
    logic                   half;
    logic [6:0]             lag_index;
    logic [9:0]             lag;
    logic [9:0]             lag_next;
    logic                   beat_end;
    logic                   lag_end;
    logic                   frame_end;
    logic                   read_slot;
    logic [TOKEN_WIDTH-1:0] token;
    logic [TOKEN_WIDTH-1:0] token_delay [TOKEN_DELAY];

    assign lag_next = lag + lag_step;

    // With four lanes a beat takes two cycles, one for each half of its bins
    if (CORRELATION_LANES == 4) begin : two_halves
        always_ff @(posedge clk) begin
            if (preloading) begin
                half <= 1'b0;
            end else if (running) begin
                half <= ~half;
            end
        end

        assign beat_end = half;
        assign read_slot = running & ~half;
    end else begin : one_half
        assign half = 1'b0;
        assign beat_end = 1'b1;
        assign read_slot = running;
    end

    assign lag_end = beat_end & (beat == 8'd255);
    assign frame_end = lag_end & (lag_index == 7'd127);

    // run one preload cycle, then 128 lags of 256 beats
    always_ff @(posedge clk) begin
        if (abort) begin
            preloading <= 1'b0;
            running <= 1'b0;
        end else begin
            preloading <= start;
            if (preloading) begin
                running <= 1'b1;
            end else if (running && frame_end) begin
                running <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            lag <= lag_first;
        end else if (running && lag_end) begin
            lag <= lag_next;
        end
    end

    always_ff @(posedge clk) begin
        if (preloading) begin
            beat <= '0;
            lag_index <= '0;
        end else if (running) begin
            if (beat_end) begin
                beat <= beat + 8'd1;
            end
            if (lag_end) begin
                lag_index <= lag_index + 7'd1;
            end
        end
    end

    // Read copy B one word ahead of the beat. The last beat of a lag reuses the first word
    // of that lag from the window, so its read slot fetches the first word of the next lag.
    assign copy_a_read = read_slot;
    assign copy_a_address = beat;
    assign copy_b_read = preloading | read_slot;

    assign copy_b_address = preloading ? lag[9:2] : (beat == 8'd255) ? lag_next[9:2] : lag[9:2] + beat + 8'd1;

    // check that a new replay never starts over a running one
    assert property (@(posedge clk) disable iff (abort) (!start || (!preloading && !running)));

    // carry the beat's controls to the window stage with the read data
    assign token = {
        running,
        preloading | (running & beat_end),
        preloading | (running & lag_end),
        beat == 8'd255,
        lag[1:0],
        half,
        running & (beat[3:0] == 4'd0) & ~half,
        running & (beat[3:0] == 4'd15) & beat_end,
        running & (beat == 8'd0) & (lag_index == 7'd0) & ~half,
        running & frame_end
    };

    always_ff @(posedge clk) begin
        if (abort) begin
            for (int stage = 0; stage < TOKEN_DELAY; stage++) begin
                token_delay[stage] <= '0;
            end
        end else begin
            token_delay[0] <= token;
            for (int stage = 1; stage < TOKEN_DELAY; stage++) begin
                token_delay[stage] <= token_delay[stage-1];
            end
        end
    end

    assign {
        window_product,
        window_beat_end,
        window_lag_start,
        window_wrap,
        window_offset,
        window_half,
        window_band_first,
        window_band_last,
        window_frame_first,
        window_frame_last
    } = token_delay[TOKEN_DELAY-1];

endmodule
