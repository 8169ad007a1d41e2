// CRC-32 of every displayed frame, for the host.
//
// We take the 30 color bits of each active pixel as they go to the output
// register and fold them into the CRC, one pixel per clock. The state holds
// the inverted remainder of the colors times x^2 rather than the usual CRC
// register, so a pixel enters by plain wiring, the loop is only the multiply
// by x^30, and one more loop step after the last pixel turns the state into
// the final CRC. That value goes to the core clock with the frame number the
// clock after, through a handshake that restarts with either reset.
module video_frame_crc (
  input  logic        clk_pixel,
  input  logic        rst_pixel,
  input  logic        rst_pixel_link,

  // output pipeline, same timing as the output register inputs
  input  logic        de,
  input  logic        show,
  input  logic        active_line,
  input  logic [29:0] color,
  input  logic [29:0] pattern_color,
  input  logic        pattern,
  input  logic        last_pixel,
  input  logic [7:0]  frame,

  input  logic        clk_core,
  input  logic        rst_core_link,
  output logic [31:0] crc,
  output logic [7:0]  crc_frame,
  output logic        crc_displayed,
  output logic        crc_pattern,
  output logic        crc_valid,
  output logic [15:0] crc_sequence
);
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  // 30 steps of the inverted state from here give all ones, the usual start
  localparam logic [31:0] START = 32'h36CEC187;
  // what the inversion adds to each step, all ones times x^30 plus all ones
  localparam logic [31:0] INVERSION = 32'h33F170F1;

  function automatic logic [31:0] multiply_x30(input logic [31:0] state);
    for (int i = 0; i < 30; i++)
      state = state[0] ? (state >> 1) ^ POLYNOMIAL : state >> 1;
    return state;
  endfunction

  // inputs, in parallel with the output register
  logic [29:0] color_in;
  logic        de_in;
  logic        show_in;
  logic        last_in;
  logic        pattern_in;
  logic        line_in;
  logic        line_before;

  always_ff @(posedge clk_pixel)
    color_in <= ((de && show) ? color : 30'd0) | pattern_color;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      de_in       <= 1'b0;
      show_in     <= 1'b0;
      last_in     <= 1'b0;
      pattern_in  <= 1'b0;
      line_in     <= 1'b0;
      line_before <= 1'b0;
    end else begin
      de_in       <= de;
      show_in     <= show;
      last_in     <= last_pixel;
      pattern_in  <= pattern;
      line_in     <= active_line;
      line_before <= line_in;
    end

  // accumulate, one extra step when the active area ends
  logic        active_end;
  logic        finished;
  logic [31:0] state;
  logic [7:0]  frame_seen;

  assign active_end = line_before && !line_in;

  // The state rests at its start value through vertical blanking and after a
  // reset, so it needs no reset of its own. It holds the result for the one
  // clock after the extra step, which is when the handshake takes it.
  always_ff @(posedge clk_pixel)
    if (!line_in && !line_before) begin
      state <= START;
    end else if (de_in || active_end) begin
      state      <= multiply_x30(state) ^ INVERSION ^ {2'b00, color_in};
      frame_seen <= frame;
    end

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) finished <= 1'b0;
    else           finished <= active_end;

  // Displayed means every active pixel went out from the store, up to the
  // last pixel of the last active line. The show flag can drop in the
  // blanking after that pixel (memory reset, crash lock) and must not count,
  // while a crash lock that cuts the area short never reaches that pixel.
  logic every_shown;
  logic end_shown;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      every_shown <= 1'b0;
      end_shown   <= 1'b0;
    end else if (!line_in && !line_before) begin
      every_shown <= 1'b1;
      end_shown   <= 1'b0;
    end else if (de_in) begin
      if (!show_in) every_shown <= 1'b0;
      if (show_in && last_in) end_shown <= 1'b1;
    end

  // send
  logic        send_ready;
  logic        send;
  logic [15:0] report_count;

  // Reports are a frame apart, so the handshake is always ready except in
  // the clocks after a core reset, and a report that finds it busy is dropped.
  assign send = finished && send_ready;

  always_ff @(posedge clk_pixel or posedge rst_pixel_link)
    if (rst_pixel_link) report_count <= '0;
    else if (send)      report_count <= report_count + 16'd1;

  // to the core clock
  logic        report_pending;
  logic [58:0] report;

  video_handshake #(.WIDTH(59)) u_report_link (
    .clk_source      (clk_pixel),
    .rst_source      (rst_pixel_link),
    .ready           (send_ready),
    .send            (send),
    .data_in         ({report_count + 16'd1, 1'b1, pattern_in, every_shown && end_shown, frame_seen, state}),
    .clk_destination (clk_core),
    .rst_destination (rst_core_link),
    .pending         (report_pending),
    .data_out        (report),
    .take            (report_pending)
  );

  assign {crc_sequence, crc_valid, crc_pattern, crc_displayed, crc_frame, crc} = report;
endmodule
