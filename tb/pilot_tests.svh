// Pilot correlator runs

    // ------------------------------------------------------------------
    // pilot lanes by offset and order

    // The peak at offset d and order o is summed by the lanes of offset d mod 8 whose received
    // polarization is the template polarization's own one (o = 0) or the other one (o = 1). The
    // cases place their peaks on a few lanes only, so shift two of them with the marker beat. A
    // marker on beat 1 moves every offset down by 4.
    task automatic test_pilot_lanes();
        phase = "pilot lanes";
        case_marker_beat = 1;

        note("pilot lanes: shifts with markers on beat 1, peak at offset 2043 (lanes of offset 3), order 1");
        run_case("shifts", 0, 0, 1, 0);

        note("pilot lanes: workload_f1 with markers on beat 1, peak at offset 773 (lanes of offset 5), order 0");
        run_case("workload_f1", 0, 0, 1, 0);

        case_marker_beat = 0;
    endtask

    // ------------------------------------------------------------------
    // pilot search length

    // LAG_STEP 0 gives every lag one metric, so profiles 1, 4 and 5 tie and are listed in that
    // order. The pilot threshold of 0 picks the profile that passes, and with it the number of
    // searches. No marker follows the search, so each acquisition ends by its marker timeout at
    // the same distance from its last search, and ACQ_CYCLES grows by the length of a search.
    task automatic test_search_length();
        localparam logic [31:0] LISTED = 32'h0300_0161;
        bit ready;
        bit ended;
        int n;
        int sent_before;
        logic [2:0] profiles [3];
        logic [31:0] acq_cycles [3];
        longint growth_second;
        longint growth_third;
        longint growth;

        prepare_case("search_ties", ready);
        if (!ready)
            return;

        phase = "search length";
        note("search length: profiles 1, 4 and 5 tied, marker timeout 1280 cycles");
        void'(bus_write(REG_FRAMES, 32'h1));
        void'(bus_write(REG_RETRIES, 32'h0));
        void'(bus_write(REG_LAGS, 32'h0000_0038));
        void'(bus_write(REG_TIMEOUTS, 32'h0014_0040));
        for (int p = 0; p < 8; p++) begin
            void'(bus_write(REG_WINDOW + 12'(16 * p), (p == 1 || p == 4 || p == 5) ? 32'h8000_7F00 : 32'h0));
            void'(bus_write(REG_PEAK_THRESHOLD + 12'(16 * p), 32'h0));
        end
        bus_go();
        start_taps(0, 0);
        handover.allowed = 0;
        strobes_before = handover.strobes;

        profiles = '{3'd1, 3'd4, 3'd5};
        for (int searches = 1; searches <= 3; searches++) begin
            foreach (profiles[i])
                void'(bus_write(REG_PILOT_THRESHOLD + 12'(16 * profiles[i]),
                                i == searches - 1 ? 32'h0 : 32'hFFFF_FFFF));
            bus_go();
            clear_interrupts();

            // start at one phase of both taps, as the workload does
            spectrum.starts_allowed = 0;
            symbols.markers_allowed = -1;
            sent_before = symbols.markers_sent;
            while (symbols.markers_sent == sent_before)
                @(negedge clk_core);
            wait_fab_until(symbols.marker_cycle + 100);
            note($sformatf("search length: START, profile %0d passes after %0d search(es)",
                           profiles[searches - 1], searches));
            start_acquisition();

            // Release one frame start once the capture waits. Stop the markers after the pilot
            // capture has surely begun and long before the handover wait, which must time out.
            core_ticks(40);
            spectrum.starts_allowed = 1;
            wait_until(start_done_cycle + longint'(pass_cycles()) + 4096);
            symbols.markers_allowed = 0;

            wait_idle(longint'(pass_cycles()) + 4096 + 34000 * searches, 1, ended);
            void'(bus_read_expect(REG_RESULT, 32'h0000_0142, 32'hFFFF_FFFF));
            void'(bus_read_expect(REG_CANDIDATES, LISTED, 32'hFFFF_FFFF));
            void'(bus_read_expect(REG_SEARCH_CYCLES, 32'd32768, 32'hFFFF_FFFF));
            n = bus_read_any(REG_ACQ_CYCLES);
            void'(bus_read_expect(REG_IRQ_STATUS, IRQ_FAILED, 32'hFFFF_FFFF));
            bus_go();
            acq_cycles[searches - 1] = bus_data(n);
            note($sformatf("search length: %0d search(es), ACQ_CYCLES %0d", searches, acq_cycles[searches - 1]));
            check(acq_cycles[searches - 1] >= 32'(frame_cycles_nominal() + 32768 * searches),
                  $sformatf("ACQ_CYCLES %0d is too short for one frame and %0d searches",
                            acq_cycles[searches - 1], searches));
            acknowledge(IRQ_FAILED);
        end
        check(handover.strobes == strobes_before, "handover strobe without a marker after the search");

        // Report the growth that differs from a search's length, if either does.
        growth_second = longint'(acq_cycles[1]) - longint'(acq_cycles[0]);
        growth_third = longint'(acq_cycles[2]) - longint'(acq_cycles[1]);
        growth = growth_second == 32768 ? growth_third : growth_second;
        note($sformatf("search length: the second search adds %0d cycles, the third %0d", growth_second, growth_third));
        $display("FIGURE search_cycles %0d", growth);
        check(growth_second == 32768, $sformatf("the second listed search adds %0d cycles, not 32768", growth_second));
        check(growth_third == 32768, $sformatf("the third listed search adds %0d cycles, not 32768", growth_third));
        symbols.markers_allowed = -1;
        spectrum.starts_allowed = -1;
    endtask
