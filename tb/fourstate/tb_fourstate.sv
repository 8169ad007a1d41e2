`timescale 1ns/1ps
// Four-state check of the top level out of reset, with idle links and no host traffic
module tb_fourstate;

  // The memory controllers finish calibration near 70 us, so the run ends
  // 30 us into normal operation.
  localparam time RUN_TIME = 100us;
  localparam time LOCK_LIMIT = 20us;

  // board
  logic osc_25m = 0;
  logic reset_n = 1;
  logic house_sync = 0;
  logic qspi_sck, qspi_cs_n;
  wire  [3:0] qspi_io;
  logic host_irq_n;
  logic vid_clk, vid_de, vid_hs, vid_vs;
  logic [9:0] vid_red, vid_green, vid_blue;
  logic [15:0] vid_depth;
  logic link0_clk, link1_clk, link2_clk, link3_clk;
  logic [7:0] link0_data, link1_data, link2_data, link3_data;
  logic [1:0] hr0_ck, hr1_ck, hr2_ck, hr2_ck_n;
  logic [1:0] hr0_cs_n, hr1_cs_n, hr2_cs_n;
  wire  [1:0] hr0_rwds, hr1_rwds, hr2_rwds;
  wire  [15:0] hr0_dq, hr1_dq, hr2_dq;
  logic hr0_reset_n, hr1_reset_n, hr2_reset_n;
  logic cfg_flash_cs_n;

  always #20 osc_25m = ~osc_25m;

  daloa_top #(.MEMORY_POWER_UP_CLOCKS(300)) dut (
    .osc_25m, .reset_n, .house_sync,
    .qspi_sck, .qspi_cs_n, .qspi_io, .host_irq_n,
    .vid_clk, .vid_de, .vid_hs, .vid_vs, .vid_red, .vid_green, .vid_blue, .vid_depth,
    .link0_clk, .link0_data, .link1_clk, .link1_data,
    .link2_clk, .link2_data, .link3_clk, .link3_data,
    .hr0_ck, .hr0_cs_n, .hr0_rwds, .hr0_dq, .hr0_reset_n,
    .hr1_ck, .hr1_cs_n, .hr1_rwds, .hr1_dq, .hr1_reset_n,
    .hr2_ck, .hr2_ck_n, .hr2_cs_n, .hr2_rwds, .hr2_dq, .hr2_reset_n,
    .cfg_flash_cs_n
  );

  // CK# of ports 0 and 1 comes from the differential pin standard. It is set
  // here ahead of CK in one process, because with a continuous inversion
  // Icarus may run the model's CK edge before CK# has followed.
  logic [1:0] hr0_ck_model, hr0_ck_n_model, hr1_ck_model, hr1_ck_n_model;

  always @(hr0_ck) begin
    hr0_ck_n_model = ~hr0_ck;
    hr0_ck_model   = hr0_ck;
  end

  always @(hr1_ck) begin
    hr1_ck_n_model = ~hr1_ck;
    hr1_ck_model   = hr1_ck;
  end

  // frame store devices
  hyperram_model #(.NAME("hr00"), .T_VCS_NS(1000.0)) hr00 (
    .ck(hr0_ck_model[0]), .ck_n(hr0_ck_n_model[0]), .cs_n(hr0_cs_n[0]), .reset_n(hr0_reset_n),
    .rwds(hr0_rwds[0]), .dq(hr0_dq[7:0]));
  hyperram_model #(.NAME("hr01"), .T_VCS_NS(1000.0)) hr01 (
    .ck(hr0_ck_model[1]), .ck_n(hr0_ck_n_model[1]), .cs_n(hr0_cs_n[1]), .reset_n(hr0_reset_n),
    .rwds(hr0_rwds[1]), .dq(hr0_dq[15:8]));
  hyperram_model #(.NAME("hr10"), .T_VCS_NS(1000.0)) hr10 (
    .ck(hr1_ck_model[0]), .ck_n(hr1_ck_n_model[0]), .cs_n(hr1_cs_n[0]), .reset_n(hr1_reset_n),
    .rwds(hr1_rwds[0]), .dq(hr1_dq[7:0]));
  hyperram_model #(.NAME("hr11"), .T_VCS_NS(1000.0)) hr11 (
    .ck(hr1_ck_model[1]), .ck_n(hr1_ck_n_model[1]), .cs_n(hr1_cs_n[1]), .reset_n(hr1_reset_n),
    .rwds(hr1_rwds[1]), .dq(hr1_dq[15:8]));
  hyperram_model #(.NAME("hr20"), .T_VCS_NS(1000.0)) hr20 (
    .ck(hr2_ck[0]), .ck_n(hr2_ck_n[0]), .cs_n(hr2_cs_n[0]), .reset_n(hr2_reset_n),
    .rwds(hr2_rwds[0]), .dq(hr2_dq[7:0]));
  hyperram_model #(.NAME("hr21"), .T_VCS_NS(1000.0)) hr21 (
    .ck(hr2_ck[1]), .ck_n(hr2_ck_n[1]), .cs_n(hr2_cs_n[1]), .reset_n(hr2_reset_n),
    .rwds(hr2_rwds[1]), .dq(hr2_dq[15:8]));

  qspi_host host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  // Idle words on all four links, generated here rather than with
  // link_node_tx because Icarus rejects that model's array parameter and struct.
  localparam int BIT_PS = 1667;
  localparam logic [6:0] IDLE_A = 7'b0000111;
  localparam logic [6:0] IDLE_B = 7'b0001111;
  logic [6:0] idle_word = IDLE_A;

  initial begin
    {link0_clk, link1_clk, link2_clk, link3_clk} = '0;
    forever begin
      for (int b = 0; b < 7; b++) begin
        {link0_data, link1_data, link2_data, link3_data} = {32{idle_word[b]}};
        #((BIT_PS / 2) * 1ps);
        {link0_clk, link1_clk, link2_clk, link3_clk} = ~{link0_clk, link1_clk, link2_clk, link3_clk};
        #((BIT_PS - BIT_PS / 2) * 1ps);
      end
      idle_word = idle_word == IDLE_A ? IDLE_B : IDLE_A;
    end
  end

  // Unknown values on the watched outputs. Every change is checked, so a
  // short X between two clock edges is caught as well.
  bit    watching = 0;
  int    watched_count = 0;
  string unknown_names [$];
  time   unknown_times [$];

  function automatic void note_unknown(input string label);
    foreach (unknown_names[i])
      if (unknown_names[i] == label) return;
    unknown_names.push_back(label);
    unknown_times.push_back($time);
  endfunction

`define WATCH(signal, label) \
  initial watched_count++; \
  always @(signal or watching) \
    if (watching && $isunknown(signal)) note_unknown(label);

  // video
  `WATCH(vid_clk, "vid_clk")
  `WATCH(vid_de, "vid_de")
  `WATCH(vid_hs, "vid_hs")
  `WATCH(vid_vs, "vid_vs")

  // host
  `WATCH(host_irq_n, "host_irq_n")
  `WATCH(dut.qspi_io_oe, "qspi_io_oe")
  `WATCH(cfg_flash_cs_n, "cfg_flash_cs_n")

  // frame store pins
  `WATCH(hr0_cs_n, "hr0_cs_n")
  `WATCH(hr1_cs_n, "hr1_cs_n")
  `WATCH(hr2_cs_n, "hr2_cs_n")
  `WATCH(hr0_ck, "hr0_ck")
  `WATCH(hr1_ck, "hr1_ck")
  `WATCH(hr2_ck, "hr2_ck")
  `WATCH(hr2_ck_n, "hr2_ck_n")
  `WATCH(hr0_reset_n, "hr0_reset_n")
  `WATCH(hr1_reset_n, "hr1_reset_n")
  `WATCH(hr2_reset_n, "hr2_reset_n")

  // Output enables of RWDS and DQ in each PHY, and the RWDS level whenever
  // it is driven. A released pin may float, so its level is not watched.
`define WATCH_PHY(port, device) \
  `WATCH(dut.memory``port.g_device[device].phy.rwds_release, `"hr``port``device rwds_oe`") \
  `WATCH(dut.memory``port.g_device[device].phy.dq_release, `"hr``port``device dq_oe`") \
  `WATCH(dut.memory``port.g_device[device].phy.rwds_release === 1'b1 ? 1'b0 \
         : dut.memory``port.g_device[device].phy.pad_out[8], `"hr``port``device rwds_drive`")

  `WATCH_PHY(0, 0)
  `WATCH_PHY(0, 1)
  `WATCH_PHY(1, 0)
  `WATCH_PHY(1, 1)
  `WATCH_PHY(2, 0)
  `WATCH_PHY(2, 1)

  // status register inputs
  `WATCH(dut.regs.link_up, "status link_up")
  `WATCH(dut.regs.link_lost, "status link_lost")
  `WATCH(dut.regs.genlock_locked, "status genlock_locked")
  `WATCH(dut.regs.house_sync_present, "status house_sync_present")
  `WATCH(dut.regs.repeating, "status repeating")
  `WATCH(dut.regs.displaying, "status displaying")
  `WATCH(dut.regs.calibrated, "status calibrated")
  `WATCH(dut.regs.cal_fail, "status cal_fail")

  function automatic bit running();
    return dut.pll_a_locked === 1 && dut.pll_b_locked === 1 && dut.rst_core === 0 &&
           dut.rst_mem === 0 && dut.rst_pixel === 0;
  endfunction

  initial begin
    time start;
    int passed, failed, memory_errors;
    $timeformat(-9, 1, " ns", 0);

    // board reset with a falling edge, so every asynchronous reset sees its
    // event, and watching from its release
    #10ns;
    reset_n = 0;
    #200ns;
    reset_n = 1;
    watching = 1;
    $display("[%0t] reset released, watching %0d outputs", $time, watched_count);

    // PLL lock and reset release
    start = $time;
    while (!running() && $time - start < LOCK_LIMIT)
      #100ns;
    if (!running()) begin
      $display("FAIL: no lock and reset release within %0t (locks %b %b, resets %b %b %b)",
               LOCK_LIMIT, dut.pll_a_locked, dut.pll_b_locked, dut.rst_core, dut.rst_mem,
               dut.rst_pixel);
      $display("0 passed, 1 failed");
      $fatal(1, "four-state run failed");
    end
    $display("[%0t] PLLs locked and resets released", $time);

    #(RUN_TIME - $time);
    watching = 0;
    $display("[%0t] status: calibrated %b, link_up %b, displaying %b", $time,
             dut.regs.calibrated, dut.regs.link_up, dut.regs.displaying);

    foreach (unknown_names[i])
      $display("FAIL: %s is X or Z at %0t", unknown_names[i], unknown_times[i]);
    passed = watched_count - unknown_names.size();
    failed = unknown_names.size();

    // protocol violations seen by the device models
    memory_errors = hr00.errors + hr01.errors + hr10.errors + hr11.errors + hr20.errors + hr21.errors;
    if (memory_errors != 0) begin
      $display("FAIL: the HyperRAM models report %0d violations", memory_errors);
      failed++;
    end else begin
      passed++;
    end

    // The run is meant to reach normal operation of the frame store.
    if (dut.regs.calibrated !== 3'b111) begin
      $display("FAIL: the memory controllers are not all calibrated (%b)", dut.regs.calibrated);
      failed++;
    end else begin
      passed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state run failed");
    $finish;
  end

endmodule
