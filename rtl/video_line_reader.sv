// Pixel side of the line reader.
//
// We ask every controller for its share of a line two lines ahead of the
// raster: lines 0 and 1 at the switch point, line y+2 when line y leaves
// active video. Each line lands in one of two slots of the line buffers, and
// a slot is ready for display once every controller's count of finished
// requests has passed the request that filled it. Reads go to all three
// buffers at once and the controller of the pixel picks the result.

module video_line_reader (
  input  logic        clk_pixel,
  input  logic        rst_pixel,
  input  logic        rst_read,

  input  logic [11:0] h,
  input  logic [11:0] v,
  input  logic        line_start,
  input  logic        switch_point,
  input  logic [11:0] h_active,
  input  logic [11:0] v_active,

  input  logic        fetch_enable,
  input  logic [1:0]  fetch_store,

  output logic        request_write,
  output logic [32:0] request_data [3],
  input  logic        request_full [3],
  input  logic [4:0]  lines_done_gray [3],

  output logic [8:0]  read_address,
  input  logic [95:0] read_data [3],

  output logic        line_ready,
  output logic [47:0] pixel
);
  // value mod 3 as a tree of 2-bit residues, since 4 = 1 mod 3 every base-4 digit counts once
  function automatic logic [1:0] add_three(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] modulo_three(input logic [11:0] value);
    logic [1:0] digit [6];
    for (int i = 0; i < 6; i++) digit[i] = value[2*i +: 2] == 2'd3 ? 2'd0 : value[2*i +: 2];
    return add_three(add_three(add_three(digit[0], digit[1]), add_three(digit[2], digit[3])),
                     add_three(digit[4], digit[5]));
  endfunction

  // Share of a line per controller, from the number of tile columns. The
  // value is static, so we spread the arithmetic over several clocks.
  logic [7:0]  columns;
  logic [16:0] columns_scaled;
  logic [7:0]  thirds;
  logic [7:0]  leftover;
  logic [7:0]  segments [3];
  logic [9:0]  share_words [3];

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      columns        <= '0;
      columns_scaled <= '0;
      thirds         <= '0;
      leftover       <= '0;
      for (int r = 0; r < 3; r++) begin
        segments[r]    <= '0;
        share_words[r] <= '0;
      end
    end else begin
      columns <= 8'((13'(h_active) + 13'd31) >> 5);

      // (n * 171) >> 9 is n div 3 for n below 512, in shifts to keep it off the multipliers
      columns_scaled <= (17'(columns) << 7) + (17'(columns) << 5) + (17'(columns) << 3) +
                        (17'(columns) << 1) + 17'(columns);
      thirds   <= 8'(columns_scaled >> 9);
      leftover <= columns - (8'(columns_scaled >> 9) << 1) - 8'(columns_scaled >> 9);

      segments[0] <= thirds + (leftover != 8'd0 ? 8'd1 : 8'd0);
      segments[1] <= thirds + (leftover == 8'd2 ? 8'd1 : 8'd0);
      segments[2] <= thirds;
      for (int r = 0; r < 3; r++) share_words[r] <= (10'(segments[r]) << 5) + (10'(segments[r]) << 4);
    end

  // issue points, then two clocks to build the request
  logic        first_pending;
  logic        second_pending;
  logic        issue;
  logic [11:0] issue_line;
  logic        build;
  logic [11:0] build_line;
  logic        push;
  logic        push_slot;
  logic [21:0] push_address;
  logic [1:0]  push_remainder;
  logic        any_full;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      first_pending  <= 1'b0;
      second_pending <= 1'b0;
      issue          <= 1'b0;
      issue_line     <= '0;
      build          <= 1'b0;
      build_line     <= '0;
      push           <= 1'b0;
      push_slot      <= 1'b0;
      push_address   <= '0;
      push_remainder <= '0;
    end else begin
      first_pending  <= switch_point;
      second_pending <= first_pending;

      issue      <= 1'b0;
      issue_line <= '0;
      if (first_pending) begin
        issue <= 1'b1;
      end else if (second_pending) begin
        issue      <= 1'b1;
        issue_line <= 12'd1;
      end else if (h == h_active && 13'(v) + 13'd2 < 13'(v_active)) begin
        issue      <= 1'b1;
        issue_line <= v + 12'd2;
      end

      build      <= issue;
      build_line <= issue_line;

      push           <= build;
      push_slot      <= build_line[0];
      push_address   <= {fetch_store, (20'(build_line) << 9) + (20'(build_line) << 7) + (20'(build_line) << 5)};
      push_remainder <= modulo_three(build_line);
    end

  // The request FIFOs sit beside their controllers, so requests leave from a
  // register and the FIFOs' full flags leave room for that one write.
  logic request_issue;

  assign any_full      = request_full[0] || request_full[1] || request_full[2];
  assign request_issue = push && fetch_enable && !any_full;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) request_write <= 1'b0;
    else           request_write <= request_issue;

  for (genvar c = 0; c < 3; c++) begin : g_request
    logic [1:0] remainder;
    assign remainder = 2'((3'(c) + 3'd3 - 3'(push_remainder)) % 3'd3);

    always_ff @(posedge clk_pixel)
      request_data[c] <= {push_slot, push_address, share_words[remainder]};
  end

  // slots and completion counts
  logic [4:0] issued;
  logic [4:0] slot_sequence [2];
  logic       slot_valid [2];
  logic [4:0] done_gray [3];
  logic [4:0] done [3];
  logic [2:0] controller_ready [2];

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      issued <= '0;
      for (int s = 0; s < 2; s++) begin
        slot_sequence[s] <= '0;
        slot_valid[s]    <= 1'b0;
      end
    end else if (push) begin
      slot_valid[push_slot] <= request_issue;
      if (request_issue) begin
        slot_sequence[push_slot] <= issued;
        issued                   <= issued + 5'd1;
      end
    end

  for (genvar c = 0; c < 3; c++) begin : g_done
    video_sync #(.WIDTH(5)) u_done_sync (
      .clk (clk_pixel),
      .rst (rst_pixel),
      .in  (lines_done_gray[c]),
      .out (done_gray[c])
    );

    always_comb begin
      done[c][4] = done_gray[c][4];
      for (int i = 3; i >= 0; i--) done[c][i] = done[c][i+1] ^ done_gray[c][i];
    end

    // a request is finished when the count has moved past it
    for (genvar s = 0; s < 2; s++) begin : g_slot
      assign controller_ready[s][c] = 5'(done[c] - slot_sequence[s] - 5'd1) < 5'd16;
    end
  end

  // one clock late, which only makes a line look late
  logic [1:0] slot_ready;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) slot_ready <= '0;
    else           slot_ready <= {slot_valid[1] && &controller_ready[1], slot_valid[0] && &controller_ready[0]};

  assign line_ready = slot_ready[v[0]];

  // Read addresses, one clock behind the raster. The read side takes only the
  // pixel reset, because the raster flags that follow its pixels do. A memory
  // reset that cut the addresses would send pixels still in the pipeline from
  // the wrong place with their show flag set.
  logic [11:0] x;
  logic [1:0]  tile_modulo;
  logic [3:0]  segment;
  logic        slot;
  logic [1:0]  line_modulo;
  logic [1:0]  controller;
  logic        upper_half;

  always_ff @(posedge clk_pixel or posedge rst_read)
    if (rst_read) begin
      x           <= '0;
      tile_modulo <= '0;
      segment     <= '0;
      slot        <= 1'b0;
      line_modulo <= '0;
    end else if (line_start) begin
      x           <= '0;
      tile_modulo <= '0;
      segment     <= '0;
      slot        <= v[0];
      line_modulo <= modulo_three(v);
    end else begin
      x <= x + 12'd1;
      if (x[4:0] == 5'd31) begin
        tile_modulo <= tile_modulo == 2'd2 ? 2'd0 : tile_modulo + 2'd1;
        segment     <= tile_modulo == 2'd2 ? segment + 4'd1 : segment;
      end
    end

  assign read_address = {slot, segment, x[4:1]};

  // The three line buffers sit beside their controllers, far from here, so
  // we register their outputs first and pick the controller after the
  // register. The pick is one clock later, which keeps the pixel latency.
  logic [95:0] read_data_q [3];
  logic [1:0]  controller_q;
  logic [95:0] pair;
  logic        pair_upper;

  always_ff @(posedge clk_pixel)
    for (int c = 0; c < 3; c++) read_data_q[c] <= read_data[c];

  always_ff @(posedge clk_pixel or posedge rst_read)
    if (rst_read) begin
      controller   <= '0;
      controller_q <= '0;
      upper_half   <= 1'b0;
      pair_upper   <= 1'b0;
    end else begin
      controller   <= 2'((3'(tile_modulo) + 3'(line_modulo)) % 3'd3);
      controller_q <= controller;
      upper_half   <= x[0];
      pair_upper   <= upper_half;
    end

  always_comb
    case (controller_q)
      2'd0:    pair = read_data_q[0];
      2'd1:    pair = read_data_q[1];
      default: pair = read_data_q[2];
    endcase

  assign pixel = pair_upper ? pair[95:48] : pair[47:0];
endmodule
