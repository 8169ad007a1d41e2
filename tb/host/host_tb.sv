`timescale 1ns / 1ps
// Host port and register file testbench, through the QSPI host model
module host_tb;

  localparam real CORE_PERIOD = 11.111111;

  logic clk_core = 1'b0;
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  logic rst_board = 1'b1;
  logic rst_core  = 1'b1;

  // pins
  logic       qspi_sck;
  logic       qspi_cs_n;
  logic       host_cs_n;
  logic       cs_cut = 1'b0;
  wire  [3:0] qspi_io;
  logic [3:0] qspi_io_out;
  logic [3:0] qspi_io_release;
  logic       qspi_io_oe;
  logic       host_irq_n;

  for (genvar pin = 0; pin < 4; pin++) begin : g_pad
    assign qspi_io[pin] = qspi_io_release[pin] ? 1'bz : qspi_io_out[pin];
  end

  // A test can raise chip select ahead of the host model through cs_cut.
  assign qspi_cs_n = host_cs_n || cs_cut;

  qspi_host u_host (.sck (qspi_sck), .cs_n (host_cs_n), .io (qspi_io));

  // the unit drives IO exactly in the data phase of a read, all four pins together
  assign qspi_io_oe = qspi_io_release == 4'b0000;

  always @(posedge qspi_sck) begin
    if (qspi_io_release != 4'b0000 && qspi_io_release != 4'b1111) u_host.bus_errors++;
    if (qspi_io_oe && (u_host.driving || u_host.in_dummy)) u_host.bus_errors++;
    if (!qspi_io_oe && u_host.in_read_data) u_host.bus_errors++;
  end

  // host port to registers
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] rdata;

  host_qspi u_qspi (
    .rst_board   (rst_board),
    .qspi_sck    (qspi_sck),
    .qspi_cs_n   (qspi_cs_n),
    .qspi_io_in      (qspi_io),
    .qspi_io_out     (qspi_io_out),
    .qspi_io_release (qspi_io_release),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .rdata       (rdata)
  );

  // register file ports
  logic [6:0]   soft_reset;
  logic [6:0]   reset_active = '0;
  logic [5:0]   grid_cols;
  logic [5:0]   grid_rows;
  logic [6:0]   delay_value;
  logic         link_fixed;
  logic         video_pattern;
  logic [127:0] weights_staged;
  logic         commit_valid;
  logic [7:0]   commit_frame;
  logic         commit_refused = 1'b0;
  logic [11:0]  cfg_h_total;
  logic [11:0]  cfg_h_active;
  logic [11:0]  cfg_hsync_start;
  logic [11:0]  cfg_hsync_end;
  logic [11:0]  cfg_v_total;
  logic [11:0]  cfg_v_active;
  logic [11:0]  cfg_vsync_start;
  logic [11:0]  cfg_vsync_end;
  logic [11:0]  cfg_deadline;
  logic         cfg_genlock_enable;
  logic         cfg_genlock_polarity;
  logic [23:0]  cfg_genlock_offset;
  logic [11:0]  cfg_genlock_step;
  logic [3:0]   link_up = '0;
  logic         genlock_locked = 1'b0;
  logic         house_sync_present = 1'b0;
  logic         repeating = 1'b0;
  logic         displaying = 1'b0;
  logic [7:0]   displayed_frame = '0;
  logic [7:0]   last_closed = '0;
  logic         last_closed_valid = 1'b0;
  logic         mem_calibrated [3] = '{1'b0, 1'b0, 1'b0};
  logic         mem_cal_fail [3] = '{1'b0, 1'b0, 1'b0};
  logic [31:0]  frame_crc = '0;
  logic [7:0]   frame_crc_number = '0;
  logic         frame_crc_displayed = 1'b0;
  logic         frame_crc_pattern = 1'b0;
  logic         frame_crc_valid = 1'b0;
  logic [15:0]  frame_crc_sequence = '0;
  logic [7:0][6:0] lane_tap [4] = '{default: '0};
  logic [7:0][7:0] lane_width [4] = '{default: '0};
  logic [2:0]      tap_lane;
  logic [14:0]     tap_pick [4];

  // the lane pick that daloa_top places beside each link
  for (genvar n = 0; n < 4; n++) begin : g_tap_pick
    logic [2:0] lane;

    always_ff @(posedge clk_core) begin
      lane        <= tap_lane;
      tap_pick[n] <= {lane_width[n][lane], lane_tap[n][lane]};
    end
  end

  // events 0 to 47 are link n's counter k at 12 * n + k, 48 to 54 the
  // global ones and 55 + n eye_fail of link n, as the register file stores them
  localparam int COUNTERS = 59;

  logic [63:0]  events = '0;
  logic         ev_link [13][4];

  always_comb
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 12; k++) ev_link[k][n] = events[12 * n + k];
      ev_link[12][n] = events[55 + n];
    end

  registers u_registers (
    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .rst_board            (rst_board),
    .req                  (req),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack                  (ack),
    .rdata                (rdata),
    .host_irq_n           (host_irq_n),
    .soft_reset           (soft_reset),
    .reset_active         (reset_active),
    .grid_cols            (grid_cols),
    .grid_rows            (grid_rows),
    .delay_value          (delay_value),
    .link_fixed           (link_fixed),
    .video_pattern        (video_pattern),
    .weights_staged       (weights_staged),
    .commit_valid         (commit_valid),
    .commit_frame         (commit_frame),
    .commit_refused       (commit_refused),
    .cfg_h_total          (cfg_h_total),
    .cfg_h_active         (cfg_h_active),
    .cfg_hsync_start      (cfg_hsync_start),
    .cfg_hsync_end        (cfg_hsync_end),
    .cfg_v_total          (cfg_v_total),
    .cfg_v_active         (cfg_v_active),
    .cfg_vsync_start      (cfg_vsync_start),
    .cfg_vsync_end        (cfg_vsync_end),
    .cfg_deadline         (cfg_deadline),
    .cfg_genlock_enable   (cfg_genlock_enable),
    .cfg_genlock_polarity (cfg_genlock_polarity),
    .cfg_genlock_offset   (cfg_genlock_offset),
    .cfg_genlock_step     (cfg_genlock_step),
    .link_up              (link_up),
    .genlock_locked       (genlock_locked),
    .house_sync_present   (house_sync_present),
    .repeating            (repeating),
    .displaying           (displaying),
    .displayed_frame      (displayed_frame),
    .last_closed          (last_closed),
    .last_closed_valid    (last_closed_valid),
    .mem_calibrated       (mem_calibrated),
    .mem_cal_fail         (mem_cal_fail),
    .frame_crc            (frame_crc),
    .frame_crc_number     (frame_crc_number),
    .frame_crc_displayed  (frame_crc_displayed),
    .frame_crc_pattern    (frame_crc_pattern),
    .frame_crc_valid      (frame_crc_valid),
    .frame_crc_sequence   (frame_crc_sequence),
    .tap_lane             (tap_lane),
    .tap_pick             (tap_pick),
    .ev_crc_error         (ev_link[0]),
    .ev_framing_error     (ev_link[1]),
    .ev_overflow          (ev_link[2]),
    .ev_realign           (ev_link[3]),
    .ev_lost              (ev_link[4]),
    .ev_accepted          (ev_link[5]),
    .ev_bad_header        (ev_link[6]),
    .ev_out_of_order      (ev_link[7]),
    .ev_stale_frame       (ev_link[8]),
    .ev_frame_full        (ev_link[9]),
    .ev_duplicate_tile    (ev_link[10]),
    .ev_closed_short      (ev_link[11]),
    .ev_eye_fail          (ev_link[12]),
    .ev_frame_complete    (events[48]),
    .ev_frame_discarded   (events[49]),
    .ev_frame_skipped     (events[50]),
    .ev_frame_repeated    (events[51]),
    .ev_frame_late        (events[52]),
    .ev_weight_refused    (events[53]),
    .ev_line_late         (events[54])
  );

  // ------------------------------------------------------------------ results
  int    errors = 0;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("%t ERROR %s", $realtime, message);
  endfunction

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    u_host.reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: read %h at %h, expected %h", what, value, address, expected));
  endtask

  // ------------------------------------------------------------------ register table
  typedef struct {
    logic [15:0] address;
    logic [31:0] reset;
    logic [31:0] mask;
    string       name;
  } register_t;

  register_t table_rw [] = '{
    '{16'h014, 32'h0000_0000, 32'h0000_07FF, "IRQ_ENABLE"},
    '{16'h020, 32'h3E80_0000, 32'hFFFF_FFFF, "WEIGHT0"},
    '{16'h024, 32'h3E80_0000, 32'hFFFF_FFFF, "WEIGHT1"},
    '{16'h028, 32'h3E80_0000, 32'hFFFF_FFFF, "WEIGHT2"},
    '{16'h02C, 32'h3E80_0000, 32'hFFFF_FFFF, "WEIGHT3"},
    '{16'h034, 32'h0000_2028, 32'h0000_3F3F, "GRID"},
    '{16'h040, 32'h0000_0698, 32'h0000_0FFF, "H_TOTAL"},
    '{16'h044, 32'h0000_0500, 32'h0000_0FFF, "H_ACTIVE"},
    '{16'h048, 32'h05A0_0530, 32'h0FFF_0FFF, "H_SYNC"},
    '{16'h04C, 32'h0000_042A, 32'h0000_0FFF, "V_TOTAL"},
    '{16'h050, 32'h0000_0400, 32'h0000_0FFF, "V_ACTIVE"},
    '{16'h054, 32'h0404_0401, 32'h0FFF_0FFF, "V_SYNC"},
    '{16'h058, 32'h0000_0406, 32'h0000_0FFF, "DEADLINE"},
    '{16'h05C, 32'h0000_0001, 32'hFFFF_FF03, "GENLOCK"},
    '{16'h060, 32'h0000_0100, 32'h0000_0FFF, "GENLOCK_STEP"},
    '{16'h064, 32'h0000_0000, 32'h0000_007F, "LINK_DELAY"},
    '{16'h070, 32'h0000_0000, 32'h0000_0001, "LINK_MODE"},
    '{16'h074, 32'h0000_0000, 32'h0000_0001, "VIDEO_SOURCE"}
  };

  // value of a read-write register as seen on the output ports
  function automatic logic [31:0] port_value(input logic [15:0] address);
    case (address)
      16'h020: return weights_staged[31:0];
      16'h024: return weights_staged[63:32];
      16'h028: return weights_staged[95:64];
      16'h02C: return weights_staged[127:96];
      16'h034: return {18'd0, grid_rows, 2'd0, grid_cols};
      16'h040: return {20'd0, cfg_h_total};
      16'h044: return {20'd0, cfg_h_active};
      16'h048: return {4'd0, cfg_hsync_end, 4'd0, cfg_hsync_start};
      16'h04C: return {20'd0, cfg_v_total};
      16'h050: return {20'd0, cfg_v_active};
      16'h054: return {4'd0, cfg_vsync_end, 4'd0, cfg_vsync_start};
      16'h058: return {20'd0, cfg_deadline};
      16'h05C: return {cfg_genlock_offset, 6'd0, cfg_genlock_polarity, cfg_genlock_enable};
      16'h060: return {20'd0, cfg_genlock_step};
      16'h064: return {25'd0, delay_value};
      16'h070: return {31'd0, link_fixed};
      16'h074: return {31'd0, video_pattern};
      default: return u_registers.irq_enable;
    endcase
  endfunction

  // counter address of event i
  function automatic logic [15:0] counter_address(input int index);
    if (index < 48) return 16'(16'h100 + 16'h40 * (index / 12) + 4 * (index % 12));
    if (index < 55) return 16'(16'h200 + 4 * (index - 48));
    return 16'(16'h130 + 16'h40 * (index - 55));
  endfunction

  // pulse a set of events for one clock
  task automatic pulse(input logic [63:0] which);
    @(negedge clk_core);
    events = which;
    @(negedge clk_core);
    events = '0;
  endtask

  // Resets are released just after a rising edge, as the reset controller
  // does, so no flop sees the release on the edge itself.
  task automatic release_core();
    #(0.1);
    rst_core = 1'b0;
  endtask

  task automatic start();
    repeat (4) @(posedge clk_core);
    #(0.1);
    rst_board = 1'b0;
    repeat (16) @(posedge clk_core);
    release_core();
    repeat (4) @(posedge clk_core);
  endtask

  `include "host_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    run_test(test_name);
    if (u_host.bus_errors != 0) fail($sformatf("%0d QSPI bus errors", u_host.bus_errors));
    if (errors == 0) $display("PASS %s", test_name);
    else             $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    #(50ms);
    $display("FAIL %s (timeout)", test_name);
    $finish;
  end
endmodule
