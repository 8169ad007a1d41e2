// 7:1 LVDS link receiver: edge clock, divider, per-lane delay and gearbox, and the fabric logic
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

  logic            eclk;
  logic            clk_link;
  logic            eclk_stop;
  logic            divider_reset;
  logic            delay_loadn;
  logic [7:0]      delay_move;
  logic [7:0]      data_delayed;
  logic [7:0]      align_step;
  logic [7:0][6:0] lane_word;

  // edge clock and divided clock
  ECLKSYNCB edge_sync (
    .ECLKI (link_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("3.5")
  ) divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link)
  );

  // data lanes, Q0 is the first bit in time
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (link_data[lane]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[lane]),
      .DIRECTION (1'b0),
      .Z         (data_delayed[lane]),
      // verilator lint_off PINCONNECTEMPTY
      .CFLAG     ()
      // verilator lint_on PINCONNECTEMPTY
    );

    IDDR71B gearbox (
      .D       (data_delayed[lane]),
      .SCLK    (clk_link),
      .ECLK    (eclk),
      .RST     (divider_reset),
      .ALIGNWD (align_step[lane]),
      .Q0      (lane_word[lane][0]),
      .Q1      (lane_word[lane][1]),
      .Q2      (lane_word[lane][2]),
      .Q3      (lane_word[lane][3]),
      .Q4      (lane_word[lane][4]),
      .Q5      (lane_word[lane][5]),
      .Q6      (lane_word[lane][6])
    );
  end

  link_logic #(
    .SWEEP_WINDOW_WORDS (SWEEP_WINDOW_WORDS)
  ) fabric (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .soft_reset       (soft_reset),
    .delay_value      (delay_value),
    .link_fixed       (link_fixed),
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
    .ev_eye_fail      (ev_eye_fail),
    .lane_tap         (lane_tap),
    .lane_width       (lane_width)
  );

endmodule
