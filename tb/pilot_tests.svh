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

    // ------------------------------------------------------------------
    // profile of a following search

    // r2_same_rate lists profiles 2 and 4, and only profile 4's pilot passes. A marker on the beat
    // that holds the pilot's first symbol moves the peak from offset 300 to offset 0, into group 0
    // of the search that follows profile 2's. That search starts straight after the last term of
    // the search before, so the peak is right only if terms 16 to 95 of group 0 already take
    // template words 1 to 5 of profile 4. The two templates must differ in those words for a
    // template of the wrong profile to show.
    task automatic test_profile_follow();
        bit ready;
        logic [63:0] words [2][8];
        int halves [2];
        logic [2:0] listed [2];
        logic [10:0] offset;
        int beat;

        phase = "profile follow";
        load_case("r2_same_rate", ready);
        if (!ready)
            return;

        // check the listing and the templates that the case gives
        listed = '{case_expect[2][2:0], case_expect[2][5:3]};
        check(expected_outcome() == OUTCOME_LOCKED && expected_candidates() == 2 && case_expect[1][2:0] == listed[1],
              $sformatf("bench: r2_same_rate does not lock on the second of two listed profiles (CANDIDATES %08h HANDOVER %08h)",
                        case_expect[2], case_expect[1]));
        halves = '{0, 0};
        for (int i = 0; i < case_write_count; i++) begin
            logic [11:0] address;
            address = case_writes[i][43:32];
            if (!is_template(address))
                continue;
            for (int n = 0; n < 2; n++) begin
                if (address[8:6] != listed[n])
                    continue;
                words[n][address[5:3]][32 * address[2] +: 32] = case_writes[i][31:0];
                halves[n]++;
            end
        end
        check(halves[0] == 16 && halves[1] == 16,
              $sformatf("bench: r2_same_rate writes %0d and %0d template halves of profiles %0d and %0d, not 16",
                        halves[0], halves[1], listed[0], listed[1]));
        for (int k = 1; k <= 5; k++)
            check(words[0][k] != words[1][k],
                  $sformatf("bench: template word %0d of profiles %0d and %0d is %016h and %016h", k, listed[0],
                            listed[1], words[0][k], words[1][k]));

        // put the marker on the beat of the pilot's first symbol
        offset = case_expect[1][13:3];
        beat = int'(offset) / 4;
        note($sformatf("profile follow: profiles %0d then %0d, pilot at offset %0d, markers on beat %0d move it to offset %0d of group 0",
                       listed[0], listed[1], offset, beat, offset % 4));
        case_marker_beat = beat;
        run_case("r2_same_rate", 0, 0, 1, 0);
        case_marker_beat = 0;
    endtask
