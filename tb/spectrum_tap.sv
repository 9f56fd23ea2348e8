// Spectrum tap driver

module spectrum_tap (
    input  logic         clk,
    input  longint       cycle,
    output logic         fft_valid,
    output logic         fft_frame_start,
    output logic [191:0] fft_data
);

    logic [191:0] frame [0:255];

    // controls, written by the testbench
    bit          running;
    int          gap_per_256;
    bit          noise;
    int          starts_allowed;
    int          stray_frames;
    int          gap_once;
    longint      start_at;
    int unsigned random_state;

    // observations
    int          beat;
    int          starts_sent;
    longint      start_cycle;
    bit          stray_now;

    initial begin
        running = 0;
        gap_per_256 = 0;
        noise = 0;
        starts_allowed = -1;
        stray_frames = 0;
        gap_once = 0;
        start_at = 0;
        random_state = 32'h1234_5678;
        beat = 0;
        starts_sent = 0;
        start_cycle = 0;
        stray_now = 0;
        fft_valid = 0;
        fft_frame_start = 0;
        fft_data = '0;
        for (int i = 0; i < 256; i++)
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
            fft_valid = 0;
            fft_frame_start = noise ? next_random() % 2 == 1 : 1'b0;
            if (noise)
                fft_data = {6{next_random()}};
        end else begin
            if (start_at > 0 && cycle + 1 == start_at) begin
                beat = 0;
                start_at = 0;
            end
            fft_valid = 1;
            fft_data = frame[beat];
            fft_frame_start = 0;
            if (beat == 0) begin
                stray_now = 0;
                if (starts_allowed != 0) begin
                    fft_frame_start = 1;
                    if (starts_allowed > 0)
                        starts_allowed--;
                    starts_sent++;
                    start_cycle = cycle + 1;
                    if (stray_frames > 0) begin
                        stray_frames--;
                        stray_now = 1;
                    end
                end
            end else if (stray_now && beat % 64 == 0) begin
                fft_frame_start = 1;
            end
            beat = (beat + 1) % 256;
        end
    end

endmodule
