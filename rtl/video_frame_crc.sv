// CRC-32 of every displayed frame, for the host.
//
// We take the 30 color bits of each active pixel as they go to the output
// register and fold them into the CRC, one pixel per clock. The state holds
// the remainder of the message alone, without the factor x^32 of the usual
// CRC, so a pixel enters with plain wiring and the loop is only the multiply
// by x^30. When the active area ends the state is latched, multiplied by x^32
// in 32 single steps during blanking, inverted and sent to the core clock
// with the frame number, through a handshake that restarts with either reset.
module video_frame_crc (
  input  logic        clk_pixel,
  input  logic        rst_pixel,
  input  logic        rst_pixel_link,

  // output pipeline, same timing as the output register inputs
  input  logic        de,
  input  logic        show,
  input  logic        active_line,
  input  logic [29:0] color,
  input  logic [7:0]  frame,

  input  logic        clk_core,
  input  logic        rst_core_link,
  output logic [31:0] crc,
  output logic [7:0]  crc_frame,
  output logic        crc_displayed,
  output logic        crc_valid,
  output logic [15:0] crc_sequence
);
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  // 32 steps take this state to all ones, the initial value of the usual CRC
  localparam logic [31:0] START = 32'h9226F562;

  function automatic logic [31:0] multiply_x(input logic [31:0] state, input int steps);
    for (int i = 0; i < steps; i++)
      state = state[0] ? (state >> 1) ^ POLYNOMIAL : state >> 1;
    return state;
  endfunction

  // inputs, in parallel with the output register
  logic [29:0] color_in;
  logic        de_in;
  logic        show_in;
  logic        line_in;
  logic        line_before;

  always_ff @(posedge clk_pixel)
    color_in <= (de && show) ? color : 30'd0;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      de_in       <= 1'b0;
      show_in     <= 1'b0;
      line_in     <= 1'b0;
      line_before <= 1'b0;
    end else begin
      de_in       <= de;
      show_in     <= show;
      line_in     <= active_line;
      line_before <= line_in;
    end

  // accumulate
  logic [31:0] state;
  logic        all_shown;
  logic [7:0]  frame_seen;

  // The state rests at its start value through vertical blanking and after a
  // reset, so it needs no reset of its own and loads by a synchronous set.
  always_ff @(posedge clk_pixel)
    if (!line_in) begin
      state     <= START;
      all_shown <= 1'b1;
    end else if (de_in) begin
      state      <= multiply_x(state, 30) ^ {color_in, 2'b00};
      all_shown  <= all_shown && show_in;
      frame_seen <= frame;
    end

  // latch, finish and send
  logic        active_end;
  logic [31:0] remainder;
  logic [5:0]  steps_left;
  logic        unsent;
  logic [7:0]  result_frame;
  logic        result_shown;
  logic [15:0] report_count;
  logic        send_ready;
  logic        send;

  assign active_end = line_before && !line_in;
  assign send       = unsent && send_ready;

  // Multiplying the state by x^32 and inverting it is the same as
  // multiplying the state XOR START, so the final inversion costs nothing.
  always_ff @(posedge clk_pixel)
    if (active_end) begin
      remainder    <= state ^ START;
      result_frame <= frame_seen;
      // the show flag at the end also catches a frame cut short by a crash lock
      result_shown <= all_shown && show_in;
    end else if (steps_left != 6'd0) begin
      remainder <= multiply_x(remainder, 1);
    end

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      steps_left <= '0;
      unsent     <= 1'b0;
    end else if (active_end) begin
      steps_left <= 6'd32;
      unsent     <= 1'b0;
    end else if (steps_left != 6'd0) begin
      steps_left <= steps_left - 6'd1;
      unsent     <= steps_left == 6'd1;
    end else if (send) begin
      unsent <= 1'b0;
    end

  always_ff @(posedge clk_pixel or posedge rst_pixel_link)
    if (rst_pixel_link) report_count <= '0;
    else if (send)       report_count <= report_count + 16'd1;

  // to the core clock
  logic        report_pending;
  logic [57:0] report;

  video_handshake #(.WIDTH(58)) u_report_link (
    .clk_source      (clk_pixel),
    .rst_source      (rst_pixel_link),
    .ready           (send_ready),
    .send            (send),
    .data_in         ({report_count + 16'd1, 1'b1, result_shown, result_frame, remainder}),
    .clk_destination (clk_core),
    .rst_destination (rst_core_link),
    .pending         (report_pending),
    .data_out        (report),
    .take            (report_pending)
  );

  assign {crc_sequence, crc_valid, crc_displayed, crc_frame, crc} = report;
endmodule
