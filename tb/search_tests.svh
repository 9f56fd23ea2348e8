// Peak search ties and the marker wait

    // ------------------------------------------------------------------
    // markers on consecutive beats

    int marker_span_beats = 0;
    int marker_span_calls = 0;
    int marker_span_done = 0;

    // Put a marker on each of the next marker_span_beats beats of the symbol tap, then stop
    // all markers. Each step runs on a rising edge, before the tap drives its next beat.
    initial forever begin
        wait (marker_span_done != marker_span_calls);
        for (int i = 0; i <= marker_span_beats; i++) begin
            @(posedge clk_core);
            if (i == marker_span_beats) begin
                symbols.markers_allowed = 0;
            end else begin
                symbols.marker_beat = symbols.beat;
                symbols.markers_allowed = -1;
            end
        end
        marker_span_done = marker_span_calls;
    end

    // ------------------------------------------------------------------
    // search

    // Read every result of the loaded case but PILOT_PEAK, with RESULT and HANDOVER given.
    task automatic expect_search_results(input logic [31:0] result, input logic [31:0] word);
        void'(bus_read_expect(REG_RESULT, result, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_HANDOVER, word, 32'hFFFF_FFFF));
        for (int i = 2; i < 20; i++)
            if (i != 3)
                void'(bus_read_expect(result_address(i), case_expect[i], 32'hFFFF_FFFF));
        bus_go();
    endtask

    task automatic test_search();
        bit ready;
        bit ended;
        int sent_before;
        int cycles;
        int offset;
        int beat;
        longint first;
        longint span_edge;
        int span_beat;
        longint capture_edge;
        longint wait_delay;
        longint last_edge;
        logic [31:0] word;
        logic [10:0] shift;

        phase = "search setup";
        note("search: both resets, then the tied case");
        both_resets(CORE_RESET_MINIMUM, FAB_RESET_MINIMUM, 0);
        fab_ticks(4);
        check_outputs_after_reset(1, 1);
        prepare_case("search_ties", ready);
        if (!ready)
            return;

        // Every lag has one metric, so each profile peaks at LAG_LO and the list runs in
        // profile order. Profile 0 is disabled over lags that it would otherwise take.
        phase = "ties, markers on every beat";
        note("search: ties, markers on 511 beats from the end of the correlation");
        spectrum.starts_allowed = 0;
        symbols.markers_allowed = 0;
        start_taps(0, 0);
        handover.allowed = 1;
        strobes_before = handover.strobes;
        start_acquisition();
        core_ticks(20);
        spectrum.starts_allowed = -1;
        next_frame_start(first);

        // The peak search takes at least 256 cycles after the correlation, so the marker wait
        // begins inside the span. The first marker in the wait starts the capture.
        wait_until(passes_end(first));
        sent_before = symbols.markers_sent;
        marker_span_beats = 511;
        marker_span_calls++;
        wait (symbols.markers_sent != sent_before);
        span_edge = symbols.marker_cycle;
        span_beat = (symbols.beat + 511) % 512;

        // Let markers through on the span's first beat again for the handover, well after the
        // span. A capture from one of them would read as a capture at the span's first edge.
        wait_until(span_edge + 16384);
        symbols.marker_beat = span_beat;
        symbols.markers_allowed = -1;
        wait_idle(case_cycle_bound(), 1, ended);
        handover.allowed = 0;

        // Find the beat that started the capture from the pilot offset. A capture from beat j
        // moves the offset from d to d - 4j.
        read_register(REG_HANDOVER, word);
        shift = case_expect[1][13:3] - word[13:3];
        beat = int'(shift[10:2]);
        offset = (beat - span_beat + 512) % 512;
        capture_edge = span_edge + offset;
        note($sformatf("search: HANDOVER %08h, capture from beat %0d, edge %0d, %0d cycles into the span",
                       word, beat, capture_edge, offset));
        check(shift[1:0] == 0, $sformatf("pilot offset %0d is not the case's %0d less a whole beat",
                                         word[13:3], case_expect[1][13:3]));
        check(offset > 0 && offset < 511, $sformatf("the capture began %0d beats into the span of 511", offset));
        wait_delay = capture_edge - first;
        case_expect[1][13:3] = word[13:3];
        check_case_results(1);
        acknowledge(IRQ_LOCKED);

        // The marker wait lasts TIMEOUTS.MARKER * 64 cycles, so with a timeout of 1 a marker
        // 63 cycles after the wait's first edge must still start the capture. The wait begins
        // as in the acquisition above, the same case from its frame start.
        phase = "last edge of the marker wait";
        note($sformatf("search: one marker 63 cycles into a 64-cycle wait, %0d cycles after the frame start",
                       wait_delay + 63));
        write_register(REG_TIMEOUTS, 32'h0001_0400);
        clear_interrupts();
        spectrum.starts_allowed = 0;
        symbols.markers_allowed = 0;
        start_acquisition();
        core_ticks(20);
        spectrum.starts_allowed = -1;
        next_frame_start(first);
        last_edge = first + wait_delay + 63;
        wait_until(last_edge - 400);
        symbols.marker_beat = int'((longint'(span_beat) + last_edge - span_edge) % 512);
        symbols.markers_allowed = 1;
        wait_until(last_edge + 600);
        check(symbols.marker_cycle == last_edge, $sformatf("bench: the marker went out at edge %0d, planned at %0d",
                                                           symbols.marker_cycle, last_edge));
        void'(bus_read_expect(REG_STATUS, 32'h1, 32'h3));
        bus_go();
        abort_and_measure(cycles);
        note($sformatf("search: capture running 600 cycles after the marker, BUSY cleared %0d cycles after ABORT",
                       cycles));
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_ABORTED, 32'hF));
        bus_go();
        expect_search_results(32'h0000_0103, word);
        acknowledge(IRQ_ABORTED);

        // Three enabled profiles have threshold 0, which a cleared peak passes. A core reset
        // must still leave the list empty.
        phase = "core reset after the search";
        note("search: core reset while idle with profiles that pass a peak of 0");
        core_reset(CORE_RESET_MINIMUM);
        core_ticks(200);
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_IRQ_STATUS, 0, 32'hF));
        bus_go();
        check_core_registers_clear();
    endtask
