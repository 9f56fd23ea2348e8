// Protocol of the capture cancel mutant

`define OWN_CAPTURE_EVENTS

logic cancel_before = 1'b0;
logic cancel_earlier = 1'b0;
logic late_take;
logic late_write;
logic late_write_before = 1'b0;
logic diverged = 1'b0;
logic settled = 1'b0;

// A beat in a cancel cycle that the original drops and the mutant takes,
// and its write when it ends a pair
assign late_take = cancel & original.capture.port_valid
                   & (original.capture.running | (original.capture.waiting & original.capture.port_marker));
assign late_write = late_take & original.capture.beat_count[0] & ~original.unit_reset;

always_ff @(posedge clk) begin
    cancel_before <= cancel;
    cancel_earlier <= cancel_before;
    late_write_before <= late_write;
    settled <= settled | started;
    if (original.capture_command) begin
        diverged <= 1'b0;
    end else if (late_take) begin
        diverged <= 1'b1;
    end
end

// In the two cycles after a cancel the sequencer gives no command, and reads
// neither a capture event nor engine_idle, which the capture_cancel guarantee
// shows. The power-up cycle holds no cancel, as from a start of zeros.
always_comb begin
    if (initial_step) begin
        assume (!cancel);
    end
    if (cancel_before) begin
        assume (!search_start && !capture_start);
    end
end

// The window takes store data only with read_capture. The search reads no
// word that the mutant alone wrote, which the capture_cancel guarantee shows,
// so both copies read one word there.
always_comb begin
    if (original.read_capture) begin
        assume (original.read_data_x == mutant.read_data_x);
        assume (original.read_data_y == mutant.read_data_y);
    end
    assume (original.template_data == mutant.template_data);
end

// lemmas for the induction
always_comb begin
    if (diverged) begin
        assert (mutant.capture.beat_count == original.capture.beat_count + 9'd1);
        assert (!original.capture.waiting && !original.capture.running);
    end else begin
        assert (mutant.capture.beat_count == original.capture.beat_count);
    end
    if (cancel_before) begin
        assert (!original.capture.finishing);
        assert (!original_capture_started);
    end else begin
        assert (original.capture.finishing == mutant.capture.finishing);
        assert (original_capture_started == mutant_capture_started);
        assert (original_engine_idle == mutant_engine_idle);
    end
    if (!cancel_earlier) begin
        assert (original_capture_done == mutant_capture_done);
    end
    if (!settled) begin
        assert (initial_step || started);
    end
    if (started) begin
        assert (original.unit_reset && !initial_step);
    end
    if (settled && (original.capture.waiting || original.capture.running)) begin
        assert (!original.search_active);
    end
    if (late_write_before) begin
        assert (!original.memory_enable && mutant.memory_enable && mutant.memory_write);
    end else begin
        assert (original.memory_enable == mutant.memory_enable);
        assert (original.memory_write == mutant.memory_write);
        if (original.memory_enable) begin
            assert (original.memory_address == mutant.memory_address);
        end
    end
end

// reach a pair written by the mutant alone
always_comb begin
    cover (late_write_before && mutant.memory_write);
end
