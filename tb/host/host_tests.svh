// Test cases of the host testbench, included inside host_tb

localparam logic [15:0] ID_ADDRESS            = 16'h000;
localparam logic [15:0] VERSION_ADDRESS       = 16'h004;
localparam logic [15:0] CONTROL_ADDRESS       = 16'h008;
localparam logic [15:0] STATUS_ADDRESS        = 16'h00C;
localparam logic [15:0] IRQ_STATUS_ADDRESS    = 16'h010;
localparam logic [15:0] IRQ_ENABLE_ADDRESS    = 16'h014;
localparam logic [15:0] FRAME_STATUS_ADDRESS  = 16'h018;
localparam logic [15:0] WEIGHT0_ADDRESS       = 16'h020;
localparam logic [15:0] COMMIT_ADDRESS        = 16'h030;
localparam logic [15:0] DEADLINE_ADDRESS      = 16'h058;
localparam logic [15:0] CRC_STATUS_ADDRESS    = 16'h068;
localparam logic [15:0] FRAME_CRC_ADDRESS     = 16'h06C;
localparam logic [15:0] LINK_MODE_ADDRESS     = 16'h070;
localparam logic [15:0] VIDEO_SOURCE_ADDRESS  = 16'h074;
localparam logic [15:0] LINK_TAP_ADDRESS      = 16'h300;
localparam logic [31:0] VERSION_VALUE         = 32'h0001_0100;

int commit_pulses = 0;
int commit_last = 0;
always @(posedge clk_core)
  if (commit_valid) begin
    commit_pulses++;
    commit_last = int'(commit_frame);
  end

