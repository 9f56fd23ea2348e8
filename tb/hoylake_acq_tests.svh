// Hoylake-ACQ testbench runs

    // ------------------------------------------------------------------
    // common steps

    function automatic logic [11:0] result_address(input int index);
        if (index == 0)
            return REG_RESULT;
        if (index == 1)
            return REG_HANDOVER;
        if (index < 4)
            return REG_CANDIDATES + 12'(4 * (index - 2));
        if (index < 12)
            return REG_PEAK_METRIC + 12'(4 * (index - 4));
        return REG_PEAK_LAG + 12'(4 * (index - 12));
    endfunction

    task automatic do_prepare_case(input string name, output bit ready);
        phase = name;
        load_case(name, ready);
        if (!ready)
            return;
        program_case();
        void'(bus_write(REG_IRQ_ENABLE, 32'hF));
        bus_go();
        clear_interrupts();
    endtask

    int prepare_case_calls = 0;
    int prepare_case_done = 0;
    string prepare_case_name;
    bit prepare_case_ready;

    task automatic prepare_case(input string name, output bit ready);
        prepare_case_name = name;
        prepare_case_calls++;
        wait (prepare_case_done == prepare_case_calls);
        ready = prepare_case_ready;
    endtask

    initial forever begin
        wait (prepare_case_done != prepare_case_calls);
        do_prepare_case(prepare_case_name, prepare_case_ready);
        prepare_case_done = prepare_case_calls;
    end

    // Wait for the next frame start that the spectrum tap sends, and return its edge.
    task automatic next_frame_start(output longint cycle);
        int sent_before;
        sent_before = spectrum.starts_sent;
        while (spectrum.starts_sent == sent_before)
            @(negedge clk_core);
        cycle = spectrum.start_cycle;
    endtask

    // Let one marker through and return its edge.
    task automatic release_one_marker(output longint cycle);
        int sent_before;
        sent_before = symbols.markers_sent;
        symbols.markers_allowed = 1;
        while (symbols.markers_sent == sent_before)
            @(negedge clk_core);
        cycle = symbols.marker_cycle;
    endtask

    // Edge at which the last correlation of the current pass sequence has surely ended,
    // given the edge of the first frame start that it captured.
    function automatic longint passes_end(input longint first_start);
        return first_start + longint'(case_frames - 1) * pass_cycles() + 256 + frame_cycles_nominal();
    endfunction

    task automatic make_toggles_odd(input bit leave_running);
        if (abort_commands % 2 == 0) begin
            void'(bus_write(REG_CONTROL, CONTROL_ABORT));
            bus_go();
        end
        if ((start_commands % 2 == 0) == !leave_running)
            probe("an even start toggle");
        if (leave_running) begin
            clear_interrupts();
            start_acquisition();
        end
        note($sformatf("command toggles: %0d starts, %0d aborts since the fabric reset", start_commands, abort_commands));
    endtask

    task automatic do_poll_idle(input int bound, output bit idle);
        logic [31:0] status;
        longint limit;
        limit = core_cycle + bound;
        idle = 0;
        forever begin
            read_register(REG_STATUS, status);
            if (!status[0]) begin
                idle = 1;
                break;
            end
            if (core_cycle > limit)
                break;
            fab_ticks(8);
        end
        model_busy = 0;
    endtask

    int poll_idle_calls = 0;
    int poll_idle_done = 0;
    int poll_idle_bound;
    bit poll_idle_idle;

    task automatic poll_idle(input int bound, output bit idle);
        poll_idle_bound = bound;
        poll_idle_calls++;
        wait (poll_idle_done == poll_idle_calls);
        idle = poll_idle_idle;
    endtask

    initial forever begin
        wait (poll_idle_done != poll_idle_calls);
        do_poll_idle(poll_idle_bound, poll_idle_idle);
        poll_idle_done = poll_idle_calls;
    end

    // ------------------------------------------------------------------
    // registers

    task automatic test_registers();
        logic [31:0] patterns [4];
        logic [11:0] unmapped [$];
        logic [31:0] value;
        logic [31:0] result_kept;
        bit ended;
        int n;

        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
        unmapped = {12'h018, 12'h01C, 12'h038, 12'h03C, 12'h04C, 12'h05C, 12'h0BC, 12'h0C0, 12'h0FC,
                    12'h11C, 12'h160, 12'h17C, 12'h180, 12'h400, 12'h7FC, 12'hA00, 12'hFF8, 12'hFFC};

        phase = "reset values";
        note("reset value of every named register");
        foreach (named_registers[i]) begin
            if (named_registers[i] == REG_STATUS || named_registers[i] == REG_IRQ_STATUS || is_core_side(named_registers[i]))
                void'(bus_read_expect(named_registers[i], 0, 32'hFFFF_FFFF));
            else
                void'(bus_read(named_registers[i]));
        end
        bus_go();
        check(irq === 1'b0, "irq raised after reset");

        phase = "register fields";
        note("all-ones, zero and alternating patterns in every RW register, each read back at once");
        foreach (read_write_registers[i]) begin
            foreach (patterns[p]) begin
                void'(bus_write(read_write_registers[i], patterns[p]));
                void'(bus_read(read_write_registers[i]));
            end
        end
        bus_go();
        foreach (read_write_registers[i])
            void'(bus_write(read_write_registers[i], reset_value(read_write_registers[i])));
        bus_go();
        check_fabric_registers(0);

        phase = "read-only registers";
        note("writes to read-only registers");
        foreach (named_registers[i]) begin
            if (is_read_only(named_registers[i])) begin
                void'(bus_write(named_registers[i], 32'hFFFF_FFFF));
                void'(bus_idle());
                if (named_registers[i] == REG_STATUS || is_core_side(named_registers[i]))
                    void'(bus_read_expect(named_registers[i], 0, 32'hFFFF_FFFF));
                else
                    void'(bus_read(named_registers[i]));
            end
        end
        bus_go();

        phase = "control";
        note("CONTROL reads 0 and ignores unused bits");
        void'(bus_write(REG_CONTROL, 32'h0));
        void'(bus_read(REG_CONTROL));
        void'(bus_write(REG_CONTROL, 32'hFFFF_FFFC));
        void'(bus_read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF));
        void'(bus_read(REG_CONTROL));
        bus_go();

        phase = "unmapped addresses";
        note($sformatf("%0d unmapped addresses, read and write", unmapped.size()));
        foreach (unmapped[i]) begin
            void'(bus_write(unmapped[i], 32'hFFFF_FFFF));
            void'(bus_idle());
            void'(bus_read(unmapped[i]));
        end
        bus_go();
        check_fabric_registers(0);

        phase = "sizes and alignment";
        note("byte, halfword and wide sizes, and unaligned addresses");
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            n = bus_add(REG_FRAMES, 1, 32'h55, 3'(size), TRANS_NONSEQ, 1);
            want_response[n] = ERROR;
            n = bus_add(REG_FRAMES, 0, 0, 3'(size), TRANS_NONSEQ, 1);
            want_response[n] = ERROR;
            want_min_wait[n] = 0;
        end
        for (int offset = 1; offset < 4; offset++) begin
            for (int size = 0; size < 3; size++) begin
                n = bus_add(REG_FRAMES + 12'(offset), 1, 32'h66, 3'(size), TRANS_NONSEQ, 1);
                want_response[n] = ERROR;
                n = bus_add(REG_TEMPLATE + 12'(offset), 0, 0, 3'(size), TRANS_NONSEQ, 1);
                want_response[n] = ERROR;
                want_min_wait[n] = 0;
                want_max_wait[n] = 5;
            end
        end
        bus_go();
        check_fabric_registers(0);

        phase = "idle and busy transfers";
        note("IDLE, BUSY and deselected transfers do nothing; SEQ acts as NONSEQ");
        void'(bus_add(REG_FRAMES, 1, 32'h11, 3'd2, TRANS_IDLE, 1));
        void'(bus_add(REG_FRAMES, 1, 32'h12, 3'd2, TRANS_BUSY, 1));
        void'(bus_add(REG_FRAMES, 1, 32'h13, 3'd2, TRANS_NONSEQ, 0));
        void'(bus_add(REG_CONTROL, 1, CONTROL_START, 3'd2, TRANS_NONSEQ, 0));
        void'(bus_add(REG_CONTROL, 1, CONTROL_START, 3'd2, TRANS_IDLE, 1));
        void'(bus_read(REG_FRAMES));
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_add(REG_STATUS, 0, 0, 3'd2, TRANS_BUSY, 1));
        void'(bus_add(REG_FRAMES, 1, 32'h14, 3'd2, TRANS_SEQ, 1));
        void'(bus_add(REG_FRAMES, 0, 0, 3'd2, TRANS_SEQ, 1));
        void'(bus_write(REG_FRAMES, 32'h1));
        bus_go();
        check_fabric_registers(0);

        phase = "template";
        note("128 template writes and reads, then write and read of one word back to back");
        for (int i = 0; i < 128; i++)
            void'(bus_write(REG_TEMPLATE + 12'(4 * i), next_random()));
        bus_go();
        for (int i = 0; i < 128; i++)
            void'(bus_read(REG_TEMPLATE + 12'(4 * i)));
        bus_go();
        for (int i = 0; i < 16; i++) begin
            int word;
            word = int'(next_random() % 64);
            void'(bus_write(REG_TEMPLATE + 12'(8 * word), next_random()));
            void'(bus_read(REG_TEMPLATE + 12'(8 * word)));
            void'(bus_write(REG_TEMPLATE + 12'(8 * word + 4), next_random()));
            void'(bus_read(REG_TEMPLATE + 12'(8 * word + 4)));
            void'(bus_read(REG_TEMPLATE + 12'(8 * word)));
        end
        bus_go();

        phase = "read after a refused write";
        note("a read directly after a write that gets ERROR");
        void'(bus_write(REG_ID, 32'h0));
        void'(bus_read(REG_FRAMES));
        bus_go();

        phase = "busy";
        note("accesses while an acquisition waits for a frame start");
        probe_setup();
        void'(bus_write(REG_TIMEOUTS, 32'hFFFF_0010));
        bus_go();
        clear_interrupts();
        start_acquisition();
        busy_pokes("the wait for a frame start");
        wait_idle(2000, 1, ended);
        void'(bus_read_expect(REG_RESULT, PROBE_RESULT, 32'hFFFF_FFFF));
        n = bus_read_any(REG_ACQ_CYCLES);
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_FAILED, 32'hFFFF_FFFF));
        bus_go();
        value = bus_data(n);
        check(value >= 1024 && value <= 1024 + 48, $sformatf("ACQ_CYCLES %0d for a 1024-cycle frame timeout", value));
        check(irq === 1'b1, "irq not raised by a failed acquisition");

        phase = "interrupts";
        note("IRQ_STATUS write-one-to-clear and the irq mask");
        void'(bus_write(REG_IRQ_STATUS, 32'h1));
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_FAILED, 32'hFFFF_FFFF));
        void'(bus_write(REG_IRQ_STATUS, 32'hFFFF_FFFD));
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_FAILED, 32'hFFFF_FFFF));
        bus_go();
        fab_tick();
        check(irq === 1'b1, "irq fell when other status bits were written");
        write_register(REG_IRQ_ENABLE, 32'h0);
        fab_tick();
        check(irq === 1'b0, "irq raised with IRQ_ENABLE = 0");
        write_register(REG_IRQ_ENABLE, 32'h2);
        fab_tick();
        check(irq === 1'b1, "irq not raised with IRQ_ENABLE.FAILED = 1");
        write_register(REG_IRQ_ENABLE, 32'hD);
        fab_tick();
        check(irq === 1'b0, "irq raised by a masked status bit");
        write_register(REG_IRQ_ENABLE, 32'hF);
        fab_tick();
        check(irq === 1'b1, "irq not raised again");
        acknowledge(IRQ_FAILED);

        phase = "timeout of zero";
        note("a frame timeout of 0 acts as 1");
        write_register(REG_TIMEOUTS, 32'hFFFF_0000);
        clear_interrupts();
        start_acquisition();
        wait_idle(1000, 0, ended);
        void'(bus_read_expect(REG_RESULT, PROBE_RESULT, 32'hFFFF_FFFF));
        n = bus_read_any(REG_ACQ_CYCLES);
        bus_go();
        value = bus_data(n);
        check(value >= 64 && value <= 64 + 48, $sformatf("ACQ_CYCLES %0d for a 64-cycle frame timeout", value));

        phase = "retries";
        note("two retries after frame timeouts");
        void'(bus_write(REG_TIMEOUTS, 32'hFFFF_0001));
        void'(bus_write(REG_RETRIES, 32'h2));
        bus_go();
        clear_interrupts();
        start_acquisition();
        wait_idle(2000, 0, ended);
        void'(bus_read_expect(REG_RESULT, 32'h0000_0332, 32'hFFFF_FFFF));
        n = bus_read_any(REG_ACQ_CYCLES);
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_FAILED, 32'hFFFF_FFFF));
        bus_go();
        value = bus_data(n);
        check(value >= 192 && value <= 192 + 3 * 48, $sformatf("ACQ_CYCLES %0d for three 64-cycle timeouts", value));
        write_register(REG_RETRIES, 32'h0);

        phase = "abort";
        note("ABORT while busy, while idle, and with START in the same write");
        write_register(REG_TIMEOUTS, 32'hFFFF_0010);
        clear_interrupts();
        start_acquisition();
        core_ticks(100);
        abort_and_measure(n);
        note($sformatf("BUSY cleared %0d cycles after the ABORT write", n));
        void'(bus_read_expect(REG_RESULT, OUTCOME_ABORTED, 32'h73));
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_ABORTED, 32'hFFFF_FFFF));
        bus_go();
        read_register(REG_RESULT, result_kept);
        acknowledge(IRQ_ABORTED);

        void'(bus_write(REG_CONTROL, CONTROL_ABORT));
        void'(bus_read_expect(REG_STATUS, 0, 32'h3));
        bus_go();
        core_ticks(64);
        void'(bus_read_expect(REG_RESULT, result_kept, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_write(REG_CONTROL, CONTROL_START | CONTROL_ABORT));
        void'(bus_read_expect(REG_STATUS, 0, 32'h3));
        bus_go();
        core_ticks(64);
        void'(bus_read_expect(REG_STATUS, 0, 32'h3));
        void'(bus_read_expect(REG_RESULT, result_kept, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF));
        bus_go();
        check(irq === 1'b0, "irq raised by ABORT while idle");

        phase = "irq set against clear";
        sweep_status_clear();
    endtask

    // Clear FAILED with writes ending at fabric edges around the one at which the hardware
    // sets it. A write of 1 in the same cycle as the set must leave the bit set. irq comes from
    // a fabric register, so the set edge is the edge at which irq is seen or the one before. A
    // read registers its data at the end of its address phase, so the first read that shows the
    // bit was sampled at least one fabric edge after the set.
    task automatic sweep_status_clear();
        longint irq_edge;
        longint read_edge;
        int last_kept;
        int first_cleared;
        bit ended;
        int n;
        logic [31:0] status;

        note("FAILED cleared at fabric edges around its set");
        write_register(REG_TIMEOUTS, 32'hFFFF_0001);
        clear_interrupts();
        n = bus_write(REG_CONTROL, CONTROL_START);
        for (int i = 0; i < 80; i++)
            void'(bus_read_any(REG_IRQ_STATUS));
        irq_edge = -1;
        fork
            bus_go();
            begin
                for (int i = 0; i < 400 && irq !== 1'b1; i++)
                    @(negedge clk_core);
                irq_edge = core_cycle;
            end
        join
        read_edge = -1;
        for (int i = 1; i <= 80; i++) begin
            if (master.result_rdata[n + i][1]) begin
                read_edge = master.result_taken[n + i];
                break;
            end
        end
        check(irq_edge > 0 && read_edge > 0, "FAILED not seen within 160 cycles of a 64-cycle timeout");
        start_done_cycle = master.result_done[n];
        irq_edge = irq_edge - start_done_cycle;
        read_edge = read_edge - start_done_cycle;
        note($sformatf("irq seen %0d cycles and FAILED first read with an address phase %0d cycles after START",
                       irq_edge, read_edge));
        model_busy = 0;
        acknowledge(IRQ_FAILED);

        last_kept = -100;
        first_cleared = 100;
        for (int offset = -3; offset <= 2; offset++) begin
            longint target;
            clear_interrupts();
            start_acquisition();
            target = start_done_cycle + irq_edge + 2 * offset;
            wait_fab_until(target - 6);
            n = bus_write(REG_IRQ_STATUS, IRQ_FAILED);
            bus_go();
            check(master.result_done[n] == target,
                  $sformatf("bench: the clearing write ended at %0d, planned %0d", master.result_done[n], target));
            wait_idle(600, 0, ended);
            read_register(REG_IRQ_STATUS, status);
            if (status[1]) begin
                last_kept = offset;
                check(first_cleared > offset, "FAILED kept by a later write after an earlier one cleared it");
            end else if (first_cleared == 100) begin
                first_cleared = offset;
            end
        end
        note($sformatf("FAILED survives writes up to %0d fabric cycles from the edge irq is seen at", last_kept));
        check(first_cleared == last_kept + 1, "clearing writes around the set give no single change-over");
        check(last_kept == 0 || (last_kept == -1 && read_edge <= irq_edge),
              "a write of 1 in the cycle of the hardware set cleared FAILED");
        clear_interrupts();
        write_register(REG_TIMEOUTS, PROBE_TIMEOUTS);
    endtask

    // ------------------------------------------------------------------
    // workload

    task automatic test_workload();
        longint acq_one;
        longint acq_three;
        int frames_one;
        int frames_three;
        int delay;
        longint growth;

        phase = "workload";
        note("workload: one frame then three frames, taps continuous");
        run_case("workload_f1", 0, 0, 0, 1);
        acq_one = last_acq_cycles;
        frames_one = case_frames;
        delay = last_marker_delay;
        run_case("workload_f3", 0, 0, 1, 1);
        acq_three = last_acq_cycles;
        frames_three = case_frames;
        if (last_marker_delay > delay)
            delay = last_marker_delay;

        $display("FIGURE frame_cycles %0d", last_frame_cycles);
        $display("FIGURE corr_lanes %0d", hwcfg_value[7:0]);
        $display("FIGURE marker_to_strobe_cycles %0d", delay);

        check(frames_three > frames_one, $sformatf("workload cases have %0d and %0d frames", frames_one, frames_three));
        if (frames_three > frames_one) begin
            check((acq_three - acq_one) % (frames_three - frames_one) == 0,
                  $sformatf("ACQ_CYCLES %0d and %0d differ by no whole number of cycles per frame", acq_one, acq_three));
            growth = (acq_three - acq_one) / (frames_three - frames_one);
            note($sformatf("ACQ_CYCLES %0d with %0d frame, %0d with %0d frames: %0d cycles per added frame",
                           acq_one, frames_one, acq_three, frames_three, growth));
            check(growth % 256 == 0, $sformatf("growth per frame %0d is not a multiple of 256", growth));
            check(growth >= longint'(last_frame_cycles) + 256 && growth <= longint'(last_frame_cycles) + 512,
                  $sformatf("growth per frame %0d is not frame_cycles %0d plus 256 to 512", growth, last_frame_cycles));
        end
        check(longint'(last_frame_cycles) * longint'(hwcfg_value[7:0]) == 262144,
              $sformatf("frame_cycles %0d times %0d lanes is not 262144", last_frame_cycles, hwcfg_value[7:0]));
        check_value("search_cycles", last_search_cycles, 32'd32768);
        check(delay >= 1 && delay <= 4, $sformatf("marker to strobe %0d cycles", delay));
    endtask

    // ------------------------------------------------------------------
    // directed cases

    task automatic test_cases();
        note("R1: a cyclic line at a known lag under strong in-band power; stray frame starts inside the capture");
        run_case_stray("r1_power");

        phase = "idle resets";
        note("R9: both resets while the arrays are idle, then R2");
        both_resets(CORE_RESET_MINIMUM, FAB_RESET_MINIMUM, 0);
        fab_ticks(4);
        check_outputs_after_reset(1, 1);
        note("R2: two profiles of one rate, the pilot matches the second");
        run_case("r2_same_rate", 0, 1, 1, 0);

        phase = "idle resets";
        note("R9: core reset while idle, then R3 with gaps and noise on both taps");
        core_reset(CORE_RESET_MINIMUM);
        core_ticks(8);
        note("R3: X and Y rotated by different quadrants");
        run_case("r3_quadrants", 24, 0, 1, 0);

        phase = "idle resets";
        note("R9: fabric reset while idle, then the shift case");
        fab_reset(FAB_RESET_MINIMUM);
        fab_ticks(4);
        check_outputs_after_reset(0, 1);
        run_case("shifts", 0, 1, 0, 0);
    endtask

    // Frame starts on later beats of the captured frame must be ignored.
    task automatic run_case_stray(input string name);
        bit ready;
        bit ended;
        longint first;

        prepare_case(name, ready);
        if (!ready)
            return;
        spectrum.starts_allowed = 0;
        symbols.markers_allowed = -1;
        start_taps(0, 0);
        handover.allowed = expected_outcome() == OUTCOME_LOCKED;
        strobes_before = handover.strobes;
        start_acquisition();
        core_ticks(40);
        spectrum.stray_frames = 1;
        spectrum.starts_allowed = -1;
        next_frame_start(first);
        note($sformatf("case %s: captured frame starts at %0d, stray starts on beats 64, 128 and 192", name, first));
        wait_until(first + 3000);
        busy_pokes("the correlation");
        wait_idle(case_cycle_bound(), 1, ended);
        handover.allowed = 0;
        check_case_results(1);
        acknowledge(IRQ_LOCKED);
    endtask

    // ------------------------------------------------------------------
    // failing cases

    task automatic test_failures();
        note("no profile passes its peak threshold");
        run_case("fail_no_candidate", 0, 1, 1, 0);

        // This build's spectrum engine begins to wait 7 cycles after the START write ends. The case
        // has a single attempt, so its results come from the frame that this capture took.
        note("candidates listed, no pilot passes; a frame start as the capture begins to wait");
        case_start_delay = 7;
        run_case("fail_weak_pilot", 0, 1, 0, 0);
        case_start_delay = 0;
    endtask

    // ------------------------------------------------------------------
    // timeouts and retries

    task automatic test_timeouts();
        bit ready;
        bit ended;
        int n;
        logic [31:0] value;
        longint first;
        logic [31:0] locked_result;
        longint marker;
        longint nominal;

        prepare_case("r1_power", ready);
        if (!ready)
            return;

        phase = "frame starts withheld";
        note("frame starts withheld, frame timeout 128 cycles");
        void'(bus_write(REG_TIMEOUTS, 32'h0400_0002));
        void'(bus_write(REG_RETRIES, 0));
        bus_go();
        spectrum.starts_allowed = 0;
        symbols.markers_allowed = -1;
        start_taps(0, 0);
        handover.allowed = 0;
        clear_interrupts();
        start_acquisition();
        wait_idle(2000, 1, ended);
        void'(bus_read_expect(REG_RESULT, 32'h0000_0132, 32'hFFFF_FFFF));
        n = bus_read_any(REG_ACQ_CYCLES);
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_FAILED, 32'hFFFF_FFFF));
        bus_go();
        value = bus_data(n);
        note($sformatf("frame starts withheld: failed with cause 3 after %0d cycles", value));
        check(value >= 128 && value <= 128 + 48, $sformatf("ACQ_CYCLES %0d for a 128-cycle frame timeout", value));
        acknowledge(IRQ_FAILED);

        phase = "markers withheld";
        note("markers withheld, marker timeout 256 cycles");
        write_register(REG_TIMEOUTS, 32'h0004_0400);
        spectrum.starts_allowed = -1;
        symbols.markers_allowed = 0;
        clear_interrupts();
        start_acquisition();
        wait_idle(case_cycle_bound(), 1, ended);
        void'(bus_read_expect(REG_RESULT, 32'h0000_0142, 32'hFFFF_FFFF));
        for (int i = 2; i < 20; i++)
            if (i != 3)
                void'(bus_read_expect(result_address(i), case_expect[i], 32'hFFFF_FFFF));
        n = bus_read_any(REG_ACQ_CYCLES);
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_FAILED, 32'hFFFF_FFFF));
        bus_go();
        value = bus_data(n);
        note($sformatf("markers withheld: failed with cause 4 after %0d cycles", value));
        check(value >= 32'(case_frames * (frame_cycles_nominal() + 256) + 256),
              $sformatf("ACQ_CYCLES %0d is shorter than the passes and the marker timeout", value));
        acknowledge(IRQ_FAILED);

        phase = "retry then lock";
        note("retry: markers withheld in the first attempt, released in the second");
        void'(bus_write(REG_TIMEOUTS, 32'h0010_0400));
        void'(bus_write(REG_RETRIES, 1));
        bus_go();
        clear_interrupts();
        symbols.markers_allowed = 0;
        handover.allowed = 1;
        strobes_before = handover.strobes;
        start_acquisition();
        wait_until(start_done_cycle + longint'(case_frames) * pass_cycles() + 8000);
        note("first attempt has timed out; markers released");
        symbols.markers_allowed = -1;
        wait_idle(case_cycle_bound(), 1, ended);
        handover.allowed = 0;
        locked_result = case_expect[0];
        case_expect[0][11:8] = 4'd2;
        check_case_results(1);
        case_expect[0] = locked_result;
        acknowledge(IRQ_LOCKED);

        // The handover wait has the marker timeout of the capture wait. Its failure keeps the
        // peak search and pilot results and issues no strobe. The pilot search may end up to
        // 1000 cycles after its 32,768 products, as the handover sweep also allows.
        phase = "handover marker withheld";
        note("pilot found, the next marker withheld, marker timeout 4096 cycles");
        void'(bus_write(REG_TIMEOUTS, 32'h0040_0400));
        void'(bus_write(REG_RETRIES, 0));
        bus_go();
        clear_interrupts();
        spectrum.starts_allowed = 0;
        symbols.markers_allowed = 0;
        handover.allowed = 0;
        start_acquisition();
        core_ticks(20);
        spectrum.starts_allowed = -1;
        next_frame_start(first);
        wait_until(passes_end(first) + 1500);
        release_one_marker(marker);
        wait_idle(case_cycle_bound(), 1, ended);
        void'(bus_read_expect(REG_RESULT, 32'h0000_0142, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_HANDOVER, case_handover(), 32'hFFFF_FFFF));
        for (int i = 2; i < 20; i++)
            void'(bus_read_expect(result_address(i), case_expect[i], 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_SEARCH_CYCLES, 32'd32768, 32'hFFFF_FFFF));
        n = bus_read_any(REG_ACQ_CYCLES);
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_FAILED, 32'hFFFF_FFFF));
        bus_go();
        value = bus_data(n);
        nominal = marker - start_done_cycle + 512 + 32768 * expected_searches() + 4096;
        note($sformatf("handover marker withheld: failed with cause 4 after %0d cycles, about %0d expected", value, nominal));
        check(value + 16 >= nominal && value <= nominal + 1000,
              $sformatf("ACQ_CYCLES %0d for a 4096-cycle handover marker timeout, about %0d expected", value, nominal));
        symbols.markers_allowed = -1;
        core_ticks(2000);
        acknowledge(IRQ_FAILED);

        phase = "frame start withheld later";
        prepare_case("workload_f3", ready);
        if (!ready)
            return;
        // FRAMES above 64 acts as 64, so the attempt must wait for a second frame like the case's own
        // three. Counting all 64 frames would take over four million cycles.
        note("FRAMES 127, only the first frame start sent, frame timeout 256 cycles");
        void'(bus_write(REG_FRAMES, 32'h7F));
        void'(bus_write(REG_TIMEOUTS, 32'h0400_0004));
        void'(bus_write(REG_RETRIES, 0));
        bus_go();
        clear_interrupts();
        // Send the first frame start about 150 cycles after START, well inside the timeout.
        spectrum.starts_allowed = 0;
        while (spectrum.beat != 100)
            @(negedge clk_core);
        spectrum.starts_allowed = 1;
        start_acquisition();
        next_frame_start(first);
        wait_idle(case_cycle_bound(), 1, ended);
        void'(bus_read_expect(REG_RESULT, 32'h0000_0132, 32'hFFFF_FFFF));
        n = bus_read_any(REG_ACQ_CYCLES);
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_FAILED, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_FRAME_CYCLES, 32'(frame_cycles_nominal()), 32'hFFFF_FFFF));
        bus_go();
        value = bus_data(n);
        begin
            longint nominal;
            nominal = first - start_done_cycle + 256 + frame_cycles_nominal() + 256;
            check(value + 48 >= nominal && value <= nominal + 48,
                  $sformatf("ACQ_CYCLES %0d for one frame and a 256-cycle timeout, about %0d expected", value, nominal));
        end
        acknowledge(IRQ_FAILED);
    endtask

    // ------------------------------------------------------------------
    // abort in every phase

    // Set each peak threshold to the case's PEAK_METRIC, so that every enabled profile passes by
    // the least margin, except the one of the given rank, which misses by one. The candidate list
    // then follows from the metrics: a profile passes when its peak >= 16 * threshold, which is
    // PEAK_METRIC >= threshold, and the list runs from the largest peak down. Returns 0 when two
    // enabled profiles share a metric, since their order then depends on the low peak bits.
    logic [31:0] trial_threshold [8];

    function automatic bit plan_thresholds(input int failing_rank, output logic [31:0] list);
        bit enabled [8];
        int order [$];
        int count;
        logic [31:0] window;

        for (int p = 0; p < 8; p++) begin
            window = 0;
            for (int i = 0; i < case_write_count; i++)
                if (case_writes[i][43:32] == REG_WINDOW + 12'(16 * p))
                    window = case_writes[i][31:0];
            enabled[p] = window[31] && window[6:0] <= window[14:8];
        end
        for (int p = 0; p < 8; p++) begin
            int place;
            if (!enabled[p])
                continue;
            place = 0;
            while (place < order.size() && case_expect[4 + order[place]] >= case_expect[4 + p]) begin
                if (case_expect[4 + order[place]] == case_expect[4 + p])
                    return 0;
                place++;
            end
            order.insert(place, p);
        end

        list = 0;
        count = 0;
        for (int rank = 0; rank < order.size(); rank++) begin
            int p;
            p = order[rank];
            if (rank == failing_rank) begin
                trial_threshold[p] = case_expect[4 + p] + 1;
            end else begin
                trial_threshold[p] = case_expect[4 + p];
                list[3 * count +: 3] = 3'(p);
                count++;
            end
        end
        for (int p = 0; p < 8; p++)
            if (!enabled[p])
                trial_threshold[p] = 0;
        list[27:24] = 4'(count);
        return 1;
    endfunction

    task automatic abort_phase(input int which, input string where);
        longint first;
        longint marker;
        int cycles;
        int searches;

        phase = {"abort in ", where};
        if (which == 4) begin
            logic [31:0] list;
            if (plan_thresholds(3, list)) begin
                for (int p = 0; p < 8; p++)
                    void'(bus_write(REG_PEAK_THRESHOLD + 12'(16 * p), trial_threshold[p]));
                bus_go();
                case_expect[2] = list;
                note($sformatf("peak thresholds at the metrics, the fourth strongest profile missing by one: CANDIDATES %08h expected",
                               list));
            end else begin
                fail("bench: the case has equal peak metrics, so no threshold trial");
            end
        end
        clear_interrupts();
        spectrum.starts_allowed = 0;
        symbols.markers_allowed = 0;
        handover.allowed = 0;
        start_acquisition();
        searches = expected_searches();
        if (which == 0) begin
            core_ticks(200);
        end else begin
            core_ticks(20);
            spectrum.starts_allowed = -1;
            next_frame_start(first);
            if (which == 1)
                wait_until(first + 100);
            else if (which == 2)
                wait_until(first + 256 + 8000);
            else if (which == 3)
                wait_until(passes_end(first) + 100);
            else begin
                wait_until(passes_end(first) + 1500);
                release_one_marker(marker);
                if (which == 4)
                    wait_until(marker + 200);
                else if (which == 5)
                    wait_until(marker + 512 + 6000);
                else
                    wait_until(marker + 512 + 32768 * searches + 1500);
            end
        end
        abort_and_measure(cycles);
        note($sformatf("abort in %s: BUSY cleared %0d cycles after the ABORT write", where, cycles));
        void'(bus_read_expect(REG_RESULT, OUTCOME_ABORTED, 32'h73));
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_ABORTED, 32'hF));
        if (which >= 4) begin
            for (int i = 2; i < 20; i++)
                if (i != 3)
                    void'(bus_read_expect(result_address(i), case_expect[i], 32'hFFFF_FFFF));
        end
        if (which == 6)
            void'(bus_read_expect(REG_PILOT_PEAK, case_expect[3], 32'hFFFF_FFFF));
        bus_go();
        acknowledge(IRQ_ABORTED);
        if (which == 4) begin
            bit ready;
            prepare_case(case_name, ready);
            phase = {"abort in ", where};
        end
        if (which == 6) begin
            symbols.markers_allowed = -1;
            core_ticks(3000);
            check(irq === 1'b0, "irq raised after the aborted acquisition");
        end
    endtask

    task automatic test_abort();
        bit ready;
        string phases [7];

        phases = '{"the wait for a frame start", "the capture", "the correlation", "the peak search",
                   "the pilot capture", "the pilot search", "the wait for the handover marker"};
        prepare_case("r1_power", ready);
        if (!ready)
            return;
        start_taps(0, 0);
        for (int which = 0; which < 7; which++) begin
            note($sformatf("abort in %s", phases[which]));
            abort_phase(which, phases[which]);
        end
    endtask

    // ------------------------------------------------------------------
    // directed review checks

    task automatic test_review();
        logic [31:0] value;
        bit ended;
        int n;
        int first_idle;
        longint start_edge;

        phase = "write then read";
        note("every RW register read back directly after its write");
        foreach (read_write_registers[i]) begin
            void'(bus_write(read_write_registers[i], next_random()));
            void'(bus_read(read_write_registers[i]));
        end
        void'(bus_write(REG_TEMPLATE + 12'h40, next_random()));
        void'(bus_read(REG_TEMPLATE + 12'h40));
        bus_go();
        probe_setup();
        foreach (read_write_registers[i])
            if (read_write_registers[i] != REG_TIMEOUTS && read_write_registers[i] != REG_RETRIES
                && read_write_registers[i] != REG_FRAMES && read_write_registers[i] != REG_IRQ_ENABLE)
                void'(bus_write(read_write_registers[i], reset_value(read_write_registers[i])));
        bus_go();
        note("STATUS directly after START, and IRQ_STATUS directly after its clear");
        probe("the register writes");
        start_acquisition();
        wait_idle(PROBE_WAIT + 400, 0, ended);
        void'(bus_write(REG_IRQ_STATUS, IRQ_FAILED));
        void'(bus_read_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF));
        bus_go();

        phase = "template while busy";
        note("template read and write while busy get ERROR");
        void'(bus_write(REG_TEMPLATE + 12'h100, 32'h1234_5678));
        bus_go();
        write_register(REG_TIMEOUTS, 32'hFFFF_0010);
        clear_interrupts();
        start_acquisition();
        void'(bus_read(REG_TEMPLATE + 12'h100));
        void'(bus_write(REG_TEMPLATE + 12'h100, 32'h0BAD_0BAD));
        void'(bus_read(REG_TEMPLATE + 12'h104));
        void'(bus_idle());
        void'(bus_read(REG_TEMPLATE + 12'h100));
        bus_go();
        wait_idle(2000, 0, ended);
        void'(bus_read(REG_TEMPLATE + 12'h100));
        bus_go();
        write_register(REG_TIMEOUTS, PROBE_TIMEOUTS);

        phase = "left-over done";
        for (int variant = 0; variant < 2; variant++) begin
            if (variant == 0)
                note("acquisition 2 started as soon as acquisition 1 times out, its result unread");
            else
                note("acquisition 2 started as soon as acquisition 1 is aborted");
            clear_interrupts();
            start_acquisition();
            if (variant == 1) begin
                core_ticks(40);
                void'(bus_write(REG_CONTROL, CONTROL_ABORT));
                bus_go();
            end
            forever begin
                n = bus_read_any(REG_STATUS);
                bus_go();
                value = bus_data(n);
                if (!value[0])
                    break;
            end
            model_busy = 0;
            n = bus_write(REG_CONTROL, CONTROL_START);
            for (int i = 0; i < 220; i++)
                void'(bus_read_any(REG_STATUS));
            bus_go();
            model_busy = 1;
            check(!bus_error(n), "START right after the end of acquisition 1 got ERROR");
            start_edge = master.result_done[n];
            first_idle = -1;
            for (int i = 1; i <= 220; i++) begin
                value = bus_data(n + i);
                if (first_idle < 0 && !value[0])
                    first_idle = i;
                if (first_idle >= 0 && value[0])
                    fail($sformatf("STATUS.BUSY set again at read %0d after clearing", i));
            end
            if (first_idle < 0) begin
                fail("acquisition 2 did not end within 220 STATUS reads");
                wait_idle(2000, 0, ended);
            end else begin
                value = 32'(master.result_taken[n + first_idle] - start_edge);
                note($sformatf("acquisition 2 held BUSY for %0d cycles (frame timeout %0d)", value, PROBE_WAIT));
                check(value >= PROBE_WAIT, $sformatf("BUSY of acquisition 2 cleared after %0d cycles, before its %0d-cycle timeout",
                                                     value, PROBE_WAIT));
            end
            model_busy = 0;
            void'(bus_read_expect(REG_RESULT, PROBE_RESULT, 32'hFFFF_FFFF));
            void'(bus_read_expect(REG_IRQ_STATUS, variant == 0 ? IRQ_FAILED : IRQ_FAILED | IRQ_ABORTED, 32'hF));
            bus_go();
        end

        phase = "core reset during an acquisition";
        note("core reset alone while busy: BUSY clears, IRQ_STATUS.CORE_RESET is set, the block works after");
        write_register(REG_TIMEOUTS, 32'hFFFF_0010);
        clear_interrupts();
        start_acquisition();
        core_ticks(100);
        core_reset(CORE_RESET_MINIMUM);
        core_ticks(12);
        model_busy = 0;
        void'(bus_read_expect(REG_STATUS, 0, 32'h3));
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_CORE_RESET, 32'hF));
        void'(bus_read_expect(REG_RESULT, 0, 32'hFFFF_FFFF));
        bus_go();
        fab_tick();
        check(irq === 1'b1, "irq not raised for the core reset");
        core_ticks(1200);
        void'(bus_read_expect(REG_RESULT, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_STATUS, 0, 32'h3));
        bus_go();
        acknowledge(IRQ_CORE_RESET);
        write_register(REG_TIMEOUTS, PROBE_TIMEOUTS);
        probe("a core reset during an acquisition");
    endtask

    // ------------------------------------------------------------------
    // handover sequence bit

    // Compare HANDOVER and the port word after an acquisition with the word before it.
    task automatic check_sequence(input string what, input logic [31:0] word_before, input bit inverted);
        logic [31:0] value;

        read_register(REG_HANDOVER, value);
        note($sformatf("sequence bit after %s: HANDOVER %08h, eq_handover_word %08h, before %08h",
                       what, value, eq_handover_word, word_before));
        check_value({"HANDOVER against eq_handover_word after ", what}, value, eq_handover_word);
        check_value({"sequence bit after ", what}, 32'(eq_handover_word[31]), 32'(handover.sequence_bit));
        if (inverted)
            check(eq_handover_word[31] !== word_before[31], {"sequence bit not inverted by ", what});
        else
            check_value({"eq_handover_word after ", what}, eq_handover_word, word_before);
    endtask

    // Lock, fail, abort and lock twice more, then reset the core with bit 31 at 1.
    task automatic test_sequence_bit();
        logic [31:0] word;
        logic [31:0] value;
        int cycles;

        phase = "sequence bit after reset";
        read_register(REG_HANDOVER, value);
        check_value("HANDOVER after reset", value, 0);
        check_value("eq_handover_word after reset", eq_handover_word, 0);

        note("sequence bit: first lock after the reset");
        word = eq_handover_word;
        run_case("r1_power", 0, 0, 1, 0);
        check_sequence("the first lock", word, 1);

        phase = "sequence bit on a failure";
        note("sequence bit: an acquisition that fails by its frame timeout");
        word = eq_handover_word;
        probe_setup();
        probe("the first lock");
        check_sequence("a failed acquisition", word, 0);

        phase = "sequence bit on an abort";
        note("sequence bit: an acquisition aborted while it waits for a frame start");
        clear_interrupts();
        start_acquisition();
        core_ticks(40);
        abort_and_measure(cycles);
        void'(bus_read_expect(REG_RESULT, OUTCOME_ABORTED, 32'h3));
        bus_go();
        clear_interrupts();
        check_sequence("an aborted acquisition", word, 0);

        for (int lock = 2; lock <= 3; lock++) begin
            note($sformatf("sequence bit: lock %0d", lock));
            word = eq_handover_word;
            run_case("r1_power", 0, 0, 1, 0);
            check_sequence($sformatf("lock %0d", lock), word, 1);
        end

        phase = "sequence bit at a core reset";
        note("sequence bit: core reset while idle with bit 31 at 1");
        check(eq_handover_word[31] === 1'b1, "bit 31 is not 1 before the core reset");
        core_reset(CORE_RESET_MINIMUM);
        core_ticks(12);
        check_value("eq_handover_word after the core reset", eq_handover_word, 0);
        read_register(REG_HANDOVER, value);
        check_value("HANDOVER after the core reset", value, 0);
        clear_interrupts();
    endtask

    // ------------------------------------------------------------------
    // abort against the handover strobe

    // An ABORT that ends 18 cycles before the marker edge must win, since the sequencer is idle
    // 16 cycles after it. One that ends 6 cycles after the marker must lose, since the strobe
    // comes at most 4 cycles after the marker. Between the two, bisect for the commit point.
    task automatic test_handover();
        bit ready;
        int early;
        int late;
        int outcome;

        test_sequence_bit();

        prepare_case("r1_power", ready);
        if (!ready)
            return;
        start_taps(0, 0);

        // measure the wait states of an ABORT while busy, to plan the sweep with them
        spectrum.starts_allowed = 0;
        start_acquisition();
        core_ticks(40);
        begin
            int n;
            n = bus_write(REG_CONTROL, CONTROL_ABORT);
            bus_go();
            abort_waits = master.result_waits[n];
            model_busy = 0;
            core_ticks(40);
            clear_interrupts();
        end
        note($sformatf("ABORT while busy takes %0d wait state(s)", abort_waits));

        early = -18;
        late = 6;
        handover_point(early, outcome);
        check(outcome == OUTCOME_ABORTED, "ABORT 18 cycles before the handover marker did not abort");
        handover_point(late, outcome);
        check(outcome == OUTCOME_LOCKED, "ABORT 6 cycles after the handover marker suppressed the strobe");
        for (int step = 0; step < 4; step++) begin
            int middle;
            middle = early + (late - early) / 2;
            handover_point(middle, outcome);
            if (outcome == OUTCOME_ABORTED)
                early = middle;
            else
                late = middle;
        end
        phase = "abort against the strobe";
        note($sformatf("the strobe decision lies between ABORT writes ending %0d and %0d cycles from the marker edge",
                       early, late));
    endtask

    int abort_waits;

    // One acquisition with the ABORT write ending `offset` cycles after the edge that takes
    // the handover marker.
    task automatic handover_point(input int offset, output int outcome);
        longint first;
        longint marker;
        longint search_end;
        longint handover_marker;
        longint abort_edge;
        int searches;
        int strobes;
        int n;
        bit ended;
        logic [31:0] result;
        logic [31:0] word;
        logic [31:0] word_before;
        logic [31:0] status;

        phase = $sformatf("abort %0d cycles from the marker", offset);
        word_before = eq_handover_word;
        clear_interrupts();
        spectrum.starts_allowed = -1;
        symbols.markers_allowed = 0;
        handover.allowed = 1;
        strobes_before = handover.strobes;
        start_acquisition();
        wait_until(start_done_cycle + longint'(case_frames) * pass_cycles() + 2500);
        release_one_marker(marker);
        searches = expected_searches();
        search_end = marker + 512 + 32768 * searches + 1000;
        handover_marker = marker + 512 * ((search_end - marker + 511) / 512);

        // The ABORT write ends on a fabric edge. A one-cycle gap in the symbol tap moves the
        // marker to the other core phase when the offset needs it.
        wait_until(marker + 20000);
        if ((handover_marker + offset - start_done_cycle) % 2 != 0) begin
            symbols.gap_once = 1;
            handover_marker++;
        end
        note($sformatf("START at %0d, pilot capture marker at %0d, handover marker planned at %0d",
                       start_done_cycle, marker, handover_marker));
        wait_until(handover_marker - 256);
        symbols.markers_allowed = 1;
        abort_edge = handover_marker + offset;
        wait_fab_until(abort_edge - 6 - 2 * abort_waits);
        n = bus_write(REG_CONTROL, CONTROL_ABORT);
        bus_go();
        check(master.result_done[n] == abort_edge,
              $sformatf("bench: ABORT ended at %0d, planned %0d", master.result_done[n], abort_edge));
        poll_idle(2000, ended);
        wait_until(handover_marker + 16);
        check(symbols.marker_cycle == handover_marker,
              $sformatf("bench: handover marker at %0d, planned %0d", symbols.marker_cycle, handover_marker));
        check(ended, "acquisition still busy after the ABORT");
        handover.allowed = 0;
        void'(bus_read_any(REG_RESULT));
        void'(bus_read_any(REG_HANDOVER));
        void'(bus_read_any(REG_IRQ_STATUS));
        bus_go();
        result = bus_data(0);
        word = bus_data(1);
        status = bus_data(2);
        strobes = handover.strobes - strobes_before;
        outcome = int'(result[1:0]);
        note($sformatf("ABORT ends %0d cycles after the marker edge: %0d strobes, RESULT %08h, HANDOVER %08h, IRQ_STATUS %0h",
                       offset, strobes, result, word, status));
        if (strobes == 1) begin
            check_value("RESULT after the strobe", result, case_expect[0]);
            check_value("HANDOVER after the strobe", word, handover.strobe_word);
            check_value("handover word", handover.strobe_word, case_handover());
            check(word[31] !== word_before[31], $sformatf("sequence bit %b not inverted by the strobe", word[31]));
            check_value("IRQ_STATUS after the strobe", status, IRQ_LOCKED);
        end else begin
            check(strobes == 0, $sformatf("%0d strobes", strobes));
            check_value("HANDOVER without a strobe", word, word_before);
            check_value("RESULT.OUTCOME without a strobe", result & 32'h73, OUTCOME_ABORTED);
            check_value("IRQ_STATUS without a strobe", status, IRQ_ABORTED);
        end
        clear_interrupts();
    endtask

    // ------------------------------------------------------------------
    // reset sweeps around a command

    function automatic string reset_name(input int kind);
        if (kind == 0)
            return "core";
        if (kind == 1)
            return "fabric";
        return "both";
    endfunction

    // A reset of the given kind (0 core, 1 fabric, 2 both, at their minimum lengths) whose first
    // sampled edge lies `offset` core cycles from the end of a START or ABORT write.
    task automatic do_reset_around_command(input int kind, input bit abort, input int offset);
        longint call_edge;
        longint end_edge;
        longint reset_edge;
        longint release_edge;
        logic [31:0] result_before;
        logic [31:0] result_after;
        logic [31:0] status;
        logic [31:0] irq_status;
        longint taken;
        longint done;
        bit okay;
        bit idle;
        int n;

        phase = $sformatf("%s reset %0d cycles from %s", reset_name(kind), offset, abort ? "ABORT" : "START");
        irq_status = 0;
        result_after = 0;
        read_register(REG_RESULT, result_before);
        clear_interrupts();
        if (abort) begin
            start_acquisition();
            core_ticks(20);
        end

        fab_tick();
        call_edge = core_cycle + 8;
        end_edge = call_edge + 6;
        reset_edge = end_edge + offset;
        release_edge = reset_edge + 8;
        fork
            begin
                wait_until(reset_edge - 1);
                if (kind != 1)
                    rst_core_n = 0;
                if (kind != 0)
                    rst_fab_n = 0;
                core_ticks(8);
                rst_core_n = 1;
                rst_fab_n = 1;
            end
            begin
                wait_fab_until(call_edge);
                n = bus_write_expect(REG_CONTROL, abort ? CONTROL_ABORT : CONTROL_START, EITHER);
                want_max_wait[n] = 12;
                bus_go();
            end
        join
        okay = !bus_error(n);
        taken = master.result_taken[n];
        done = master.result_done[n];
        if (kind == 0 && taken != end_edge - 2)
            fail($sformatf("bench: command taken at %0d, planned %0d", taken, end_edge - 2));
        if (kind != 0)
            model_fab_reset();
        if (okay && (kind == 0 || taken >= reset_edge + 4)) begin
            if (abort)
                abort_commands++;
            else
                start_commands++;
        end
        core_ticks(24);

        if (kind == 0) begin
            if (!abort) begin
                if (taken < reset_edge)
                    check(okay, "START sampled before the core reset got ERROR");
                if (taken >= reset_edge + 6 && taken <= release_edge)
                    check(!okay, "START sampled during the core reset was accepted");
            end else begin
                check(okay, "ABORT got ERROR");
            end
            poll_idle(PROBE_WAIT + 400, idle);
            check(idle, "BUSY stuck after the core reset");
            core_ticks(PROBE_WAIT + 100);
            read_register(REG_IRQ_STATUS, irq_status);
            read_register(REG_RESULT, result_after);
            if (abort) begin
                check(irq_status == IRQ_ABORTED || irq_status == IRQ_CORE_RESET || irq_status == (IRQ_ABORTED | IRQ_CORE_RESET),
                      $sformatf("IRQ_STATUS %0h after ABORT and core reset", irq_status));
                check_value("RESULT after the core reset", result_after, 0);
            end else if (!okay) begin
                check_value("IRQ_STATUS after a refused START", irq_status, 0);
                check_value("RESULT after a refused START", result_after, 0);
            end else begin
                check((irq_status == IRQ_CORE_RESET && result_after == 0) || (irq_status == IRQ_FAILED && result_after == PROBE_RESULT),
                      $sformatf("IRQ_STATUS %0h and RESULT %08h after START and core reset", irq_status, result_after));
            end
        end else begin
            // A command sampled while the fabric is in reset stalls and then acts. One that ended
            // before the reset reached the units acted before it. One whose data phase spans the
            // reset edge is not specified either way.
            check(okay, "a command around a fabric reset got ERROR");
            read_register(REG_STATUS, status);
            if (!abort && okay && taken >= reset_edge + 4)
                check(status[0], "START stalled by the fabric reset did not set BUSY");
            if (abort || done <= reset_edge + 2)
                check(!status[0], "BUSY set after the fabric reset");
            if (status[0]) begin
                model_busy = 1;
                abort_and_measure(n);
                read_register(REG_RESULT, result_after);
                check_value("RESULT.OUTCOME after aborting the START that followed the reset", result_after & 32'h3, OUTCOME_ABORTED);
            end else begin
                read_register(REG_IRQ_STATUS, irq_status);
                read_register(REG_RESULT, result_after);
                check_value("IRQ_STATUS after the fabric reset", irq_status, 0);
                if (kind == 2)
                    check_value("RESULT after both resets", result_after, 0);
                else if (abort)
                    check_value("RESULT.OUTCOME after a fabric reset of a running acquisition", result_after & 32'h3, OUTCOME_ABORTED);
                else
                    check(result_after == result_before || result_after[1:0] == OUTCOME_ABORTED,
                          $sformatf("RESULT %08h after a fabric reset around START (before %08h)", result_after, result_before));
                core_ticks(PROBE_WAIT + 100);
                void'(bus_read_expect(REG_RESULT, result_after, 32'hFFFF_FFFF));
                void'(bus_read_expect(REG_STATUS, 0, 32'h3));
                bus_go();
            end
            probe_setup();
        end
        note($sformatf("%s: command %s, then IRQ_STATUS %0h, RESULT %08h", phase, response_name(int'(!okay)),
                       irq_status, result_after));
        clear_interrupts();
        probe("the reset");
    endtask

    int reset_around_command_calls = 0;
    int reset_around_command_done = 0;
    int reset_around_command_kind;
    bit reset_around_command_abort;
    int reset_around_command_offset;

    task automatic reset_around_command(input int kind, input bit abort, input int offset);
        reset_around_command_kind = kind;
        reset_around_command_abort = abort;
        reset_around_command_offset = offset;
        reset_around_command_calls++;
        wait (reset_around_command_done == reset_around_command_calls);
    endtask

    initial forever begin
        wait (reset_around_command_done != reset_around_command_calls);
        do_reset_around_command(reset_around_command_kind, reset_around_command_abort, reset_around_command_offset);
        reset_around_command_done = reset_around_command_calls;
    end

    task automatic reset_sweep(input int kind, input int first, input int last, input int step);
        note($sformatf("%s reset swept from %0d to %0d cycles around START and ABORT", reset_name(kind), first, last));
        for (int abort = 0; abort < 2; abort++)
            for (int offset = first; offset <= last; offset += step)
                reset_around_command(kind, abort == 1, offset);
    endtask

    // ------------------------------------------------------------------
    // first access after a reset

    // Core reset of minimum length; the queue starts `advance` fabric cycles before the first
    // fabric cycle that follows the release, with the release at either core phase.
    task automatic core_reset_first_access(input int variant, input int core_phase, input int advance);
        longint release_edge;
        bit cleared;
        bit core_error_after_clear;
        int n;
        logic [31:0] value;
        bit idle;

        phase = $sformatf("first access after core reset, variant %0d, phase %0d, advance %0d", variant, core_phase, advance);
        clear_interrupts();
        fab_tick();
        release_edge = core_cycle + 1 + core_phase + CORE_RESET_MINIMUM;
        fork
            begin
                core_ticks(core_phase);
                rst_core_n = 0;
                core_ticks(CORE_RESET_MINIMUM);
                rst_core_n = 1;
            end
            begin
                wait_fab_until(release_edge - 2 - 2 * advance);
                model_core_reset = 0;
                case (variant)
                    0: begin
                        for (int i = 0; i < 3; i++) begin
                            n = bus_read_expect(REG_RESULT, 0, 32'hFFFF_FFFF);
                            want_response[n] = EITHER;
                            void'(bus_read_any(REG_STATUS));
                        end
                        n = bus_read_expect(REG_HANDOVER, 0, 32'hFFFF_FFFF);
                        want_response[n] = EITHER;
                    end
                    1: begin
                        void'(bus_write(REG_IRQ_ENABLE, 32'h5));
                        void'(bus_read(REG_IRQ_ENABLE));
                        void'(bus_read(REG_ID));
                        void'(bus_write(REG_IRQ_ENABLE, 32'hF));
                        void'(bus_read(REG_FRAMES));
                    end
                    2: begin
                        n = bus_write_expect(REG_CONTROL, CONTROL_START, EITHER);
                        for (int i = 0; i < 4; i++)
                            void'(bus_read_any(REG_STATUS));
                    end
                    3: begin
                        n = bus_read(REG_TEMPLATE + 12'h20);
                        want_response[n] = EITHER;
                        want_max_wait[n] = 5;
                        void'(bus_read_any(REG_STATUS));
                        n = bus_read(REG_TEMPLATE + 12'h20);
                        want_response[n] = EITHER;
                    end
                    default: begin
                        void'(bus_write(REG_RESULT, 32'h1));
                        void'(bus_idle());
                        void'(bus_read(REG_HWCFG));
                        void'(bus_write(REG_HANDOVER, 32'h1));
                    end
                endcase
                bus_go();
            end
        join

        // core-side answers may be ERROR only until STATUS first shows the core out of reset
        cleared = 0;
        core_error_after_clear = 0;
        for (int i = 0; i < queued; i++) begin
            logic [11:0] address;
            address = master.queue_addr[i];
            if (address == REG_STATUS && !master.result_error[i] && !master.result_rdata[i][1])
                cleared = 1;
            if (((!master.queue_write[i] && (is_core_side(address) || is_template(address)))
                 || (master.queue_write[i] && address == REG_CONTROL)) && master.result_error[i]) begin
                if (cleared)
                    core_error_after_clear = 1;
                check(master.result_taken[i] < release_edge + 8,
                      $sformatf("%s: ERROR %0d cycles after the core reset released", describe(i),
                                master.result_taken[i] - release_edge));
            end
        end
        check(!core_error_after_clear, "a core-side access got ERROR after STATUS showed the core out of reset");

        core_ticks(16);
        if (variant == 2) begin
            n = 0;
            if (!master.result_error[n]) begin
                check(master.result_rdata[1][0] === 1'b1, "STATUS.BUSY not 1 right after an accepted START");
                model_busy = 1;
                start_commands++;
                note("START in the first cycle was accepted; it must time out");
                wait_idle(PROBE_WAIT + 400, 0, idle);
                void'(bus_read_expect(REG_RESULT, PROBE_RESULT, 32'hFFFF_FFFF));
                bus_go();
            end else begin
                core_ticks(PROBE_WAIT + 100);
                void'(bus_read_expect(REG_RESULT, 0, 32'hFFFF_FFFF));
                void'(bus_read_expect(REG_STATUS, 0, 32'h3));
                bus_go();
            end
        end
        void'(bus_read_expect(REG_STATUS, 0, 32'h3));
        bus_go();
        clear_interrupts();
    endtask

    // Fabric reset of minimum length; the queue's first address phase is driven `advance` fabric
    // cycles before the first fabric cycle after the release.
    task automatic fab_reset_first_access(input int variant, input int advance);
        longint reset_edge;
        longint release_edge;
        logic [31:0] result_before;
        int low_cycles;
        int n;

        phase = $sformatf("first access after fabric reset, variant %0d, advance %0d", variant, advance);
        read_register(REG_RESULT, result_before);
        fab_tick();
        reset_edge = core_cycle + 2;
        release_edge = reset_edge + 2 * FAB_RESET_MINIMUM;
        model_fab_reset();
        fork
            begin
                rst_fab_n = 0;
                fab_ticks(FAB_RESET_MINIMUM);
                rst_fab_n = 1;
            end
            begin
                // hreadyout low from the fourth fabric edge of the reset until the release
                low_cycles = 0;
                wait_fab_until(reset_edge + 6);
                while (core_cycle <= release_edge) begin
                    if (ahb_hreadyout !== 1'b0)
                        fail($sformatf("ahb_hreadyout is 1 at fabric edge %0d of the reset", core_cycle - reset_edge));
                    fab_tick();
                end
            end
            begin
                wait_fab_until(release_edge - 2 - 2 * advance);
                case (variant)
                    0: begin
                        void'(bus_write(REG_IRQ_ENABLE, 32'h9));
                        void'(bus_read(REG_IRQ_ENABLE));
                        void'(bus_read(REG_ID));
                        void'(bus_read(REG_FRAMES));
                        void'(bus_read(REG_TIMEOUTS));
                    end
                    1: begin
                        void'(bus_read(REG_FRAMES));
                        void'(bus_read_expect(REG_RESULT, result_before, 32'hFFFF_FFFF));
                        void'(bus_write(REG_RESULT, 32'h1));
                        void'(bus_idle());
                        n = bus_read_any(REG_TEMPLATE + 12'h30);
                    end
                    default: begin
                        void'(bus_write(REG_CONTROL, CONTROL_START));
                        void'(bus_read_expect(REG_STATUS, 32'h1, 32'h3));
                    end
                endcase
                want_max_wait[0] = 2 * FAB_RESET_MINIMUM + 8;
                want_min_wait[0] = 0;
                bus_go();
            end
        join
        if (variant == 2) begin
            model_busy = 1;
            abort_and_measure(n);
            void'(bus_read_expect(REG_RESULT, OUTCOME_ABORTED, 32'h3));
            bus_go();
        end
        probe_setup();
        clear_interrupts();
    endtask

    // ------------------------------------------------------------------
    // transfers taken in the last cycles of a fabric reset

    // One transfer with the bus ready from another slave, taken `offset` fabric edges after the
    // edge at which the reset port takes the release. The units leave reset one edge later, so
    // offset 1 is the last edge of the reset and smaller offsets are earlier edges.
    task automatic fab_reset_other_slave(input int variant);
        int offset;
        logic [11:0] address;
        bit write;
        logic [31:0] data;
        logic [2:0] size;
        int response;
        logic [31:0] enable_after;
        logic [31:0] read_after;
        bit error;
        logic [31:0] rdata;
        int waits;
        string fault;
        string what;

        // pick the transfer and its expected answer
        offset = 1;
        address = REG_IRQ_ENABLE;
        write = 1;
        data = 32'h9;
        size = 3'd2;
        response = OKAY;
        enable_after = 32'h0;
        read_after = 32'h0;
        case (variant)
            0: begin
                offset = -1;
                data = 32'h5;
            end
            1: begin
                offset = 0;
                address = REG_ID;
                write = 0;
            end
            2: begin
                enable_after = 32'h9;
            end
            3: begin
                data = 32'h6;
                size = 3'd0;
                response = ERROR;
            end
            4: begin
                address = REG_ID;
                write = 0;
                read_after = ID_VALUE;
            end
            5: begin
                address = REG_ID;
                write = 0;
                size = 3'd1;
                response = ERROR;
            end
            6: begin
                address = REG_IRQ_ENABLE + 12'h2;
                data = 32'h3;
                response = ERROR;
            end
            7: begin
                address = REG_ID;
                response = ERROR;
            end
            default: begin
                address = REG_TIMEOUTS;
                write = 0;
                read_after = reset_value(REG_TIMEOUTS);
            end
        endcase
        what = $sformatf("read %03h of size %0d", address, size);
        if (write)
            what = $sformatf("write %03h of size %0d", address, size);
        if (offset == 1)
            what = {what, " taken at the last edge of the fabric reset"};
        else
            what = {what, " taken at an earlier edge of the fabric reset"};
        phase = $sformatf("transfer at the end of a fabric reset, variant %0d", variant);
        note(what);

        // reset of minimum length with the transfer on its way
        fab_tick();
        fork
            begin
                rst_fab_n = 0;
                fab_ticks(FAB_RESET_MINIMUM);
                rst_fab_n = 1;
            end
            begin
                fab_ticks(FAB_RESET_MINIMUM + offset);
                master.other_slave_transfer(address, write, data, size, error, rdata, waits, fault);
            end
        join
        model_fab_reset();

        // check the answer and its effect
        checks++;
        if (fault != "")
            fail($sformatf("%s: protocol fault, %s", what, fault));
        check(int'(error) == response, $sformatf("%s: %s response, expected %s", what, response_name(int'(error)),
                                                 response_name(response)));
        check(waits <= 2 * FAB_RESET_MINIMUM + 4, $sformatf("%s: %0d wait states", what, waits));
        if (offset == 1)
            check(waits >= 1, $sformatf("%s: no wait state while the logic leaves reset", what));
        if (!write && !error)
            check_value($sformatf("%s: read data", what), rdata, read_after);
        if (write && response == OKAY && enable_after != 0)
            model_write(address, data);
        void'(bus_read_expect(REG_IRQ_ENABLE, enable_after, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_STATUS, 32'h0, 32'h3));
        bus_go();
    endtask

    // ------------------------------------------------------------------
    // first transfer after both resets, core released later

    // Both resets start together. The fabric reset ends after its minimum length and the core
    // reset `gap` fabric cycles later, each released just before the fabric edge that samples
    // it. One transfer is taken at the first fabric edge after the fabric logic leaves reset,
    // with the bus ready from another slave. For a gap of 1 or more the fabric still sees the
    // core in reset there, so START, a core-side read and a template read must get ERROR. With
    // no gap the core logic has just left reset and the transfer is performed.
    task automatic first_transfer_after_both_resets(input int variant, input int gap);
        localparam logic [11:0] TEMPLATE_ADDRESS = REG_TEMPLATE + 12'h30;
        localparam logic [31:0] TEMPLATE_WORD = 32'h5A3C_96E1;
        logic [11:0] address;
        bit write;
        logic [31:0] data;
        bit refused;
        int strobes_at_start;
        bit error;
        logic [31:0] rdata;
        int waits;
        string fault;
        string what;
        logic [31:0] status;
        int abort_cycles;

        // pick the transfer
        address = REG_CONTROL;
        write = 1;
        data = CONTROL_START;
        what = "START";
        if (variant == 1) begin
            address = REG_RESULT;
            write = 0;
            what = "RESULT read";
        end else if (variant == 2) begin
            address = TEMPLATE_ADDRESS;
            write = 0;
            what = "template read";
        end
        refused = gap > 0;
        phase = $sformatf("%s after both resets, core released %0d fabric cycle(s) later", what, gap);
        note(phase);

        // give the template word a known value
        if (variant == 2)
            write_register(TEMPLATE_ADDRESS, TEMPLATE_WORD);
        clear_interrupts();
        strobes_at_start = handover.strobes;

        // apply both resets with the transfer on its way
        fab_tick();
        rst_fab_n = 0;
        rst_core_n = 0;
        fork
            begin
                fab_ticks(FAB_RESET_MINIMUM);
                core_ticks(1);
                rst_fab_n = 1;
                if (gap > 0) begin
                    fab_ticks(gap);
                    core_ticks(1);
                end
                rst_core_n = 1;
            end
            begin
                fab_ticks(FAB_RESET_MINIMUM + 2);
                master.other_slave_transfer(address, write, data, 3'd2, error, rdata, waits, fault);
            end
        join
        model_fab_reset();

        // check the answer
        checks++;
        if (fault != "")
            fail($sformatf("%s: protocol fault, %s", what, fault));
        check(error == refused, $sformatf("%s: %s response, expected %s", what, response_name(int'(error)),
                                          response_name(int'(refused))));
        if (variant == 0)
            check(waits <= int'(refused), $sformatf("%s: %0d wait states", what, waits));
        else if (variant == 1)
            check(waits == 0, $sformatf("%s: %0d wait states", what, waits));
        else
            check(waits >= int'(!refused) && waits <= 4, $sformatf("%s: %0d wait states", what, waits));
        if (variant == 1 && !error)
            check_value($sformatf("%s: read data", what), rdata, 32'h0);
        if (variant == 2 && !error)
            check_value($sformatf("%s: read data", what), rdata, TEMPLATE_WORD);
        if (variant == 0 && !error)
            start_commands++;

        // stop an accepted START
        fab_ticks(gap + 4);
        read_register(REG_STATUS, status);
        check_value($sformatf("%s: STATUS once the core is out of reset", what), status, 32'(variant == 0 && !refused));
        if (status[0]) begin
            model_busy = 1;
            abort_and_measure(abort_cycles);
            void'(bus_read_expect(REG_RESULT, OUTCOME_ABORTED, 32'h3));
            void'(bus_read_expect(REG_IRQ_STATUS, IRQ_ABORTED, 32'hFFFF_FFFF));
            bus_go();
            clear_interrupts();
        end

        // look for an acquisition that started without BUSY
        void'(bus_read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF));
        bus_go();
        probe_setup();
        core_ticks(PROBE_WAIT + 200);
        if (status[0])
            void'(bus_read_expect(REG_RESULT, OUTCOME_ABORTED, 32'h3));
        else
            void'(bus_read_expect(REG_RESULT, 32'h0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF));
        bus_go();
        check(irq === 1'b0, $sformatf("%s: irq raised after both resets", what));
        check(handover.strobes == strobes_at_start, $sformatf("%s: handover strobe after both resets", what));
        probe(phase);
    endtask

    // A fabric reset well past its minimum length. The acquisition ends as soon as the core sees
    // the reset level, so ACQ_CYCLES stops within the abort bound of the edge that takes the reset.
    task automatic fab_reset_long_while_busy();
        localparam int RESET_CYCLES = 32;
        longint reset_taken;
        longint elapsed;
        logic [31:0] value;
        int n;

        phase = "long fabric reset while busy";
        note($sformatf("fabric reset of %0d cycles while an acquisition waits for a frame start", RESET_CYCLES));
        clear_interrupts();
        start_acquisition();
        core_ticks(30);
        fab_tick();
        rst_fab_n = 0;
        fab_tick();
        reset_taken = core_cycle;
        fab_ticks(RESET_CYCLES - 1);
        rst_fab_n = 1;
        model_fab_reset();
        fab_ticks(3);
        void'(bus_read_expect(REG_RESULT, OUTCOME_ABORTED, 32'h3));
        n = bus_read_any(REG_ACQ_CYCLES);
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF));
        bus_go();
        value = bus_data(n);
        elapsed = reset_taken - start_done_cycle;
        note($sformatf("ACQ_CYCLES %0d with the reset taken %0d cycles after the START write", value, elapsed));
        check(longint'(value) + 8 >= elapsed && longint'(value) <= elapsed + ABORT_BOUND_CYCLES,
              $sformatf("ACQ_CYCLES %0d for a fabric reset taken %0d cycles after START", value, elapsed));
        check(irq === 1'b0, "irq raised by the long fabric reset");
        probe_setup();
        probe("a long fabric reset while busy");
    endtask

    // ------------------------------------------------------------------
    // resets during bus traffic

    // Core reset while fabric and core-side accesses run back to back. Fabric accesses must not
    // notice; core-side ones get ERROR only in one unbroken stretch around the reset.
    task automatic core_reset_in_traffic();
        logic [31:0] result_before;
        longint reset_edge;
        longint release_edge;
        int first_error;
        int last_error;

        phase = "core reset during bus traffic";
        note("core reset in the middle of back-to-back transfers");
        read_register(REG_RESULT, result_before);
        for (int i = 0; i < 12; i++) begin
            int n;
            void'(bus_write(REG_IRQ_ENABLE, next_random()));
            void'(bus_read(REG_IRQ_ENABLE));
            n = bus_read_expect(REG_RESULT, result_before, 32'hFFFF_FFFF);
            want_response[n] = EITHER;
            want_has_other[n] = 1;
            want_other[n] = 0;
            n = bus_read(REG_TEMPLATE + 12'(8 * i));
            want_response[n] = EITHER;
            void'(bus_write(REG_TEMPLATE + 12'(8 * i + 4), next_random()));
            void'(bus_read(REG_ID));
            void'(bus_read(REG_FRAMES));
        end
        fab_tick();
        reset_edge = core_cycle + 41;
        release_edge = reset_edge + 16;
        fork
            begin
                core_ticks(40);
                rst_core_n = 0;
                core_ticks(16);
                rst_core_n = 1;
            end
            bus_go();
        join

        first_error = -1;
        last_error = -1;
        for (int i = 0; i < queued; i++) begin
            logic [11:0] address;
            address = master.queue_addr[i];
            if (is_core_side(address) || is_template(address)) begin
                if (master.result_error[i]) begin
                    if (first_error < 0)
                        first_error = i;
                    last_error = i;
                    check(master.result_taken[i] >= reset_edge && master.result_taken[i] < release_edge + 8,
                          $sformatf("%s: ERROR outside the core reset", describe(i)));
                end else if (master.result_taken[i] >= reset_edge + 6 && master.result_taken[i] <= release_edge) begin
                    fail($sformatf("%s: OKAY while the core is in reset", describe(i)));
                end
                if (address == REG_RESULT && !master.result_error[i] && first_error >= 0)
                    check_value("RESULT read after the core reset", master.result_rdata[i], 0);
            end
        end
        for (int i = first_error; i >= 0 && i <= last_error; i++)
            if ((is_core_side(master.queue_addr[i]) || is_template(master.queue_addr[i])) && !master.result_error[i])
                fail($sformatf("%s: OKAY between two ERROR answers of the core reset", describe(i)));
        check(first_error >= 0, "no core-side access was refused during the core reset");
        core_ticks(20);
        check_fabric_registers(1);
        check_core_registers_clear();
        clear_interrupts();
    endtask

    // Fabric reset while reads run back to back. Reads may stall but must complete, and
    // every fabric register reads either its old value or its reset value, switching once.
    task automatic fab_reset_in_traffic();
        logic [31:0] frames_before;
        logic [31:0] enable_before;
        longint reset_edge;
        longint release_edge;
        bit switched;
        int n;

        phase = "fabric reset during bus traffic";
        note("fabric reset in the middle of back-to-back reads");
        write_register(REG_FRAMES, 32'h5);
        write_register(REG_IRQ_ENABLE, 32'hA);
        frames_before = 32'h5;
        enable_before = 32'hA;
        for (int i = 0; i < 16; i++) begin
            void'(bus_read_any(REG_FRAMES));
            void'(bus_read_any(REG_IRQ_ENABLE));
            void'(bus_read_any(REG_ID));
            void'(bus_read_any(REG_HWCFG));
        end
        for (int i = 0; i < queued; i++) begin
            want_max_wait[i] = 2 * FAB_RESET_MINIMUM + 4;
            want_response[i] = EITHER;
        end
        fab_tick();
        reset_edge = core_cycle + 30;
        release_edge = reset_edge + 2 * FAB_RESET_MINIMUM;
        fork
            begin
                fab_ticks(14);
                rst_fab_n = 0;
                fab_ticks(FAB_RESET_MINIMUM);
                rst_fab_n = 1;
            end
            bus_go();
        join
        model_fab_reset();

        switched = 0;
        for (int i = 0; i < queued; i++) begin
            logic [11:0] address;
            bit interrupted;
            address = master.queue_addr[i];
            interrupted = master.result_taken[i] >= reset_edge - 2 && master.result_taken[i] <= release_edge + 4;
            if (master.result_error[i] && !interrupted)
                fail($sformatf("%s: ERROR away from the fabric reset", describe(i)));
            if (master.result_error[i] || interrupted)
                continue;
            if (address == REG_ID)
                check_value(describe(i), master.result_rdata[i], ID_VALUE);
            if (address == REG_HWCFG)
                check_value(describe(i), master.result_rdata[i], hwcfg_value);
            if (address == REG_FRAMES)
                check(master.result_rdata[i] == frames_before || master.result_rdata[i] == reset_value(REG_FRAMES),
                      $sformatf("%s: read %08h", describe(i), master.result_rdata[i]));
            if (address == REG_IRQ_ENABLE)
                check(master.result_rdata[i] == enable_before || master.result_rdata[i] == 0,
                      $sformatf("%s: read %08h", describe(i), master.result_rdata[i]));
            if (address == REG_FRAMES || address == REG_IRQ_ENABLE) begin
                if (master.result_rdata[i] == reset_value(address) && master.result_taken[i] > reset_edge)
                    switched = 1;
                else if (switched)
                    fail($sformatf("%s: old value %08h after the reset value was seen", describe(i), master.result_rdata[i]));
            end
        end
        check(switched, "no read after the fabric reset returned a reset value");
        fab_ticks(4);
        check_fabric_registers(0);
        probe_setup();
    endtask

    // ------------------------------------------------------------------
    // core reset

    task automatic test_reset_core();
        bit ready;
        bit ended;
        longint first;

        phase = "setup";
        probe_setup();
        probe("setup");

        phase = "core reset while idle";
        note("core reset while idle with both command toggles at 1");
        make_toggles_odd(0);
        core_reset(CORE_RESET_MINIMUM);
        core_ticks(12);
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF));
        bus_go();
        check_core_registers_clear();
        core_ticks(PROBE_WAIT + 200);
        void'(bus_read_expect(REG_RESULT, 0, 32'hFFFF_FFFF));
        bus_go();
        probe("a core reset while idle");

        phase = "core reset while busy";
        note("core reset while busy with both command toggles at 1");
        make_toggles_odd(1);
        core_ticks(30);
        core_reset(CORE_RESET_MINIMUM);
        core_ticks(12);
        model_busy = 0;
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_CORE_RESET, 32'hFFFF_FFFF));
        bus_go();
        check_core_registers_clear();
        core_ticks(PROBE_WAIT + 200);
        void'(bus_read_expect(REG_RESULT, 0, 32'hFFFF_FFFF));
        bus_go();
        acknowledge(IRQ_CORE_RESET);
        probe("a core reset while busy");

        phase = "core reset during the correlation";
        prepare_case("r1_power", ready);
        if (!ready)
            return;
        phase = "core reset during the correlation";
        note("core reset in the correlation; accesses while the core is in reset");
        spectrum.starts_allowed = -1;
        symbols.markers_allowed = -1;
        start_taps(0, 0);
        handover.allowed = 0;
        start_acquisition();
        wait_until(start_done_cycle + 5000);
        fork
            core_reset(48);
            begin
                core_ticks(10);
                model_core_reset = 1;
                model_busy = 0;
                void'(bus_read_expect(REG_STATUS, 32'h2, 32'h3));
                void'(bus_read(REG_RESULT));
                void'(bus_read(REG_TEMPLATE + 12'h8));
                void'(bus_write(REG_CONTROL, CONTROL_START));
                void'(bus_read(REG_FRAMES));
                void'(bus_read_expect(REG_IRQ_STATUS, IRQ_CORE_RESET, 32'hF));
                bus_go();
            end
        join
        model_core_reset = 0;
        core_ticks(12);
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        bus_go();
        fab_tick();
        check(irq === 1'b1, "irq not raised for the core reset");
        check_fabric_registers(1);
        check_core_registers_clear();
        acknowledge(IRQ_CORE_RESET);
        note("a full acquisition after the core reset, markers on beat 1");
        case_marker_beat = 1;
        run_case("r1_power", 0, 0, 1, 0);
        case_marker_beat = 0;

        probe_setup();
        core_reset_in_traffic();
        probe("the core reset during traffic");

        note("accesses in the first fabric cycles after a core reset");
        for (int core_phase = 0; core_phase < 2; core_phase++)
            for (int variant = 0; variant < 5; variant++)
                for (int advance = 0; advance < 2; advance++)
                    core_reset_first_access(variant, core_phase, advance);
        probe("the first accesses");

        reset_sweep(0, -10, 3, 1);
    endtask

    // ------------------------------------------------------------------
    // transfers at the edges of a core reset

    localparam int EDGE_STATUS          = 0;
    localparam int EDGE_RESULT          = 1;
    localparam int EDGE_RESULT_AFTER    = 2;
    localparam int EDGE_TEMPLATE        = 3;
    localparam int EDGE_TEMPLATE_AFTER  = 4;
    localparam int EDGE_START           = 5;
    localparam logic [11:0] EDGE_TEMPLATE_ADDRESS = REG_TEMPLATE + 12'h180;

    function automatic string edge_kind_name(input int kind);
        case (kind)
            EDGE_STATUS:         return "STATUS read";
            EDGE_RESULT:         return "RESULT read";
            EDGE_RESULT_AFTER:   return "RESULT read after a write";
            EDGE_TEMPLATE:       return "template read";
            EDGE_TEMPLATE_AFTER: return "template read after a write";
            default:             return "START";
        endcase
    endfunction

    function automatic string edge_name(input int offset);
        if (offset < 0)
            return $sformatf("P-%0d", -offset);
        return $sformatf("P+%0d", offset);
    endfunction

    // Response and wait states of a transfer taken `offset` core edges after P, the edge at which
    // the core reset port first samples the reset. The fabric sees the core in reset from its first
    // edge after P, so every transfer from P+3 is refused in its address phase. A core-side read
    // that waits for a write, and a template read, take their data one or two fabric cycles later
    // and are refused then if the core logic may already be in reset.
    task automatic edge_expectation(input int kind, input int offset, output bit error, output int waits);
        error = kind != EDGE_STATUS && offset >= 3;
        waits = 0;
        case (kind)
            EDGE_RESULT_AFTER: begin
                error = offset >= 1;
                waits = offset <= 2 ? 1 : 0;
            end
            EDGE_TEMPLATE: begin
                error = offset >= -1;
                waits = offset <= 2 ? 2 : 0;
            end
            EDGE_TEMPLATE_AFTER: begin
                error = offset >= -3;
                waits = offset <= 2 ? 3 : 0;
            end
            EDGE_START:
                waits = offset >= 3 ? 1 : 0;
            default: ;
        endcase
    endtask

    // One core reset with one transfer taken at P + offset, then STATUS reads back to back until
    // the fabric sees the core out of reset. An odd offset puts a fabric edge at P+1, an even one
    // at P+2. The reset lasts 8 or 9 cycles, so its release falls at both fabric phases too.
    task automatic core_reset_edge(input int kind, input int offset, output string outcome);
        longint base;
        longint reset_edge;
        longint release_edge;
        longint clear_edge;
        longint planned;
        longint taken;
        int length;
        int last;
        int want_waits;
        bit want_error;
        bit error;
        bit accepted;
        int waits;
        logic [31:0] data;
        logic [31:0] word;
        string where;

        where = $sformatf("%s at %s", edge_kind_name(kind), edge_name(offset));
        phase = $sformatf("core reset edges, %s", where);
        word = template_shadow[(EDGE_TEMPLATE_ADDRESS - REG_TEMPLATE) >> 2];

        // plan the edges
        fab_tick();
        base = core_cycle + 16;
        reset_edge = base + longint'(offset & 1);
        length = CORE_RESET_MINIMUM + ((offset + 6) / 2) % 2;
        release_edge = reset_edge + length;
        clear_edge = release_edge + 2 + ((release_edge - base) & 1);
        planned = reset_edge + offset;

        // reset and transfers together
        fork
            begin
                wait_until(reset_edge - 1);
                rst_core_n = 0;
                core_ticks(length);
                rst_core_n = 1;
            end
            begin
                int n;
                wait_fab_until(planned - 6);
                if (kind == EDGE_RESULT_AFTER || kind == EDGE_TEMPLATE_AFTER)
                    void'(bus_write(REG_IRQ_ENABLE, 32'hF));
                else
                    void'(bus_idle());
                case (kind)
                    EDGE_STATUS:                       n = bus_read_any(REG_STATUS);
                    EDGE_RESULT, EDGE_RESULT_AFTER:    n = bus_read_any(REG_RESULT);
                    EDGE_TEMPLATE, EDGE_TEMPLATE_AFTER: n = bus_read_any(EDGE_TEMPLATE_ADDRESS);
                    default:                           n = bus_write(REG_CONTROL, CONTROL_START);
                endcase
                want_response[n] = EITHER;
                want_min_wait[n] = 0;
                want_max_wait[n] = 8;
                for (int i = 0; i < 12; i++)
                    void'(bus_read_any(REG_STATUS));
                bus_go();
            end
        join

        // the transfer under test
        taken = master.result_taken[1];
        error = master.result_error[1];
        waits = master.result_waits[1];
        data = master.result_rdata[1];
        check(taken == planned, $sformatf("bench: %s taken at %0d, planned %0d", edge_kind_name(kind), taken, planned));
        edge_expectation(kind, offset, want_error, want_waits);
        check(error == want_error && waits == want_waits,
              $sformatf("%s: %s after %0d wait states, expected %s after %0d", where, response_name(int'(error)),
                        waits, response_name(int'(want_error)), want_waits));
        if (!error && (kind == EDGE_RESULT || kind == EDGE_RESULT_AFTER))
            check_value($sformatf("%s with OKAY", where), data, PROBE_RESULT);
        if (!error && (kind == EDGE_TEMPLATE || kind == EDGE_TEMPLATE_AFTER))
            check_value($sformatf("%s with OKAY", where), data, word);
        accepted = kind == EDGE_START && !error;
        if (accepted)
            start_commands++;
        if (kind == EDGE_STATUS)
            outcome = $sformatf("%0d", data[1]);
        else
            outcome = $sformatf("%s/%0d", response_name(int'(error)), waits);

        // CORE_RESET from P+3 until two fabric edges after the one that first sees the core out of reset
        // A STATUS read that waits for a write takes its data at the end of the wait state, so the
        // rule is applied at that edge.
        last = -1;
        for (int i = 1; i < queued; i++) begin
            longint data_edge;
            bit in_reset;
            if (master.queue_addr[i] != REG_STATUS || master.queue_write[i])
                continue;
            data_edge = master.result_taken[i] + 2 * master.result_waits[i];
            in_reset = data_edge >= reset_edge + 3 && data_edge < clear_edge + 2;
            check(master.result_rdata[i][1] == in_reset,
                  $sformatf("%s: STATUS read at %s, data taken at %s, has CORE_RESET %0d, expected %0d", where,
                            edge_name(int'(master.result_taken[i] - reset_edge)), edge_name(int'(data_edge - reset_edge)),
                            master.result_rdata[i][1], in_reset));
            if (!accepted)
                check(master.result_rdata[i][0] == 1'b0,
                      $sformatf("%s: STATUS read at %s has BUSY 1", where, edge_name(int'(data_edge - reset_edge))));
            last = i;
        end
        check(last > 0 && master.result_taken[last] + 2 * master.result_waits[last] >= clear_edge + 2,
              $sformatf("bench: %s, the STATUS reads end before the core is seen out of reset", where));

        // after the reset
        core_ticks(4);
        if (kind == EDGE_STATUS)
            return;
        case (kind)
            EDGE_RESULT, EDGE_RESULT_AFTER:
                void'(bus_read_expect(REG_RESULT, 32'h0, 32'hFFFF_FFFF));
            EDGE_TEMPLATE, EDGE_TEMPLATE_AFTER:
                void'(bus_read_expect(EDGE_TEMPLATE_ADDRESS, word, 32'hFFFF_FFFF));
            default: begin
                void'(bus_read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF));
                void'(bus_read_expect(REG_IRQ_STATUS, accepted ? IRQ_CORE_RESET : 32'h0, 32'hFFFF_FFFF));
            end
        endcase
        bus_go();
        if (accepted)
            clear_interrupts();
    endtask

    task automatic test_core_reset_edges();
        string outcome;
        string line;

        phase = "core reset edges setup";
        probe_setup();
        note("core reset edges: 64 known template words");
        for (int i = 0; i < 128; i++)
            void'(bus_write(REG_TEMPLATE + 12'(4 * i), next_random()));
        bus_go();
        clear_interrupts();

        for (int kind = EDGE_STATUS; kind <= EDGE_START; kind++) begin
            note($sformatf("core reset edges: %s taken at every fabric edge from P-6 to P+6", edge_kind_name(kind)));
            line = "";
            for (int offset = -6; offset <= 6; offset++) begin
                // leave RESULT non-zero for the reads
                if (kind == EDGE_RESULT || kind == EDGE_RESULT_AFTER)
                    probe($sformatf("a core reset at %s", edge_name(offset)));
                core_reset_edge(kind, offset, outcome);
                line = {line, " ", edge_name(offset), " ", outcome};
            end
            note($sformatf("core reset edges: %s, %s:%s", edge_kind_name(kind),
                           kind == EDGE_STATUS ? "CORE_RESET" : "response/wait states", line));
        end
        probe("the core reset edges");
    endtask

    // ------------------------------------------------------------------
    // fabric reset

    task automatic test_reset_fab();
        bit ready;
        bit ended;
        longint first;
        longint marker;
        logic [31:0] result;
        int low_cycles;

        phase = "setup";
        probe_setup();
        probe("setup");

        phase = "fabric reset while idle";
        note("fabric reset while idle with both command toggles at 1");
        make_toggles_odd(0);
        fork
            fab_reset(FAB_RESET_MINIMUM);
            watch_fabric_reset(FAB_RESET_MINIMUM + 1, low_cycles);
        join
        check(low_cycles >= FAB_RESET_MINIMUM - 1, $sformatf("ahb_hreadyout low for only %0d fabric cycles of the reset", low_cycles));
        fab_ticks(3);
        check_outputs_after_reset(0, 1);
        foreach (named_registers[i])
            if (!is_core_side(named_registers[i]) && named_registers[i] != REG_STATUS && named_registers[i] != REG_IRQ_STATUS)
                void'(bus_read(named_registers[i]));
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_RESULT, PROBE_RESULT, 32'hFFFF_FFFF));
        bus_go();
        core_ticks(PROBE_WAIT + 200);
        void'(bus_read_expect(REG_RESULT, PROBE_RESULT, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        bus_go();
        probe_setup();
        probe("a fabric reset while idle");

        phase = "fabric reset while busy";
        note("fabric reset while busy with both command toggles at 1");
        make_toggles_odd(1);
        core_ticks(30);
        fab_reset(FAB_RESET_MINIMUM);
        fab_ticks(3);
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_RESULT, OUTCOME_ABORTED, 32'h3));
        bus_go();
        read_register(REG_RESULT, result);
        core_ticks(PROBE_WAIT + 200);
        void'(bus_read_expect(REG_RESULT, result, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        bus_go();
        check(irq === 1'b0, "irq raised by the fabric reset");
        probe_setup();
        probe("a fabric reset while busy");
        fab_reset_long_while_busy();

        phase = "fabric reset during the correlation";
        prepare_case("r1_power", ready);
        if (!ready)
            return;
        phase = "fabric reset during the correlation";
        note("fabric reset in the correlation");
        spectrum.starts_allowed = -1;
        symbols.markers_allowed = -1;
        start_taps(0, 0);
        handover.allowed = 0;
        start_acquisition();
        wait_until(start_done_cycle + 5000);
        fab_reset(6);
        fab_ticks(3);
        check_fabric_registers(0);
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_RESULT, OUTCOME_ABORTED, 32'h3));
        bus_go();
        read_register(REG_RESULT, result);
        core_ticks(2000);
        void'(bus_read_expect(REG_RESULT, result, 32'hFFFF_FFFF));
        bus_go();

        phase = "fabric reset before the handover marker";
        prepare_case("r1_power", ready);
        phase = "fabric reset before the handover marker";
        note("fabric reset while the sequencer waits for the handover marker");
        spectrum.starts_allowed = -1;
        symbols.markers_allowed = 0;
        start_acquisition();
        core_ticks(20);
        next_frame_start(first);
        wait_until(passes_end(first) + 1500);
        release_one_marker(marker);
        wait_until(marker + 512 + 32768 * expected_searches() + 1500);
        fab_reset(FAB_RESET_MINIMUM);
        symbols.markers_allowed = -1;
        core_ticks(3000);
        void'(bus_read_expect(REG_RESULT, OUTCOME_ABORTED, 32'h3));
        void'(bus_read_expect(REG_CANDIDATES, case_expect[2], 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        bus_go();

        probe_setup();
        probe("the fabric resets of acquisitions");
        fab_reset_in_traffic();
        probe("the fabric reset during traffic");

        note("accesses in the first fabric cycles after a fabric reset");
        for (int variant = 0; variant < 3; variant++)
            for (int advance = -1; advance < 2; advance++)
                fab_reset_first_access(variant, advance);
        probe("the first accesses");

        note("transfers taken in the last fabric cycles of a reset, with the bus ready from another slave");
        for (int variant = 0; variant < 9; variant++)
            fab_reset_other_slave(variant);
        probe_setup();
        probe("the transfers at the end of a fabric reset");

        note("a transfer at the first fabric edge after both resets, with the core released 0 to 4 fabric cycles later");
        for (int variant = 0; variant < 3; variant++)
            for (int gap = 0; gap <= 4; gap++)
                first_transfer_after_both_resets(variant, gap);

        reset_sweep(1, -10, 2, 2);
    endtask

    // ------------------------------------------------------------------
    // ERROR responses at the start of a fabric reset

    localparam int FAB_ERROR_UNMAPPED     = 0;
    localparam int FAB_ERROR_UNALIGNED    = 1;
    localparam int FAB_ERROR_WRITE_ID     = 2;
    localparam int FAB_ERROR_WRITE_RESULT = 3;
    localparam int FAB_ERROR_START        = 4;
    localparam int FAB_ERROR_CORE_READ    = 5;
    localparam int FAB_ERROR_TEMPLATE     = 6;

    function automatic string fab_error_kind_name(input int kind);
        case (kind)
            FAB_ERROR_UNMAPPED:     return "read of unmapped A00";
            FAB_ERROR_UNALIGNED:    return "unaligned read of 976";
            FAB_ERROR_WRITE_ID:     return "write to ID";
            FAB_ERROR_WRITE_RESULT: return "write to RESULT";
            FAB_ERROR_START:        return "START while busy";
            FAB_ERROR_CORE_READ:    return "RESULT read after a write, into a core reset";
            default:                return "template read, into a core reset";
        endcase
    endfunction

    function automatic string fab_edge_name(input int offset);
        if (offset < 0)
            return $sformatf("F-%0d", -offset);
        if (offset == 0)
            return "F";
        return $sformatf("F+%0d", offset);
    endfunction

    // One transfer that is refused, taken at F + offset, where F is the core edge (a fabric edge) at
    // which the fabric reset port first samples rst_fab_n low, held low for four fabric cycles. The
    // unit registers follow one fabric edge after the port register, so the edge F+2 is the last at
    // which the slave is out of reset, and the edge F+4 clears its outputs.
    //
    // The refusal, and with it the first ERROR cycle, comes at the edge B: the address phase's edge
    // for a refused address, the end of the CONTROL wait state for START, the end of the
    // read-after-write wait state for the RESULT read, and the end of the template round trip.
    // The two core-reset kinds have a core reset timed, as in the core reset edges test, so that
    // the fabric sees it at B and not at the address phase. An ERROR that begins at B <= F ends at
    // B+2 with HREADYOUT 1. From B = F+2 none may begin: HRESP stays at OKAY, HREADYOUT stays 0 to
    // the end of the reset, and the transfer completes with OKAY once the slave is idle again,
    // with no effect and read data 0. The bus master checks the response shape at every cycle:
    // a first ERROR cycle must be followed by the second.
    task automatic fab_reset_error_edge(input int kind, input int offset, output string outcome);
        longint reset_edge;
        longint planned;
        longint refusal;
        longint core_edge;
        longint taken;
        bit want_error;
        int want_waits;
        bit error;
        int waits;
        int n;
        logic [31:0] data;
        string where;

        where = $sformatf("%s at %s", fab_error_kind_name(kind), fab_edge_name(offset));
        phase = $sformatf("fabric reset errors, %s", where);
        if (kind == FAB_ERROR_START) begin
            probe_setup();
            clear_interrupts();
            start_acquisition();
        end

        // plan the edges
        fab_tick();
        reset_edge = core_cycle + 20;
        planned = reset_edge + offset;
        case (kind)
            FAB_ERROR_START, FAB_ERROR_CORE_READ: refusal = planned + 2;
            FAB_ERROR_TEMPLATE:                   refusal = planned + 4;
            default:                              refusal = planned;
        endcase
        core_edge = kind == FAB_ERROR_CORE_READ ? planned - 1 : planned;
        want_error = refusal <= reset_edge;
        want_waits = int'(want_error ? (refusal - planned) / 2 : (reset_edge + 10 - planned) / 2 + 1);

        fork
            begin
                wait_fab_until(reset_edge - 2);
                rst_fab_n = 0;
                fab_ticks(FAB_RESET_MINIMUM);
                rst_fab_n = 1;
            end
            begin
                if (kind == FAB_ERROR_CORE_READ || kind == FAB_ERROR_TEMPLATE) begin
                    wait_until(core_edge - 1);
                    rst_core_n = 0;
                    core_ticks(CORE_RESET_MINIMUM);
                    rst_core_n = 1;
                end
            end
            begin
                wait_fab_until(planned - 6);
                if (kind == FAB_ERROR_CORE_READ)
                    void'(bus_write(REG_IRQ_ENABLE, 32'hF));
                else
                    void'(bus_idle());
                case (kind)
                    FAB_ERROR_UNMAPPED:     n = bus_read_any(12'hA00);
                    FAB_ERROR_UNALIGNED:    n = bus_read_any(12'h976);
                    FAB_ERROR_WRITE_ID:     n = bus_write(REG_ID, 32'h1);
                    FAB_ERROR_WRITE_RESULT: n = bus_write(REG_RESULT, 32'h1);
                    FAB_ERROR_START:        n = bus_write(REG_CONTROL, CONTROL_START);
                    FAB_ERROR_CORE_READ:    n = bus_read_any(REG_RESULT);
                    default:                n = bus_read_any(EDGE_TEMPLATE_ADDRESS);
                endcase
                want_response[n] = EITHER;
                want_check[n] = 0;
                want_min_wait[n] = 0;
                want_max_wait[n] = 2 * FAB_RESET_MINIMUM + 8;
                bus_go();
            end
        join
        model_fab_reset();

        // the transfer under test; a protocol fault has already failed in the queue
        taken = master.result_taken[1];
        error = master.result_error[1];
        waits = master.result_waits[1];
        data = master.result_rdata[1];
        check(taken == planned, $sformatf("bench: %s taken at %0d, planned %0d", where, taken, planned));
        check(master.result_fault[1] == "", $sformatf("%s: %s", where, master.result_fault[1]));
        check(error == want_error && waits == want_waits,
              $sformatf("%s: %s after %0d wait states, expected %s after %0d", where, response_name(int'(error)),
                        waits, response_name(int'(want_error)), want_waits));
        if (!error && !master.queue_write[1])
            check_value($sformatf("%s with OKAY", where), data, 32'h0);
        if (master.result_fault[1] != "")
            outcome = "fault";
        else
            outcome = $sformatf("%s/%0d", response_name(int'(error)), waits);

        // after the resets
        core_ticks(2 * CORE_RESET_MINIMUM);
        check_outputs_after_reset(0, 1);
        void'(bus_read(REG_ID));
        void'(bus_read_expect(REG_STATUS, 32'h0, 32'h3));
        bus_go();
        if (kind == FAB_ERROR_START)
            core_ticks(PROBE_WAIT);
    endtask

    task automatic test_fab_reset_errors();
        string outcome;
        string line;

        phase = "fabric reset errors setup";
        probe_setup();
        for (int kind = FAB_ERROR_UNMAPPED; kind <= FAB_ERROR_TEMPLATE; kind++) begin
            int first;
            int last;
            first = kind == FAB_ERROR_TEMPLATE ? -4 : -2;
            last = kind >= FAB_ERROR_CORE_READ ? 0 : 2;
            line = "";
            for (int offset = first; offset <= last; offset += 2) begin
                fab_reset_error_edge(kind, offset, outcome);
                line = {line, " ", fab_edge_name(offset), " ", outcome};
            end
            note($sformatf("fabric reset errors: %s, response/wait states:%s", fab_error_kind_name(kind), line));
        end
        probe_setup();
        probe("the fabric reset errors");
    endtask

    // ------------------------------------------------------------------
    // both resets at their minimum lengths from a random state

    task automatic test_reset_minimum(input int seed);
        bit ready;
        longint delay;
        int core_delay;
        int gaps;

        phase = "random state";
        prepare_case("r1_power", ready);
        if (!ready)
            return;
        delay = longint'(next_random() % 72000);
        core_delay = int'(next_random() % 2);
        gaps = int'(next_random() % 3) * 16;
        note($sformatf("seed %0d: both resets %0d cycles into an acquisition, core reset %0d cycle(s) after the fabric's, tap gaps %0d/256",
                       seed, delay, core_delay, gaps));
        spectrum.starts_allowed = -1;
        symbols.markers_allowed = -1;
        start_taps(gaps, gaps > 0);
        handover.allowed = 1;
        start_acquisition();
        wait_until(start_done_cycle + delay);
        fork
            both_resets(CORE_RESET_MINIMUM, FAB_RESET_MINIMUM, core_delay);
            begin
                core_ticks(3 + core_delay);
                handover.allowed = 0;
            end
        join
        fab_ticks(4);
        check_outputs_after_reset(1, 1);
        foreach (named_registers[i])
            if (!is_core_side(named_registers[i]) && named_registers[i] != REG_STATUS && named_registers[i] != REG_IRQ_STATUS)
                void'(bus_read(named_registers[i]));
        void'(bus_read_expect(REG_STATUS, 0, 32'hFFFF_FFFF));
        void'(bus_read_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF));
        bus_go();
        check_core_registers_clear();
        core_ticks(2000);
        check_core_registers_clear();
        check(eq_handover_word === 32'h0, "handover word not 0 after both resets");

        probe_setup();
        probe("both resets");
        reset_sweep(2, -8, 2, 2);

        // The seed picks the case and an odd marker beat, to move the pilot peak to other lanes.
        case_marker_beat = seed % 2 == 1 ? seed % 512 : (seed + 1) % 512;
        note($sformatf("a full acquisition after the resets, markers on beat %0d", case_marker_beat));
        run_case(seed % 3 == 0 ? "r2_same_rate" : seed % 3 == 1 ? "r3_quadrants" : "shifts", 0, 0, 1, 0);
        case_marker_beat = 0;
    endtask

    `include "search_tests.svh"
    `include "spectrum_tests.svh"
    `include "pilot_tests.svh"
