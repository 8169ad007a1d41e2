// Test pattern of the video unit.
//
// Eight colour bars fill the upper half of the active area and a grey ramp
// the lower half, with a red 32x32 block just below the middle that moves
// one pixel to the right at every switch point. The raster position is only
// compared against bounds held in registers, and a colour takes three clocks
// from h and v, as a pixel from the line buffers does, so the two sources
// line up with the same DE, HS and VS.

module video_pattern (
  input  logic        clk_pixel,
  input  logic        rst_pixel,

  input  logic        pattern_request,
  input  logic        switch_point,
  input  logic [11:0] h_active,
  input  logic [11:0] v_active,
  input  logic [11:0] h,
  input  logic [11:0] v,
  input  logic        visible,

  output logic        pattern_on,
  output logic [29:0] color
);
  logic requested;

  video_sync u_request_sync (
    .clk (clk_pixel), .rst (rst_pixel), .in (pattern_request), .out (requested));

  // bounds
  logic [8:0]  bar_width;
  logic [11:0] bar_edge [7];
  logic [11:0] wrap_position;
  logic [11:0] middle;
  logic [11:0] middle_end;
  logic [11:0] x0;
  logic [12:0] x0_end;
  logic        x0_wrap;

  // bar_edge[k] is the first pixel of bar k + 1
  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      bar_width     <= '0;
      for (int k = 0; k < 7; k++) bar_edge[k] <= '0;
      wrap_position <= '0;
      middle        <= '0;
      middle_end    <= '0;
      x0_end        <= '0;
      x0_wrap       <= 1'b0;
    end else begin
      // at least one pixel, for a line shorter than the eight bars
      bar_width   <= h_active[11:3] == 9'd0 ? 9'd1 : h_active[11:3];
      bar_edge[0] <= 12'(bar_width);
      bar_edge[1] <= 12'(bar_width) << 1;
      bar_edge[2] <= (12'(bar_width) << 1) + 12'(bar_width);
      bar_edge[3] <= 12'(bar_width) << 2;
      bar_edge[4] <= (12'(bar_width) << 2) + 12'(bar_width);
      bar_edge[5] <= (12'(bar_width) << 2) + (12'(bar_width) << 1);
      bar_edge[6] <= (12'(bar_width) << 3) - 12'(bar_width);

      wrap_position <= h_active - 12'd32;
      middle        <= v_active >> 1;
      middle_end    <= (v_active >> 1) + 12'd32;
      x0_end        <= 13'(x0) + 13'd32;
      x0_wrap       <= x0 >= wrap_position;
    end

  // source and block position, once per frame
  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      pattern_on <= 1'b0;
      x0         <= '0;
    end else if (switch_point) begin
      pattern_on <= requested;
      if (requested && !pattern_on) x0 <= '0;
      else if (requested)           x0 <= x0_wrap ? 12'd0 : x0 + 12'd1;
    end

  // position against the bounds
  logic [6:0] past_edge;
  logic       block_columns;
  logic       block_lines;
  logic       upper_half;
  logic [9:0] ramp;

  always_ff @(posedge clk_pixel) begin
    for (int k = 0; k < 7; k++) past_edge[k] <= h >= bar_edge[k];
    block_columns <= h >= x0 && 13'(h) < x0_end;
    block_lines   <= v >= middle && v < middle_end;
    upper_half    <= v < middle;
    ramp          <= h[9:0];
  end

  // Bar b is the count of edges passed. Red is off for bars 2, 3, 6 and 7,
  // green for bars 4 to 7, blue for the odd bars.
  logic       select_block;
  logic       select_bars;
  logic       bar_red;
  logic       bar_green;
  logic       bar_blue;
  logic [9:0] ramp_delayed;

  always_ff @(posedge clk_pixel) begin
    select_block <= block_columns && block_lines;
    select_bars  <= upper_half;
    bar_red      <= !((past_edge[1] && !past_edge[3]) || past_edge[5]);
    bar_green    <= !past_edge[3];
    bar_blue     <= !((past_edge[0] && !past_edge[1]) || (past_edge[2] && !past_edge[3]) ||
                      (past_edge[4] && !past_edge[5]) || past_edge[6]);
    ramp_delayed <= ramp;
  end

  // {blue, green, red}
  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel)         color <= '0;
    else if (!visible)     color <= '0;
    else if (select_block) color <= {20'd0, 10'd1023};
    else if (select_bars)  color <= {{10{bar_blue}}, {10{bar_green}}, {10{bar_red}}};
    else                   color <= {3{ramp_delayed}};
endmodule
