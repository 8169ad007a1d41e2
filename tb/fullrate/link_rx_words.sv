`timescale 1ps/1ps
// Word-level stand-in for link_rx in the full-rate run. A render node makes
// its words on the fly, and the I/O primitives shrink to a per-lane bit
// window that steps like IDDR71B, so each link costs one event per word
// instead of fourteen per bit. link_logic is the RTL unchanged. There is no
// DELAYF here, so the link logic always runs in fixed mode and reports
// LINK_DELAY on every lane.
module link_rx
  import daloa_pkg::*;
#(
  parameter int SWEEP_WINDOW_WORDS = 1152
) (
  input  logic            clk_core,
  input  logic            rst_core,
  input  logic            soft_reset,
  input  logic [6:0]      delay_value,
  input  logic            link_fixed,

  input  logic            link_clk,
  input  logic [7:0]      link_data,

  output logic            desc_valid,
  input  logic            desc_ready,
  output descriptor_t     desc,
  input  logic [11:0]     pb_addr,
  output logic [47:0]     pb_data,
  input  logic            pb_free,

  output logic            link_up,
  output logic            ev_crc_error,
  output logic            ev_framing_error,
  output logic            ev_overflow,
  output logic            ev_realign,
  output logic            ev_lost,
  output logic            ev_eye_fail,
  output logic [7:0][6:0] lane_tap,
  output logic [7:0][7:0] lane_width
);

  localparam logic [6:0] LANE_A = 7'b0000111;
  localparam logic [6:0] LANE_B = 7'b0001111;

  // node settings, written by the testbench before it sets configured
  bit          configured = 0;
  int          link;
  int          bit_ps;
  int          lane_skew [8];
  int          lead_words;
  int          cols, rows;
  int          first_frame;
  int          frames;
  int          first_edge = 2;

  // Packet order of chosen frames of the run (1 is the first), one entry per
  // packet, pushed by the testbench. Those frames send exactly these packets.
  int          order_frame [$];
  int          order_col [$];
  int          order_row [$];
  int          order_slot [$];
  int          order_pass [$];

  // house-sync edges seen, written by the testbench
  int          edges = 0;

  // figures read by the testbench
  longint      words_sent = 0;
  longint      samples_sent = 0;
  longint      packets_sent = 0;
  int          packets_pushed = 0;
  int          packets_freed = 0;
  int          most_waiting = 0;
  int          frames_sent = 0;

  // start of the first pass-3 packet of the latest burst
  longint      burst_pass3_ps = 0;
  int          burst_pass3_packet = -1;
  int          burst_pass3_frame = -1;

  // word clock of the node, and the receiver's gated copy
  logic clk_word = 1'b0;
  logic running = 1'b0;
  logic clk_link;

  // The word clock falls on the next edge of clk_core rather than half a
  // word after it rose, so each node adds one time slot per word instead of
  // two. The link logic uses the rising edges only. The clock starts with
  // clk_core, on the grid it would have had from time zero.
  initial begin
    longint next_rise;
    wait (configured);
    @(posedge clk_core);
    next_rise = 7 * bit_ps / 2;
    while (next_rise <= $time)
      next_rise += 7 * bit_ps;
    forever begin
      #(next_rise - $time) clk_word = 1'b1;
      next_rise += 7 * bit_ps;
      @(clk_core);
      clk_word = 1'b0;
    end
  end

  // ECLKSYNCB stops the clock while it is low, CLKDIVF holds it in reset
  logic       eclk_stop, divider_reset, delay_loadn;
  logic [7:0] delay_move;

  always @(negedge clk_word)
    running <= !eclk_stop && !divider_reset;

  assign clk_link = clk_word && running;

  // CRC-32 and the sample hash, as in daloa_model.fullrate
  logic [31:0] crc_table [256];

  initial
    for (int b = 0; b < 256; b++) begin
      logic [31:0] c;
      c = 32'(b);
      for (int k = 0; k < 8; k++)
        c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
      crc_table[b] = c;
    end

  function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [47:0] data);
    for (int b = 0; b < 6; b++)
      crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ data[8*b +: 8])];
    return crc;
  endfunction

  function automatic logic [63:0] mix(input logic [63:0] x);
    x = x ^ (x >> 30);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D049BB133111EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic logic [47:0] sample(input int frame, input int col, input int row,
                                         input int pass, input int pixel);
    logic [63:0] color_key, depth_key, color, depth;
    logic [4:0]  exponent;
    color_key = (64'(frame) << 24) | (64'(pass) << 20) | (64'((col + 3 * row) % 8) << 16)
              | 64'(pixel);
    depth_key = (64'(frame) << 32) | (64'(col) << 24) | (64'(row) << 16) | (64'(pass) << 12)
              | 64'(pixel);
    color = mix(color_key ^ 64'h243F6A8885A308D3);
    depth = mix(depth_key ^ 64'h13198A2E03707344);
    exponent = color[33:30] == 4'd0 ? color[38:34] : 5'd8 + 5'(color[29:27]);
    return {depth[15:0], exponent, color[26:0]};
  endfunction

  // node: idle until its edge, the lead, then the packets of one frame and its end-of-frame word
  typedef enum logic [1:0] {
    WAIT_EDGE,
    LEAD,
    SEND,
    DONE
  } node_state_t;

  node_state_t state = WAIT_EDGE;
  int          frame_index = 0;
  int          lead_left = 0;
  int          packet = 0;
  int          word = 0;
  int          tiles_per_link, full_groups, last_group;
  int          frame_packets, order_start, last_pass;
  logic [31:0] crc = '1;
  bit          idle_b = 0;
  int          tile_frame, tile_col, tile_row, tile_slot, tile_pass;

  // serial history of every lane, the newest bit in bit 0
  logic [27:0] history [8];

  task automatic locate(input int index);
    int group_index, position, tile_index, grid_index;
    if (order_start >= 0) begin
      tile_col = order_col[order_start + index];
      tile_row = order_row[order_start + index];
      tile_slot = order_slot[order_start + index];
      tile_pass = order_pass[order_start + index];
      return;
    end
    if (index < 12 * full_groups) begin
      group_index = index / 12;
      position = index % 12;
      tile_pass = position / 3;
      tile_slot = position % 3;
    end else begin
      group_index = full_groups;
      position = index - 12 * full_groups;
      tile_pass = position / last_group;
      tile_slot = position % last_group;
    end
    tile_index = 3 * group_index + tile_slot;
    grid_index = link + 4 * tile_index;
    tile_col = grid_index % cols;
    tile_row = grid_index / cols;
  endtask

  always @(posedge clk_word) begin
    logic [7:0]  ctrl;
    logic [47:0] data;
    bit          idle;
    idle = 1;
    ctrl = 8'hFF;
    data = '0;

    case (state)
      WAIT_EDGE:
        if (edges >= frame_index + first_edge) begin
          state = LEAD;
          lead_left = lead_words;
          tiles_per_link = 0;
          for (int t = link; t < cols * rows; t += 4) tiles_per_link++;
          full_groups = tiles_per_link / 3;
          last_group = tiles_per_link % 3;
          tile_frame = (first_frame + frame_index) % 256;
          frame_packets = 4 * tiles_per_link;
          order_start = -1;
          last_pass = -1;
          foreach (order_frame[i])
            if (order_frame[i] == frame_index + 1) begin
              if (order_start < 0) begin
                order_start = i;
                frame_packets = 0;
              end
              frame_packets++;
            end
        end
      LEAD:
        if (lead_left > 0) lead_left--;
        else begin
          state = SEND;
          packet = 0;
          word = 0;
        end
      default: ;
    endcase

    if (state == SEND) begin
      idle = 0;
      if (packet == frame_packets) begin
        ctrl = CTRL_EOF;
        data = 48'(tile_frame);
        frames_sent++;
        frame_index++;
        state = frame_index == frames ? DONE : WAIT_EDGE;
      end else begin
        if (word == 0) begin
          locate(packet);
          if (tile_pass == 3 && last_pass != 3) begin
            burst_pass3_ps = $time;
            burst_pass3_packet = packet;
            burst_pass3_frame = frame_index;
          end
          last_pass = tile_pass;
          crc = '1;
          ctrl = CTRL_TILE;
          data = 48'(tile_frame) | (48'(tile_col) << 8) | (48'(tile_row) << 14)
               | (48'(tile_slot) << 20);
        end else if (word == 1) begin
          ctrl = CTRL_PASS;
          data = 48'(tile_pass);
        end else if (word < PACKET_WORDS - 1) begin
          ctrl = CTRL_SAMPLE;
          data = sample(tile_frame, tile_col, tile_row, tile_pass, word - 2);
          samples_sent++;
        end else begin
          ctrl = CTRL_CRC;
          data = {16'h0, ~crc};
        end
        if (word < PACKET_WORDS - 1)
          crc = crc_bytes(crc, data);
        word++;
        if (word == PACKET_WORDS) begin
          word = 0;
          packet++;
          packets_sent++;
        end
      end
      words_sent++;
    end

    // lanes, bit 0 of each lane first on the wire
    for (int lane = 0; lane < 8; lane++) begin
      logic [6:0]  lane_bits;
      logic [27:0] line;
      if (idle) lane_bits = idle_b ? LANE_B : LANE_A;
      else lane_bits = {data[6*lane +: 6], ctrl[lane]};
      line = history[lane];
      for (int b = 0; b < 7; b++)
        line = {line[26:0], lane_bits[b]};
      history[lane] <= line;
    end
    if (idle) idle_b = !idle_b;
  end

  // Gearbox: each ALIGNWD rising edge moves the window two bits earlier. The
  // first bit in time goes to bit 0 of the word, or to bit 6 with the plusarg
  // +IDDR71B_FIRST_BIT_Q6, as in the IDDR71B model.
  logic [7:0][6:0] lane_word;
  logic [7:0]      align_step;
  int              window [8];
  logic [7:0]      align_last;
  bit              first_q0;

  initial first_q0 = !$test$plusargs("IDDR71B_FIRST_BIT_Q6");

  always @(posedge clk_link or posedge divider_reset)
    if (divider_reset) begin
      lane_word <= '0;
      for (int lane = 0; lane < 8; lane++) window[lane] = 0;
      align_last = '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int b = 0; b < 7; b++)
          lane_word[lane][first_q0 ? b : 6 - b] <= history[lane][lane_skew[lane] + window[lane] + 6 - b];
        if (align_step[lane] && !align_last[lane])
          window[lane] = (window[lane] + 2) % 7;
      end
      align_last = align_step;
    end

  logic            fabric_eye_fail;
  logic [7:0][6:0] fabric_tap;
  logic [7:0][7:0] fabric_width;

  assign ev_eye_fail = 1'b0;
  assign lane_tap    = {8{delay_value}};
  assign lane_width  = '0;

  link_logic #(
    .SWEEP_WINDOW_WORDS (SWEEP_WINDOW_WORDS)
  ) fabric (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .soft_reset       (soft_reset),
    .delay_value      (delay_value),
    .link_fixed       (1'b1),
    .clk_link         (clk_link),
    .lane_word_in     (lane_word),
    .align_step       (align_step),
    .eclk_stop        (eclk_stop),
    .divider_reset    (divider_reset),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc             (desc),
    .pb_addr          (pb_addr),
    .pb_data          (pb_data),
    .pb_free          (pb_free),
    .link_up          (link_up),
    .ev_crc_error     (ev_crc_error),
    .ev_framing_error (ev_framing_error),
    .ev_overflow      (ev_overflow),
    .ev_realign       (ev_realign),
    .ev_lost          (ev_lost),
    .ev_eye_fail      (fabric_eye_fail),
    .lane_tap         (fabric_tap),
    .lane_width       (fabric_width)
  );

  // pass-buffer fill: packets handed to the core and not yet freed
  always @(posedge clk_link)
    if (fabric.desc_push && fabric.desc_space && !fabric.desc_data.eof) begin
      packets_pushed++;
      if (packets_pushed - packets_freed > most_waiting)
        most_waiting = packets_pushed - packets_freed;
    end

  always @(posedge clk_core)
    if (fabric.pass_control.free_taken) packets_freed++;

endmodule
