`timescale 1ns/1ps
// Four-state run of the top level: reset, every register over QSPI, and a model case with traffic
module tb_fourstate;

  localparam time LOCK_LIMIT = 20us;
  localparam time CALIBRATION_LIMIT = 100us;
  localparam time ID_LIMIT = 200us;

  // register map, byte addresses
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_VERSION      = 16'h0004;
  localparam logic [15:0] REG_CONTROL      = 16'h0008;
  localparam logic [15:0] REG_STATUS       = 16'h000C;
  localparam logic [15:0] REG_IRQ_STATUS   = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE   = 16'h0014;
  localparam logic [15:0] REG_FRAME_STATUS = 16'h0018;
  localparam logic [15:0] REG_WEIGHT0      = 16'h0020;
  localparam logic [15:0] REG_COMMIT       = 16'h0030;
  localparam logic [15:0] REG_GRID         = 16'h0034;
  localparam logic [15:0] REG_H_TOTAL      = 16'h0040;
  localparam logic [15:0] REG_H_ACTIVE     = 16'h0044;
  localparam logic [15:0] REG_H_SYNC       = 16'h0048;
  localparam logic [15:0] REG_V_TOTAL      = 16'h004C;
  localparam logic [15:0] REG_V_ACTIVE     = 16'h0050;
  localparam logic [15:0] REG_V_SYNC       = 16'h0054;
  localparam logic [15:0] REG_DEADLINE     = 16'h0058;
  localparam logic [15:0] REG_GENLOCK      = 16'h005C;
  localparam logic [15:0] REG_GENLOCK_STEP = 16'h0060;
  localparam logic [15:0] REG_LINK_DELAY   = 16'h0064;
  localparam logic [15:0] REG_CRC_STATUS   = 16'h0068;
  localparam logic [15:0] REG_FRAME_CRC    = 16'h006C;
  localparam logic [15:0] REG_LINK_MODE    = 16'h0070;
  localparam logic [15:0] REG_VIDEO_SOURCE = 16'h0074;
  localparam logic [15:0] REG_LINK_COUNTER = 16'h0100;
  localparam logic [15:0] REG_COUNTER      = 16'h0200;
  localparam logic [15:0] REG_LINE_LATE    = 16'h0218;
  localparam logic [15:0] REG_LINK_TAP     = 16'h0300;

  localparam logic [31:0] ID_VALUE = 32'h4441_4C4F;
  localparam logic [10:0] IRQ_ALL  = 11'h7FF;

  // Words per tap of the links' eye sweep. The short window of the CI build
  // is legitimate only while the nodes send idle words during every sweep,
  // which the sweep watch below checks.
`ifdef TB_SWEEP_WINDOW_WORDS
  localparam int SWEEP_WINDOW = `TB_SWEEP_WINDOW_WORDS;
`else
  localparam int SWEEP_WINDOW = 1152;
