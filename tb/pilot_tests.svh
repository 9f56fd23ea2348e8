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
