// Video output register and DDR forwarding of the pixel clock
module video_output (
  input  logic        clk_pixel,
  input  logic        rst_pixel,

  input  logic        de,
  input  logic        hs,
  input  logic        vs,
  input  logic        show,
  input  logic [45:0] pixel,
  input  logic [29:0] pattern,

  output logic        vid_clk,
  output logic        vid_de,
  output logic        vid_hs,
  output logic        vid_vs,
  output logic [9:0]  vid_red,
  output logic [9:0]  vid_green,
  output logic [9:0]  vid_blue,
  output logic [15:0] vid_depth
);
  logic [48:0] next;
  logic [48:0] outputs;
  logic [48:0] pins;
  logic [6:0]  rst_pins;

  // The pins spread along the top edge, so every seven of them take their
  // own reset branch.
  for (genvar g = 0; g < 7; g++) begin : g_reset
    reset_branch u_reset (.clk (clk_pixel), .rst_root (rst_pixel), .rst (rst_pins[g]));
  end

  // {vs, hs, de, depth, blue, green, red}, the pattern already blanked
  assign next = {vs, hs, de, ((de && show) ? pixel : 46'd0) | {16'd0, pattern}};

  for (genvar i = 0; i < 49; i++) begin : g_output
    logic held;

    always_ff @(posedge clk_pixel or posedge rst_pins[i / 7])
      if (rst_pins[i / 7]) held <= 1'b0;
      else                 held <= next[i];

    assign outputs[i] = held;
  end

  // Every output goes through an ODDRX1F, data with D0 = D1 and the clock
  // with D0 = 0, D1 = 1, so vid_clk rises in the middle of each data bit.
  // The data ODDRs take the pixel reset too, so the pins are low from the
  // moment it asserts rather than a clock and a half later.
  for (genvar i = 0; i < 49; i++) begin : g_data
    ODDRX1F u_oddr (
      .SCLK (clk_pixel),
      .RST  (rst_pins[i / 7]),
      .D0   (outputs[i]),
      .D1   (outputs[i]),
      .Q    (pins[i])
    );
  end

  ODDRX1F u_clock (
    .SCLK (clk_pixel),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (vid_clk)
  );

  assign vid_red   = pins[9:0];
  assign vid_green = pins[19:10];
  assign vid_blue  = pins[29:20];
  assign vid_depth = pins[45:30];
  assign vid_de    = pins[46];
  assign vid_hs    = pins[47];
  assign vid_vs    = pins[48];
endmodule
