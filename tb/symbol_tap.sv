// Symbol tap driver

module symbol_tap (
    input  logic         clk,
    input  longint       cycle,
    output logic         eq_symbol_valid,
    output logic         eq_symbol_marker,
    output logic [127:0] eq_symbol_data
);

    logic [127:0] frame [0:511];

    // controls, written by the testbench
    bit          running;
    int          gap_per_256;
    bit          noise;
    int          markers_allowed;
    int          marker_beat;
    int          gap_once;
    int unsigned random_state;

    // observations
    int          beat;
    int          markers_sent;
    longint      marker_cycle;
    longint      previous_marker_cycle;

    initial begin
        running = 0;
        gap_per_256 = 0;
        noise = 0;
        markers_allowed = -1;
        marker_beat = 0;
        gap_once = 0;
        random_state = 32'h8765_4321;
        beat = 0;
        markers_sent = 0;
        marker_cycle = -100;
        previous_marker_cycle = -100;
        eq_symbol_valid = 0;
        eq_symbol_marker = 0;
        eq_symbol_data = '0;
        for (int i = 0; i < 512; i++)
            frame[i] = '0;
    end

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    task automatic load(input string path);
        $readmemh(path, frame);
    endtask

    // Drive one beat per cycle on the falling edge, away from the sampling edge.
    always @(negedge clk) begin
        bit idle;
        idle = !running;
        if (running && gap_once > 0) begin
            gap_once--;
            idle = 1;
        end else if (running && gap_per_256 > 0 && (next_random() % 256) < gap_per_256) begin
            idle = 1;
        end

        if (idle) begin
            eq_symbol_valid = 0;
            eq_symbol_marker = noise ? next_random() % 2 == 1 : 1'b0;
            if (noise)
                eq_symbol_data = {4{next_random()}};
        end else begin
            eq_symbol_valid = 1;
            eq_symbol_data = frame[beat];
            eq_symbol_marker = 0;
            if (beat == marker_beat && markers_allowed != 0) begin
                eq_symbol_marker = 1;
                if (markers_allowed > 0)
                    markers_allowed--;
                markers_sent++;
                previous_marker_cycle = marker_cycle;
                marker_cycle = cycle + 1;
            end
            beat = (beat + 1) % 512;
        end
    end

endmodule
