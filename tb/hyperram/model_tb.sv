// HyperRAM device model alone: a clean session, then one planted violation per check
module model_tb;

    localparam real PERIOD_NS = 20.0 / 3.0;
    localparam real CKD_NS    = 3.0;
    localparam real VCS_NS    = 2000.0;

    logic       ck      = 1'b0;
    logic       ck_n    = 1'b1;
    logic       cs_n    = 1'b1;
    logic       reset_n = 1'b0;
    logic [7:0] dq_out  = '0;
    logic       dq_oe   = 1'b0;
    logic       rwds_out = 1'b0;
    logic       rwds_oe  = 1'b0;
    wire  [7:0] dq;
    wire        rwds;

    assign dq   = dq_oe   ? dq_out   : 8'bz;
    assign rwds = rwds_oe ? rwds_out : 1'bz;

    hyperram_model #(
        .NAME      ("device"),
        .T_CKD_NS  (CKD_NS),
        .T_CKDI_NS (CKD_NS - 0.4),
        .T_CSHI_NS (6.0 * PERIOD_NS - 0.1),
        .T_VCS_NS  (VCS_NS)
    ) device (
        .ck      (ck),
        .ck_n    (ck_n),
        .cs_n    (cs_n),
        .reset_n (reset_n),
        .rwds    (rwds),
        .dq      (dq)
    );

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("ERROR %0.1f ns: %s", $realtime, message);
    endtask

    // ------------------------------------------------------------------
    // bus driver

    real period_ns;
    real cs_setup_ns;
    bit  break_ck_n;

    // DQ and RWDS as seen a little after each CK edge settles, and in_window
    // the invalid window before that
    logic [8:0] samples [$];
    logic [8:0] window_samples [$];

    task automatic cycle(input logic [7:0] rise_byte, input logic [7:0] fall_byte, input bit drive);
        dq_oe  = drive;
        dq_out = rise_byte;
        #(period_ns / 4.0);
        ck   = 1'b1;
        ck_n = break_ck_n;
        fork
            begin
                #(CKD_NS - 0.2);
                window_samples.push_back({rwds, dq});
                #0.4;
                samples.push_back({rwds, dq});
            end
        join_none
        #(period_ns / 4.0);
        dq_out = fall_byte;
        #(period_ns / 4.0);
        ck   = 1'b0;
        ck_n = 1'b1;
        fork
            begin
                #(CKD_NS - 0.2);
                window_samples.push_back({rwds, dq});
                #0.4;
                samples.push_back({rwds, dq});
            end
        join_none
        #(period_ns / 4.0);
    endtask

    function automatic logic [47:0] command(input bit read, input bit register_space, input logic [31:0] address);
        return {read, register_space, 1'b1, address[31:3], 13'd0, address[2:0]};
    endfunction

    // whole burst: command, latency (given in clocks after the command),
    // then data words, and chip select high again for a given time
    task automatic burst(
        input logic [47:0] command_word,
        input int          latency,
        input logic [15:0] words [$],
        input int          read_words,
        input int          cut_after_clocks,
        input real         high_ns
    );
        int clocks;
        samples.delete();
        window_samples.delete();
        cs_n = 1'b0;
        #(cs_setup_ns);
        clocks = 0;
        for (int index = 0; index < 3 && clocks != cut_after_clocks; index++, clocks++)
            cycle(command_word[47 - 16 * index -: 8], command_word[39 - 16 * index -: 8], 1'b1);
        dq_oe = 1'b0;
        for (int index = 0; index < latency && clocks != cut_after_clocks; index++, clocks++) begin
            if (words.size() != 0 && index == latency - 1) begin
                rwds_oe  = 1'b1;
                rwds_out = 1'b0;
            end
            cycle(8'h00, 8'h00, 1'b0);
        end
        foreach (words[index])
            if (clocks != cut_after_clocks) begin
                cycle(words[index][15:8], words[index][7:0], 1'b1);
                clocks++;
            end
        for (int index = 0; index < read_words && clocks != cut_after_clocks; index++, clocks++)
            cycle(8'h00, 8'h00, 1'b0);
        #(CKD_NS + 1.0);
        dq_oe   = 1'b0;
        rwds_oe = 1'b0;
        cs_n    = 1'b1;
        #(high_ns);
    endtask

    // read words back out of the samples, the first RWDS high marks word 0
    task automatic collect(input int words_wanted, output logic [15:0] words [$], output int first_edge);
        words.delete();
        first_edge = -1;
        for (int index = 6; index < samples.size(); index++)
            if (samples[index][8]) begin
                first_edge = index;
                break;
            end
        if (first_edge < 0)
            return;
        for (int index = 0; index < words_wanted; index++)
            words.push_back({samples[first_edge + 2 * index][7:0], samples[first_edge + 2 * index + 1][7:0]});
    endtask

    // ------------------------------------------------------------------
    // checks

    int count_at_mark [string];

    string checks [11] = '{"CHECK_POWER_UP", "CHECK_RESET", "CHECK_RESET_PULSE", "CHECK_CS_HIGH",
                           "CHECK_CS_LOW", "CHECK_CS_SETUP", "CHECK_COMMAND", "CHECK_CLOCK",
                           "CHECK_REGISTER", "CHECK_ADDRESS", "CHECK_DATA"};

    task automatic mark();
        foreach (checks[index])
            count_at_mark[checks[index]] = device.errors_of(checks[index]);
    endtask

    // exactly the named check has moved since the mark, or none for ""
    task automatic expect_check(input string case_name, input string check_name);
        foreach (checks[index]) begin
            automatic int moved = device.errors_of(checks[index]) - count_at_mark[checks[index]];
            if (checks[index] == check_name && moved == 0)
                fail($sformatf("%s: %s did not fire", case_name, check_name));
            if (checks[index] != check_name && moved != 0)
                fail($sformatf("%s: %s fired %0d times", case_name, checks[index], moved));
        end
        $display("%-24s %s", case_name, check_name == "" ? "clean" : {check_name, " fired"});
    endtask

    // window samples of a read burst's data edges against the mode, which
    // hold shows as the valid level of the edge before
    task automatic check_window(input string case_name, input string mode, input int first_edge,
                                input int edges);
        int rwds_high;
        int rwds_new;
        int dq_new;
        rwds_high = 0;
        rwds_new  = 0;
        dq_new    = 0;
        for (int index = first_edge; index < first_edge + edges; index++) begin
            automatic logic [8:0] in_window = window_samples[index];
            automatic logic [8:0] previous  = samples[index - 1];
            automatic logic [8:0] next      = samples[index];
            rwds_high += int'(in_window[8]);
            rwds_new  += int'(in_window[8] != previous[8]);
            dq_new    += int'(in_window[7:0] != previous[7:0] && in_window[7:0] != next[7:0]);
            if ((mode == "low" && in_window !== 9'h000) || (mode == "high" && in_window !== 9'h1FF)
                || (mode == "hold" && index > first_edge && in_window !== previous))
                fail($sformatf("%s: %b in the window of edge %0d", case_name, in_window, index));
        end
        if (mode == "random" && (rwds_high == 0 || rwds_high == edges || rwds_new == 0 || rwds_new == edges
                                 || dq_new == 0))
            fail($sformatf("%s: RWDS high in %0d of %0d windows and changed in %0d, DQ new in %0d",
                           case_name, rwds_high, edges, rwds_new, dq_new));
    endtask

    task automatic defaults();
        period_ns   = PERIOD_NS;
        cs_setup_ns = 3.5;
        break_ck_n  = 1'b0;
    endtask

    // ------------------------------------------------------------------

    localparam logic [31:0] CR0 = 32'h0000_0800;
    localparam logic [31:0] ID0 = 32'h0000_0000;

    string window_modes [4] = '{"hold", "random", "low", "high"};

    initial begin
        logic [15:0] none [$];
        logic [15:0] data [$];
        logic [15:0] read_back [$];
        int          first_edge;
        int          latency;
        int          doubled;

        none.delete();
        defaults();
        #50;

        // power-up
        reset_n = 1'b1;
        #500;
        mark();
        burst(command(1'b1, 1'b0, 32'h0), 11, none, 1, -1, 50.0);
        expect_check("early access", "CHECK_POWER_UP");
        #(VCS_NS);

        // clean session in variable latency, then fixed
        mark();
        for (int index = 0; index < 4; index++)
            data.push_back(16'($urandom));
        doubled = 0;
        for (int attempt = 0; attempt < 20; attempt++) begin
            burst(command(1'b1, 1'b0, 32'h0001_2340), 14, none, 4, -1, 50.0);
            latency = samples[0][8] ? 14 : 7;
            doubled += int'(samples[0][8]);
            collect(4, read_back, first_edge);
            if (first_edge != 2 * (2 + latency))
                fail($sformatf("variable latency: RWDS in command %b, data at edge %0d",
                               samples[0][8], first_edge));
        end
        if (doubled == 0 || doubled == 20)
            fail($sformatf("refresh collisions in %0d of 20 variable-latency reads", doubled));
        burst(command(1'b0, 1'b1, CR0), 0, '{16'h8F1F}, 0, -1, 50.0);
        if (device.cr0 != 16'h8F1F)
            fail($sformatf("CR0 is %h", device.cr0));
        burst(command(1'b0, 1'b0, 32'h0001_2340), 11, data, 0, -1, 50.0);
        burst(command(1'b1, 1'b0, 32'h0001_2340), 11, none, 4, -1, 50.0);
        collect(4, read_back, first_edge);
        if (!samples[0][8] || first_edge != 28)
            fail($sformatf("fixed latency: RWDS in command %b, data at edge %0d", samples[0][8], first_edge));
        if (read_back != data)
            fail("read data differ from written data");
        expect_check("clean session", "");

        // invalid window modes, without and with DQ skew
        mark();
        foreach (window_modes[mode_index])
            for (int skewed = 0; skewed < 2; skewed++) begin
                automatic string mode      = window_modes[mode_index];
                automatic string case_name = $sformatf("window %s, skew %0.2f ns", mode, 0.15 * skewed);
                device.set_timing(CKD_NS, CKD_NS - 0.4, 0.15 * skewed);
                device.set_window(mode, mode);
                burst(command(1'b1, 1'b0, 32'h0001_2340), 11, none, 16, -1, 50.0);
                collect(16, read_back, first_edge);
                if (first_edge != 28)
                    fail($sformatf("%s: data at edge %0d", case_name, first_edge));
                else begin
                    for (int index = 0; index < 16; index++)
                        if (read_back[index] !== device.peek(32'h0001_2340 + index))
                            fail($sformatf("%s: word %0d read as %h", case_name, index, read_back[index]));
                    check_window(case_name, mode, first_edge, 32);
                end
            end
        device.set_timing(CKD_NS, CKD_NS - 0.4, 0.0);
        device.set_window("random", "hold");
        expect_check("invalid window modes", "");

        // reset
        mark();
        reset_n = 1'b0;
        #10;
        burst(command(1'b1, 1'b0, 32'h0), 11, none, 1, -1, 50.0);
        #300;
        reset_n = 1'b1;
        #500;
        expect_check("access in reset", "CHECK_RESET");

        mark();
        reset_n = 1'b0;
        #100;
        reset_n = 1'b1;
        #500;
        expect_check("short reset pulse", "CHECK_RESET_PULSE");

        mark();
        reset_n = 1'b0;
        #300;
        reset_n = 1'b1;
        #100;
        burst(command(1'b1, 1'b0, 32'h0), 11, none, 1, -1, 500.0);
        expect_check("access after reset", "CHECK_RESET");
        burst(command(1'b0, 1'b1, CR0), 0, '{16'h8F1F}, 0, -1, 50.0);

        // chip select
        mark();
        burst(command(1'b1, 1'b0, 32'h0), 11, none, 1, -1, 20.0);
        burst(command(1'b1, 1'b0, 32'h0), 11, none, 1, -1, 50.0);
        expect_check("chip select high", "CHECK_CS_HIGH");

        mark();
        burst(command(1'b1, 1'b0, 32'h0), 11, none, 620, -1, 50.0);
        expect_check("chip select low", "CHECK_CS_LOW");

        mark();
        cs_setup_ns = 0.5;
        burst(command(1'b1, 1'b0, 32'h0), 11, none, 1, -1, 50.0);
        defaults();
        expect_check("chip select setup", "CHECK_CS_SETUP");

        mark();
        burst(command(1'b1, 1'b0, 32'h0), 11, none, 1, 2, 50.0);
        expect_check("short command", "CHECK_COMMAND");

        // clock
        mark();
        period_ns = 5.0;
        burst(command(1'b1, 1'b0, 32'h0), 11, none, 1, -1, 50.0);
        defaults();
        expect_check("fast clock", "CHECK_CLOCK");

        mark();
        break_ck_n = 1'b1;
        burst(command(1'b1, 1'b0, 32'h0), 11, none, 1, -1, 50.0);
        defaults();
        expect_check("CK# not complement", "CHECK_CLOCK");

        // registers and array
        mark();
        burst(command(1'b0, 1'b1, ID0), 0, '{16'h1234}, 0, -1, 50.0);
        expect_check("write to ID0", "CHECK_REGISTER");

        mark();
        burst(command(1'b0, 1'b1, CR0), 0, '{16'h8F1F, 16'h8F1F}, 0, -1, 50.0);
        expect_check("two-word register write", "CHECK_REGISTER");

        mark();
        burst(command(1'b0, 1'b1, CR0), 0, '{16'h801F}, 0, -1, 50.0);
        expect_check("CR0 reserved bits", "CHECK_REGISTER");
        burst(command(1'b0, 1'b1, CR0), 0, '{16'h8F1F}, 0, -1, 50.0);

        mark();
        burst(command(1'b1, 1'b0, 32'h0040_0000), 11, none, 1, -1, 50.0);
        expect_check("address beyond array", "CHECK_ADDRESS");

        if (failures == 0)
            $display("PASS model_checks");
        else
            $display("FAIL model_checks (%0d errors)", failures);
        $finish;
    end

endmodule
