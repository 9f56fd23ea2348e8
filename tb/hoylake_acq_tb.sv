// Hoylake-ACQ top-level testbench

module hoylake_acq_tb;

    // register map
    localparam logic [11:0] REG_ID              = 12'h000;
    localparam logic [11:0] REG_HWCFG           = 12'h004;
    localparam logic [11:0] REG_CONTROL         = 12'h008;
    localparam logic [11:0] REG_STATUS          = 12'h00C;
    localparam logic [11:0] REG_IRQ_STATUS      = 12'h010;
    localparam logic [11:0] REG_IRQ_ENABLE      = 12'h014;
    localparam logic [11:0] REG_FRAMES          = 12'h020;
    localparam logic [11:0] REG_SHIFTS          = 12'h024;
    localparam logic [11:0] REG_LAGS            = 12'h028;
    localparam logic [11:0] REG_BAND_ENABLE     = 12'h02C;
    localparam logic [11:0] REG_RETRIES         = 12'h030;
    localparam logic [11:0] REG_TIMEOUTS        = 12'h034;
    localparam logic [11:0] REG_WINDOW          = 12'h040;
    localparam logic [11:0] REG_PEAK_THRESHOLD  = 12'h044;
    localparam logic [11:0] REG_PILOT_THRESHOLD = 12'h048;
    localparam logic [11:0] REG_RESULT          = 12'h100;
    localparam logic [11:0] REG_HANDOVER        = 12'h104;
    localparam logic [11:0] REG_CANDIDATES      = 12'h108;
    localparam logic [11:0] REG_PILOT_PEAK      = 12'h10C;
    localparam logic [11:0] REG_ACQ_CYCLES      = 12'h110;
    localparam logic [11:0] REG_FRAME_CYCLES    = 12'h114;
    localparam logic [11:0] REG_SEARCH_CYCLES   = 12'h118;
    localparam logic [11:0] REG_PEAK_METRIC     = 12'h120;
    localparam logic [11:0] REG_PEAK_LAG        = 12'h140;
    localparam logic [11:0] REG_TEMPLATE        = 12'h800;
    localparam logic [11:0] END_OF_WRITES       = 12'hFFF;

    localparam logic [31:0] ID_VALUE       = 32'h484C_4151;
    localparam logic [31:0] CONTROL_START  = 32'h1;
    localparam logic [31:0] CONTROL_ABORT  = 32'h2;
    localparam logic [31:0] IRQ_LOCKED     = 32'h1;
    localparam logic [31:0] IRQ_FAILED     = 32'h2;
    localparam logic [31:0] IRQ_ABORTED    = 32'h4;
    localparam logic [31:0] IRQ_CORE_RESET = 32'h8;

    localparam int OUTCOME_LOCKED  = 1;
    localparam int OUTCOME_FAILED  = 2;
    localparam int OUTCOME_ABORTED = 3;
    localparam int CAUSE_FRAME_TIMEOUT  = 3;
    localparam int CAUSE_MARKER_TIMEOUT = 4;

    localparam int OKAY   = 0;
    localparam int ERROR  = 1;
    localparam int EITHER = 2;

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_BUSY   = 2'b01;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [1:0] TRANS_SEQ    = 2'b11;

    localparam int CORE_RESET_MINIMUM = 8;
    localparam int FAB_RESET_MINIMUM  = 4;
    localparam int QUEUE_DEPTH = 1024;

    // Abort to idle within 16 core cycles, plus the command and status crossings.
    localparam int ABORT_BOUND_CYCLES = 16 + 8;

    // Probe acquisitions wait for a frame start that never comes and time out after 4 * 64 cycles.
    localparam logic [31:0] PROBE_TIMEOUTS = 32'hFFFF_0004;
    localparam int PROBE_WAIT = 256;
    localparam logic [31:0] PROBE_RESULT = 32'h0000_0132;

    // ports
    logic         clk_core;
    logic         clk_fab;
    logic         rst_core_n;
    logic         rst_fab_n;
    logic         fft_valid;
    logic         fft_frame_start;
    logic [191:0] fft_data;
    logic         eq_symbol_valid;
    logic         eq_symbol_marker;
    logic [127:0] eq_symbol_data;
    logic [31:0]  eq_handover_word;
    logic         eq_handover_strobe;
    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         irq;
    logic         scan_en;
    logic [31:0]  scan_in;
    logic [31:0]  scan_out;

    longint core_cycle;
    real    period_ns;

    hoylake_acq dut (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .fft_valid          (fft_valid),
        .fft_frame_start    (fft_frame_start),
        .fft_data           (fft_data),
        .eq_symbol_valid    (eq_symbol_valid),
        .eq_symbol_marker   (eq_symbol_marker),
        .eq_symbol_data     (eq_symbol_data),
        .eq_handover_word   (eq_handover_word),
        .eq_handover_strobe (eq_handover_strobe),
        .clk_fab            (clk_fab),
        .rst_fab_n          (rst_fab_n),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .ahb_hrdata         (ahb_hrdata),
        .irq                (irq),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    ahb_master master (
        .clk_fab       (clk_fab),
        .clk_core      (clk_core),
        .cycle         (core_cycle),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

    spectrum_tap spectrum (
        .clk             (clk_core),
        .cycle           (core_cycle),
        .fft_valid       (fft_valid),
        .fft_frame_start (fft_frame_start),
        .fft_data        (fft_data)
    );

    symbol_tap symbols (
        .clk              (clk_core),
        .cycle            (core_cycle),
        .eq_symbol_valid  (eq_symbol_valid),
        .eq_symbol_marker (eq_symbol_marker),
        .eq_symbol_data   (eq_symbol_data)
    );

    handover_monitor handover (
        .clk                   (clk_core),
        .cycle                 (core_cycle),
        .rst_core_n            (rst_core_n),
        .eq_handover_strobe    (eq_handover_strobe),
        .eq_handover_word      (eq_handover_word),
        .marker_cycle          (symbols.marker_cycle),
        .previous_marker_cycle (symbols.previous_marker_cycle)
    );

    // ------------------------------------------------------------------
    // clocks

    // Make both clocks in one process so that their rising edges fall in one time step.
    initial begin
        clk_core = 0;
        clk_fab = 0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever begin
            #(period_ns / 2.0);
            clk_core = 1;
            clk_fab = !clk_fab;
            #(period_ns / 2.0);
            clk_core = 0;
        end
    end

    initial core_cycle = 0;
    always @(posedge clk_core)
        core_cycle <= core_cycle + 1;

    // ------------------------------------------------------------------
    // reporting

    string  test_name;
    string  phase;
    int     failures;
    int     checks;
    int unsigned random_state;

    function automatic void note(input string text);
        $display("[%0d] %s", core_cycle, text);
    endfunction

    function automatic void fail(input string text);
        failures++;
        if (failures <= 100)
            $display("BENCH FAIL [%s] %s (cycle %0d)", phase, text, core_cycle);
    endfunction

    function automatic void check(input bit condition, input string text);
        checks++;
        if (!condition)
            fail(text);
    endfunction

    function automatic void check_value(input string what, input logic [31:0] got, input logic [31:0] expected);
        checks++;
        if (got !== expected)
            fail($sformatf("%s is %08h, expected %08h", what, got, expected));
    endfunction

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    task automatic finish_run();
        int total;
        total = failures + handover.errors;
        note($sformatf("%0d checks, %0d bus faults, %0d monitor errors, %0d failed checks",
                       checks, master.faults, handover.errors, failures));
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d checks failed in test %s", total, test_name);
        $finish;
    endtask

    // ------------------------------------------------------------------
    // time

    task automatic core_ticks(input int cycles);
        repeat (cycles)
            @(negedge clk_core);
    endtask

    task automatic fab_tick();
        @(posedge clk_fab);
        @(negedge clk_core);
    endtask

    task automatic fab_ticks(input int cycles);
        repeat (cycles)
            fab_tick();
    endtask

    task automatic wait_until(input longint cycle);
        while (core_cycle < cycle)
            @(negedge clk_core);
    endtask

    // Stop at the falling edge after the fabric edge that is core edge `cycle`, or the next one.
    task automatic wait_fab_until(input longint cycle);
        fab_tick();
        while (core_cycle < cycle)
            fab_tick();
    endtask

    // ------------------------------------------------------------------
    // register map knowledge

    function automatic bit is_profile(input logic [11:0] address);
        return address >= REG_WINDOW && address <= 12'h0B8 && address[3:2] != 2'b11;
    endfunction

    // Keep calls of these helpers out of the right side of || and && in a return or an
    // assignment. Verilator 5.046 with --coverage-line crashes on that form when the caller
    // runs in a loop, so each test is a separate return.
    function automatic bit is_config(input logic [11:0] address);
        if (address >= REG_FRAMES && address <= REG_TIMEOUTS)
            return 1;
        return is_profile(address);
    endfunction

    function automatic bit is_core_side(input logic [11:0] address);
        return (address >= REG_RESULT && address <= REG_SEARCH_CYCLES) || (address >= REG_PEAK_METRIC && address <= 12'h15C);
    endfunction

    function automatic bit is_template(input logic [11:0] address);
        return address >= REG_TEMPLATE && address <= 12'h9FC;
    endfunction

    function automatic bit is_mapped(input logic [11:0] address);
        if (address[1:0] != 0)
            return 0;
        if (address <= REG_IRQ_ENABLE || is_config(address))
            return 1;
        if (is_core_side(address))
            return 1;
        return is_template(address);
    endfunction

    function automatic bit is_read_only(input logic [11:0] address);
        if (address == REG_ID || address == REG_HWCFG || address == REG_STATUS)
            return 1;
        return is_core_side(address);
    endfunction

    function automatic bit is_read_write(input logic [11:0] address);
        if (address == REG_IRQ_ENABLE)
            return 1;
        return is_config(address);
    endfunction

    function automatic logic [31:0] field_mask(input logic [11:0] address);
        if (is_profile(address))
            return address[3:2] == 2'b00 ? 32'h8000_7F7F : 32'hFFFF_FFFF;
        case (address)
            REG_IRQ_ENABLE:  return 32'h0000_000F;
            REG_FRAMES:      return 32'h0000_007F;
            REG_SHIFTS:      return 32'h0000_0F07;
            REG_LAGS:        return 32'h03FF_03FF;
            REG_BAND_ENABLE: return 32'h0000_FFFF;
            REG_RETRIES:     return 32'h0000_000F;
            REG_TIMEOUTS:    return 32'hFFFF_FFFF;
            default:         return 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic logic [31:0] reset_value(input logic [11:0] address);
        case (address)
            REG_ID:          return ID_VALUE;
            REG_FRAMES:      return 32'h0000_0001;
            REG_LAGS:        return 32'h0001_0001;
            REG_BAND_ENABLE: return 32'h0000_FFFF;
            REG_TIMEOUTS:    return 32'hFFFF_FFFF;
            default:         return 32'h0;
        endcase
    endfunction

    // every named register below the template
    logic [11:0] named_registers [$];
    logic [11:0] read_write_registers [$];
    logic [11:0] core_registers [$];

    task automatic list_registers();
        named_registers = {REG_ID, REG_HWCFG, REG_CONTROL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE};
        read_write_registers = {REG_IRQ_ENABLE};
        for (int address = REG_FRAMES; address <= 12'h0B8; address += 4) begin
            if (is_config(12'(address))) begin
                named_registers.push_back(12'(address));
                read_write_registers.push_back(12'(address));
            end
        end
        for (int address = REG_RESULT; address <= 12'h15C; address += 4) begin
            if (is_core_side(12'(address))) begin
                named_registers.push_back(12'(address));
                core_registers.push_back(12'(address));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // register model

    logic [31:0] shadow [0:63];
    logic [31:0] template_shadow [0:127];
    bit          template_known [0:127];
    logic [31:0] hwcfg_value;
    bit          hwcfg_known;
    int          lanes;
    bit          model_busy;
    bit          model_core_reset;
    int          start_commands;
    int          abort_commands;

    task automatic model_fab_reset();
        for (int i = 0; i < 64; i++)
            shadow[i] = reset_value(12'(4 * i));
        for (int i = 0; i < 128; i++)
            template_known[i] = 0;
        model_busy = 0;
        start_commands = 0;
        abort_commands = 0;
    endtask

    function automatic int predict_response(input logic [11:0] address, input bit write,
                                            input logic [31:0] data, input logic [2:0] size);
        if (size != 3'd2 || address[1:0] != 0 || !is_mapped(address))
            return ERROR;
        if (write) begin
            if (is_read_only(address))
                return ERROR;
            if ((is_config(address) || is_template(address)) && model_busy)
                return ERROR;
            if (address == REG_CONTROL && data[0]) begin
                if (data[1])
                    return (model_busy || model_core_reset) ? EITHER : OKAY;
                if (model_busy || model_core_reset)
                    return ERROR;
            end
        end else begin
            if (is_core_side(address) && model_core_reset)
                return ERROR;
            if (is_template(address) && (model_busy || model_core_reset))
                return ERROR;
        end
        return OKAY;
    endfunction

    function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
        if (is_read_write(address))
            shadow[address[7:2]] = data & field_mask(address);
        if (is_template(address)) begin
            template_shadow[(address - REG_TEMPLATE) >> 2] = data;
            template_known[(address - REG_TEMPLATE) >> 2] = 1;
        end
        if (address == REG_CONTROL && data[1])
            abort_commands++;
        else if (address == REG_CONTROL && data[0])
            start_commands++;
    endfunction

    // ------------------------------------------------------------------
    // bus queue with expectations

    // Each call of a task or function becomes a copy of it in Verilator's output, which made the
    // bench too large to compile. The queue and the larger steps therefore run in a process of
    // their own: the task of the step's name hands its arguments over, waits, and takes the
    // results back.

    // Callers only record a transfer and what they want to override. The process that runs the
    // queue works out the rest from the register model, in queue order.
    localparam int AUTO = -1;

    int          want_response  [QUEUE_DEPTH];
    int          want_check     [QUEUE_DEPTH];
    logic [31:0] want_data      [QUEUE_DEPTH];
    logic [31:0] want_mask      [QUEUE_DEPTH];
    bit          want_has_other [QUEUE_DEPTH];
    logic [31:0] want_other     [QUEUE_DEPTH];
    int          want_min_wait  [QUEUE_DEPTH];
    int          want_max_wait  [QUEUE_DEPTH];

    int          expect_response  [QUEUE_DEPTH];
    bit          expect_check     [QUEUE_DEPTH];
    logic [31:0] expect_data      [QUEUE_DEPTH];
    int          expect_min_wait  [QUEUE_DEPTH];
    int          expect_max_wait  [QUEUE_DEPTH];
    int          queued;

    // one queued transfer: select, trans, size, write, address, data
    logic [50:0] pending [QUEUE_DEPTH];
    int          pending_count;

    function automatic int bus_add(input logic [11:0] address, input bit write, input logic [31:0] data,
                                   input logic [2:0] size, input logic [1:0] trans, input bit select);
        pending[pending_count] = {select, trans, size, write, address, data};
        pending_count++;
        queued = pending_count;
        return pending_count - 1;
    endfunction

    function automatic int bus_write(input logic [11:0] address, input logic [31:0] data);
        return bus_add(address, 1, data, 3'd2, TRANS_NONSEQ, 1);
    endfunction

    function automatic int bus_write_expect(input logic [11:0] address, input logic [31:0] data, input int response);
        int n;
        n = bus_add(address, 1, data, 3'd2, TRANS_NONSEQ, 1);
        want_response[n] = response;
        return n;
    endfunction

    function automatic int bus_read(input logic [11:0] address);
        return bus_add(address, 0, 0, 3'd2, TRANS_NONSEQ, 1);
    endfunction

    function automatic int bus_read_expect(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask);
        int n;
        n = bus_add(address, 0, 0, 3'd2, TRANS_NONSEQ, 1);
        want_check[n] = 1;
        want_data[n] = data;
        want_mask[n] = mask;
        return n;
    endfunction

    function automatic int bus_read_any(input logic [11:0] address);
        int n;
        n = bus_add(address, 0, 0, 3'd2, TRANS_NONSEQ, 1);
        want_check[n] = 0;
        return n;
    endfunction

    function automatic int bus_idle();
        return bus_add(REG_ID, 0, 0, 3'd2, TRANS_IDLE, 1);
    endfunction

    // Fill in the expectation of transfer n from the model, and apply it to the model.
    function automatic void expect_transfer(input int n);
        logic [11:0] address;
        logic [31:0] data;
        bit write;
        bit active;
        bit after_write;
        int response;
        int index;

        address = master.queue_addr[n];
        data = master.queue_wdata[n];
        write = master.queue_write[n];
        active = master.queue_sel[n] && master.queue_trans[n][1];
        after_write = n > 0 && master.queue_sel[n - 1] && master.queue_trans[n - 1][1] && master.queue_write[n - 1];

        response = active ? predict_response(address, write, data, master.queue_size[n]) : OKAY;
        if (want_response[n] != AUTO)
            response = want_response[n];
        expect_response[n] = response;

        // wait states from the rules of the slave
        expect_min_wait[n] = 0;
        expect_max_wait[n] = 0;
        if (active && !write) begin
            if (is_template(address)) begin
                expect_min_wait[n] = 1;
                expect_max_wait[n] = after_write ? 5 : 4;
            end else if (after_write) begin
                expect_min_wait[n] = 1;
                expect_max_wait[n] = 1;
            end
        end
        // The answer to a CONTROL write while busy or in core reset depends on its data, which
        // arrives in the data phase, while the outputs come from registers. One wait state is
        // allowed for it.
        if (active && write && address == REG_CONTROL && (model_busy || model_core_reset || response != OKAY))
            expect_max_wait[n] = 1;
        if (response != OKAY)
            expect_min_wait[n] = 0;
        if (want_min_wait[n] != AUTO)
            expect_min_wait[n] = want_min_wait[n];
        if (want_max_wait[n] != AUTO)
            expect_max_wait[n] = want_max_wait[n];

        // read data from the model
        expect_check[n] = 0;
        expect_data[n] = 0;
        if (active && !write && response != ERROR) begin
            if (address == REG_ID) begin
                expect_check[n] = 1;
                expect_data[n] = ID_VALUE;
            end else if (address == REG_HWCFG && hwcfg_known) begin
                expect_check[n] = 1;
                expect_data[n] = hwcfg_value;
            end else if (address == REG_CONTROL) begin
                expect_check[n] = 1;
            end else if (is_read_write(address)) begin
                expect_check[n] = 1;
                expect_data[n] = shadow[address[7:2]];
            end else if (is_template(address)) begin
                index = (address - REG_TEMPLATE) >> 2;
                expect_check[n] = template_known[index];
                expect_data[n] = template_shadow[index];
            end
        end
        if (want_check[n] == 1) begin
            expect_check[n] = 1;
            expect_data[n] = want_data[n];
        end else if (want_check[n] == 0) begin
            expect_check[n] = 0;
        end

        if (active && write && response == OKAY)
            model_write(address, data);
    endfunction

    function automatic string describe(input int n);
        string kind;
        kind = "read";
        if (master.queue_write[n])
            kind = "write";
        return $sformatf("transfer %0d (%s %03h, size %0d, trans %0d)", n, kind, master.queue_addr[n],
                         master.queue_size[n], master.queue_trans[n]);
    endfunction

    function automatic string response_name(input int response);
        if (response == ERROR)
            return "ERROR";
        return "OKAY";
    endfunction

    // Run the queue and hold every answer to its expectation.
    int bus_requests;
    int bus_served;

    task automatic bus_go();
        bus_requests++;
        wait (bus_served == bus_requests);
    endtask

    task automatic serve_queue();
        int n;
        n = pending_count;
        queued = n;
        for (int i = 0; i < n; i++) begin
            {master.queue_sel[i], master.queue_trans[i], master.queue_size[i], master.queue_write[i],
             master.queue_addr[i], master.queue_wdata[i]} = pending[i];
        end
        master.count = n;
        pending_count = 0;
        for (int i = 0; i < n; i++)
            expect_transfer(i);
        master.run();
        for (int i = 0; i < n; i++) begin
            bit error;
            logic [31:0] got;
            checks++;
            if (master.result_fault[i] != "")
                fail($sformatf("%s: protocol fault, %s", describe(i), master.result_fault[i]));
            if (master.result_cancelled[i])
                continue;
            error = master.result_error[i];
            if (expect_response[i] != EITHER && int'(error) != expect_response[i])
                fail($sformatf("%s: %s response, expected %s", describe(i), response_name(int'(error)),
                               response_name(expect_response[i])));
            if (master.result_waits[i] < expect_min_wait[i] || master.result_waits[i] > expect_max_wait[i])
                fail($sformatf("%s: %0d wait states, expected %0d to %0d", describe(i), master.result_waits[i],
                               expect_min_wait[i], expect_max_wait[i]));
            got = master.result_rdata[i];
            if (!error && !master.queue_write[i] && expect_check[i]) begin
                if ((got & want_mask[i]) !== (expect_data[i] & want_mask[i])
                    && !(want_has_other[i] && (got & want_mask[i]) === (want_other[i] & want_mask[i])))
                    fail($sformatf("%s: read %08h, expected %08h (mask %08h)", describe(i), got,
                                   expect_data[i], want_mask[i]));
            end
        end
        clear_wants(n);
    endtask

    function automatic void clear_wants(input int count);
        for (int i = 0; i < count; i++) begin
            want_response[i] = AUTO;
            want_check[i] = AUTO;
            want_mask[i] = 32'hFFFF_FFFF;
            want_has_other[i] = 0;
            want_min_wait[i] = AUTO;
            want_max_wait[i] = AUTO;
        end
    endfunction

    initial begin
        bus_requests = 0;
        bus_served = 0;
        pending_count = 0;
        clear_wants(QUEUE_DEPTH);
        forever begin
            wait (bus_requests != bus_served);
            serve_queue();
            bus_served = bus_requests;
        end
    end

    function automatic logic [31:0] bus_data(input int n);
        return master.result_rdata[n];
    endfunction

    function automatic bit bus_error(input int n);
        return master.result_error[n];
    endfunction

    // single transfers
    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        void'(bus_write(address, data));
        bus_go();
    endtask

    task automatic do_read_register(input logic [11:0] address, output logic [31:0] data);
        int n;
        n = bus_read_any(address);
        bus_go();
        data = bus_data(n);
    endtask

    int read_register_calls = 0;
    int read_register_done = 0;
    logic [11:0] read_register_address;
    logic [31:0] read_register_data;

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        read_register_address = address;
        read_register_calls++;
        wait (read_register_done == read_register_calls);
        data = read_register_data;
    endtask

    initial forever begin
        wait (read_register_done != read_register_calls);
        do_read_register(read_register_address, read_register_data);
        read_register_done = read_register_calls;
    end

    task automatic expect_register(input logic [11:0] address, input logic [31:0] data);
        void'(bus_read_expect(address, data, 32'hFFFF_FFFF));
        bus_go();
    endtask

    // Read every fabric register and compare it with the model.
    task automatic check_fabric_registers(input bit with_template);
        foreach (read_write_registers[i])
            void'(bus_read(read_write_registers[i]));
        void'(bus_read(REG_ID));
        void'(bus_read(REG_HWCFG));
        void'(bus_read(REG_CONTROL));
        bus_go();
        if (with_template) begin
            for (int i = 0; i < 128; i++)
                if (template_known[i])
                    void'(bus_read(REG_TEMPLATE + 12'(4 * i)));
            bus_go();
        end
    endtask

    task automatic check_core_registers_clear();
        foreach (core_registers[i])
            void'(bus_read_expect(core_registers[i], 0, 32'hFFFF_FFFF));
        bus_go();
    endtask

    // ------------------------------------------------------------------
    // resets

    // Drive each reset on a falling core edge so that it is sampled away from its change.
    task automatic core_reset(input int cycles);
        @(negedge clk_core);
        rst_core_n = 0;
        core_ticks(cycles);
        rst_core_n = 1;
    endtask

    task automatic fab_reset(input int cycles);
        fab_tick();
        rst_fab_n = 0;
        fab_ticks(cycles);
        rst_fab_n = 1;
        model_fab_reset();
    endtask

    task automatic both_resets(input int core_cycles, input int fab_cycles, input int core_delay);
        fab_tick();
        rst_fab_n = 0;
        fork
            begin
                core_ticks(core_delay);
                rst_core_n = 0;
                core_ticks(core_cycles);
                rst_core_n = 1;
            end
            begin
                fab_ticks(fab_cycles);
                rst_fab_n = 1;
            end
        join
        model_fab_reset();
    endtask

    // The fabric must hold ahb_hreadyout low while it is in reset and raise it once idle.
    task automatic watch_fabric_reset(input int cycles, output int low_cycles);
        low_cycles = 0;
        for (int i = 0; i < cycles; i++) begin
            fab_tick();
            if (!ahb_hreadyout)
                low_cycles++;
        end
    endtask

    task automatic check_outputs_after_reset(input bit core, input bit fabric);
        if (fabric) begin
            check(ahb_hreadyout === 1'b1, "ahb_hreadyout is not 1 once the fabric is idle after reset");
            check(ahb_hresp === 1'b0, "ahb_hresp is not 0 after reset");
            check(ahb_hrdata === 32'h0, $sformatf("ahb_hrdata is %08h after reset, expected 0", ahb_hrdata));
            check(irq === 1'b0, "irq is not 0 after reset");
        end
        if (core) begin
            check(eq_handover_strobe === 1'b0, "eq_handover_strobe is not 0 after reset");
            check(eq_handover_word === 32'h0, $sformatf("eq_handover_word is %08h after reset", eq_handover_word));
        end
    endtask

    // ------------------------------------------------------------------
    // cases

    string       case_folder;
    string       case_name;
    logic [43:0] case_writes [0:1023];
    int          case_write_count;
    logic [31:0] case_expect [0:19];
    int          case_frames;
    int          case_retries;
    logic [31:0] case_timeouts;
    bit          case_ready;

    function automatic string trimmed(input string text);
        int last;
        last = text.len() - 1;
        while (last >= 0 && (text.getc(last) == 8'h0A || text.getc(last) == 8'h0D
                             || text.getc(last) == 8'h20 || text.getc(last) == 8'h09))
            last--;
        return last < 0 ? "" : text.substr(0, last);
    endfunction

    function automatic bit is_hex(input string text);
        for (int i = 0; i < text.len(); i++) begin
            byte c;
            c = text.getc(i);
            if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")))
                return 0;
        end
        return 1;
    endfunction

    // Count the data lines of a case file and check their width, so that a short or damaged
    // file fails here rather than giving zeros to $readmemh.
    function automatic int count_lines(input string path, input int digits);
        int file;
        int lines;
        int number;
        string line;
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("case file %s cannot be opened", path));
            return -1;
        end
        lines = 0;
        number = 0;
        while ($fgets(line, file) != 0) begin
            number++;
            line = trimmed(line);
            if (line.len() == 0)
                continue;
            if (line.len() >= 2 && line.substr(0, 1) == "//") begin
                if (number != 1) begin
                    fail($sformatf("%s line %0d: comment after the first line", path, number));
                    lines = -1;
                    break;
                end
                continue;
            end
            if (line.len() != digits || !is_hex(line)) begin
                fail($sformatf("%s line %0d: expected %0d hex digits", path, number, digits));
                lines = -1;
                break;
            end
            lines++;
        end
        $fclose(file);
        return lines;
    endfunction

    task automatic do_load_case(input string name, output bit ready);
        string base;
        int lines;
        ready = 0;
        case_ready = 0;
        case_name = name;
        base = {case_folder, "/", name};

        lines = count_lines({base, ".cfg.hex"}, 11);
        if (lines < 1 || lines > 1024) begin
            fail($sformatf("case %s: the write list has %0d lines", name, lines));
            return;
        end
        if (count_lines({base, ".fft.hex"}, 48) != 256) begin
            fail($sformatf("case %s: the spectrum frame does not have 256 beats", name));
            return;
        end
        if (count_lines({base, ".sym.hex"}, 32) != 512) begin
            fail($sformatf("case %s: the symbol frame does not have 512 beats", name));
            return;
        end
        if (count_lines({base, ".expect.hex"}, 8) != 20) begin
            fail($sformatf("case %s: the expected values are not 20 lines", name));
            return;
        end

        $readmemh({base, ".cfg.hex"}, case_writes, 0, lines - 1);
        $readmemh({base, ".expect.hex"}, case_expect);
        spectrum.load({base, ".fft.hex"});
        symbols.load({base, ".sym.hex"});

        case_write_count = -1;
        for (int i = 0; i < lines; i++) begin
            if (case_writes[i] == {END_OF_WRITES, 32'h0}) begin
                case_write_count = i;
                break;
            end
        end
        if (case_write_count < 0) begin
            fail($sformatf("case %s: the write list does not end with FFF00000000", name));
            return;
        end

        // settings that the bench needs for its timing
        case_frames = 1;
        case_retries = 0;
        case_timeouts = 32'hFFFF_FFFF;
        for (int i = 0; i < case_write_count; i++) begin
            logic [11:0] address;
            logic [31:0] data;
            address = case_writes[i][43:32];
            data = case_writes[i][31:0];
            if (address == REG_FRAMES)
                case_frames = data[6:0] == 0 ? 1 : data[6:0] > 64 ? 64 : int'(data[6:0]);
            if (address == REG_RETRIES)
                case_retries = int'(data[3:0]);
            if (address == REG_TIMEOUTS)
                case_timeouts = data;
        end
        note($sformatf("case %s: %0d writes, %0d frames, %0d retries, expected RESULT %08h HANDOVER %08h CANDIDATES %08h",
                       name, case_write_count, case_frames, case_retries, case_expect[0], case_expect[1], case_expect[2]));
        case_ready = 1;
        ready = 1;
    endtask

    int load_case_calls = 0;
    int load_case_done = 0;
    string load_case_name;
    bit load_case_ready;

    task automatic load_case(input string name, output bit ready);
        load_case_name = name;
        load_case_calls++;
        wait (load_case_done == load_case_calls);
        ready = load_case_ready;
    endtask

    initial forever begin
        wait (load_case_done != load_case_calls);
        do_load_case(load_case_name, load_case_ready);
        load_case_done = load_case_calls;
    end

    task automatic do_program_case();
        for (int i = 0; i < case_write_count; i++)
            void'(bus_write(case_writes[i][43:32], case_writes[i][31:0]));
        bus_go();
        foreach (read_write_registers[i])
            if (read_write_registers[i] != REG_IRQ_ENABLE)
                void'(bus_read(read_write_registers[i]));
        bus_go();
    endtask

    int program_case_calls = 0;
    int program_case_done = 0;

    task automatic program_case();
        program_case_calls++;
        wait (program_case_done == program_case_calls);
    endtask

    initial forever begin
        wait (program_case_done != program_case_calls);
        do_program_case();
        program_case_done = program_case_calls;
    end

    // A case file gives HANDOVER after the first strobe since a core reset. Later strobes
    // invert bit 31, which the monitor follows.
    function automatic logic [31:0] case_handover();
        return case_expect[1] ^ {!handover.sequence_bit, 31'd0};
    endfunction

    function automatic int expected_outcome();
        return int'(case_expect[0][1:0]);
    endfunction

    function automatic int expected_candidates();
        return int'(case_expect[2][27:24]);
    endfunction

    // Searches run before the acquisition ends: up to the winner, or all listed profiles.
    function automatic int expected_searches();
        int count;
        count = expected_candidates();
        if (expected_outcome() == OUTCOME_LOCKED) begin
            for (int i = 0; i < count; i++)
                if (case_expect[2][3 * i +: 3] == case_expect[1][2:0])
                    return i + 1;
            return count;
        end
        if (case_expect[0][6:4] == 2)
            return count;
        return 0;
    endfunction

    function automatic int frame_cycles_nominal();
        return 262144 / lanes;
    endfunction

    // Core cycles of one pass with a continuous tap: capture, correlation and the wait for the next start.
    function automatic int pass_cycles();
        return frame_cycles_nominal() + 512;
    endfunction

    // A generous bound on the length of an acquisition of the loaded case.
    function automatic longint case_cycle_bound();
        return longint'(case_retries + 1) * (longint'(case_frames) * (pass_cycles() + 600) + 9 * 33800 + 6000);
    endfunction

    // ------------------------------------------------------------------
    // acquisitions

    longint start_done_cycle;
    int     strobes_before;

    task automatic start_taps(input int gaps, input bit noise);
        spectrum.gap_per_256 = gaps;
        spectrum.noise = noise;
        spectrum.running = 1;
        symbols.gap_per_256 = gaps;
        symbols.noise = noise;
        symbols.running = 1;
    endtask

    task automatic do_clear_interrupts();
        void'(bus_write(REG_IRQ_STATUS, 32'hF));
        void'(bus_read_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF));
        bus_go();
    endtask

    int clear_interrupts_calls = 0;
    int clear_interrupts_done = 0;

    task automatic clear_interrupts();
        clear_interrupts_calls++;
        wait (clear_interrupts_done == clear_interrupts_calls);
    endtask

    initial forever begin
        wait (clear_interrupts_done != clear_interrupts_calls);
        do_clear_interrupts();
        clear_interrupts_done = clear_interrupts_calls;
    end

    // Write START and read STATUS back to back: BUSY is set at the end of the write.
    task automatic do_start_acquisition();
        int n;
        n = bus_write(REG_CONTROL, CONTROL_START);
        void'(bus_read_expect(REG_STATUS, 32'h1, 32'h3));
        bus_go();
        start_done_cycle = master.result_done[n];
        model_busy = !bus_error(n);
    endtask

    int start_acquisition_calls = 0;
    int start_acquisition_done = 0;

    task automatic start_acquisition();
        start_acquisition_calls++;
        wait (start_acquisition_done == start_acquisition_calls);
    endtask

    initial forever begin
        wait (start_acquisition_done != start_acquisition_calls);
        do_start_acquisition();
        start_acquisition_done = start_acquisition_calls;
    end

    // Wait for the end of the acquisition by irq or by polling STATUS.
    task automatic do_wait_idle(input longint bound, input bit by_irq, output bit ended);
        longint limit;
        logic [31:0] status;
        limit = core_cycle + bound;
        ended = 0;
        if (by_irq) begin
            while (!irq && core_cycle < limit)
                fab_tick();
            read_register(REG_STATUS, status);
            ended = irq && !status[0];
            if (irq)
                check(!status[0], "STATUS.BUSY still 1 when irq is raised");
        end else begin
            forever begin
                read_register(REG_STATUS, status);
                if (!status[0]) begin
                    ended = 1;
                    break;
                end
                if (core_cycle >= limit)
                    break;
                fab_ticks(64);
            end
        end
        if (!ended)
            fail($sformatf("the acquisition did not end within %0d cycles", bound));
        model_busy = 0;
    endtask

    int wait_idle_calls = 0;
    int wait_idle_done = 0;
    longint wait_idle_bound;
    bit wait_idle_by_irq;
    bit wait_idle_ended;

    task automatic wait_idle(input longint bound, input bit by_irq, output bit ended);
        wait_idle_bound = bound;
        wait_idle_by_irq = by_irq;
        wait_idle_calls++;
        wait (wait_idle_done == wait_idle_calls);
        ended = wait_idle_ended;
    endtask

    initial forever begin
        wait (wait_idle_done != wait_idle_calls);
        do_wait_idle(wait_idle_bound, wait_idle_by_irq, wait_idle_ended);
        wait_idle_done = wait_idle_calls;
    end

    // Accesses that the block must refuse, and some it must take, while an acquisition runs.
    task automatic do_busy_pokes(input string where);
        note($sformatf("busy accesses during %s", where));
        void'(bus_read_expect(REG_STATUS, 32'h1, 32'h3));
        void'(bus_write(REG_CONTROL, CONTROL_START));
        void'(bus_write(REG_FRAMES, 32'h7));
        void'(bus_write(REG_WINDOW + 12'h10, 32'h8000_0101));
        void'(bus_write(REG_PEAK_THRESHOLD + 12'h30, 32'h1));
        void'(bus_write(REG_PILOT_THRESHOLD + 12'h70, 32'h1));
        void'(bus_write(REG_TIMEOUTS, 32'h1));
        void'(bus_write(REG_TEMPLATE + 12'h14, 32'hFFFF_FFFF));
        void'(bus_read(REG_TEMPLATE + 12'h14));
        void'(bus_idle());
        void'(bus_read(REG_TEMPLATE + 12'h1F8));
        void'(bus_read(REG_FRAMES));
        void'(bus_read(REG_WINDOW + 12'h10));
        void'(bus_read(REG_TEMPLATE + 12'h14));
        void'(bus_write(REG_CONTROL, 32'h0));
        void'(bus_read_expect(REG_RESULT, 32'h0, 32'h3));
        void'(bus_read_expect(REG_STATUS, 32'h1, 32'h3));
        bus_go();
    endtask

    int busy_pokes_calls = 0;
    int busy_pokes_done = 0;
    string busy_pokes_where;

    task automatic busy_pokes(input string where);
        busy_pokes_where = where;
        busy_pokes_calls++;
        wait (busy_pokes_done == busy_pokes_calls);
    endtask

    initial forever begin
        wait (busy_pokes_done != busy_pokes_calls);
        do_busy_pokes(busy_pokes_where);
        busy_pokes_done = busy_pokes_calls;
    end

    logic [31:0] last_acq_cycles;
    logic [31:0] last_frame_cycles;
    logic [31:0] last_search_cycles;
    int          last_marker_delay;

    // Read the result registers and hold them, the strobe and the interrupt to the case.
    task automatic do_check_case_results(input bit expect_strobe_count);
        int first;
        int handover_index;
        int acq_index;
        int frame_index;
        int search_index;
        int outcome;
        logic [31:0] irq_bit;

        outcome = expected_outcome();
        first = bus_read_expect(REG_RESULT, case_expect[0], 32'hFFFF_FFFF);
        handover_index = bus_read_expect(REG_HANDOVER, case_handover(), 32'hFFFF_FFFF);
        if (outcome != OUTCOME_LOCKED)
            want_check[handover_index] = 0;
        for (int i = 2; i < 20; i++)
            void'(bus_read_expect(i < 4 ? REG_CANDIDATES + 12'(4 * (i - 2)) : i < 12 ? REG_PEAK_METRIC + 12'(4 * (i - 4))
                                  : REG_PEAK_LAG + 12'(4 * (i - 12)), case_expect[i], 32'hFFFF_FFFF));
        acq_index = bus_read_any(REG_ACQ_CYCLES);
        frame_index = bus_read_any(REG_FRAME_CYCLES);
        search_index = bus_read_any(REG_SEARCH_CYCLES);
        irq_bit = outcome == OUTCOME_LOCKED ? IRQ_LOCKED : outcome == OUTCOME_FAILED ? IRQ_FAILED : IRQ_ABORTED;
        void'(bus_read_expect(REG_IRQ_STATUS, irq_bit, 32'hF));
        void'(bus_read_expect(REG_STATUS, 32'h0, 32'h3));
        bus_go();

        last_acq_cycles = bus_data(acq_index);
        last_frame_cycles = bus_data(frame_index);
        last_search_cycles = bus_data(search_index);
        note($sformatf("case %s: RESULT %08h HANDOVER %08h CANDIDATES %08h PILOT_PEAK %08h ACQ_CYCLES %0d FRAME_CYCLES %0d SEARCH_CYCLES %0d",
                       case_name, bus_data(first), bus_data(handover_index), bus_data(first + 2), bus_data(first + 3),
                       last_acq_cycles, last_frame_cycles, last_search_cycles));

        check_value("FRAME_CYCLES", last_frame_cycles, 32'(frame_cycles_nominal()));
        if (expected_searches() > 0)
            check_value("SEARCH_CYCLES", last_search_cycles, 32'd32768);
        check(last_acq_cycles >= 32'(case_frames * (frame_cycles_nominal() + 256)),
              $sformatf("ACQ_CYCLES %0d is shorter than %0d frames", last_acq_cycles, case_frames));

        if (expect_strobe_count) begin
            if (outcome == OUTCOME_LOCKED) begin
                check(handover.strobes == strobes_before + 1,
                      $sformatf("%0d handover strobes for one locked acquisition", handover.strobes - strobes_before));
                check_value("handover word at the strobe", handover.strobe_word, bus_data(handover_index));
                last_marker_delay = handover.marker_delay;
                note($sformatf("case %s: strobe %0d cycles after the marker beat, word %08h",
                               case_name, handover.marker_delay, handover.strobe_word));
            end else begin
                check(handover.strobes == strobes_before,
                      $sformatf("%0d handover strobes for a failed acquisition", handover.strobes - strobes_before));
            end
        end
    endtask

    int check_case_results_calls = 0;
    int check_case_results_done = 0;
    bit check_case_results_expect_strobe_count;

    task automatic check_case_results(input bit expect_strobe_count);
        check_case_results_expect_strobe_count = expect_strobe_count;
        check_case_results_calls++;
        wait (check_case_results_done == check_case_results_calls);
    endtask

    initial forever begin
        wait (check_case_results_done != check_case_results_calls);
        do_check_case_results(check_case_results_expect_strobe_count);
        check_case_results_done = check_case_results_calls;
    end

    // Acknowledge the interrupt of a finished acquisition and watch irq fall.
    task automatic do_acknowledge(input logic [31:0] bits);
        check(irq === 1'b1, "irq is not raised for the finished acquisition");
        void'(bus_write(REG_IRQ_STATUS, bits));
        void'(bus_read_expect(REG_IRQ_STATUS, 32'h0, 32'hF));
        bus_go();
        fab_tick();
        check(irq === 1'b0, "irq stays high after the status bits are cleared");
    endtask

    int acknowledge_calls = 0;
    int acknowledge_done = 0;
    logic [31:0] acknowledge_bits;

    task automatic acknowledge(input logic [31:0] bits);
        acknowledge_bits = bits;
        acknowledge_calls++;
        wait (acknowledge_done == acknowledge_calls);
    endtask

    initial forever begin
        wait (acknowledge_done != acknowledge_calls);
        do_acknowledge(acknowledge_bits);
        acknowledge_done = acknowledge_calls;
    end

    // marker beat and frame start delay of the next case, 0 for the usual timing
    int case_marker_beat = 0;
    int case_start_delay = 0;

    // One acquisition of the loaded case, from programming to the result.
    task automatic do_run_case(input string name, input int gaps, input bit pokes, input bit by_irq, input bit aligned);
        bit ready;
        bit ended;
        int outcome;
        longint pilot_time;

        phase = name;
        load_case(name, ready);
        if (!ready)
            return;
        note($sformatf("case %s: programming", name));
        program_case();
        void'(bus_write(REG_IRQ_ENABLE, 32'hF));
        bus_go();
        clear_interrupts();

        // A marker on beat k starts the pilot capture at symbol 4k of the frame. The lane sums
        // move to offset d - 4k modulo 2048 and the peak keeps its metric, order and quadrants.
        if (case_marker_beat != 0) begin
            symbols.marker_beat = case_marker_beat;
            case_expect[1][13:3] = case_expect[1][13:3] - 11'(4 * case_marker_beat);
            note($sformatf("case %s: markers on beat %0d, expected HANDOVER %08h", name, case_marker_beat, case_expect[1]));
        end

        spectrum.starts_allowed = -1;
        symbols.markers_allowed = -1;
        start_taps(gaps, gaps > 0);
        outcome = expected_outcome();
        handover.allowed = outcome == OUTCOME_LOCKED;
        strobes_before = handover.strobes;

        // Start at the same phase of the symbol frame every time, so that acquisitions of
        // different lengths can be compared cycle for cycle.
        if (aligned) begin
            int sent_before;
            sent_before = symbols.markers_sent;
            while (symbols.markers_sent == sent_before)
                @(negedge clk_core);
            wait_fab_until(symbols.marker_cycle + 100);
        end
        note($sformatf("case %s: START", name));
        start_acquisition();

        // Whether the capture takes a frame start at the very start of its wait or the next
        // one, the frame it captures must give the case's results.
        if (case_start_delay > 0) begin
            spectrum.start_at = start_done_cycle + case_start_delay;
            check(core_cycle + 1 < spectrum.start_at,
                  $sformatf("bench: frame start planned at %0d, after cycle %0d has passed", spectrum.start_at, core_cycle));
            note($sformatf("case %s: frame start %0d cycles after the START write", name, case_start_delay));
        end

        if (pokes) begin
            wait_until(start_done_cycle + 3000);
            busy_pokes("the correlation");
            if (expected_searches() > 0 && case_frames <= 8 && gaps == 0 && case_expect[0][11:8] == 1) begin
                pilot_time = start_done_cycle + longint'(case_frames) * pass_cycles() + 5000;
                wait_until(pilot_time);
                busy_pokes("the pilot search");
            end
        end

        wait_idle(case_cycle_bound(), by_irq, ended);
        handover.allowed = 0;
        note($sformatf("case %s: ended", name));
        check_case_results(1);
        acknowledge(outcome == OUTCOME_LOCKED ? IRQ_LOCKED : IRQ_FAILED);
        symbols.marker_beat = 0;
    endtask

    int run_case_calls = 0;
    int run_case_done = 0;
    string run_case_name;
    int run_case_gaps;
    bit run_case_pokes;
    bit run_case_by_irq;
    bit run_case_aligned;

    task automatic run_case(input string name, input int gaps, input bit pokes, input bit by_irq, input bit aligned);
        run_case_name = name;
        run_case_gaps = gaps;
        run_case_pokes = pokes;
        run_case_by_irq = by_irq;
        run_case_aligned = aligned;
        run_case_calls++;
        wait (run_case_done == run_case_calls);
    endtask

    initial forever begin
        wait (run_case_done != run_case_calls);
        do_run_case(run_case_name, run_case_gaps, run_case_pokes, run_case_by_irq, run_case_aligned);
        run_case_done = run_case_calls;
    end

    // ------------------------------------------------------------------
    // probe acquisitions

    // Program the short frame timeout and hold back frame starts, so that an acquisition fails
    // after a known time. A command that fires on its own then shows in RESULT.
    task automatic probe_setup();
        void'(bus_write(REG_TIMEOUTS, PROBE_TIMEOUTS));
        void'(bus_write(REG_RETRIES, 0));
        void'(bus_write(REG_FRAMES, 1));
        void'(bus_write(REG_IRQ_ENABLE, 32'hF));
        bus_go();
        spectrum.starts_allowed = 0;
        symbols.markers_allowed = 0;
        start_taps(0, 0);
    endtask

    // A full acquisition that must fail by the frame timeout, proving the block works.
    task automatic do_probe(input string why);
        bit ended;
        logic [31:0] value;
        int n;
        clear_interrupts();
        start_acquisition();
        wait_idle(PROBE_WAIT + 400, 0, ended);
        void'(bus_read_expect(REG_RESULT, PROBE_RESULT, 32'hFFFF_FFFF));
        n = bus_read_any(REG_ACQ_CYCLES);
        void'(bus_read_expect(REG_IRQ_STATUS, IRQ_FAILED, 32'hF));
        bus_go();
        value = bus_data(n);
        check(value >= PROBE_WAIT && value <= PROBE_WAIT + 48,
              $sformatf("probe after %s: ACQ_CYCLES %0d for a %0d-cycle frame timeout", why, value, PROBE_WAIT));
        clear_interrupts();
    endtask

    int probe_calls = 0;
    int probe_done = 0;
    string probe_why;

    task automatic probe(input string why);
        probe_why = why;
        probe_calls++;
        wait (probe_done == probe_calls);
    endtask

    initial forever begin
        wait (probe_done != probe_calls);
        do_probe(probe_why);
        probe_done = probe_calls;
    end

    // ------------------------------------------------------------------
    // aborts

    // Write ABORT and read STATUS until BUSY clears. Returns the cycles from the end of the write.
    task automatic do_abort_and_measure(output int cycles);
        int n;
        int first_idle;
        n = bus_write(REG_CONTROL, CONTROL_ABORT);
        for (int i = 0; i < 16; i++)
            void'(bus_read_any(REG_STATUS));
        bus_go();
        first_idle = -1;
        for (int i = 1; i <= 16; i++) begin
            if (!master.result_rdata[n + i][0]) begin
                first_idle = i;
                break;
            end
        end
        if (first_idle < 0) begin
            cycles = 9999;
            fail("STATUS.BUSY still 1 sixteen reads after ABORT");
        end else begin
            cycles = int'(master.result_taken[n + first_idle] - master.result_done[n]);
            for (int i = first_idle; i <= 16; i++)
                check(!master.result_rdata[n + i][0], "STATUS.BUSY returned to 1 after the abort");
        end
        check(cycles <= ABORT_BOUND_CYCLES, $sformatf("BUSY cleared %0d cycles after ABORT (at most %0d)",
                                                      cycles, ABORT_BOUND_CYCLES));
        model_busy = 0;
    endtask

    int abort_and_measure_calls = 0;
    int abort_and_measure_done = 0;
    int abort_and_measure_cycles;

    task automatic abort_and_measure(output int cycles);
        abort_and_measure_calls++;
        wait (abort_and_measure_done == abort_and_measure_calls);
        cycles = abort_and_measure_cycles;
    endtask

    initial forever begin
        wait (abort_and_measure_done != abort_and_measure_calls);
        do_abort_and_measure(abort_and_measure_cycles);
        abort_and_measure_done = abort_and_measure_calls;
    end

    // ------------------------------------------------------------------
    // tests

    `include "hoylake_acq_tests.svh"

    // ------------------------------------------------------------------
    // main

    initial begin
        int seed;
        longint limit;
        longint limit_total;
        bit known;
        string tests [$];
        int from;

        failures = 0;
        checks = 0;
        phase = "setup";
        rst_core_n = 0;
        rst_fab_n = 0;
        scan_en = 0;
        scan_in = 0;
        model_busy = 0;
        model_core_reset = 0;
        hwcfg_known = 0;
        hwcfg_value = 0;
        lanes = 8;
        last_marker_delay = 0;
        queued = 0;
        list_registers();
        model_fab_reset();

        if (!$value$plusargs("test=%s", test_name))
            test_name = "registers";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cases=%s", case_folder))
            case_folder = "tests/cases";
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
        spectrum.random_state = next_random() | 1;
        symbols.random_state = next_random() | 1;

        // A run may name several tests, separated by commas, which run in order.
        from = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
            if (i == test_name.len() || test_name.getc(i) == ",") begin
                tests.push_back(test_name.substr(from, i - 1));
                from = i + 1;
            end
        end

        limit_total = 0;
        foreach (tests[t]) begin
        case (tests[t])
            "registers":     limit = 200000;
            "workload":      limit = 600000;
            "cases":         limit = 1000000;
            "failures":      limit = 700000;
            "timeouts":      limit = 700000;
            "abort":         limit = 900000;
            "review":        limit = 400000;
            "handover":      limit = 1600000;
            "reset_core":    limit = 600000;
            "core_reset_edges": limit = 100000;
            "reset_fab":     limit = 600000;
            "fab_reset_errors": limit = 100000;
            "reset_minimum": limit = 900000;
            "search":        limit = 400000;
            "ranking_ties":  limit = 200000;
            "pilot_lanes":   limit = 300000;
            "search_length": limit = 700000;
            "profile_follow": limit = 300000;
            default:         limit = 1000;
        endcase
        limit_total += limit;
        end
        limit = limit_total;
        void'($value$plusargs("watchdog=%d", limit));
        note($sformatf("test %s, seed %0d, clk_core period %0.3f ns, watchdog %0d cycles", test_name, seed, period_ns, limit));

        fork
            begin
                #(period_ns * real'(limit));
                fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
                finish_run();
            end
        join_none

        // reset from an unknown state
        core_ticks(2);
        note("reset");
        core_ticks(2 * CORE_RESET_MINIMUM);
        fab_tick();
        rst_core_n = 1;
        rst_fab_n = 1;
        fab_ticks(4);
        handover.armed = 1;
        phase = "after reset";
        check_outputs_after_reset(1, 1);
        read_register(REG_HWCFG, hwcfg_value);
        hwcfg_known = 1;
        lanes = int'(hwcfg_value[7:0]);
        check(lanes == 8 || lanes == 4, $sformatf("HWCFG reports %0d correlation lanes", lanes));
        check_value("HWCFG[31:8]", hwcfg_value & 32'hFFFF_FF00, 32'h0008_2000);
        if (lanes != 8 && lanes != 4)
            lanes = 8;

        known = 1;
        foreach (tests[t]) begin
        case (tests[t])
            "registers":     test_registers();
            "workload":      test_workload();
            "cases":         test_cases();
            "failures":      test_failures();
            "timeouts":      test_timeouts();
            "abort":         test_abort();
            "review":        test_review();
            "handover":      test_handover();
            "reset_core":    test_reset_core();
            "core_reset_edges": test_core_reset_edges();
            "reset_fab":     test_reset_fab();
            "fab_reset_errors": test_fab_reset_errors();
            "reset_minimum": test_reset_minimum(seed);
            "search":        test_search();
            "ranking_ties":  test_ranking_ties();
            "pilot_lanes":   test_pilot_lanes();
            "search_length": test_search_length();
            "profile_follow": test_profile_follow();
            default:         known = 0;
        endcase
        end
        if (!known)
            fail($sformatf("unknown test %s", test_name));
        finish_run();
    end

endmodule
