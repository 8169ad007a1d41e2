// Frame-store buffers held by the video unit, pixel side.
//
// We hold at most two buffers: the one on display and the newest complete
// frame waiting for the switch point. Every buffer we let go is queued for
// release, in order, and the same message channel carries our holds reports,
// so the frame manager always sees a report after the releases before it.
// The queue, a copy of the waiting frame and a count bit of the handovers
// taken outlive a pixel reset. After one, releases still queued or cut off
// in the crossing are sent again, a waiting frame that the reset dropped is
// released as skipped, and a fresh report follows with the count bit, from
// which the core side finds a handover that the reset lost in the crossing.
// The copy also outlives a core reset, so a pixel reset during or just after
// one still releases the waiting frame as skipped.

module video_ownership (
  input  logic       clk_pixel,
  input  logic       rst_pixel,
  input  logic       rst_link,
  input  logic       rst_keep,

  input  logic       handover_pending,
  input  logic [9:0] handover_data,
  output logic       handover_take,

  input  logic       message_ready,
  output logic       message_send,
  output logic [7:0] message_data,

  input  logic       holds_request,
  input  logic       switch_point,
  input  logic       memory_ok,

  output logic       displayed_valid,
  output logic [1:0] displayed_store,
  output logic [7:0] displayed_frame,
  output logic       displayed_fresh,
  output logic       repeating,
  output logic       frame_repeated
);
  logic       waiting_valid;
  logic [1:0] waiting_store;
  logic [7:0] waiting_frame;
  logic       waiting_fresh;

  // release queue, entries {store, skipped}
  logic [2:0] queue [4];
  logic [2:0] queue_count;
  logic       push;
  logic [2:0] push_entry;
  logic       pop;
  logic       head_sent;
  logic       release_parity;
  logic       taken_parity;

  logic       report_pending;
  logic       request_last;
  logic [3:0] holds;

  logic       kept_valid;
  logic [1:0] kept_store;
  logic       dropped;
  logic       dropped_push;
  logic       queue_running;
  logic       core_down;

  // a handover arriving on the switch clock waits one clock
  assign handover_take = handover_pending && !switch_point;

  always_comb begin
    push         = 1'b0;
    push_entry   = '0;
    dropped_push = 1'b0;
    if (switch_point && waiting_valid && displayed_valid) begin
      push       = 1'b1;
      push_entry = {displayed_store, 1'b0};
    end else if (handover_take && waiting_valid) begin
      push       = 1'b1;
      push_entry = {waiting_store, 1'b1};
    end else if (dropped && !core_down) begin
      push         = 1'b1;
      push_entry   = {kept_store, 1'b1};
      dropped_push = 1'b1;
    end
  end

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      displayed_valid <= 1'b0;
      displayed_store <= '0;
      displayed_frame <= '0;
      displayed_fresh <= 1'b0;
      waiting_valid   <= 1'b0;
      waiting_store   <= '0;
      waiting_frame   <= '0;
      waiting_fresh   <= 1'b0;
      repeating       <= 1'b0;
      frame_repeated  <= 1'b0;
    end else begin
      frame_repeated <= 1'b0;

      if (switch_point) begin
        if (waiting_valid) begin
          displayed_valid <= 1'b1;
          displayed_store <= waiting_store;
          displayed_frame <= waiting_frame;
          displayed_fresh <= waiting_fresh;
          waiting_valid   <= 1'b0;
          repeating       <= 1'b0;
        end else if (displayed_valid) begin
          frame_repeated <= 1'b1;
          repeating      <= 1'b1;
        end
      end else if (handover_take) begin
        waiting_valid <= 1'b1;
        waiting_store <= handover_data[9:8];
        waiting_frame <= handover_data[7:0];
        waiting_fresh <= 1'b1;
      end

      // frames written before a memory reset are never shown
      if (!memory_ok) begin
        displayed_fresh <= 1'b0;
        waiting_fresh   <= 1'b0;
      end
    end

  // release queue and holds reports share one message channel
  assign holds = (displayed_valid ? 4'b0001 << displayed_store : 4'b0000) |
                 (waiting_valid   ? 4'b0001 << waiting_store   : 4'b0000);

  // handovers taken, compared by the core side after a reset
  always_ff @(posedge clk_pixel or posedge rst_keep)
    if (rst_keep) begin
      taken_parity <= 1'b0;
    end else begin
      if (handover_take) taken_parity <= !taken_parity;
    end

  // Waiting frame as seen before the last pixel reset. It follows the
  // waiting frame and differs from it only after a pixel reset has dropped
  // one, which is then queued for release as skipped. The copy has no
  // reset, so it outlives a core reset as well, and powers up empty.
  assign dropped = kept_valid && !waiting_valid;

  // rst_keep is the core reset, which empties the queue. A drop during it
  // waits in the copy and is queued, ahead of the report, once the queue
  // runs again. The reset reaches the copy through a synchronizer, two
  // clocks late, so a drop in those clocks is lost with the queue: a pixel
  // reset that comes with a core reset, as at a board reset, frees the
  // frame uncounted.
  always_ff @(posedge clk_pixel or posedge rst_keep)
    if (rst_keep) queue_running <= 1'b0;
    else          queue_running <= 1'b1;

  (* async_reg = "true" *) logic [1:0] running_sync;

  initial running_sync = '0;

  always_ff @(posedge clk_pixel)
    running_sync <= {running_sync[0], queue_running};

  assign core_down = !running_sync[1];

  initial begin
    kept_valid = 1'b0;
    kept_store = '0;
  end

  always_ff @(posedge clk_pixel)
    if (handover_take) begin
      kept_valid <= 1'b1;
      kept_store <= handover_data[9:8];
    end else if (switch_point && waiting_valid) begin
      kept_valid <= 1'b0;
    end else if (dropped_push) begin
      kept_valid <= 1'b0;
    end else if (waiting_valid) begin
      kept_valid <= 1'b1;
      kept_store <= waiting_store;
    end

  // The head of the queue leaves it only when the core side has answered,
  // and goes again if a reset cuts the crossing before that. Its sequence
  // bit lets the core side drop the copy of one that had arrived.
  always_comb begin
    message_send = 1'b0;
    message_data = '0;
    if (queue_count != 3'd0) begin
      message_send = message_ready && !head_sent;
      message_data = {1'b0, queue[0], release_parity, 3'b000};
    end else if (report_pending && !dropped) begin
      message_send = message_ready;
      message_data = {1'b1, 2'b00, taken_parity, holds};
    end
  end

  assign pop = head_sent && message_ready;

  always_ff @(posedge clk_pixel or posedge rst_keep)
    if (rst_keep) begin
      for (int i = 0; i < 4; i++) queue[i] <= '0;
      queue_count    <= '0;
      release_parity <= 1'b0;
    end else begin
      if (pop) begin
        for (int i = 0; i < 3; i++) queue[i] <= queue[i+1];
        release_parity <= !release_parity;
      end
      if (push) begin
        queue[2'(pop ? queue_count - 3'd1 : queue_count)] <= push_entry;
      end
      queue_count <= queue_count + (push ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);

`ifndef SYNTHESIS
      assert (!(push && !pop && queue_count == 3'd4)) else $error("release queue overflow");
`endif
    end

  always_ff @(posedge clk_pixel or posedge rst_link)
    if (rst_link) begin
      head_sent      <= 1'b0;
      report_pending <= 1'b1;
      request_last   <= 1'b0;
    end else begin
      request_last <= holds_request;

      if (message_send && !message_data[7]) head_sent <= 1'b1;
      else if (pop)                         head_sent <= 1'b0;

      if (holds_request && !request_last) report_pending <= 1'b1;
      else if (message_send && message_data[7]) report_pending <= 1'b0;
    end
endmodule
