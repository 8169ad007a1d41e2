// Pixel register ahead of the video output and the frame CRC, in two stages
//
// The first stage sits at the edge of the video region that faces the line
// reader, so a pixel crosses the crowded pool band in a clock of its own.
module video_pixel_register (
  input  logic        clk_pixel,
  input  logic        rst_pixel,

  input  logic [6:0]  flags_in,
  input  logic [45:0] pixel_in,
  input  logic [29:0] pattern_in,

  output logic [6:0]  flags,
  output logic [45:0] pixel,
  output logic [29:0] pattern
);
  logic [6:0]  flags_edge;
  logic [45:0] pixel_edge;
  logic [29:0] pattern_edge;

  always_ff @(posedge clk_pixel) begin
    pixel_edge <= pixel_in;
    pixel      <= pixel_edge;
  end

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      flags_edge   <= '0;
      pattern_edge <= '0;
      flags        <= '0;
      pattern      <= '0;
    end else begin
      flags_edge   <= flags_in;
      pattern_edge <= pattern_in;
      flags        <= flags_edge;
      pattern      <= pattern_edge;
    end
endmodule