task automatic check_reset_values(input string where);
  expect_read(ID_ADDRESS, 32'h4441_4C4F, {where, " ID"});
  expect_read(VERSION_ADDRESS, VERSION_VALUE, {where, " VERSION"});
  expect_read(IRQ_STATUS_ADDRESS, 32'h0, {where, " IRQ_STATUS"});
  expect_read(COMMIT_ADDRESS, 32'h0, {where, " WEIGHT_COMMIT"});
  expect_read(CRC_STATUS_ADDRESS, 32'h0, {where, " CRC_STATUS"});
  expect_read(FRAME_CRC_ADDRESS, 32'h0, {where, " FRAME_CRC"});
  foreach (table_rw[i]) begin
    expect_read(table_rw[i].address, table_rw[i].reset, {where, " ", table_rw[i].name});
    if (port_value(table_rw[i].address) != table_rw[i].reset)
      fail($sformatf("%s %s port holds %h", where, table_rw[i].name, port_value(table_rw[i].address)));
  end
endtask

// ------------------------------------------------------------------ every register
task automatic test_registers();
  logic [31:0] pattern;
  start();
  check_reset_values("reset");
  expect_read(16'h07C, 32'h0, "unmapped");
  expect_read(16'h134, 32'h0, "hole in the counters");
  expect_read(16'h2FC, 32'h0, "below LINK_TAP");
  expect_read(16'h380, 32'h0, "above LINK_TAP");

  // write and read back, with the value on the ports
  for (int round = 0; round < 3; round++) begin
    foreach (table_rw[i]) begin
      pattern = round == 0 ? $urandom : round == 1 ? 32'hFFFF_FFFF : 32'h0;
      u_host.reg_write(table_rw[i].address, pattern);
      expect_read(table_rw[i].address, pattern & table_rw[i].mask, table_rw[i].name);
      if (port_value(table_rw[i].address) != (pattern & table_rw[i].mask))
        fail($sformatf("%s port holds %h after writing %h", table_rw[i].name,
                       port_value(table_rw[i].address), pattern));
    end
  end

  // LINK_MODE and VIDEO_SOURCE in every combination
  for (int both = 0; both < 4; both++) begin
    u_host.reg_write(LINK_MODE_ADDRESS, 32'(both & 1));
    u_host.reg_write(VIDEO_SOURCE_ADDRESS, 32'(both >> 1));
    expect_read(LINK_MODE_ADDRESS, 32'(both & 1), $sformatf("LINK_MODE in combination %0d", both));
    expect_read(VIDEO_SOURCE_ADDRESS, 32'(both >> 1), $sformatf("VIDEO_SOURCE in combination %0d", both));
    if ({video_pattern, link_fixed} != 2'(both))
      fail($sformatf("combination %0d: video_pattern %b, link_fixed %b", both, video_pattern, link_fixed));
  end

  // read-only words keep their value, bits 1:0 of the address are ignored
  u_host.reg_write(ID_ADDRESS, 32'h0);
  u_host.reg_write(VERSION_ADDRESS, 32'h0);
  expect_read(ID_ADDRESS, 32'h4441_4C4F, "ID after a write");
  expect_read(VERSION_ADDRESS + 16'd3, VERSION_VALUE, "VERSION at an odd address");

  // weight commit: one pulse with the frame number, refusal flag cleared by the next commit
  u_host.reg_write(COMMIT_ADDRESS, 32'h1234_5617);
  if (commit_pulses != 1 || commit_last != 8'h17) fail($sformatf("%0d commit pulses, frame %h", commit_pulses, commit_last));
  expect_read(COMMIT_ADDRESS, 32'h0000_0017, "WEIGHT_COMMIT pending");
  @(negedge clk_core) commit_refused = 1'b1;
  @(negedge clk_core) commit_refused = 1'b0;
  expect_read(COMMIT_ADDRESS, 32'h0000_0117, "WEIGHT_COMMIT refused");
  u_host.reg_write(COMMIT_ADDRESS, 32'h0000_0018);
  expect_read(COMMIT_ADDRESS, 32'h0000_0018, "WEIGHT_COMMIT after a new commit");
  if (commit_pulses != 2) fail($sformatf("%0d commit pulses", commit_pulses));

  // status words follow their inputs
  link_up            = 4'b1111;
  genlock_locked     = 1'b1;
  house_sync_present = 1'b1;
  displaying         = 1'b1;
  displayed_frame    = 8'h5A;
  last_closed        = 8'hC3;
  last_closed_valid  = 1'b1;
  mem_calibrated     = '{1'b1, 1'b0, 1'b1};
  expect_read(STATUS_ADDRESS, 32'h0000_5B0F, "STATUS");
  expect_read(FRAME_STATUS_ADDRESS, 32'h0001_C35A, "FRAME_STATUS");
  repeating = 1'b1;
  expect_read(STATUS_ADDRESS, 32'h0000_5F0F, "STATUS repeating");

  // frame CRC report, and writes to it ignored
  frame_crc           = 32'hC704_DD7B;
  frame_crc_number    = 8'hA5;
  frame_crc_displayed = 1'b1;
  frame_crc_valid     = 1'b1;
  frame_crc_sequence  = 16'h8001;
  expect_read(CRC_STATUS_ADDRESS, 32'h8001_03A5, "CRC_STATUS");
  expect_read(FRAME_CRC_ADDRESS, 32'hC704_DD7B, "FRAME_CRC");
  u_host.reg_write(CRC_STATUS_ADDRESS, 32'h0);
  u_host.reg_write(FRAME_CRC_ADDRESS, 32'h0);
  frame_crc_displayed = 1'b0;
  expect_read(CRC_STATUS_ADDRESS, 32'h8001_02A5, "CRC_STATUS not displayed");
  expect_read(FRAME_CRC_ADDRESS, 32'hC704_DD7B, "FRAME_CRC after a write");
  frame_crc_pattern = 1'b1;
  expect_read(CRC_STATUS_ADDRESS, 32'h8001_06A5, "CRC_STATUS test pattern");
  frame_crc_valid = 1'b0;
  expect_read(CRC_STATUS_ADDRESS, 32'h8001_04A5, "CRC_STATUS test pattern, not valid");

  // sticky events and the interrupt pin
  u_host.reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
  pulse(64'(1) << 49);
  pulse(64'(1) << 52);
  expect_read(IRQ_STATUS_ADDRESS, 32'h0000_0300, "IRQ_STATUS discarded and late");
  if (!host_irq_n) fail("interrupt with nothing enabled");
  u_host.reg_write(IRQ_ENABLE_ADDRESS, 32'h0000_0100);
  repeat (3) @(posedge clk_core);
  if (host_irq_n) fail("no interrupt for an enabled event");
  u_host.reg_write(IRQ_STATUS_ADDRESS, 32'h0000_0100);
  repeat (3) @(posedge clk_core);
  if (!host_irq_n) fail("interrupt stays after write 1 to clear");
  expect_read(IRQ_STATUS_ADDRESS, 32'h0000_0200, "IRQ_STATUS after clearing one bit");

  // a lost link: status bit until aligned, lost and returned events
  pulse(64'(1) << (12 * 2 + 4));
  link_up[2] = 1'b0;
  expect_read(STATUS_ADDRESS, 32'h0000_5F4B, "STATUS link 2 lost");
  link_up[2] = 1'b1;
  repeat (4) @(posedge clk_core);
  expect_read(STATUS_ADDRESS, 32'h0000_5F0F, "STATUS link 2 back");
  expect_read(IRQ_STATUS_ADDRESS, 32'h0000_0244, "IRQ_STATUS link 2 lost and returned");

  // calibration failure
  mem_cal_fail[1] = 1'b1;
  expect_read(STATUS_ADDRESS, 32'h0000_DF0F, "STATUS calibration failed");
  expect_read(IRQ_STATUS_ADDRESS, 32'h0000_0644, "IRQ_STATUS calibration failure");
  u_host.reg_write(IRQ_STATUS_ADDRESS, 32'hFFFF_FFFF);
  expect_read(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS cleared");
endtask

// ------------------------------------------------------------------ counters
task automatic read_counters(input int expected [COUNTERS], input string where);
  for (int i = 0; i < COUNTERS; i++)
    expect_read(counter_address(i), 32'(expected[i]), $sformatf("%s counter %0d", where, i));
endtask

task automatic test_counters();
  int expected [COUNTERS];
  logic [63:0] which;
  start();
  foreach (expected[i]) expected[i] = 0;

  // Random pulses, many counters at once. Each event pulses at most once in
  // 64 clocks, as the inputs are specified.
  for (int round = 0; round < 40; round++) begin
    which = {$urandom, $urandom} & {5'd0, {COUNTERS{1'b1}}};
    pulse(which);
    for (int i = 0; i < COUNTERS; i++) if (which[i]) expected[i]++;
    repeat (64) @(posedge clk_core);
  end
  read_counters(expected, "counted");

  // clear every other counter with any value, then count on
  for (int i = 0; i < COUNTERS; i += 2) begin
    u_host.reg_write(counter_address(i), $urandom);
    expected[i] = 0;
  end
  read_counters(expected, "cleared");
  pulse({5'd0, {COUNTERS{1'b1}}});
  for (int i = 0; i < COUNTERS; i++) expected[i]++;
  read_counters(expected, "after clear");

  // a pulse read back at once, before the scan has collected it
  pulse(64'(1) << 54);
  expect_read(counter_address(54), 32'(expected[54] + 1), "counter read right after its pulse");
  expected[54]++;

  // eye_fail of each link alone, at 0x130 + 0x40 * link
  for (int n = 0; n < 4; n++) begin
    pulse(64'(1) << (55 + n));
    expected[55 + n]++;
    repeat (64) @(posedge clk_core);
    for (int m = 0; m < 4; m++)
      expect_read(16'(16'h130 + 16'h40 * m), 32'(expected[55 + m]),
                  $sformatf("eye_fail of link %0d after a pulse on link %0d", m, n));
  end

  // wrap at 32 bits
  u_registers.counter_memory[5] = 32'hFFFF_FFFE;
  for (int k = 0; k < 3; k++) begin
    pulse(64'(1) << 5);
    repeat (64) @(posedge clk_core);
  end
  expect_read(counter_address(5), 32'h1, "counter wrap");
  expect_read(16'h134, 32'h0, "hole after link 0 counters");
  expect_read(16'h21C, 32'h0, "past the global counters");
endtask

// ------------------------------------------------------------------ core reset
// Release the core reset a number of clocks after the request is seen: the
// access is done exactly when the registers are out of reset for its clock.
task automatic access_across_reset(input int offset, input logic write_access);
  logic [31:0] value;
  logic [31:0] written;
  written = 32'(12'h100 + offset * 8);
  @(negedge clk_core);
  rst_core = 1'b1;
  fork
    if (write_access) u_host.reg_write(DEADLINE_ADDRESS, written);
    else              u_host.reg_read(WEIGHT0_ADDRESS + 16'd4, value);
    begin
      // two rising edges after this falling edge the access clock starts
      do @(negedge clk_core); while (u_registers.req_meta == u_registers.req_synced);
      repeat (offset + 2) @(posedge clk_core);
      release_core();
    end
  join
  repeat (80) @(posedge clk_core);
  if (write_access) begin
    expect_read(DEADLINE_ADDRESS, offset <= 0 ? written : 32'd1030,
                $sformatf("write with the reset released %0d clocks after the request", offset));
  end else if (value !== (offset <= 0 ? 32'h3E80_0000 : 32'hFFFF_FFFF)) begin
    fail($sformatf("read with the reset released %0d clocks after the request gives %h", offset, value));
  end
endtask

task automatic test_core_reset();
  logic [31:0] value;
  start();
  u_host.reg_write(WEIGHT0_ADDRESS, 32'h3F80_0000);
  u_host.reg_write(16'h034, 32'h0000_1010);
  u_host.reg_write(DEADLINE_ADDRESS, 32'h0000_0123);
  u_host.reg_write(IRQ_ENABLE_ADDRESS, 32'h0000_07FF);
  u_host.reg_write(LINK_MODE_ADDRESS, 32'h0000_0001);
  u_host.reg_write(VIDEO_SOURCE_ADDRESS, 32'h0000_0001);
  if (!link_fixed || !video_pattern) fail("LINK_MODE or VIDEO_SOURCE not set before the reset");
  u_host.reg_write(CONTROL_ADDRESS, 32'h0000_0020);
  pulse(64'h0040_0000_0000_0001);
  pulse(64'h0040_0000_0000_0001);
  expect_read(counter_address(54), 32'd2, "counter before the reset");

  // reads and writes during the reset are not performed
  @(negedge clk_core);
  #(2.7);
  rst_core = 1'b1;
  expect_read(WEIGHT0_ADDRESS, 32'hFFFF_FFFF, "read during core reset");
  expect_read(ID_ADDRESS, 32'hFFFF_FFFF, "ID during core reset");
  u_host.reg_write(DEADLINE_ADDRESS, 32'h0000_0055);

  // a counter read as soon as possible after the release, before the sweep has passed it
  @(posedge clk_core);
  release_core();
  expect_read(counter_address(54), 32'd0, "counter right after the reset");
  check_reset_values("after core reset");
  expect_read(counter_address(0), 32'd0, "counter 0 after the reset");
  expect_read(CONTROL_ADDRESS, 32'h0000_0020, "CONTROL kept through the core reset");

  // accesses around the first clock after the reset
  for (int offset = -1; offset <= 3; offset++) begin
    access_across_reset(offset, 1'b1);
    access_across_reset(offset, 1'b0);
  end
endtask

// ------------------------------------------------------------------ soft resets
int soft_pulses = 0;
logic [6:0] soft_seen = '0;
always @(posedge clk_core)
  if (soft_reset != 7'd0) begin
    soft_pulses++;
    soft_seen = soft_reset;
  end

task automatic test_control();
  start();
  u_host.reg_write(CONTROL_ADDRESS, 32'h0000_007F);
  if (soft_pulses != 1 || soft_seen != 7'h7F) fail($sformatf("%0d soft reset clocks, bits %b", soft_pulses, soft_seen));
  expect_read(CONTROL_ADDRESS, 32'h7F, "CONTROL requested");

  // a bit clears once its reset has been seen
  reset_active = 7'h15;
  expect_read(CONTROL_ADDRESS, 32'h7F, "CONTROL in progress");
  reset_active = 7'h00;
  expect_read(CONTROL_ADDRESS, 32'h6A, "CONTROL after three resets");
  reset_active = 7'h6A;
  repeat (4) @(posedge clk_core);
  reset_active = 7'h00;
  expect_read(CONTROL_ADDRESS, 32'h00, "CONTROL done");

  // a core reset through CONTROL, with the reset controller modelled here
  u_host.reg_write(DEADLINE_ADDRESS, 32'h0000_0200);
  fork
    u_host.reg_write(CONTROL_ADDRESS, 32'h0000_0010);
    begin
      wait (soft_reset[4]);
      @(posedge clk_core);
      rst_core     <= 1'b1;
      reset_active <= 7'h10;
    end
  join
  expect_read(CONTROL_ADDRESS, 32'hFFFF_FFFF, "read during the requested core reset");
  repeat (16) @(posedge clk_core);
  release_core();
  reset_active = 7'h00;
  repeat (4) @(posedge clk_core);
  expect_read(CONTROL_ADDRESS, 32'h00, "CONTROL after the core reset");
  expect_read(DEADLINE_ADDRESS, 32'd1030, "DEADLINE after the requested core reset");
endtask

// ------------------------------------------------------------------ write latency and read turnaround
realtime last_rise = 0;
always @(posedge qspi_sck) last_rise = $realtime;

task automatic test_timing();
  realtime changed;
  real     delay;
  real     megahertz [3] = '{25.0, 33.3, 10.0};
  start();
  foreach (megahertz[m]) begin
    u_host.set_frequency(megahertz[m]);
    for (int k = 0; k < 4; k++) begin
      logic [11:0] value;
      value = 12'($urandom);
      fork
        u_host.reg_write(DEADLINE_ADDRESS, 32'(value));
        begin
          wait (cfg_deadline == value);
          changed = $realtime;
        end
      join
      delay = changed - last_rise;
      if (delay > 100.0 || delay < 0.0)
        fail($sformatf("write at %0.1f MHz took effect %0.1f ns after the last edge", megahertz[m], delay));
      expect_read(DEADLINE_ADDRESS, 32'(value), $sformatf("read back at %0.1f MHz", megahertz[m]));
    end
    $display("timing: %0.1f MHz, write effective %0.1f ns after the last rising edge", megahertz[m], delay);
  end
endtask

// ------------------------------------------------------------------ LINK_TAP
task automatic test_link_tap();
  logic [15:0] address;
  start();
  for (int n = 0; n < 4; n++)
    for (int lane = 0; lane < 8; lane++) begin
      lane_tap[n][lane]   = 7'($urandom);
      lane_width[n][lane] = 8'($urandom);
    end
  lane_tap[1][5]   = 7'h7F;
  lane_width[1][5] = 8'h80;

  for (int n = 0; n < 4; n++)
    for (int lane = 0; lane < 8; lane++) begin
      address = 16'(LINK_TAP_ADDRESS + 16'h20 * n + 4 * lane);
      expect_read(address, {16'd0, lane_width[n][lane], 1'b0, lane_tap[n][lane]},
                  $sformatf("LINK_TAP link %0d lane %0d", n, lane));
    end

  // read-only, and bits 1:0 of the address ignored
  address = 16'(LINK_TAP_ADDRESS + 16'h20 * 1 + 4 * 5);
  u_host.reg_write(address, 32'h0000_0000);
  expect_read(address + 16'd2, 32'h0000_807F, "LINK_TAP after a write");

  // the value follows its inputs
  lane_tap[3][7]   = 7'h00;
  lane_width[3][7] = 8'h00;
  expect_read(16'h37C, 32'h0, "LINK_TAP link 3 lane 7 cleared");
  lane_tap[3][7]   = 7'h41;
  lane_width[3][7] = 8'h17;
  expect_read(16'h37C, 32'h0000_1741, "LINK_TAP link 3 lane 7");
endtask

// ------------------------------------------------------------------ chip select raised early
// The host raises chip select right after the last falling edge of SCK, 20
// ns after the last rising edge at 25 MHz, before the core has copied the
// request. The last nibble of a write must still arrive.
task automatic cut_after_edge(input int edges, input realtime delay);
  wait (!host_cs_n);
  repeat (edges) @(posedge qspi_sck);
  @(negedge qspi_sck);
  #(delay);
  cs_cut = 1'b1;
  wait (host_cs_n);
  #(1.0);
  cs_cut = 1'b0;
endtask

task automatic test_chip_select();
  logic [11:0] value;
  logic [31:0] read_value;
  int          errors_before;
  real         megahertz [2] = '{25.0, 10.0};
  start();
  if (qspi_io_release != 4'b1111) fail($sformatf("pins driven after the board reset: release %b", qspi_io_release));

  foreach (megahertz[m]) begin
    u_host.set_frequency(megahertz[m]);
    for (int k = 0; k < 8; k++) begin
      value = 12'($urandom) | 12'h001;
      fork
        u_host.reg_write(DEADLINE_ADDRESS, 32'(value));
        cut_after_edge(14, 0.5);
      join
      repeat (8) @(posedge clk_core);
      if (cfg_deadline != value)
        fail($sformatf("write at %0.1f MHz with chip select raised early: DEADLINE %h, wrote %h",
                       megahertz[m], cfg_deadline, value));
    end
  end

  // A read cut short in its data phase releases the pins at once. The host
  // model goes on clocking and sampling, so its bus errors from there on
  // are expected.
  u_host.set_frequency(25.0);
  errors_before = u_host.bus_errors;
  fork
    u_host.reg_read(ID_ADDRESS, read_value);
    begin
      wait (!host_cs_n);
      repeat (17) @(posedge qspi_sck);
      @(negedge qspi_sck);
      #(5.0);
      if (qspi_io_release != 4'b0000) fail($sformatf("pins not driven in the data phase: release %b", qspi_io_release));
      cs_cut = 1'b1;
      #(1.0);
      if (qspi_io_release != 4'b1111) fail($sformatf("pins still driven 1 ns after chip select: release %b", qspi_io_release));
      wait (host_cs_n);
      #(1.0);
      cs_cut = 1'b0;
    end
  join
  u_host.bus_errors = errors_before;
  expect_read(ID_ADDRESS, 32'h4441_4C4F, "ID after a read cut short");
  expect_read(DEADLINE_ADDRESS, 32'(value), "DEADLINE after a read cut short");
endtask

task automatic run_test(input string name);
  case (name)
    "registers":  test_registers();
    "counters":   test_counters();
    "core_reset": test_core_reset();
    "control":    test_control();
    "timing":     test_timing();
    "link_tap":   test_link_tap();
    "chip_select": test_chip_select();
    default:      fail({"unknown test ", name});
  endcase
endtask