`endif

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

  daloa_top #(.MEMORY_POWER_UP_CLOCKS(300), .SWEEP_WINDOW_WORDS(SWEEP_WINDOW)) dut (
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

  // Nodes without lane skews, the bit times of the top-level testbench
  fourstate_node #(.BIT_PS(1667)) node0 (.link_clk(link0_clk), .link_data(link0_data));
  fourstate_node #(.BIT_PS(1666)) node1 (.link_clk(link1_clk), .link_data(link1_data));
  fourstate_node #(.BIT_PS(1668)) node2 (.link_clk(link2_clk), .link_data(link2_data));
  fourstate_node #(.BIT_PS(1667)) node3 (.link_clk(link3_clk), .link_data(link3_data));

  // checks
  int checks = 0;
  int failures = 0;

  function automatic void judge(input bit good, input string message);
    checks++;
    if (!good) begin
      failures++;
      $display("FAIL: %s (at %0t)", message, $time);
    end
  endfunction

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
    $display("[%0t] %s is X or Z", $time, label);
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
  `WATCH(vid_red, "vid_red")
  `WATCH(vid_green, "vid_green")
  `WATCH(vid_blue, "vid_blue")
  `WATCH(vid_depth, "vid_depth")

  // Host, and the output register of each IO pin whenever it drives the
  // pin. The pad itself is Z for a delta cycle after its release falls.
  wire [3:0] qspi_unit_io;

  for (genvar pin = 0; pin < 4; pin++) begin : g_qspi_pin
    assign qspi_unit_io[pin] = dut.qspi_io_release[pin] === 1'b0 ? dut.qspi_io_out[pin] : 1'b0;
  end

  `WATCH(host_irq_n, "host_irq_n")
  `WATCH(dut.qspi_io_oe, "qspi_io_oe")
  `WATCH(dut.qspi_io_release, "qspi_io release")
  `WATCH(qspi_unit_io, "qspi_io driven by the unit")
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

  // Output enables of RWDS and DQ in each PHY, and the RWDS and DQ levels
  // whenever they are driven. A released pin may float, so its level is not
  // watched. The levels go through wires, because Icarus 13 can report an
  // expression as unknown when no bit of it is.
`define WATCH_PHY(port, device) \
  wire [8:0] drive``port``device = dut.memory``port.g_device[device].phy.pad_out \
    & ~dut.memory``port.g_device[device].phy.release_pad; \
  `WATCH(dut.memory``port.g_device[device].phy.rwds_release, `"hr``port``device rwds_oe`") \
  `WATCH(dut.memory``port.g_device[device].phy.dq_release, `"hr``port``device dq_oe`") \
  `WATCH(drive``port``device[8], `"hr``port``device rwds_drive`") \
  `WATCH(drive``port``device[7:0], `"hr``port``device dq_drive`")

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

  // case files
  string case_dir;
  int    h_total, h_active, hsync_start, hsync_end;
  int    v_total, v_active, vsync_start, vsync_end;
  int    grid_cols, grid_rows, deadline_line, frame_count;
  longint house_period_ps, first_edge_ps;
  int    case_window = 0;
  bit    config_loaded = 0;

  logic [15:0] setup_address [$];
  logic [31:0] setup_value [$];
  int          timed_edge [$];
  logic [15:0] timed_address [$];
  logic [31:0] timed_value [$];

  function automatic string next_line(input int file);
    string line;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line[0] != "#" && line[0] != "\n")
        return line;
    end
    return "";
  endfunction

  task automatic load_config();
    int file, a, b, c;
    string line;
    file = $fopen({case_dir, "/config.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/config.txt", case_dir);
    forever begin
      line = next_line(file);
      if (line == "") break;
      case (line[0])
        "T": if ($sscanf(line, "T %d %d %d %d %d %d %d %d", h_total, h_active, hsync_start, hsync_end,
                         v_total, v_active, vsync_start, vsync_end) != 8)
               $fatal(1, "bad config line: %s", line);
        "G": if ($sscanf(line, "G %d %d", grid_cols, grid_rows) != 2) $fatal(1, "bad config line: %s", line);
        "D": if ($sscanf(line, "D %d", deadline_line) != 1) $fatal(1, "bad config line: %s", line);
        "P": if ($sscanf(line, "P %d %d", house_period_ps, first_edge_ps) != 2)
               $fatal(1, "bad config line: %s", line);
        "N": if ($sscanf(line, "N %d", frame_count) != 1) $fatal(1, "bad config line: %s", line);
        "W": if ($sscanf(line, "W %d", case_window) != 1) $fatal(1, "bad config line: %s", line);
        "R": begin
          if ($sscanf(line, "R %h %h", a, b) != 2) $fatal(1, "bad config line: %s", line);
          setup_address.push_back(a[15:0]);
          setup_value.push_back(b);
        end
        "A": begin
          if ($sscanf(line, "A %d %h %h", c, a, b) != 3) $fatal(1, "bad config line: %s", line);
          timed_edge.push_back(c);
          timed_address.push_back(a[15:0]);
          timed_value.push_back(b);
        end
        default: $fatal(1, "unknown config line: %s", line);
      endcase
    end
    $fclose(file);
    if (h_total == 0 || grid_cols == 0 || house_period_ps == 0 || frame_count == 0)
      $fatal(1, "config.txt is missing T, G, P or N");
    if (case_window != SWEEP_WINDOW)
      $fatal(1, "case made for %0d words per sweep tap, this build has %0d", case_window, SWEEP_WINDOW);
    config_loaded = 1;
  endtask

  // expected frames by number, their pixels one after the other
  localparam int EXPECTED_MAX = 1 << 17;
  localparam int CAPTURE_MAX = 1 << 17;

  logic [47:0] expected_pixels [0:EXPECTED_MAX-1];
  int          expected_count = 0;
  bit          expected_exists [0:255];
  int          expected_start [0:255];
  int          expected_order [0:255];
  logic [31:0] expected_crc [0:255];
  int          expected_frames = 0;
  int          must_show [$];
  logic [15:0] counter_address [$];
  logic [31:0] counter_value [$];

  task automatic load_expected();
    int file, number, a, b;
    string line;
    logic [47:0] pixel;
    file = $fopen({case_dir, "/expected.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/expected.txt", case_dir);
    forever begin
      line = next_line(file);
      if (line == "") break;
      case (line[0])
        "F": begin
          if ($sscanf(line, "F %d %h", number, a) != 2 || number < 0 || number > 255)
            $fatal(1, "bad expected line: %s", line);
          expected_exists[number] = 1;
          expected_crc[number] = a;
          expected_start[number] = expected_count;
          expected_order[number] = expected_frames++;
        end
        "S": begin
          if ($sscanf(line, "S %d", number) != 1) $fatal(1, "bad expected line: %s", line);
          must_show.push_back(number);
        end
        "C": begin
          if ($sscanf(line, "C %h %h", a, b) != 2) $fatal(1, "bad expected line: %s", line);
          counter_address.push_back(a[15:0]);
          counter_value.push_back(b);
        end
        // the test pattern and the output plan are not followed here
        "P", "O": $fatal(1, "this testbench takes no test pattern case: %s", line);
        default: begin
          if ($sscanf(line, "%h", pixel) != 1) $fatal(1, "bad expected line: %s", line);
          if (expected_count >= EXPECTED_MAX) $fatal(1, "expected.txt holds more than %0d pixels", EXPECTED_MAX);
          expected_pixels[expected_count++] = pixel;
        end
      endcase
    end
    $fclose(file);
  endtask

  // Register reads at set times and at the end. The resume and latency
  // checks of the top-level testbench are not made here.
  int          read_edge [$];
  longint      read_delay_ps [$];
  logic [15:0] read_address [$];
  logic [31:0] read_mask [$];
  logic [31:0] read_value [$];
  string       read_name [$];
  logic [15:0] final_address [$];
  logic [31:0] final_mask [$];
  logic [31:0] final_value [$];
  string       final_name [$];
  string       checks_left_out [$];

  task automatic load_checks();
    int file, a, b, c, edge_number;
    longint delay;
    string line, kind, name;
    file = $fopen({case_dir, "/checks.txt"}, "r");
    if (file == 0) return;
    forever begin
      line = next_line(file);
      if (line == "") break;
      void'($sscanf(line, "%s", kind));
      if (kind == "read") begin
        if ($sscanf(line, "read %d %d %h %h %h %s", edge_number, delay, a, b, c, name) != 6)
          $fatal(1, "bad checks line: %s", line);
        read_edge.push_back(edge_number);
        read_delay_ps.push_back(delay);
        read_address.push_back(a[15:0]);
        read_mask.push_back(b);
        read_value.push_back(c);
        read_name.push_back(name);
      end else if (kind == "final") begin
        if ($sscanf(line, "final %h %h %h %s", a, b, c, name) != 4) $fatal(1, "bad checks line: %s", line);
        final_address.push_back(a[15:0]);
        final_mask.push_back(b);
        final_value.push_back(c);
        final_name.push_back(name);
      end else if (kind == "resume" || kind == "latency") begin
        checks_left_out.push_back(kind);
      end else begin
        $fatal(1, "this testbench cannot make the check: %s", line);
      end
    end
    $fclose(file);
  endtask

  // house sync from the case's first edge, a 1 us pulse per edge
  int   house_edges = 0;
  event house_edge;

  initial begin
    wait (config_loaded);
    #(first_edge_ps * 1ps);
    forever begin
      house_edges++;
      -> house_edge;
      $display("[%0t] house sync edge %0d", $time, house_edges);
      $fflush();
      house_sync = 1;
      #(1us);
      house_sync = 0;
      #(house_period_ps * 1ps - 1us);
    end
  end

  task automatic wait_edge(input int number);
    while (house_edges < number) @(house_edge);
  endtask

  // link streams
  task automatic node_word(input int link, input logic [7:0] ctrl, input logic [47:0] data);
    case (link)
      0: node0.send_word(ctrl, data);
      1: node1.send_word(ctrl, data);
      2: node2.send_word(ctrl, data);
      default: node3.send_word(ctrl, data);
    endcase
  endtask

  task automatic node_idle(input int link, input int count);
    case (link)
      0: node0.send_idle(count);
      1: node1.send_idle(count);
      2: node2.send_idle(count);
      default: node3.send_idle(count);
    endcase
  endtask

  task automatic node_stop(input int link, input int ns);
    case (link)
      0: node0.stop_link(ns);
      1: node1.stop_link(ns);
      2: node2.stop_link(ns);
      default: node3.stop_link(ns);
    endcase
  endtask

  int links_finished = 0;

  task automatic play_link(input int link);
    int file, count, seen;
    string line;
    logic [7:0] ctrl;
    logic [47:0] data;
    file = $fopen($sformatf("%s/link%0d.txt", case_dir, link), "r");
    if (file == 0) $fatal(1, "cannot open link%0d.txt", link);
    seen = 0;
    forever begin
      line = next_line(file);
      if (line == "") $fatal(1, "link%0d.txt ends without E", link);
      if (line[0] == "E") break;
      case (line[0])
        "W": begin
          if ($sscanf(line, "W %h %h", ctrl, data) != 2) $fatal(1, "bad link line: %s", line);
          node_word(link, ctrl, data);
        end
        "I": begin
          if ($sscanf(line, "I %d", count) != 1) $fatal(1, "bad link line: %s", line);
          node_idle(link, count);
        end
        "H": begin
          seen++;
          wait_edge(seen);
        end
        "L": begin
          if ($sscanf(line, "L %d", count) != 1) $fatal(1, "bad link line: %s", line);
          node_stop(link, count);
        end
        default: $fatal(1, "unknown link line: %s", line);
      endcase
    end
    $fclose(file);
    links_finished++;
  endtask

  // Sweeps seen on each link, and any word other than idle sent while the
  // link sweeps, which the short sweep window does not allow.
  int sweeps [4] = '{0, 0, 0, 0};
  int sweep_traffic [4] = '{0, 0, 0, 0};

`define SWEEP_WATCH(n) \
  bit sweeping``n = 0; \
  always @(dut.receiver[n].rx.fabric.sweep.state) begin \
    string state_name; \
    bit    now_sweeping; \
    state_name = dut.receiver[n].rx.fabric.sweep.state.name(); \
    now_sweeping = state_name == "SWEEP" || state_name.substr(0, 4) == "CHECK"; \
    if (now_sweeping && !sweeping``n) sweeps[n]++; \
    sweeping``n = now_sweeping; \
  end \
  always @(node``n.data_words) \
    if (sweeping``n) begin \
      if (sweep_traffic[n] == 0) \
        $display("[%0t] link %0d: a word other than idle during a sweep", $time, n); \
      sweep_traffic[n]++; \
    end

  `SWEEP_WATCH(0)
  `SWEEP_WATCH(1)
  `SWEEP_WATCH(2)
  `SWEEP_WATCH(3)

  // host accesses, one at a time
  bit host_held = 0;

  task automatic host_lock();
    while (host_held) @(host_held);
    host_held = 1;
  endtask

  task automatic host_unlock();
    host_held = 0;
  endtask

  // the last weight commit, read back at the end
  bit          commit_written = 0;
  logic [31:0] commit_value;

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    if (address == REG_COMMIT) begin
      commit_written = 1;
      commit_value = value & 32'hFF;
    end
    host_lock();
    host.reg_write(address, value);
    host_unlock();
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    host_lock();
    host.reg_read(address, value);
    host_unlock();
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] got;
    read_register(address, got);
    judge((got & mask) === (value & mask),
          $sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, got, value,
                    mask));
  endtask

  // a value written and read back through the register's field mask
  task automatic write_and_check(input logic [15:0] address, input logic [31:0] value, input logic [31:0] fields);
    write_register(address, value);
    expect_register(address, 32'hFFFF_FFFF, value & fields, "read back");
  endtask

  // Every register of the map before the case begins: reset values, the
  // fields of every writable register with two patterns, and writes to
  // read-only registers and holes ignored. The timing and genlock registers
  // act only at vertical blanking, which the full raster reaches 15 ms
  // after reset, so the patterns never reach the raster. LINK_MODE and
  // LINK_DELAY wait until the links are up.
  task automatic register_tour();
    logic [31:0] value;
    $display("[%0t] register tour", $time);

    // reset values
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_VERSION, 32'hFFFF_FFFF, 32'h0001_0100, "VERSION");
    // every link reads as in reset until it has trained
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_000F, "CONTROL before the links are up");
    // calibration and genlock lock move on their own meanwhile
    expect_register(REG_STATUS, 32'hFFFF_8EFF, 32'h0, "STATUS before the links are up");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset");
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset");
    expect_register(REG_FRAME_STATUS, 32'hFFFF_FFFF, 32'h0, "FRAME_STATUS reset");
    for (int p = 0; p < 4; p++)
      expect_register(REG_WEIGHT0 + 16'(4 * p), 32'hFFFF_FFFF, 32'h3E80_0000, "WEIGHT reset");
    expect_register(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "WEIGHT_COMMIT reset");
    expect_register(REG_GRID, 32'hFFFF_FFFF, 32'h0000_2028, "GRID reset");
    expect_register(REG_H_TOTAL, 32'hFFFF_FFFF, 32'd1688, "H_TOTAL reset");
    expect_register(REG_H_ACTIVE, 32'hFFFF_FFFF, 32'd1280, "H_ACTIVE reset");
    expect_register(REG_H_SYNC, 32'hFFFF_FFFF, 32'h05A0_0530, "H_SYNC reset");
    expect_register(REG_V_TOTAL, 32'hFFFF_FFFF, 32'd1066, "V_TOTAL reset");
    expect_register(REG_V_ACTIVE, 32'hFFFF_FFFF, 32'd1024, "V_ACTIVE reset");
    expect_register(REG_V_SYNC, 32'hFFFF_FFFF, 32'h0404_0401, "V_SYNC reset");
    expect_register(REG_DEADLINE, 32'hFFFF_FFFF, 32'd1030, "DEADLINE reset");
    expect_register(REG_GENLOCK, 32'hFFFF_FFFF, 32'h0000_0001, "GENLOCK reset");
    expect_register(REG_GENLOCK_STEP, 32'hFFFF_FFFF, 32'd256, "GENLOCK_STEP reset");
    expect_register(REG_LINK_DELAY, 32'hFFFF_FFFF, 32'h0, "LINK_DELAY reset");
    expect_register(REG_CRC_STATUS, 32'hFFFF_FFFF, 32'h0, "CRC_STATUS reset");
    expect_register(REG_FRAME_CRC, 32'hFFFF_FFFF, 32'h0, "FRAME_CRC reset");
    expect_register(REG_LINK_MODE, 32'hFFFF_FFFF, 32'h0, "LINK_MODE reset");
    expect_register(REG_VIDEO_SOURCE, 32'hFFFF_FFFF, 32'h0, "VIDEO_SOURCE reset");
    for (int k = 0; k < 32; k++)
      expect_register(REG_LINK_TAP + 16'(4 * k), 32'hFFFF_FFFF, 32'h0, "LINK_TAP before the first sweep");

    // addresses that name no register
    expect_register(16'h001C, 32'hFFFF_FFFF, 32'h0, "hole");
    expect_register(16'h0038, 32'hFFFF_FFFF, 32'h0, "hole");
    expect_register(16'h0078, 32'hFFFF_FFFF, 32'h0, "hole");
    expect_register(16'h0134, 32'hFFFF_FFFF, 32'h0, "hole in the link counters");
    expect_register(16'h01F4, 32'hFFFF_FFFF, 32'h0, "hole in the link counters");
    expect_register(16'h021C, 32'hFFFF_FFFF, 32'h0, "hole in the global counters");
    expect_register(16'h0380, 32'hFFFF_FFFF, 32'h0, "hole after LINK_TAP");

    // writable fields
    for (int p = 0; p < 4; p++) begin
      write_and_check(REG_WEIGHT0 + 16'(4 * p), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      write_and_check(REG_WEIGHT0 + 16'(4 * p), 32'h5A5A_A5A5 ^ 32'(p), 32'hFFFF_FFFF);
    end
    write_and_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_07FF);
    write_and_check(REG_IRQ_ENABLE, 32'h5A5A_A5A5, 32'h0000_07FF);
    write_and_check(REG_GRID, 32'hFFFF_FFFF, 32'h0000_3F3F);
    write_and_check(REG_GRID, 32'h5A5A_A5A5, 32'h0000_3F3F);
    write_and_check(REG_H_TOTAL, 32'hFFFF_FFFF, 32'h0000_0FFF);
    write_and_check(REG_H_TOTAL, 32'h5A5A_A5A5, 32'h0000_0FFF);
    write_and_check(REG_H_ACTIVE, 32'hFFFF_FFFF, 32'h0000_0FFF);
    write_and_check(REG_H_ACTIVE, 32'h5A5A_A5A5, 32'h0000_0FFF);
    write_and_check(REG_H_SYNC, 32'hFFFF_FFFF, 32'h0FFF_0FFF);
    write_and_check(REG_H_SYNC, 32'h5A5A_A5A5, 32'h0FFF_0FFF);
    write_and_check(REG_V_TOTAL, 32'hFFFF_FFFF, 32'h0000_0FFF);
    write_and_check(REG_V_TOTAL, 32'h5A5A_A5A5, 32'h0000_0FFF);
    write_and_check(REG_V_ACTIVE, 32'hFFFF_FFFF, 32'h0000_0FFF);
    write_and_check(REG_V_ACTIVE, 32'h5A5A_A5A5, 32'h0000_0FFF);
    write_and_check(REG_V_SYNC, 32'hFFFF_FFFF, 32'h0FFF_0FFF);
    write_and_check(REG_V_SYNC, 32'h5A5A_A5A5, 32'h0FFF_0FFF);
    write_and_check(REG_DEADLINE, 32'hFFFF_FFFF, 32'h0000_0FFF);
    write_and_check(REG_DEADLINE, 32'h5A5A_A5A5, 32'h0000_0FFF);
    write_and_check(REG_GENLOCK, 32'hFFFF_FFFF, 32'hFFFF_FF03);
    write_and_check(REG_GENLOCK, 32'h5A5A_A5A5, 32'hFFFF_FF03);
    write_and_check(REG_GENLOCK_STEP, 32'hFFFF_FFFF, 32'h0000_0FFF);
    write_and_check(REG_GENLOCK_STEP, 32'h5A5A_A5A5, 32'h0000_0FFF);
    // The pattern would start only at a switch point, and the full raster
    // has none for 15 ms.
    write_and_check(REG_VIDEO_SOURCE, 32'hFFFF_FFFF, 32'h0000_0001);
    write_and_check(REG_VIDEO_SOURCE, 32'h5A5A_A5A4, 32'h0000_0001);

    // read-only registers and holes keep their values
    write_register(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    write_register(REG_VERSION, 32'h0);
    expect_register(REG_VERSION, 32'hFFFF_FFFF, 32'h0001_0100, "VERSION after a write");
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'hFFFF_8EFF, 32'h0, "STATUS after a write");
    write_and_check(REG_FRAME_STATUS, 32'hFFFF_FFFF, 32'h0);
    write_and_check(REG_CRC_STATUS, 32'hFFFF_FFFF, 32'h0);
    write_and_check(REG_FRAME_CRC, 32'hFFFF_FFFF, 32'h0);
    write_and_check(REG_LINK_TAP, 32'h0000_1234, 32'h0);
    write_and_check(REG_LINK_TAP + 16'h7C, 32'hFFFF_FFFF, 32'h0);
    write_and_check(16'h0078, 32'hFFFF_FFFF, 32'h0);
    write_and_check(16'h021C, 32'h0000_0005, 32'h0);
    write_and_check(16'h0380, 32'h0000_0055, 32'h0);

    // reset values back, every interrupt enabled
    for (int p = 0; p < 4; p++) write_register(REG_WEIGHT0 + 16'(4 * p), 32'h3E80_0000);
    write_register(REG_GENLOCK, 32'h0000_0001);
    write_register(REG_GENLOCK_STEP, 32'd256);
    write_register(REG_VIDEO_SOURCE, 32'h0);
    write_register(REG_IRQ_ENABLE, 32'(IRQ_ALL));
    expect_register(REG_VIDEO_SOURCE, 32'hFFFF_FFFF, 32'h0, "VIDEO_SOURCE back to the frame store");
    expect_register(REG_GENLOCK, 32'hFFFF_FFFF, 32'h0000_0001, "GENLOCK back to its reset value");
    judge(host_irq_n === 1'b1, $sformatf("host_irq_n is %b with every interrupt enabled and none pending",
                                         host_irq_n));
  endtask

  // raster of the case, then a restart of the pixel domain, so the raster
  // starts from the new timing at once
  task automatic program_case();
    write_register(REG_GRID, {18'h0, grid_rows[5:0], 2'b00, grid_cols[5:0]});
    write_register(REG_H_TOTAL, h_total);
    write_register(REG_H_ACTIVE, h_active);
    write_register(REG_H_SYNC, {4'h0, hsync_end[11:0], 4'h0, hsync_start[11:0]});
    write_register(REG_V_TOTAL, v_total);
    write_register(REG_V_ACTIVE, v_active);
    write_register(REG_V_SYNC, {4'h0, vsync_end[11:0], 4'h0, vsync_start[11:0]});
    write_register(REG_DEADLINE, deadline_line);
    expect_register(REG_GRID, 32'hFFFF_FFFF, {18'h0, grid_rows[5:0], 2'b00, grid_cols[5:0]}, "GRID of the case");
    expect_register(REG_V_SYNC, 32'hFFFF_FFFF, {4'h0, vsync_end[11:0], 4'h0, vsync_start[11:0]},
                    "V_SYNC of the case");
    write_register(REG_CONTROL, 32'h0000_0040);
    foreach (setup_address[i]) write_register(setup_address[i], setup_value[i]);
    $display("[%0t] case raster set and the pixel domain restarted", $time);
  endtask

  // Eye centre and width of a lane as the DELAYF and IDDR71B models make
  // them, for a lane in phase with the forwarded clock, as in tb_top.
  localparam int TAP_PS = 25;
  localparam int IDDR_SETUP_PS = 100;
  localparam int IDDR_HOLD_PS = 100;

  task automatic eye_centre(input int bit_ps, output int centre, output int width);
    bit passes [0:127];
    int first_fail, start, stop;
    first_fail = -1;
    start = -1;
    stop = 0;
    for (int t = 0; t < 128; t++) begin
      int phase;
      phase = (t * TAP_PS - bit_ps / 2) % bit_ps;
      if (phase < 0) phase += bit_ps;
      passes[t] = phase >= IDDR_HOLD_PS && phase <= bit_ps - IDDR_SETUP_PS;
    end
    centre = -1;
    width = 0;
    for (int t = 0; t < 128; t++) if (first_fail < 0 && !passes[t]) first_fail = t;
    if (first_fail < 0) return;
    for (int t = first_fail + 1; t < 128; t++) if (start < 0 && passes[t]) start = t;
    if (start < 0) begin
      if (first_fail == 0) return;
      start = 0;
      stop = first_fail - 1;
    end else begin
      stop = start;
      while (stop + 1 < 128 && passes[stop + 1]) stop++;
    end
    centre = (start + stop) >> 1;
    width = stop - start + 1;
  endtask

  function automatic int node_bit_ps(input int link);
    case (link)
      0: return node0.BIT_PS;
      1: return node1.BIT_PS;
      2: return node2.BIT_PS;
      default: return node3.BIT_PS;
    endcase
  endfunction

  // Once every link is up: STATUS and CONTROL, every LINK_TAP against the
  // eye, and the link mode registers, which are applied only at the next
  // restart of a link, so the patterns are gone long before link 2 is lost.
  task automatic links_up_tour();
    logic [31:0] value;
    int centre, width;
    wait (dut.regs.link_up === 4'hF);
    $display("[%0t] every link is up", $time);
    expect_register(REG_STATUS, 32'h0000_F0FF, 32'h0000_700F, "STATUS with every link up");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL with every link up");
    for (int link = 0; link < 4; link++)
      for (int lane = 0; lane < 8; lane++) begin
        read_register(REG_LINK_TAP + 16'(32 * link + 4 * lane), value);
        eye_centre(node_bit_ps(link), centre, width);
        judge(value[31:16] == 16'h0 && value[7] == 1'b0 && value[15:8] != 8'h0
              && (value[6:0] > centre ? value[6:0] - centre : centre - value[6:0]) <= 1
              && (value[15:8] > width ? value[15:8] - width : width - value[15:8]) <= 2,
              $sformatf("LINK_TAP of link %0d lane %0d reads %08h, eye centre %0d width %0d", link, lane, value,
                        centre, width));
      end
    write_and_check(REG_LINK_DELAY, 32'hFFFF_FFFF, 32'h0000_007F);
    write_and_check(REG_LINK_DELAY, 32'h5A5A_A5A5, 32'h0000_007F);
    write_and_check(REG_LINK_MODE, 32'hFFFF_FFFF, 32'h0000_0001);
    write_and_check(REG_LINK_MODE, 32'h5A5A_A5A4, 32'h0000_0001);
    write_register(REG_LINK_MODE, 32'h0);
    write_register(REG_LINK_DELAY, 32'h0);
    expect_register(REG_LINK_MODE, 32'hFFFF_FFFF, 32'h0, "LINK_MODE back to the sweep");
    expect_register(REG_LINK_DELAY, 32'hFFFF_FFFF, 32'h0, "LINK_DELAY back to 0");
  endtask

  task automatic run_timed_writes();
    foreach (timed_edge[i]) begin
      wait_edge(timed_edge[i]);
      write_register(timed_address[i], timed_value[i]);
    end
  endtask

  task automatic run_read_checks();
    logic [31:0] value;
    foreach (read_edge[i]) begin
      wait_edge(read_edge[i]);
      #(read_delay_ps[i] * 1ps);
      read_register(read_address[i], value);
      $display("[%0t] %s: register %03h reads %08h", $time, read_name[i], read_address[i], value);
      judge((value & read_mask[i]) === read_value[i],
            $sformatf("%s: register %03h & %08h reads %08h, expected %08h", read_name[i], read_address[i],
                      read_mask[i], value & read_mask[i], read_value[i]));
    end
  endtask

  // video capture and comparison with the model's frames
  logic [47:0] captured [0:CAPTURE_MAX-1];
  int          captured_count = 0;
  bit          in_frame = 0;
  int          frames_closed = 0;
  int          blank_frames = 0;
  int          compared_frames = 0;
  int          last_shown = -1;
  int          shown [$];
  logic [31:0] closed_crc;
  int          closed_number = -1;
  bit          closed_whole = 0;

  function automatic logic [31:0] crc_color(input logic [31:0] crc, input logic [29:0] color);
    for (int b = 0; b < 30; b++)
      crc = (crc[0] ^ color[b]) ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // Icarus 13 crashes on a variable declared with a value inside a block
  // of an automatic function, so those are declared at the top.
  function automatic int match_frame();
    bit same;
    for (int number = 0; number < 256; number++)
      if (expected_exists[number]) begin
        same = 1;
        for (int i = 0; i < captured_count && same; i++)
          if (expected_pixels[expected_start[number] + i] !== captured[i]) same = 0;
        if (same) return number;
      end
    return -1;
  endfunction

  task automatic report_mismatch();
    int best, best_count, shown_pixels, count;
    best = -1;
    best_count = -1;
    for (int number = 0; number < 256; number++)
      if (expected_exists[number]) begin
        count = 0;
        for (int i = 0; i < captured_count; i++)
          if (expected_pixels[expected_start[number] + i] === captured[i]) count++;
        if (count > best_count) begin
          best = number;
          best_count = count;
        end
      end
    $display("displayed frame %0d matches no frame of the model, closest %0d with %0d of %0d pixels",
             frames_closed, best, best_count, captured_count);
    shown_pixels = 0;
    if (best >= 0)
      for (int i = 0; i < captured_count && shown_pixels < 5; i++)
        if (expected_pixels[expected_start[best] + i] !== captured[i]) begin
          $display("  pixel (%0d, %0d): got %012h, frame %0d has %012h", i % h_active, i / h_active, captured[i],
                   best, expected_pixels[expected_start[best] + i]);
          shown_pixels++;
        end
  endtask

  task automatic close_frame();
    bit blank;
    int number;
    blank = 1;
    closed_crc = '1;
    for (int i = 0; i < captured_count && i < CAPTURE_MAX; i++) begin
      if (captured[i] !== 48'h0) blank = 0;
      closed_crc = crc_color(closed_crc, captured[i][29:0]);
    end
    closed_crc = ~closed_crc;
    closed_number = -1;
    closed_whole = captured_count == h_active * v_active;
    frames_closed++;
    // frames cut by the raster restart or the crash lock come before any image
    if (blank && last_shown < 0) begin
      blank_frames++;
      return;
    end
    compared_frames++;
    judge(closed_whole, $sformatf("displayed frame %0d has %0d pixels, expected %0d", frames_closed,
                                  captured_count, h_active * v_active));
    if (!closed_whole) return;
    number = match_frame();
    judge(number >= 0, $sformatf("displayed frame %0d is none of the model's frames", frames_closed));
    if (number < 0) begin
      report_mismatch();
      return;
    end
    judge(last_shown < 0 || expected_order[number] >= expected_order[last_shown],
          $sformatf("frame %0d shown after frame %0d", number, last_shown));
    closed_number = number;
    if (number != last_shown) shown.push_back(number);
    last_shown = number;
    $display("[%0t] displayed frame %0d, as the model", $time, number);
  endtask

  always @(posedge vid_clk) begin
    if (vid_vs === 1'b1 && in_frame) begin
      if (captured_count != 0) close_frame();
      captured_count = 0;
      in_frame = 0;
    end else if (vid_vs === 1'b0) begin
      in_frame = 1;
    end
    if (vid_de === 1'b1) begin
      if (captured_count < CAPTURE_MAX) captured[captured_count] = {2'b00, vid_depth, vid_blue, vid_green, vid_red};
      captured_count++;
    end
  end

  // a pixel reset cuts the frame at the pins
  always @(posedge dut.rst_pixel_video) begin
    captured_count = 0;
    in_frame = 0;
  end

  // Frame CRC report of every frame from the first one displayed, read as a
  // host would: CRC_STATUS, FRAME_CRC and CRC_STATUS again, just after the
  // frame ends at the pins.
  bit crc_stop = 0;
  bit crc_busy = 0;
  int crc_reads = 0;

  task automatic read_frame_crcs();
    logic [31:0] status, crc, again, last_status;
    int number;
    bit whole;
    logic [31:0] pins;
    wait (last_shown >= 0);
    crc_busy = 1;
    while (!crc_stop) begin
      @(posedge vid_vs);
      repeat (8) @(posedge vid_clk);
      number = closed_number;
      whole = closed_whole;
      pins = closed_crc;
      host_lock();
      host.reg_read(REG_CRC_STATUS, status);
      host.reg_read(REG_FRAME_CRC, crc);
      host.reg_read(REG_CRC_STATUS, again);
      host_unlock();
      $display("[%0t] CRC_STATUS %08h, FRAME_CRC %08h; pins %08h, frame %0d", $time, status, crc, pins, number);
      judge(!$isunknown(status) && again === status,
            $sformatf("CRC_STATUS changed between reads, %08h then %08h", status, again));
      judge(status[9] === 1'b1 && status[15:10] === 6'h0,
            $sformatf("CRC_STATUS %08h, expected valid and not the test pattern", status));
      judge(whole && crc === pins, $sformatf("FRAME_CRC %08h, the colors at the pins give %08h", crc, pins));
      judge(status[8] === (number >= 0),
            $sformatf("CRC_STATUS displayed bit %b for frame %0d at the pins", status[8], number));
      if (number >= 0) begin
        judge(status[7:0] === 8'(number),
              $sformatf("CRC_STATUS names frame %0d, the pins showed %0d", status[7:0], number));
        judge(crc === expected_crc[number],
              $sformatf("FRAME_CRC %08h, the model gives %08h for frame %0d", crc, expected_crc[number], number));
      end
      if (crc_reads > 0)
        judge(status[31:16] == last_status[31:16] + 16'd1,
              $sformatf("CRC_STATUS sequence %0d after %0d", status[31:16], last_status[31:16]));
      last_status = status;
      crc_reads++;
    end
    crc_busy = 0;
  endtask

  // interrupt pin while the links come and go, and the host's accesses
  int irq_falls = 0;
  int host_accesses = 0;

  always @(negedge qspi_cs_n) host_accesses++;

  always @(negedge host_irq_n)
    if (watching) begin
      irq_falls++;
      $display("[%0t] host_irq_n asserted", $time);
    end

  always @(dut.regs.link_up)
    if (watching) $display("[%0t] link_up %b", $time, dut.regs.link_up);

  function automatic bit running();
    return dut.pll_a_locked === 1 && dut.pll_b_locked === 1 && dut.rst_core === 0 &&
           dut.rst_mem === 0 && dut.rst_pixel === 0;
  endfunction

  // the memory controllers reach normal operation early
  initial begin
    #(CALIBRATION_LIMIT);
    judge(dut.regs.calibrated === 3'b111,
          $sformatf("the memory controllers are not all calibrated at %0t (%b)", CALIBRATION_LIMIT,
                    dut.regs.calibrated));
  end

  task automatic wrap_up();
    logic [31:0] value;
    int memory_errors;
    bit found;
    string list;

    crc_stop = 1;
    wait (!crc_busy);
    $display("frame CRC reports read: %0d, displayed frames compared: %0d, blank frames before the first: %0d",
             crc_reads, compared_frames, blank_frames);
    judge(crc_reads > 0, "no frame CRC report was read");
    judge(shown.size() > 0, "no frame was shown");
    foreach (must_show[i]) begin
      found = 0;
      foreach (shown[j]) if (shown[j] == must_show[i]) found = 1;
      judge(found, $sformatf("frame %0d was never shown", must_show[i]));
    end

    // counters and register reads of the case, and the counter the model
    // leaves out
    foreach (counter_address[i])
      expect_register(counter_address[i], 32'hFFFF_FFFF, counter_value[i], "counter of the case");
    expect_register(REG_LINE_LATE, 32'hFFFF_FFFF, 32'h0, "line_late");
    foreach (final_address[i]) begin
      read_register(final_address[i], value);
      $display("%s: register %03h reads %08h", final_name[i], final_address[i], value);
      judge((value & final_mask[i]) === final_value[i],
            $sformatf("%s: register %03h & %08h reads %08h, expected %08h", final_name[i], final_address[i],
                      final_mask[i], value & final_mask[i], final_value[i]));
    end
    foreach (checks_left_out[i]) $display("checks.txt: %s not checked in this run", checks_left_out[i]);

    // interrupts raised during the run, then cleared
    read_register(REG_IRQ_STATUS, value);
    $display("IRQ_STATUS %08h, host_irq_n fell %0d times", value, irq_falls);
    judge(!$isunknown(value) && value[31:11] == '0 && host_irq_n === (value[10:0] == '0)
          && (irq_falls > 0) == (value[10:0] != '0),
          $sformatf("IRQ_STATUS %08h with every interrupt enabled, host_irq_n %b", value, host_irq_n));
    write_register(REG_IRQ_STATUS, 32'(IRQ_ALL));
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after write 1 to clear");
    judge(host_irq_n === 1'b1, $sformatf("host_irq_n is %b after IRQ_STATUS was cleared", host_irq_n));

    // the case's commit
    if (commit_written)
      expect_register(REG_COMMIT, 32'h0000_00FF, commit_value, "WEIGHT_COMMIT at the end");

    // Every counter cleared by a write and read back. The repeat counter
    // steps at each switch point, so this starts on line 0, 450 us before
    // the next one.
    @(posedge vid_vs);
    @(posedge vid_de);
    for (int link = 0; link < 4; link++)
      for (int k = 0; k < 13; k++) begin
        write_register(REG_LINK_COUNTER + 16'(64 * link + 4 * k), 32'h1234_5678);
        expect_register(REG_LINK_COUNTER + 16'(64 * link + 4 * k), 32'hFFFF_FFFF, 32'h0,
                        "link counter after a write");
      end
    for (int k = 0; k < 7; k++) begin
      write_register(REG_COUNTER + 16'(4 * k), 32'h0);
      expect_register(REG_COUNTER + 16'(4 * k), 32'hFFFF_FFFF, 32'h0, "counter after a write");
    end

    // sweeps and the nodes
    for (int n = 0; n < 4; n++) begin
      $display("link %0d: %0d sweeps, %0d words other than idle during them", n, sweeps[n], sweep_traffic[n]);
      judge(sweeps[n] > 0, $sformatf("link %0d never swept", n));
      judge(sweep_traffic[n] == 0, $sformatf("link %0d: %0d words other than idle during a sweep", n,
                                             sweep_traffic[n]));
    end
    judge(links_finished == 4, $sformatf("%0d of 4 link streams played to their end", links_finished));

    // bus and memory protocol
    judge(host.bus_errors == 0, $sformatf("the QSPI host sampled X or Z in %0d read nibbles", host.bus_errors));
    memory_errors = hr00.errors + hr01.errors + hr10.errors + hr11.errors + hr20.errors + hr21.errors;
    judge(memory_errors == 0, $sformatf("the HyperRAM models report %0d violations", memory_errors));

    watching = 0;
    foreach (unknown_names[i])
      $display("FAIL: %s is X or Z at %0t", unknown_names[i], unknown_times[i]);
    $display("watched outputs: %0d, of which %0d were X or Z; %0d QSPI accesses", watched_count,
             unknown_names.size(), host_accesses);
    list = "";
    foreach (shown[i]) list = {list, $sformatf(" %0d", shown[i])};
    $display("shown frames:%s", list);
    $display("%0d passed, %0d failed", checks - failures + watched_count - unknown_names.size(),
             failures + unknown_names.size());
    if (failures + unknown_names.size() != 0) $fatal(1, "four-state run failed");
    $finish;
  endtask

  initial begin
    time start;
    logic [31:0] id;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR");
    load_config();
    load_expected();
    load_checks();
    $display("case %s: %0d expected frames, %0d house-sync edges, first at %0d us", case_dir, expected_frames,
             frame_count, first_edge_ps / 1000000);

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

    fork
      play_link(0);
      play_link(1);
      play_link(2);
      play_link(3);
    join_none

    do begin
      #(1us);
      read_register(REG_ID, id);
    end while (id !== ID_VALUE && $time < ID_LIMIT);
    if (id !== ID_VALUE) $fatal(1, "ID register reads %h", id);

    register_tour();
    program_case();

    fork
      links_up_tour();
      run_timed_writes();
      run_read_checks();
      read_frame_crcs();
    join_none

    wait_edge(frame_count + 1);
    repeat (2) @(posedge vid_vs);
    wrap_up();
  end

  // watchdog
  initial begin
    wait (config_loaded);
    #((first_edge_ps + (frame_count + 6) * house_period_ps) * 1ps);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "watchdog");
  end

endmodule

// Render node: 56-bit words on eight lanes and a forwarded clock, without
// the lane skews of link_node_tx, whose array parameter and structs Icarus
// rejects. A stop is queued behind the words before it.
module fourstate_node #(
  parameter int BIT_PS = 1667
) (
  output logic       link_clk,
  output logic [7:0] link_data
);

  localparam logic [6:0] LANE_A = 7'b0000111;
  localparam logic [6:0] LANE_B = 7'b0001111;

  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_STOP = 2'd2;

  // kind, count (words, or ns for a stop), ctrl, data
  logic [89:0] queue [$];
  event        taken;
  longint      words_sent = 0;
  longint      data_words = 0;
  bit          stopped = 0;

  task automatic push(input logic [89:0] entry);
    while (queue.size() >= 2) @(taken);
    queue.push_back(entry);
  endtask

  task automatic send_word(input logic [7:0] ctrl, input logic [47:0] data);
    push({KIND_WORD, 32'd1, ctrl, data});
  endtask

  task automatic send_idle(input int count);
    if (count > 0) push({KIND_IDLE, 32'(count), 8'hFF, 48'h0});
  endtask

  task automatic stop_link(input int ns);
    push({KIND_STOP, 32'(ns), 8'hFF, 48'h0});
  endtask

  // Data change at the start of each bit and the clock toggles half a bit
  // later, so that both clock edges sit in the middle of the data eye.
  initial begin
    logic [89:0] entry;
    logic [31:0] remaining;
    logic [55:0] lanes;
    bit          idle_b;
    bit          clock_level;
    remaining = 0;
    idle_b = 0;
    clock_level = 0;
    link_clk = 1'b0;
    link_data = '0;
    forever begin
      if (remaining == 0 && queue.size() != 0) begin
        entry = queue.pop_front();
        -> taken;
        if (entry[89:88] == KIND_STOP) begin
          $display("[%0t] %m: forwarded clock stopped for %0d ns", $time, entry[87:56]);
          stopped = 1;
          #(entry[87:56] * 1ns);
          stopped = 0;
        end else begin
          remaining = entry[87:56];
        end
      end

      if (remaining != 0 && entry[89:88] == KIND_WORD) begin
        for (int lane = 0; lane < 8; lane++)
          lanes[7 * lane +: 7] = {entry[6 * lane +: 6], entry[48 + lane]};
        data_words++;
      end else begin
        lanes = {8{idle_b ? LANE_B : LANE_A}};
        idle_b = !idle_b;
      end
      if (remaining != 0) remaining--;
      words_sent++;

      for (int b = 0; b < 7; b++) begin
        for (int lane = 0; lane < 8; lane++)
          link_data[lane] = lanes[7 * lane + b];
        #((BIT_PS / 2) * 1ps);
        clock_level = !clock_level;
        link_clk = clock_level;
        #((BIT_PS - BIT_PS / 2) * 1ps);
      end
    end
  end

endmodule
