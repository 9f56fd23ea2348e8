// Spectrum engine runs

    // ------------------------------------------------------------------
    // ranking ties and the frame after the capture

    // The case lists profile 2 and then profiles 0 and 1, whose peaks are equal, so the second
    // round of the ranking must keep the lower profile number. Beat 0 of every frame after the
    // captured one is replaced, and the frame start that follows the capture's last beat must
    // not reach the copies. Markers are withheld, so the attempt fails by its marker timeout
    // once the peak search has listed the candidates.
    task automatic test_ranking_ties();
        bit ready;
        bit ended;
        longint first;
        logic [191:0] captured_beat;
        logic [31:0] value;
        int n;

        prepare_case("ranking_ties", ready);
        if (!ready)
            return;

        phase = "ranking ties";
        note("ranking ties: markers withheld, marker timeout 256 cycles");
        write_register(REG_TIMEOUTS, 32'h0004_0400);
        spectrum.starts_allowed = 0;
        symbols.markers_allowed = 0;
        start_taps(0, 0);
        handover.allowed = 0;
        strobes_before = handover.strobes;
        start_acquisition();

        // release frame starts once the capture surely waits
        core_ticks(40);
        spectrum.starts_allowed = -1;
        next_frame_start(first);
        core_ticks(8);
        captured_beat = spectrum.frame[0];
        spectrum.frame[0] = {8{12'h800, 12'h7FF}};
        note($sformatf("ranking ties: captured frame starts at %0d, beat 0 of later frames replaced", first));

        wait_idle(case_cycle_bound(), 1, ended);
        spectrum.frame[0] = captured_beat;
        void'(bus_read_expect(REG_RESULT, 32'h0000_0142, 32'hFFFF_FFFF));
        for (int i = 2; i < 20; i++)
            if (i != 3)
                void'(bus_read_expect(result_address(i), case_expect[i], 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_FRAME_CYCLES, 32'(frame_cycles_nominal()), 32'hFFFF_FFFF));
        n = bus_read_any(REG_CANDIDATES);
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_FAILED, 32'hFFFF_FFFF));
        bus_go();
        value = bus_data(n);
        note($sformatf("ranking ties: CANDIDATES %08h, %08h expected", value, case_expect[2]));
        check(handover.strobes == strobes_before, "handover strobe without a marker");
        acknowledge(IRQ_FAILED);
    endtask
