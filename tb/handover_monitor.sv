// Handover strobe monitor

module handover_monitor (
    input  logic        clk,
    input  longint      cycle,
    input  logic        rst_core_n,
    input  logic        eq_handover_strobe,
    input  logic [31:0] eq_handover_word,
    input  longint      marker_cycle,
    input  longint      previous_marker_cycle
);

    // controls, written by the testbench
    bit          armed;
    bit          allowed;

    // observations
    int          strobes;
    longint      strobe_cycle;
    logic [31:0] strobe_word;
    int          marker_delay;
    int          errors;

    // expected bit 31 of the word, 0 after a core reset and inverted at each strobe
    bit          sequence_bit;

    logic [31:0] held_word;
    bit          strobe_before;
    bit          reset_seen;
    longint      reset_first_edge;
    longint      reset_last_edge;

    initial begin
        armed = 0;
        allowed = 0;
        strobes = 0;
        strobe_cycle = 0;
        strobe_word = 0;
        marker_delay = 0;
        errors = 0;
        sequence_bit = 0;
        held_word = 0;
        strobe_before = 0;
        reset_seen = 0;
        reset_first_edge = -100;
        reset_last_edge = -100;
    end

    task automatic complain(input string text);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL handover monitor: %s (cycle %0d)", text, cycle);
    endtask

    // Record the edges that sample the core reset low. The testbench drives it on falling edges.
    always @(posedge clk) begin
        if (!rst_core_n) begin
            if (reset_last_edge != cycle)
                reset_first_edge = cycle + 1;
            reset_last_edge = cycle + 1;
            reset_seen = 1;
        end
    end

    // Sample on the falling edge, after the outputs of the rising edge have settled.
    // The core logic is in reset from the second edge after the port sees the reset until
    // the second edge after it sees the release, so the word may clear anywhere in that span.
    always @(negedge clk) begin
        bit in_reset;
        longint marker;
        in_reset = reset_seen && cycle >= reset_first_edge + 2 && cycle <= reset_last_edge + 2;
        if (in_reset)
            sequence_bit = 0;

        if (!armed) begin
            strobe_before = 0;
            held_word = eq_handover_word;
        end else begin
            if (eq_handover_strobe) begin
                marker = marker_cycle <= cycle ? marker_cycle : previous_marker_cycle;
                if (in_reset)
                    complain("strobe during a core reset");
                if (strobe_before)
                    complain("strobe high for more than one cycle");
                if (!allowed)
                    complain($sformatf("strobe where none may appear, word %08h", eq_handover_word));
                sequence_bit = !sequence_bit;
                if (eq_handover_word[31] !== sequence_bit)
                    complain($sformatf("sequence bit %b at the strobe, expected %b (word %08h, before %08h)",
                                       eq_handover_word[31], sequence_bit, eq_handover_word, held_word));
                if (eq_handover_word[30:19] !== 12'd0)
                    complain($sformatf("bits [30:19] of the word %08h are not 0", eq_handover_word));
                strobes++;
                strobe_cycle = cycle;
                strobe_word = eq_handover_word;
                marker_delay = int'(cycle - marker);
                if (marker_delay < 1 || marker_delay > 4)
                    complain($sformatf("strobe %0d cycles after the marker beat (1 to 4 allowed)", marker_delay));
                held_word = eq_handover_word;
            end else if (in_reset || (reset_seen && cycle >= reset_first_edge && cycle < reset_first_edge + 2)) begin
                if (eq_handover_word == 0)
                    held_word = 0;
                else if (eq_handover_word != held_word)
                    complain($sformatf("word changed to %08h during a core reset", eq_handover_word));
                if (cycle == reset_last_edge + 2 && eq_handover_word != 0)
                    complain($sformatf("word %08h not cleared by the core reset", eq_handover_word));
            end else if (eq_handover_word != held_word) begin
                complain($sformatf("word changed from %08h to %08h without a strobe", held_word, eq_handover_word));
                held_word = eq_handover_word;
            end
            strobe_before = eq_handover_strobe;
        end
    end

endmodule
