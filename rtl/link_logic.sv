// Fabric part of the link receiver, everything but the I/O primitives.
// The link side runs on the divided clock from CLKDIVF and is held in reset by
// the restart sequencer. Packet descriptors cross to the core in an 8-deep
// asynchronous FIFO, freed packets come back as a Gray count, and the pass
// buffer RAM carries the samples across. The DELAYF taps are loaded by the
// restart sequencer, and in automatic mode found by the sweep on the link side.
module link_logic
  import daloa_pkg::*;
#(
  parameter int SWEEP_WINDOW_WORDS = 1152
) (
  input  logic            clk_core,
  input  logic            rst_core,
  input  logic            soft_reset,
  input  logic [6:0]      delay_value,
  input  logic            link_fixed,

  input  logic            clk_link,
  input  logic [7:0][6:0] lane_word_in,
  output logic [7:0]      align_step,
  output logic            eclk_stop,
  output logic            divider_reset,
  output logic            delay_loadn,
  output logic [7:0]      delay_move,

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

  logic            hold;
  logic            hold_link;
  logic [1:0]      link_reset_chain;
  logic            rst_link;
  logic [2:0]      beat;
  logic            beat_core;

  logic [7:0][6:0] lane_word;
  logic            aligned;
  logic            aligned_core;
  logic            word_valid;
  logic [7:0]      word_ctrl;
  logic [47:0]     word_data;
  logic            realign;
  logic            realign_core;
  logic            align_hold;

  logic            mode_fixed;
  logic            mode_sweep;
  logic            mode_fixed_link;
  logic            mode_sweep_link;
  logic            failed;
  logic            failed_core;
  logic            restart_loadn;
  logic [7:0]      restart_move;
  logic            sweep_loadn;
  logic [7:0]      sweep_move;
  logic            result_toggle;
  logic            result_seen;
  logic            result_failed;
  logic [7:0][6:0] result_tap;
  logic [7:0][7:0] result_width;

  logic            open;
  logic            open_link;
  logic            flushed;
  logic            flushed_core;
  logic [2:0]      freed_gray;
  logic [2:0]      freed_gray_link;
  logic [2:0]      freed;

  logic            buffer_write;
  logic [11:0]     buffer_address;
  logic [47:0]     buffer_data;
  logic            desc_push;
  logic            desc_space;
  descriptor_t     desc_data;
  logic            fifo_clear;
  logic            fifo_hold;

  logic            crc_error;
  logic            framing_error;
  logic            overflow;

  // link reset, asserted from the core clock and released on the divided clock
  always_ff @(posedge clk_link or posedge hold_link)
    if (hold_link)
      link_reset_chain <= 2'b11;
    else
      link_reset_chain <= {link_reset_chain[0], 1'b0};

  assign rst_link = link_reset_chain[1];

  // The beat must keep running while the link is held in reset, because the
  // sequencer waits for it before restarting the clocks. It has no reset.
  initial beat = '0;

  always_ff @(posedge clk_link)
    beat <= beat + 3'd1;

  cdc_sync beat_sync (
    .clk   (clk_core),
    .rst   (rst_core),
    .clear (1'b0),
    .d     (beat[2]),
    .q     (beat_core)
  );

  link_restart restart (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .soft_reset     (soft_reset),
    .delay_value    (delay_value),
    .link_fixed     (link_fixed),
    .beat           (beat_core),
    .realign        (realign_core),
    .result_seen    (result_seen),
    .result_failed  (result_failed),
    .link_failed    (failed_core),
    .result_tap     (result_tap),
    .result_width   (result_width),
    .hold           (hold),
    .hold_link      (hold_link),
    .mode_fixed     (mode_fixed),
    .mode_sweep     (mode_sweep),
    .eclk_stop      (eclk_stop),
    .divider_reset  (divider_reset),
    .delay_loadn    (restart_loadn),
    .delay_move     (restart_move),
    .lost           (ev_lost),
    .realign_report (ev_realign),
    .eye_fail       (ev_eye_fail),
    .lane_tap       (lane_tap),
    .lane_width     (lane_width)
  );

  // The sequencer drives the DELAYFs only while the link side is held in
  // reset, and the sweep only while it runs. The idle side holds LOADN high
  // and MOVE low, so the gates below pass one side at a time without glitches.
  assign delay_loadn = restart_loadn && sweep_loadn;
  assign delay_move  = restart_move | sweep_move;

  // words
  always_ff @(posedge clk_link)
    lane_word <= lane_word_in;

  // Mode and sweep decision are quasi-static. The sequencer sets them while
  // the link side is held in reset, and they stay until the next restart.
  // They still pass two flops on the divided clock, which runs for at least
  // 16 core clocks before the link side leaves reset, and those flops have
  // no reset so that they are settled by then.
  cdc_sync #(.WIDTH(2)) mode_sync (
    .clk   (clk_link),
    .rst   (1'b0),
    .clear (1'b0),
    .d     ({mode_fixed, mode_sweep}),
    .q     ({mode_fixed_link, mode_sweep_link})
  );

  cdc_sync failed_sync (
    .clk   (clk_core),
    .rst   (rst_core),
    .clear (1'b0),
    .d     (failed),
    .q     (failed_core)
  );

  link_sweep #(
    .WINDOW_WORDS (SWEEP_WINDOW_WORDS)
  ) sweep (
    .clk_link      (clk_link),
    .rst_link      (rst_link),
    .fixed         (mode_fixed_link),
    .sweep_first   (mode_sweep_link),
    .lane_word     (lane_word),
    .aligned       (aligned),
    .realign       (realign),
    .align_hold    (align_hold),
    .delay_loadn   (sweep_loadn),
    .delay_move    (sweep_move),
    .result_toggle (result_toggle),
    .result_failed (result_failed),
    .failed        (failed),
    .result_tap    (result_tap),
    .result_width  (result_width)
  );

  // The results themselves are held on the link side until the next sweep
  // and are read by the sequencer only after it has seen the toggle.
  cdc_sync result_sync (
    .clk   (clk_core),
    .rst   (rst_core),
    .clear (1'b0),
    .d     (result_toggle),
    .q     (result_seen)
  );

  link_align align (
    .clk_link   (clk_link),
    .rst_link   (rst_link),
    .hold       (align_hold),
    .lane_word  (lane_word),
    .align_step (align_step),
    .aligned    (aligned),
    .word_valid (word_valid),
    .word_ctrl  (word_ctrl),
    .word_data  (word_data),
    .realign    (realign)
  );

  cdc_sync aligned_sync (
    .clk   (clk_core),
    .rst   (rst_core),
    .clear (1'b0),
    .d     (aligned),
    .q     (aligned_core)
  );

  assign link_up = aligned_core && !hold;

  // packets
  cdc_sync open_sync (
    .clk   (clk_link),
    .rst   (rst_link),
    .clear (1'b0),
    .d     (open),
    .q     (open_link)
  );

  cdc_sync #(.WIDTH(3)) freed_sync (
    .clk   (clk_link),
    .rst   (rst_link),
    .clear (!open_link),
    .d     (freed_gray),
    .q     (freed_gray_link)
  );

  assign freed = {freed_gray_link[2],
                  freed_gray_link[2] ^ freed_gray_link[1],
                  freed_gray_link[2] ^ freed_gray_link[1] ^ freed_gray_link[0]};

  link_packet packet (
    .clk_link       (clk_link),
    .rst_link       (rst_link),
    .open           (open_link),
    .freed          (freed),
    .word_valid     (word_valid),
    .word_ctrl      (word_ctrl),
    .word_data      (word_data),
    .flushed        (flushed),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .desc_push      (desc_push),
    .desc_space     (desc_space),
    .desc_data      (desc_data),
    .crc_error      (crc_error),
    .framing_error  (framing_error),
    .overflow       (overflow)
  );

  link_pass_buffer pass_buffer (
    .clk_link      (clk_link),
    .write_enable  (buffer_write),
    .write_address (buffer_address),
    .write_data    (buffer_data),
    .clk_core      (clk_core),
    .read_address  (pb_addr),
    .read_data     (pb_data)
  );

  // descriptors
  cdc_async_fifo #(.WIDTH($bits(descriptor_t)), .DEPTH(8)) descriptors (
    .clk_write   (clk_link),
    .rst_write   (rst_link),
    .write_clear (!open_link),
    .write_valid (desc_push),
    .write_ready (desc_space),
    .write_data  (desc_data),
    .clk_read    (clk_core),
    .rst_read    (rst_core),
    .read_clear  (fifo_clear),
    .read_hold   (fifo_hold),
    .read_valid  (desc_valid),
    .read_ready  (desc_ready),
    .read_data   (desc)
  );

  cdc_sync flushed_sync (
    .clk   (clk_core),
    .rst   (rst_core),
    .clear (1'b0),
    .d     (flushed),
    .q     (flushed_core)
  );

  link_pass_control pass_control (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .hold       (hold),
    .flushed    (flushed_core),
    .desc_left  (desc_valid),
    .desc_pop   (desc_valid && desc_ready),
    .desc_eof   (desc.eof),
    .pb_free    (pb_free),
    .open       (open),
    .fifo_clear (fifo_clear),
    .fifo_hold  (fifo_hold),
    .freed_gray (freed_gray)
  );

  // events
  link_event crc_event (
    .clk_link  (clk_link),
    .rst_link  (rst_link),
    .event_in  (crc_error),
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .mute      (hold),
    .event_out (ev_crc_error)
  );

  link_event framing_event (
    .clk_link  (clk_link),
    .rst_link  (rst_link),
    .event_in  (framing_error),
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .mute      (hold),
    .event_out (ev_framing_error)
  );

  link_event overflow_event (
    .clk_link  (clk_link),
    .rst_link  (rst_link),
    .event_in  (overflow),
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .mute      (hold),
    .event_out (ev_overflow)
  );

  link_event realign_event (
    .clk_link  (clk_link),
    .rst_link  (rst_link),
    .event_in  (realign),
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .mute      (hold),
    .event_out (realign_core)
  );

endmodule
