// HyperRAM port testbench, scenario from +test=NAME, device tCKD from +ckd_a and +ckd_b
module hyperram_tb;

    parameter int  CS_HIGH_CLOCKS = 6;
    parameter real DELAY_STEP_NS  = 0.025;

    localparam real PERIOD_NS       = 20.0 / 3.0;
    localparam int  POWER_UP_CLOCKS = 150;
    localparam real CS_HIGH_MIN_NS  = 6.0 * PERIOD_NS - 0.1;
    localparam real INVALID_NS      = 0.4;
    localparam real MIN_MARGIN_NS   = 0.5;

    // ------------------------------------------------------------------
    // clocks and reset

    logic clk_mem   = 1'b0;
    logic clk_mem90 = 1'b0;
    logic rst       = 1'b1;

    always #(PERIOD_NS / 2.0) clk_mem = !clk_mem;

    initial begin
        #(PERIOD_NS / 4.0);
        forever #(PERIOD_NS / 2.0) clk_mem90 = !clk_mem90;
    end

    // ------------------------------------------------------------------
    // device under test and devices

    logic        wr_valid = 1'b0;
    logic        wr_ready;
    logic [32:0] wr_word  = '0;
    logic        rd_valid = 1'b0;
    logic        rd_ready;
    logic [21:0] rd_addr  = '0;
    logic [9:0]  rd_len   = '0;
    logic        rd_data_valid;
    logic [31:0] rd_data;
    logic        calibrated;
    logic        cal_fail;

    wire  [1:0]  hr_ck;
    wire  [1:0]  hr_ck_n;
    wire  [1:0]  hr_cs_n;
    wire  [1:0]  hr_rwds;
    wire  [15:0] hr_dq;
    wire         hr_reset_n;

    hyperram_ctrl #(
        .POWER_UP_CLOCKS (POWER_UP_CLOCKS),
        .CS_HIGH_CLOCKS  (CS_HIGH_CLOCKS)
    ) dut (
        .clk_mem       (clk_mem),
        .clk_mem90     (clk_mem90),
        .rst           (rst),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_word       (wr_word),
        .rd_valid      (rd_valid),
        .rd_ready      (rd_ready),
        .rd_addr       (rd_addr),
        .rd_len        (rd_len),
        .rd_data_valid (rd_data_valid),
        .rd_data       (rd_data),
        .calibrated    (calibrated),
        .cal_fail      (cal_fail),
        .hr_ck         (hr_ck),
        .hr_ck_n       (hr_ck_n),
        .hr_cs_n       (hr_cs_n),
        .hr_rwds       (hr_rwds),
        .hr_dq         (hr_dq),
        .hr_reset_n    (hr_reset_n)
    );

    hyperram_model #(
        .NAME      ("device A"),
        .T_CSHI_NS (CS_HIGH_MIN_NS),
        .T_VCS_NS  (POWER_UP_CLOCKS * PERIOD_NS)
    ) device_a (
        .ck      (hr_ck[0]),
        .ck_n    (hr_ck_n[0]),
        .cs_n    (hr_cs_n[0]),
        .reset_n (hr_reset_n),
        .rwds    (hr_rwds[0]),
        .dq      (hr_dq[7:0])
    );

    hyperram_model #(
        .NAME      ("device B"),
        .T_CSHI_NS (CS_HIGH_MIN_NS),
        .T_VCS_NS  (POWER_UP_CLOCKS * PERIOD_NS)
    ) device_b (
        .ck      (hr_ck[1]),
        .ck_n    (hr_ck_n[1]),
        .cs_n    (hr_cs_n[1]),
        .reset_n (hr_reset_n),
        .rwds    (hr_rwds[1]),
        .dq      (hr_dq[15:8])
    );

    // ------------------------------------------------------------------
    // results

    string test_name;
    real   ckd [2];
    real   skew;
    string dq_window;
    string rwds_window;
    int    failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("ERROR %0.1f ns: %s", $realtime, message);
    endtask

    task automatic finish();
        int model_errors;
        model_errors = device_a.errors + device_b.errors;
        if (test_name != "fault_cs_high" && model_errors != 0)
            fail($sformatf("%0d device model errors", model_errors));
        if (failures == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s (%0d errors)", test_name, failures);
        $finish;
    endtask

    // ------------------------------------------------------------------
    // shadow of the port and the read checker

    logic [31:0] shadow [int unsigned];
    int unsigned expected_address [$];
    int          words_checked = 0;
    int          words_unknown = 0;

    always @(negedge clk_mem)
        if (rd_data_valid) begin
            if (expected_address.size() == 0)
                fail("read word without a request");
            else begin
                automatic int unsigned word_address = expected_address.pop_front();
                if (shadow.exists(word_address)) begin
                    words_checked++;
                    if (rd_data !== shadow[word_address])
                        fail($sformatf("read %h at %h, expected %h",
                                       rd_data, word_address, shadow[word_address]));
                end else
                    words_unknown++;
            end
        end

    // ------------------------------------------------------------------
    // port drivers, called at a falling edge where every DUT output is settled

    task automatic push_word(input logic [32:0] value);
        logic accepted;
        wr_valid = 1'b1;
        wr_word  = value;
        do begin
            accepted = wr_ready;
            @(negedge clk_mem);
        end while (!accepted);
        wr_valid = 1'b0;
    endtask

    task automatic write_row(input logic [21:0] word_address);
        push_word({1'b1, 10'd0, word_address});
        for (int index = 0; index < 48; index++) begin
            automatic logic [31:0] value = $urandom;
            shadow[int'(word_address) + index] = value;
            push_word({1'b0, value});
        end
    endtask

    task automatic read_block(input logic [21:0] word_address, input int length);
        logic accepted;
        rd_valid = 1'b1;
        rd_addr  = word_address;
        rd_len   = 10'(length);
        for (int index = 0; index < length; index++)
            expected_address.push_back(int'(word_address) + index);
        do begin
            accepted = rd_ready;
            @(negedge clk_mem);
        end while (!accepted);
        rd_valid = 1'b0;
    endtask

    task automatic wait_reads_done(input int limit_clocks);
        int clocks;
        clocks = 0;
        while (expected_address.size() != 0 && clocks < limit_clocks) begin
            @(negedge clk_mem);
            clocks++;
        end
        if (expected_address.size() != 0)
            fail($sformatf("%0d read words missing", expected_address.size()));
    endtask

    task automatic wait_writes_done();
        repeat (4) @(negedge clk_mem);
        while (dut.half_full != 2'b00 || dut.burst_active)
            @(negedge clk_mem);
    endtask

    task automatic wait_calibrated(input int limit_clocks);
        int clocks;
        clocks = 0;
        while (!calibrated && clocks < limit_clocks) begin
            @(negedge clk_mem);
            clocks++;
        end
        if (!calibrated)
            fail("not calibrated in time");
    endtask

    // random word address outside the calibration pattern
    function automatic logic [21:0] random_address(input int length);
        logic [21:0] word_address;
        do
            word_address = 22'($urandom);
        while (int'(word_address) + length > 32'h40_0000
               || (word_address <= 22'h0FFF0F && int'(word_address) + length > 32'h0FFF00));
        return word_address;
    endfunction

    // every shadow word, in bursts of up to 336 contiguous words
    task automatic read_back_all();
        int unsigned next_address;
        next_address = 0;
        foreach (shadow[word_address])
            if (word_address >= next_address) begin
                int length;
                length = 0;
                while (length < 336 && shadow.exists(word_address + length))
                    length++;
                read_block(22'(word_address), length);
                next_address = word_address + length;
            end
    endtask

    // commands as device A saw them
    logic [47:0] command_log [$];

    always @(device_a.command_count)
        command_log.push_back(device_a.last_command);

    // ------------------------------------------------------------------
    // calibration result against the eye each input really sees

    function automatic real eye_margin(input real valid_ns, input real invalid_ns, input real delay_ns);
        real half;
        real start;
        real width;
        half  = PERIOD_NS / 2.0;
        start = PERIOD_NS / 4.0 + valid_ns + delay_ns;
        start = start - half * $floor(start / half);
        width = half - (valid_ns - invalid_ns);
        return (half - start) < (start + width - half) ? half - start : start + width - half;
    endfunction

    // tap count of one DELAYF model, DQ 0 to 7 then RWDS
    function automatic int delay_tap(input int device, input int bit_index);
        int taps [2][9];
        taps[0] = '{dut.g_device[0].phy.g_pad[0].in_delay.tap, dut.g_device[0].phy.g_pad[1].in_delay.tap,
                    dut.g_device[0].phy.g_pad[2].in_delay.tap, dut.g_device[0].phy.g_pad[3].in_delay.tap,
                    dut.g_device[0].phy.g_pad[4].in_delay.tap, dut.g_device[0].phy.g_pad[5].in_delay.tap,
                    dut.g_device[0].phy.g_pad[6].in_delay.tap, dut.g_device[0].phy.g_pad[7].in_delay.tap,
                    dut.g_device[0].phy.g_pad[8].in_delay.tap};
        taps[1] = '{dut.g_device[1].phy.g_pad[0].in_delay.tap, dut.g_device[1].phy.g_pad[1].in_delay.tap,
                    dut.g_device[1].phy.g_pad[2].in_delay.tap, dut.g_device[1].phy.g_pad[3].in_delay.tap,
                    dut.g_device[1].phy.g_pad[4].in_delay.tap, dut.g_device[1].phy.g_pad[5].in_delay.tap,
                    dut.g_device[1].phy.g_pad[6].in_delay.tap, dut.g_device[1].phy.g_pad[7].in_delay.tap,
                    dut.g_device[1].phy.g_pad[8].in_delay.tap};
        return taps[device][bit_index];
    endfunction

    task automatic check_calibration();
        if (cal_fail)
            fail("cal_fail set after calibration");
        if (device_a.cr0 != 16'h8F1F || device_b.cr0 != 16'h8F1F)
            fail($sformatf("CR0 is %h and %h", device_a.cr0, device_b.cr0));

        for (int device = 0; device < 2; device++) begin
            string line;
            line = $sformatf("device %0d tCKD %0.2f ns taps:", device, ckd[device]);
            for (int bit_index = 0; bit_index < 9; bit_index++) begin
                automatic int  input_index = 9 * device + bit_index;
                automatic int  tap         = delay_tap(device, bit_index);
                automatic real skew_bit    = bit_index < 8 ? skew * bit_index / 7.0 : 0.0;
                automatic real invalid     = bit_index < 8 || rwds_window != "hold" ? ckd[device] - INVALID_NS
                                                                                        : ckd[device];
                automatic real margin      = eye_margin(ckd[device] + skew_bit, invalid + skew_bit,
                                                        tap * DELAY_STEP_NS);
                line = {line, $sformatf(" %0d", tap)};
                if (margin < MIN_MARGIN_NS)
                    fail($sformatf("input %0d at tap %0d has %0.3f ns margin", input_index, tap, margin));
            end
            $display("%s", line);
        end
    endtask

    // ------------------------------------------------------------------
    // calibration attempts, counted from the last power-up

    localparam logic [47:0] CR0_WRITE = 48'h6000_0100_0000;

    int  cr0_writes [2] = '{0, 0};
    int  cal_fail_rises = 0;
    real reset_release_ns;
    real calibrated_ns;

    always @(device_a.command_count)
        if (device_a.last_command == CR0_WRITE)
            cr0_writes[0]++;

    always @(device_b.command_count)
        if (device_b.last_command == CR0_WRITE)
            cr0_writes[1]++;

    always @(posedge cal_fail)
        cal_fail_rises++;

    always @(posedge hr_reset_n)
        reset_release_ns = $realtime;

    always @(posedge calibrated)
        calibrated_ns = $realtime;

    // ------------------------------------------------------------------
    // scenarios

    task automatic run_calibrate();
        wait_calibrated(40000);
        check_calibration();
    endtask

    task automatic run_traffic();
        logic [21:0] region;
        int          region_words;

        wait_calibrated(40000);
        check_calibration();

        // stable region for the reads
        region_words = 14 * 48;
        region       = random_address(region_words);
        for (int row = 0; row < 14; row++)
            write_row(region + 22'(48 * row));
        wait_writes_done();

        // writes elsewhere while the region is read at random
        fork
            for (int row = 0; row < 40; row++) begin
                logic [21:0] word_address;
                do
                    word_address = random_address(48);
                while (int'(word_address) + 48 > int'(region) && int'(word_address) < int'(region) + region_words);
                write_row(word_address);
            end
            for (int request = 0; request < 40; request++) begin
                int length;
                length = request % 8 == 7 ? 337 + $urandom % 300 : 1 + $urandom % 336;
                if (length > region_words)
                    length = region_words;
                read_block(region + 22'($urandom % (region_words - length + 1)), length);
                repeat ($urandom % 200) @(negedge clk_mem);
            end
        join
        wait_reads_done(20000);
        wait_writes_done();

        // everything written comes back
        read_back_all();
        wait_reads_done(200000);
        $display("%0d words checked", words_checked);
        if (words_unknown != 0)
            fail($sformatf("%0d words read outside the shadow", words_unknown));
    endtask

    task automatic run_priority();
        int          first;
        logic [47:0] order [3];
        logic [21:0] row_address [2];

        wait_calibrated(40000);
        row_address[0] = random_address(96);
        row_address[1] = row_address[0] + 22'd48;

        // second row is waiting in the buffer when the read arrives
        first = command_log.size();
        fork
            begin
                write_row(row_address[0]);
                write_row(row_address[1]);
            end
            begin
                wait (command_log.size() == first + 1);
                wait (dut.half_full == 2'b11);
                @(negedge clk_mem);
                read_block(row_address[0], 48);
            end
        join
        wait (command_log.size() >= first + 3);
        for (int index = 0; index < 3; index++)
            order[index] = command_log[first + index];
        wait_reads_done(2000);
        wait_writes_done();

        if (order[0][47] || !order[1][47] || order[2][47])
            fail($sformatf("burst order %0s %0s %0s",
                           order[0][47] ? "read" : "write",
                           order[1][47] ? "read" : "write",
                           order[2][47] ? "read" : "write"));
        read_block(row_address[1], 48);
        wait_reads_done(2000);
    endtask

    task automatic run_reset();
        logic [21:0] kept;
        logic [21:0] cut;
        int          first;

        wait_calibrated(40000);
        kept = random_address(96);
        write_row(kept);
        wait_writes_done();

        // cut a long read in the middle of its data
        cut   = random_address(336);
        first = command_log.size();
        read_block(cut, 336);
        wait (command_log.size() == first + 1);
        repeat (120) @(posedge clk_mem);
        #1.3;
        rst = 1'b1;
        expected_address.delete();
        #0.1;
        if (hr_reset_n !== 1'b0)
            fail("RESET# low not seen in reset");
        // the pin register of CS_N has no reset and follows the controller
        repeat (2) @(posedge clk_mem);
        #0.1;
        if (hr_cs_n !== 2'b11)
            fail("chip select high not seen two clocks into reset");
        repeat (16) @(posedge clk_mem);
        #1.0;
        rst = 1'b0;

        // both ports try from the first clock after the release
        wr_valid = 1'b1;
        wr_word  = {1'b1, 10'd0, kept + 22'd48};
        rd_valid = 1'b1;
        rd_addr  = kept;
        rd_len   = 10'd48;
        @(negedge clk_mem);
        while (!calibrated) begin
            if (wr_ready || rd_ready)
                fail("port ready before calibration");
            if (rd_data_valid)
                fail("read data during recalibration");
            @(negedge clk_mem);
        end

        // both held transfers go through on the first ready clock
        if (wr_ready !== 1'b1 || rd_ready !== 1'b1)
            fail("ports not ready after calibration");
        for (int index = 0; index < 48; index++)
            expected_address.push_back(int'(kept) + index);
        @(negedge clk_mem);
        rd_valid = 1'b0;
        for (int index = 0; index < 48; index++) begin
            automatic logic [31:0] value = $urandom;
            shadow[int'(kept) + 48 + index] = value;
            push_word({1'b0, value});
        end
        check_calibration();

        // what was written before the reset is still there
        write_row(random_address(48));
        wait_writes_done();
        read_back_all();
        wait_reads_done(20000);
    endtask

    // Every power-up must calibrate at the first attempt: one CR0 write,
    // cal_fail never set, every input inside its eye. Each point takes
    // device A's tCKD up and device B's down by +ckd_step.
    task automatic run_calibrate_once();
        int  points;
        int  power_ups;
        real step;
        real first [2];
        int  passed;
        int  total;
        real fastest;
        real slowest;

        if (!$value$plusargs("points=%d", points))
            points = 1;
        if (!$value$plusargs("power_ups=%d", power_ups))
            power_ups = 1;
        if (!$value$plusargs("ckd_step=%f", step))
            step = 0.0;
        first   = ckd;
        passed  = 0;
        total   = 0;
        fastest = 0.0;
        slowest = 0.0;

        for (int point = 0; point < points; point++)
            for (int power_up = 0; power_up < power_ups; power_up++) begin
                int    failures_before;
                string name;

                // the first power-up is the one after the testbench reset
                if (total != 0) begin
                    @(posedge clk_mem);
                    #1.0;
                    rst = 1'b1;
                    ckd[0] = first[0] + point * step;
                    ckd[1] = first[1] - point * step;
                    device_a.set_timing(ckd[0], ckd[0] - INVALID_NS, skew);
                    device_b.set_timing(ckd[1], ckd[1] - INVALID_NS, skew);
                    repeat (16) @(posedge clk_mem);
                    #1.0;
                    rst = 1'b0;
                end
                cr0_writes     = '{0, 0};
                cal_fail_rises = 0;
                total++;

                failures_before = failures;
                name = $sformatf("tCKD %0.2f/%0.2f ns power-up %0d", ckd[0], ckd[1], power_up + 1);
                wait_calibrated(40000);
                if (cr0_writes[0] != 1 || cr0_writes[1] != 1)
                    fail($sformatf("%s: %0d and %0d CR0 writes", name, cr0_writes[0], cr0_writes[1]));
                if (cal_fail_rises != 0)
                    fail($sformatf("%s: cal_fail set %0d times", name, cal_fail_rises));
                if (calibrated) begin
                    real took_us;
                    took_us = (calibrated_ns - reset_release_ns - POWER_UP_CLOCKS * PERIOD_NS) / 1000.0;
                    if (fastest == 0.0 || took_us < fastest)
                        fastest = took_us;
                    if (took_us > slowest)
                        slowest = took_us;
                    $display("%s: calibrated %0.2f us after the power-up wait", name, took_us);
                    check_calibration();
                end
                if (failures == failures_before)
                    passed++;
                else
                    $display("%s: failed", name);
            end

        if (slowest == 0.0)
            $display("%0d of %0d power-ups calibrated at the first attempt, none calibrated", passed, total);
        else
            $display("%0d of %0d power-ups calibrated at the first attempt, calibration took %0.2f to %0.2f us",
                     passed, total, fastest, slowest);
    endtask

    task automatic run_fault_cs_high();
        logic [21:0] row_address;

        // back-to-back bursts only happen in service
        wait_calibrated(40000);
        row_address = random_address(96);
        write_row(row_address);
        write_row(row_address + 22'd48);
        read_block(random_address(96), 96);
        wait_reads_done(2000);
        if (device_a.errors_of("CHECK_CS_HIGH") == 0
            || device_b.errors_of("CHECK_CS_HIGH") == 0)
            fail("short chip select high time not reported");
        else
            $display("chip select high errors: %0d and %0d",
                     device_a.errors_of("CHECK_CS_HIGH"),
                     device_b.errors_of("CHECK_CS_HIGH"));
    endtask

    // ------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "calibrate";
        if (!$value$plusargs("ckd_a=%f", ckd[0]))
            ckd[0] = 3.0;
        if (!$value$plusargs("ckd_b=%f", ckd[1]))
            ckd[1] = 3.0;
        if (!$value$plusargs("skew=%f", skew))
            skew = 0.0;
        if (!$value$plusargs("dq_window=%s", dq_window))
            dq_window = "random";
        if (!$value$plusargs("rwds_window=%s", rwds_window))
            rwds_window = "hold";
        device_a.set_timing(ckd[0], ckd[0] - INVALID_NS, skew);
        device_b.set_timing(ckd[1], ckd[1] - INVALID_NS, skew);
        device_a.set_window(dq_window, rwds_window);
        device_b.set_window(dq_window, rwds_window);

        repeat (16) @(posedge clk_mem);
        #1.0;
        rst = 1'b0;
        @(negedge clk_mem);
        if (wr_ready || rd_ready)
            fail("port ready in the first clock after reset");

        case (test_name)
            "calibrate":      run_calibrate();
            "calibrate_once": run_calibrate_once();
            "traffic":        run_traffic();
            "priority":       run_priority();
            "reset":          run_reset();
            "fault_cs_high":  run_fault_cs_high();
            default:          fail({"unknown test ", test_name});
        endcase
        finish();
    end

    // 5 ms, or 1 ms for each power-up of calibrate_once
    initial begin
        int points;
        int power_ups;
        if (!$value$plusargs("points=%d", points))
            points = 1;
        if (!$value$plusargs("power_ups=%d", power_ups))
            power_ups = 1;
        if ($test$plusargs("test=calibrate_once"))
            repeat (points * power_ups)
                #1ms;
        else
            #5ms;
        fail("simulation time limit");
        finish();
    end

endmodule
