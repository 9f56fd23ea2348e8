// Symbol tap capture

module symbol_capture (
    input  logic         clock,
    input  logic         capture_clock,
    input  logic         unit_reset,
    input  logic         symbol_valid,
    input  logic         symbol_marker,
    input  logic [127:0] symbol_data,
    input  logic         capture_command,
    input  logic         cancel,
    output logic         marker_seen,
    output logic         capture_started,
    output logic         capture_done,
    output logic         capture_idle,
    output logic         capture_clock_enable,
    output logic         write_request,
    output logic [7:0]   write_address,
    output logic [127:0] word_x,
    output logic [127:0] word_y
);

    logic         port_valid;
    logic         port_marker;
    logic [127:0] port_data;
    logic         waiting;
    logic         running;
    logic         finishing;
    logic         waiting_next;
    logic         running_next;
    logic         take_beat;
    logic         last_beat;
    logic [8:0]   beat_count;

    // port flops, placed at the pins
    always_ff @(posedge clock) begin
        port_valid <= symbol_valid;
        port_marker <= symbol_marker;
        port_data <= symbol_data;
    end

    assign marker_seen = port_valid & port_marker & ~unit_reset;

    // beat selection
    assign take_beat = port_valid & (running | (waiting & port_marker)) & ~cancel;
    assign last_beat = running & (beat_count == 9'd511);
    assign write_request = take_beat & beat_count[0];
    assign write_address = beat_count[8:1];
    assign capture_idle = ~waiting & ~running & ~finishing;

    // capture state
    always_comb begin
        waiting_next = waiting;
        running_next = running;
        if (capture_command) begin
            waiting_next = 1'b1;
        end
        if (take_beat & waiting) begin
            waiting_next = 1'b0;
            running_next = 1'b1;
        end
        if (take_beat & last_beat) begin
            running_next = 1'b0;
        end
        if (cancel) begin
            waiting_next = 1'b0;
            running_next = 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (unit_reset) begin
            waiting <= 1'b0;
            running <= 1'b0;
            finishing <= 1'b0;
            capture_started <= 1'b0;
            capture_done <= 1'b0;
            capture_clock_enable <= 1'b0;
        end else begin
            waiting <= waiting_next;
            running <= running_next;
            finishing <= take_beat & last_beat;
            capture_started <= take_beat & waiting;
            capture_done <= finishing & ~cancel;
            capture_clock_enable <= waiting_next | running_next;
        end
    end

    // beat counter
    always_ff @(posedge clock) begin
        if (capture_command) begin
            beat_count <= 9'd0;
        end else if (take_beat) begin
            beat_count <= beat_count + 9'd1;
        end
    end

    // Shift every valid beat into the store words, including beats ahead of the marker. Only the pairs
    // that start at the marker beat are written, so the enable stays a single port flop.
    always_ff @(posedge capture_clock) begin
        if (port_valid) begin
            word_x <= {port_data[63:0], word_x[127:64]};
            word_y <= {port_data[127:64], word_y[127:64]};
        end
    end

endmodule
