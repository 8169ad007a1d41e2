`timescale 1ps/1ps
// Bit-level render node of the full-rate run: the words of the word-level
// node, serialized onto a forwarded clock and eight pairs with their own offsets
module fullrate_node
  import daloa_pkg::*;
(
  output logic       link_clk,
  output logic [7:0] link_data
);

  localparam logic [6:0] LANE_A = 7'b0000111;
  localparam logic [6:0] LANE_B = 7'b0001111;

  // settings, written by the testbench before it sets configured
  bit          configured = 0;
  int          link;
  int          bit_ps;
  int          lane_skew [8];
  int          lane_offset_ps [8];
  int          lead_words;
  int          cols, rows;
  int          first_frame;
  int          frames;
  int          first_edge = 2;
  int          lose_frame = -1;
  longint      lose_ps = 0;

  // Packet order of chosen frames of the run (1 is the first), one entry per
  // packet, pushed by the testbench. Those frames send exactly these packets.
  int          order_frame [$];
  int          order_col [$];
  int          order_row [$];
  int          order_slot [$];
  int          order_pass [$];

  // With offsets_at_receiver the pairs all change with the clock, and the
  // testbench gives their offsets to the delay models of tb/fullrate/ecp5,
  // which add them where the pair is sampled.
  bit          offsets_at_receiver = 0;

  // house-sync edges seen, written by the testbench
  int          edges = 0;

  // figures read by the testbench
  longint      words_sent = 0;
  longint      samples_sent = 0;
  longint      packets_sent = 0;
  int          frames_sent = 0;
  longint      stopped_ps = 0;
  longint      restarted_ps = 0;

  // start of the first pass-3 packet of the latest burst
  longint      burst_pass3_ps = 0;
  int          burst_pass3_packet = -1;
  int          burst_pass3_frame = -1;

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

  // word source, the same states and order as the word-level node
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
  bit          stop_now = 0;
  int          tile_frame, tile_col, tile_row, tile_slot, tile_pass;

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

  // one word: lane bits, bit 0 of each lane first on the wire
  task automatic next_word(output logic [7:0][6:0] lanes);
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
        else if (frame_index == lose_frame) begin
          stop_now = 1;
          frame_index++;
          state = frame_index == frames ? DONE : WAIT_EDGE;
        end else begin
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

    for (int lane = 0; lane < 8; lane++)
      lanes[lane] = idle ? (idle_b ? LANE_B : LANE_A) : {data[6*lane +: 6], ctrl[lane]};
    if (idle) idle_b = !idle_b;
  endtask

  // Pairs with their own delay, every edge travelling on its own. The
  // forwarded clock is held back by the same base, so that every delay is
  // longer than the hold time and a pair with no offset has its eye centred
  // on the clock.
  localparam int BASE_PS = 600;

  int lane_delay_ps [8];

  task automatic drive_lane(input int lane, input logic value, input int delay_ps);
    #(delay_ps) link_data[lane] = value;
  endtask

  function automatic logic [7:0] bit_of(input logic [7:0][6:0] lanes, input int b);
    for (int lane = 0; lane < 8; lane++)
      bit_of[lane] = lanes[lane][b];
  endfunction

  // Offset of each pair from the clock as the delay models of tb/fullrate/ecp5
  // must add it. The pairs there change at the clock edge of the bit before,
  // so the delay also covers the rest of that bit.
  function automatic int receiver_delay_ps(input int lane);
    return lane_offset_ps[lane] + lane_skew[lane] * bit_ps + bit_ps - bit_ps / 2;
  endfunction

  // Each bit starts on the grid of whole bits from time zero, and the clock
  // changes half a bit after the base, so both clock edges sit in the middle
  // of the data eye. Without offsets_at_receiver the pairs change at the
  // start of the bit plus their delay. With it they all take the next bit at
  // this bit's clock edge, so that a link costs one time slot per bit.
  initial begin
    logic [7:0][6:0] lanes, ahead;
    bit              stop_here, stop_ahead;
    bit              starting = 1;
    longint          next_bit;

    link_clk = 1'b0;
    link_data = '0;
    wait (configured);
    for (int lane = 0; lane < 8; lane++)
      lane_delay_ps[lane] = BASE_PS + lane_offset_ps[lane] + lane_skew[lane] * bit_ps;
    next_bit = ($time / bit_ps + 2) * bit_ps;
    next_word(lanes);
    stop_here = stop_now;
    stop_now = 0;
    forever begin
      if (offsets_at_receiver && starting) begin
        #(next_bit - bit_ps + BASE_PS + bit_ps / 2 - $time);
        link_data = bit_of(lanes, 0);
      end
      starting = 0;
      for (int b = 0; b < 7; b++) begin
        if (b == 6) begin
          next_word(ahead);
          stop_ahead = stop_now;
          stop_now = 0;
        end
        if (!offsets_at_receiver) begin
          #(next_bit - $time);
          for (int lane = 0; lane < 8; lane++) begin
            automatic int   which = lane;
            automatic logic value = lanes[lane][b];
            fork
              drive_lane(which, value, lane_delay_ps[which]);
            join_none
          end
        end
        #(next_bit + BASE_PS + bit_ps / 2 - $time) link_clk = ~link_clk;
        if (offsets_at_receiver && b < 6)
          link_data = bit_of(lanes, b + 1);
        else if (offsets_at_receiver && !stop_here)
          link_data = bit_of(ahead, 0);
        next_bit += bit_ps;
      end
      if (stop_here) begin
        stopped_ps = $time;
        #(lose_ps);
        next_bit = ($time / bit_ps + 2) * bit_ps;
        restarted_ps = next_bit;
        starting = 1;
      end
      lanes = ahead;
      stop_here = stop_ahead;
    end
  end

endmodule
