// Frame manager: claims, open and closed frames, frame-store buffers, weight sets
//
// We track at most two open frames by number. Schedulers claim tiles one at a
// time, lowest link first; a claim opens its frame when the window and a free
// buffer allow, and a bitmap per open frame catches a tile claimed twice.
// Frames close at a deadline or when every tile is written, and complete ones
// go to the video unit, which gives buffers back by release or holds reports.
// Claims, commits, deadlines, finishes and discards run one at a time, each
// chosen a clock ahead.
module frame_manager
  import daloa_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core,
  input  logic [5:0]    grid_cols,
  input  logic [5:0]    grid_rows,

  input  logic          claim_valid [4],
  output logic          claim_ready [4],
  input  tile_id_t      claim_tile [4],
  output logic          claim_done [4],
  output claim_status_t claim_status,
  output logic [1:0]    claim_store,
  output logic [127:0]  claim_weights,

  input  logic          eof_valid [4],
  output logic          eof_ready [4],
  input  logic [7:0]    eof_frame [4],

  output logic          close_valid,
  output logic [7:0]    close_frame,
  input  logic [3:0]    close_done,

  input  logic          written_valid,
  // Written tiles are counted per frame, so their column and row are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  tile_id_t      written_tile,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          handover_valid,
  input  logic          handover_ready,
  output logic [1:0]    handover_store,
  output logic [7:0]    handover_frame,
  input  logic          release_valid,
  input  logic [1:0]    release_store,
  input  logic          release_skipped,
  input  logic          holds_valid,
  input  logic [3:0]    holds,
  output logic          holds_request,
  input  logic          deadline,
  input  logic          switch_point,

  input  logic [3:0]    link_up,
  input  logic          memory_reset,

  input  logic [127:0]  weights_staged,
  input  logic          commit_valid,
  input  logic [7:0]    commit_frame,
  output logic          commit_refused,

  output logic [7:0]    last_closed,
  output logic          last_closed_valid,

  output logic [3:0]    store_live,
  output logic [7:0]    store_frame [4],

  output logic          ev_frame_complete,
  output logic          ev_frame_discarded,
  output logic          ev_frame_skipped,
  output logic          ev_frame_late,
  output logic          ev_weight_refused
);

  localparam logic [31:0] RESET_WEIGHT = 32'h3E80_0000;
  localparam int          WINDOW       = 8;
  localparam int          DRAIN_CLOCKS = 65535;

  typedef enum logic [1:0] { BUFFER_FREE, BUFFER_OPEN, BUFFER_VIDEO } buffer_t;

  // two frame slots, one array per field
  logic [1:0]   frame_valid;
  logic [1:0]   frame_closing;
  logic [1:0]   frame_deadline_closed;
  logic [1:0]   frame_switch_passed;
  logic [1:0]   frame_draining;
  logic [7:0]   frame_number [2];
  logic [1:0]   frame_store [2];
  logic [127:0] frame_weights [2];
  logic [10:0]  frame_tiles [2];
  logic [10:0]  frame_claimed [2];
  logic [10:0]  frame_written [2];
  logic [15:0]  frame_drain_timer [2];

  buffer_t     buffers [4];
  logic [3:0]  jumped;
  logic [7:0]  jumped_frame [4];
  logic [15:0] jumped_timer;
  logic [7:0]  newest_eof;
  logic        newest_eof_valid;
  logic        eof_held;
  logic [7:0]  eof_held_frame;
  logic [7:0]  last_handed;
  logic        last_handed_valid;
  logic [127:0] current_weights;
  logic [127:0] pending_weights;
  logic [7:0]  pending_frame;
  logic        pending_valid;
  logic        commit_waiting;
  logic [7:0]  commit_number;
  logic [127:0] commit_set;
  logic        commit_legal;
  logic        waiting_holds;
  logic        deadline_pending;
  logic        close_busy;
  logic [3:0]  close_acks;
  logic        discard_pending;
  logic        discard_now;
  logic        discard_jump;
  logic        discard_jump_run;
  logic        all_down_last;
  logic        memory_reset_last;

  // claimed tiles, one 40-bit row word per frame slot and tile row
  logic [39:0] claimed_rows_0 [32];
  logic [39:0] claimed_rows_1 [32];
  logic [31:0] row_valid [2];

  function automatic logic weight_legal(input logic [31:0] weight);
    return weight == 32'h0
           || (!weight[31] && weight[30:23] >= 8'd63 && weight[30:23] <= 8'd142);
  endfunction

  function automatic logic set_legal(input logic [127:0] set);
    return weight_legal(set[31:0]) && weight_legal(set[63:32])
           && weight_legal(set[95:64]) && weight_legal(set[127:96]);
  endfunction

  // claim state machine
  typedef enum logic [2:0] {
    CLAIM_IDLE, CLAIM_LOOK, CLAIM_MATCH, CLAIM_DECIDE, CLAIM_ANSWER
  } claim_state_t;
  claim_state_t claim_state;
  logic [1:0]   claim_link;
  // a claim carries no buffer yet
  /* verilator lint_off UNUSEDSIGNAL */
  tile_id_t     claim_request;
  /* verilator lint_on UNUSEDSIGNAL */

  // registered lookup of the claim being served
  logic         look_hit, look_slot, look_closing, look_stale, look_jump, look_open, look_full;
  logic [39:0]  look_row;
  logic [39:0]  look_col_mask;
  logic [31:0]  look_row_mask;
  logic         look_duplicate;
  logic         look_free_frame;
  logic [1:0]   look_free_buffer;

  // one end-of-frame report per clock, lowest link first
  logic       eof_take;
  logic [1:0] eof_link;
  logic [7:0] eof_number;

  always_comb begin
    eof_take = 1'b0;
    eof_link = '0;
    for (int n = 3; n >= 0; n--)
      if (eof_valid[n]) begin
        eof_take = 1'b1;
        eof_link = 2'(n);
      end
    eof_number = eof_frame[eof_link];
    for (int n = 0; n < 4; n++)
      eof_ready[n] = eof_take && eof_link == 2'(n);
  end

  // lookup of the claimed frame
  logic       hit;
  logic       hit_slot;
  logic       free_frame_found;
  logic       free_frame;
  logic       free_buffer_found;
  logic [1:0] free_buffer;
  logic [1:0] open_count;
  logic [7:0] window_distance;
  logic [7:0] eof_distance;

  always_comb begin
    hit      = 1'b0;
    hit_slot = 1'b0;
    for (int f = 1; f >= 0; f--)
      if (frame_valid[f] && !frame_draining[f] && frame_number[f] == claim_request.frame) begin
        hit      = 1'b1;
        hit_slot = f[0];
      end
    free_frame_found = 1'b0;
    free_frame       = 1'b0;
    for (int f = 1; f >= 0; f--)
      if (!frame_valid[f]) begin
        free_frame_found = 1'b1;
        free_frame       = f[0];
      end
    free_buffer_found = 1'b0;
    free_buffer       = '0;
    for (int b = 3; b >= 0; b--)
      if (buffers[b] == BUFFER_FREE
          && !(handover_valid && handover_store == 2'(b))
          && !(jumped[b] && jumped_frame[b] == claim_request.frame)) begin
        free_buffer_found = 1'b1;
        free_buffer       = 2'(b);
      end
    open_count = 2'(frame_valid[0] && !frame_draining[0])
                 + 2'(frame_valid[1] && !frame_draining[1]);
    window_distance = claim_request.frame - last_closed;
    eof_distance    = eof_held_frame - newest_eof;
  end

  // Claimed-tile rows go into distributed RAM one clock after the decision,
  // well before the next claim can read them.
  logic        row_write;
  logic        row_write_slot;
  logic [4:0]  row_write_row;
  logic [39:0] row_write_word;

  always_ff @(posedge clk_core) begin
    if (row_write && row_write_slot)  claimed_rows_1[row_write_row] <= row_write_word;
    if (row_write && !row_write_slot) claimed_rows_0[row_write_row] <= row_write_word;
  end

  // Both frame slots are read and registered at once, and the hit selects
  // between them a clock later.
  logic [39:0] row_word [2];
  logic [1:0]  row_word_valid;
  logic [39:0] look_word [2];
  logic [1:0]  look_word_valid;
  logic [1:0]  look_word_duplicate;

  assign row_word[0] = claimed_rows_0[claim_request.row[4:0]];
  assign row_word[1] = claimed_rows_1[claim_request.row[4:0]];
  always_comb
    for (int f = 0; f < 2; f++) begin
      row_word_valid[f]      = row_valid[f][claim_request.row[4:0]];
      look_word_duplicate[f] = look_word_valid[f] && |(look_word[f] & look_col_mask);
    end

  // frames ready to finish
  logic finish_any_now;
  logic finish_slot, finish_slot_now;

  always_comb begin
    finish_any_now  = 1'b0;
    finish_slot_now = 1'b0;
    for (int f = 1; f >= 0; f--)
      if (frame_valid[f] && !frame_draining[f]
          && (frame_written[f] == frame_tiles[f]
              || (frame_closing[f] && frame_written[f] == frame_claimed[f]))) begin
        finish_any_now  = 1'b1;
        finish_slot_now = f[0];
      end
  end

  // The finish decision is registered along with the choice of operation
  // below, so both see the frames of the same clock.
  logic [1:0] complete_each, complete_each_now;
  logic [1:0] hand_each, hand_each_now;
  logic [1:0] newer_each, newer_each_now;
  logic       finish_complete, finish_hand, finish_newer;
  always_comb
    for (int f = 0; f < 2; f++) begin
      complete_each_now[f] = frame_written[f] == frame_tiles[f];
      hand_each_now[f]     = !last_handed_valid || frame_newer(frame_number[f], last_handed);
      newer_each_now[f]    = !frame_closing[f]
                             && (!last_closed_valid || frame_newer(frame_number[f], last_closed));
    end

  assign finish_complete = complete_each[finish_slot];
  assign finish_hand     = hand_each[finish_slot];
  assign finish_newer    = newer_each[finish_slot];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      finish_slot     <= 1'b0;
      complete_each   <= '0;
      hand_each       <= '0;
      newer_each      <= '0;
    end else begin
      finish_slot     <= finish_slot_now;
      complete_each   <= complete_each_now;
      hand_each       <= hand_each_now;
      newer_each      <= newer_each_now;
    end
  end

  // frames a deadline would close, registered like the finish decision
  logic [1:0] deadline_closes, deadline_closes_now;
  logic [7:0] deadline_newest, deadline_newest_now;

  // the three comparisons run side by side
  always_comb begin
    for (int f = 0; f < 2; f++)
      deadline_closes_now[f] = frame_valid[f] && !frame_draining[f] && !frame_closing[f]
                               && !frame_newer(frame_number[f], newest_eof);
    if (deadline_closes_now[1]
        && (!deadline_closes_now[0] || frame_newer(frame_number[1], frame_number[0])))
      deadline_newest_now = frame_number[1];
    else if (deadline_closes_now[0])
      deadline_newest_now = frame_number[0];
    else
      deadline_newest_now = '0;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      deadline_closes <= '0;
      deadline_newest <= '0;
    end else begin
      deadline_closes <= deadline_closes_now;
      deadline_newest <= deadline_newest_now;
    end
  end

  logic all_down;
  assign all_down = link_up == 4'd0;

  // The next operation is chosen one clock ahead, in priority order, and then
  // runs from registers. Nothing is chosen in a clock that runs an operation,
  // so every choice sees the frames after the previous one.
  logic op_discard_start, op_discard, op_deadline, op_finish, op_commit, op_claim;
  logic op_free;
  logic discard_slot, discard_last;
  logic commit_refuse, commit_refuse_now;

  assign op_free = claim_state == CLAIM_IDLE
                   && !(op_discard_start || op_discard || op_deadline || op_finish || op_commit
                        || op_claim);

  assign commit_refuse_now =
    !commit_legal
    || (frame_valid[0] && !frame_draining[0]
        && (frame_number[0] == commit_number || frame_newer(frame_number[0], commit_number)))
    || (frame_valid[1] && !frame_draining[1]
        && (frame_number[1] == commit_number || frame_newer(frame_number[1], commit_number)))
    || (last_closed_valid && !frame_newer(commit_number, last_closed));

  always_comb
    for (int n = 0; n < 4; n++)
      claim_ready[n] = op_claim && claim_link == 2'(n);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      op_discard_start <= 1'b0;
      op_discard       <= 1'b0;
      op_deadline      <= 1'b0;
      op_finish        <= 1'b0;
      op_commit        <= 1'b0;
      op_claim         <= 1'b0;
      discard_slot     <= 1'b0;
      discard_last     <= 1'b0;
      commit_refuse    <= 1'b0;
      claim_link       <= '0;
    end else begin
      op_discard_start <= 1'b0;
      op_discard       <= 1'b0;
      op_deadline      <= 1'b0;
      op_finish        <= 1'b0;
      op_commit        <= 1'b0;
      op_claim         <= 1'b0;
      commit_refuse    <= commit_refuse_now;
      if (op_free) begin
        if (commit_waiting && !commit_valid) begin
          op_commit <= 1'b1;
        end else if (discard_pending) begin
          op_discard_start <= 1'b1;
        end else if (discard_now) begin
          op_discard   <= 1'b1;
          discard_slot <= !(frame_valid[0] && !frame_draining[0]);
          discard_last <= !(frame_valid[0] && !frame_draining[0])
                          && !(frame_valid[1] && !frame_draining[1]);
        end else if (deadline_pending && !close_busy) begin
          op_deadline <= 1'b1;
        end else if (finish_any_now) begin
          op_finish <= 1'b1;
        end else if (!waiting_holds) begin
          for (int n = 3; n >= 0; n--)
            if (claim_valid[n]) begin
              op_claim   <= 1'b1;
              claim_link <= 2'(n);
            end
        end
      end
    end
  end

  // Shift and add, so the six-bit product takes no multiplier block. The
  // grid changes only at vertical blanking, so the product is built over two
  // registered steps, three terms each, rather than six adds in one clock.
  logic [10:0] grid_low;
  logic [10:0] grid_high;
  logic [10:0] grid_tiles;

  always_ff @(posedge clk_core) begin
    grid_low  <= (grid_rows[0] ? 11'(grid_cols)      : 11'd0) +
                 (grid_rows[1] ? 11'(grid_cols) << 1 : 11'd0) +
                 (grid_rows[2] ? 11'(grid_cols) << 2 : 11'd0);
    grid_high <= (grid_rows[3] ? 11'(grid_cols) << 3 : 11'd0) +
                 (grid_rows[4] ? 11'(grid_cols) << 4 : 11'd0) +
                 (grid_rows[5] ? 11'(grid_cols) << 5 : 11'd0);
    grid_tiles <= grid_low + grid_high;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      for (int f = 0; f < 2; f++) begin
        frame_number[f]      <= '0;
        frame_store[f]       <= '0;
        frame_weights[f]     <= '0;
        frame_tiles[f]       <= '0;
        frame_claimed[f]     <= '0;
        frame_written[f]     <= '0;
        frame_drain_timer[f] <= '0;
        row_valid[f]         <= '0;
      end
      frame_valid           <= '0;
      frame_closing         <= '0;
      frame_deadline_closed <= '0;
      frame_switch_passed   <= '0;
      frame_draining        <= '0;
      for (int b = 0; b < 4; b++) begin
        buffers[b]      <= BUFFER_FREE;
        jumped_frame[b] <= '0;
      end
      jumped                <= '0;
      jumped_timer          <= '0;
      newest_eof         <= '0;
      newest_eof_valid   <= 1'b0;
      eof_held           <= 1'b0;
      eof_held_frame     <= '0;
      last_closed        <= '0;
      last_closed_valid  <= 1'b0;
      last_handed        <= '0;
      last_handed_valid  <= 1'b0;
      current_weights    <= {4{RESET_WEIGHT}};
      pending_weights    <= '0;
      pending_frame      <= '0;
      pending_valid      <= 1'b0;
      commit_waiting     <= 1'b0;
      commit_number      <= '0;
      commit_set         <= '0;
      commit_legal       <= 1'b0;
      waiting_holds      <= 1'b1;
      holds_request      <= 1'b1;
      deadline_pending   <= 1'b0;
      close_busy         <= 1'b0;
      close_acks         <= '0;
      close_valid        <= 1'b0;
      close_frame        <= '0;
      discard_pending    <= 1'b0;
      discard_now        <= 1'b0;
      discard_jump       <= 1'b0;
      discard_jump_run   <= 1'b0;
      all_down_last      <= 1'b1;
      memory_reset_last  <= 1'b0;
      claim_state        <= CLAIM_IDLE;
      row_write          <= 1'b0;
      row_write_slot     <= 1'b0;
      row_write_row      <= '0;
      row_write_word     <= '0;
      look_hit           <= 1'b0;
      look_slot          <= 1'b0;
      look_closing       <= 1'b0;
      look_stale         <= 1'b0;
      look_jump          <= 1'b0;
      look_open          <= 1'b0;
      look_full          <= 1'b0;
      look_row           <= '0;
      look_word[0]       <= '0;
      look_word[1]       <= '0;
      look_word_valid    <= '0;
      look_col_mask      <= '0;
      look_row_mask      <= '0;
      look_duplicate     <= 1'b0;
      look_free_frame    <= 1'b0;
      look_free_buffer   <= '0;
      claim_request      <= '0;
      claim_status       <= CLAIM_OK;
      claim_store        <= '0;
      claim_weights      <= '0;
      for (int n = 0; n < 4; n++) claim_done[n] <= 1'b0;
      handover_valid     <= 1'b0;
      handover_store     <= '0;
      handover_frame     <= '0;
      commit_refused     <= 1'b0;
      ev_frame_complete  <= 1'b0;
      ev_frame_discarded <= 1'b0;
      ev_frame_skipped   <= 1'b0;
      ev_frame_late      <= 1'b0;
      ev_weight_refused  <= 1'b0;
    end else begin
      for (int n = 0; n < 4; n++) claim_done[n] <= 1'b0;
      row_write          <= 1'b0;
      close_valid        <= 1'b0;
      commit_refused     <= 1'b0;
      ev_frame_complete  <= 1'b0;
      ev_frame_discarded <= 1'b0;
      ev_frame_skipped   <= 1'b0;
      ev_frame_late      <= 1'b0;
      ev_weight_refused  <= 1'b0;
      all_down_last      <= all_down;
      memory_reset_last  <= memory_reset;

      // video side
      if (handover_valid && handover_ready)
        handover_valid <= 1'b0;

      if (release_valid) begin
        buffers[release_store] <= BUFFER_FREE;
        if (release_skipped) ev_frame_skipped <= 1'b1;
      end

      // a holds report is authoritative, except for a handover not yet taken
      if (holds_valid) begin
        for (int b = 0; b < 4; b++)
          if (holds[b])
            buffers[b] <= BUFFER_VIDEO;
          else if (buffers[b] == BUFFER_VIDEO && !(handover_valid && handover_store == 2'(b)))
            buffers[b] <= BUFFER_FREE;
        waiting_holds <= 1'b0;
        holds_request <= 1'b0;
      end

      // tiles in the frame store
      if (written_valid)
        for (int f = 0; f < 2; f++)
          if (frame_valid[f] && frame_number[f] == written_tile.frame
              && frame_store[f] == written_tile.store)
            frame_written[f] <= frame_written[f] + 11'd1;

      // End of frame, a clock after the report. The report arrives from four
      // schedulers across the die, so it is registered before the compare.
      // A discard in the clock of the report drops it, as it would drop the
      // newest frame it had set.
      eof_held       <= eof_take && !op_discard_start;
      eof_held_frame <= eof_number;
      // it moves unless it is the newest or up to eight frames older
      if (eof_held && (!newest_eof_valid || eof_distance != 8'd0 && eof_distance < 8'(256 - WINDOW))) begin
        newest_eof       <= eof_held_frame;
        newest_eof_valid <= 1'b1;
      end

      if (deadline) deadline_pending <= 1'b1;

      if (switch_point)
        for (int f = 0; f < 2; f++)
          if (frame_deadline_closed[f]) frame_switch_passed[f] <= 1'b1;

      close_acks <= close_acks | close_done;
      if (close_busy && (close_acks | close_done) == 4'hF) begin
        close_busy <= 1'b0;
        close_acks <= '0;
      end

      // draining frames give their buffer back once their tiles are out
      for (int f = 0; f < 2; f++)
        if (frame_valid[f] && frame_draining[f]) begin
          frame_drain_timer[f] <= frame_drain_timer[f] + 16'd1;
          if (frame_written[f] == frame_claimed[f] || frame_drain_timer[f] == 16'(DRAIN_CLOCKS)) begin
            frame_valid[f]         <= 1'b0;
            buffers[frame_store[f]] <= BUFFER_FREE;
          end
        end

      // A buffer freed by a jump still takes the discarded frame's tiles that
      // were on their way, so that frame may not open in it again for as long
      // as a drain could last.
      if (jumped != 4'd0) begin
        jumped_timer <= jumped_timer + 16'd1;
        if (jumped_timer == 16'(DRAIN_CLOCKS)) jumped <= '0;
      end

      // A weight commit waits for its turn as an operation, so it never meets
      // a frame that opens in the same clock.
      if (commit_valid) begin
        commit_waiting <= 1'b1;
        commit_number  <= commit_frame;
        commit_set     <= weights_staged;
        commit_legal   <= set_legal(weights_staged);
      end

      // loss of every link or a memory reset drops all frame history
      if ((all_down && !all_down_last) || (memory_reset && !memory_reset_last))
        discard_pending <= 1'b1;

      // main operations, one at a time between claims
      case (claim_state)
        CLAIM_IDLE: begin
          if (op_discard_start) begin
            discard_pending   <= 1'b0;
            discard_now       <= 1'b1;
            discard_jump      <= 1'b0;
            discard_jump_run  <= discard_jump;
            last_closed_valid <= 1'b0;
            newest_eof_valid  <= 1'b0;
            last_handed_valid <= 1'b0;
            deadline_pending  <= 1'b0;
          end

          // one frame per operation so each discard is counted
          if (op_discard) begin
            if (discard_last) discard_now <= 1'b0;
            else discard(discard_slot);
          end

          if (op_deadline) begin
            deadline_pending <= 1'b0;
            if (newest_eof_valid) close_at_deadline();
          end

          if (op_finish) finish(finish_slot);

          if (op_commit) begin
            if (!commit_valid) commit_waiting <= 1'b0;
            if (commit_refuse) begin
              commit_refused    <= 1'b1;
              ev_weight_refused <= 1'b1;
            end else begin
              pending_weights <= commit_set;
              pending_frame   <= commit_number;
              pending_valid   <= 1'b1;
            end
          end

          if (op_claim && claim_valid[claim_link]) begin
            claim_request <= claim_tile[claim_link];
            claim_state   <= CLAIM_LOOK;
          end
        end

        // lookup into registers, duplicate check, then the decision
        CLAIM_LOOK: begin
          claim_state      <= CLAIM_MATCH;
          look_hit         <= hit;
          look_slot        <= hit_slot;
          look_closing     <= frame_closing[hit_slot];
          look_word[0]     <= row_word[0];
          look_word[1]     <= row_word[1];
          look_word_valid  <= row_word_valid;
          // Within eight frames of the last closed one a claim is either a
          // late pass or the next frame. Any other number means the nodes'
          // count jumped, after a render stall, and the count starts again.
          look_stale       <= last_closed_valid
                              && (window_distance == 8'd0 || window_distance >= 8'(256 - WINDOW));
          look_jump        <= last_closed_valid
                              && window_distance > 8'(WINDOW) && window_distance < 8'(256 - WINDOW);
          look_open        <= open_count != 2'd0;
          look_full        <= open_count == 2'd2 || !free_frame_found || !free_buffer_found;
          look_free_frame  <= free_frame;
          look_free_buffer <= free_buffer;
          look_col_mask    <= 40'd1 << claim_request.col;
          look_row_mask    <= 32'd1 << claim_request.row[4:0];
        end

        CLAIM_MATCH: begin
          claim_state    <= CLAIM_DECIDE;
          look_row       <= !look_hit || !look_word_valid[look_slot] ? 40'd0 : look_word[look_slot];
          look_duplicate <= look_hit && look_word_duplicate[look_slot];
        end

        // store and weights are loaded whatever the answer, since they only
        // count with an ok
        CLAIM_DECIDE: begin
          claim_state   <= CLAIM_ANSWER;
          claim_store   <= look_hit ? frame_store[look_slot] : look_free_buffer;
          claim_weights <= look_hit ? frame_weights[look_slot] : open_weights(claim_request.frame);
          if (look_hit) begin
            if (look_closing) begin
              claim_status <= CLAIM_STALE;
            end else if (look_duplicate) begin
              claim_status <= CLAIM_DUPLICATE;
            end else begin
              claim_status <= CLAIM_OK;
              frame_claimed[look_slot] <= frame_claimed[look_slot] + 11'd1;
              write_row(look_slot, look_row | look_col_mask);
              row_valid[look_slot] <= row_valid[look_slot] | look_row_mask;
            end
          end else if (look_stale) begin
            claim_status <= CLAIM_STALE;
          end else if (look_jump && look_open) begin
            claim_status    <= CLAIM_RETRY;
            discard_pending <= 1'b1;
            // a discard already waiting is a memory reset's or a link loss's
            if (!discard_pending) discard_jump <= 1'b1;
          end else if (look_full) begin
            claim_status <= CLAIM_FULL;
          end else begin
            claim_status  <= CLAIM_OK;
            buffers[look_free_buffer] <= BUFFER_OPEN;
            frame_valid[look_free_frame]           <= 1'b1;
            frame_closing[look_free_frame]         <= 1'b0;
            frame_deadline_closed[look_free_frame] <= 1'b0;
            frame_switch_passed[look_free_frame]   <= 1'b0;
            frame_draining[look_free_frame]        <= 1'b0;
            frame_number[look_free_frame]          <= claim_request.frame;
            frame_store[look_free_frame]           <= look_free_buffer;
            frame_weights[look_free_frame]         <= open_weights(claim_request.frame);
            frame_tiles[look_free_frame]           <= grid_tiles;
            frame_claimed[look_free_frame]         <= 11'd1;
            frame_written[look_free_frame]         <= 11'd0;
            frame_drain_timer[look_free_frame]     <= 16'd0;
            if (pending_valid && !frame_newer(pending_frame, claim_request.frame)) begin
              current_weights <= pending_weights;
              pending_valid   <= 1'b0;
            end
            row_valid[look_free_frame] <= look_row_mask;
            write_row(look_free_frame, look_col_mask);
            if (look_jump) begin
              last_closed_valid <= 1'b0;
              newest_eof_valid  <= 1'b0;
              last_handed_valid <= 1'b0;
            end
          end
        end

        default: begin
          claim_done[claim_link] <= 1'b1;
          claim_state            <= CLAIM_IDLE;
        end
      endcase

      // a link loss or memory reset discards as usual, with drains
      if ((all_down && !all_down_last) || (memory_reset && !memory_reset_last)) begin
        discard_jump     <= 1'b0;
        discard_jump_run <= 1'b0;
      end
    end
  end

  // Buffers held by an open or closing frame, for the writer. Tiles of any
  // other frame go to the spare region instead.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      store_live <= '0;
      for (int b = 0; b < 4; b++) store_frame[b] <= '0;
    end else
      for (int b = 0; b < 4; b++) begin
        store_live[b]  <= 1'b0;
        store_frame[b] <= '0;
        for (int f = 0; f < 2; f++)
          if (frame_valid[f] && !frame_draining[f] && frame_store[f] == 2'(b)) begin
            store_live[b]  <= 1'b1;
            store_frame[b] <= frame_number[f];
          end
      end

  function automatic logic [127:0] open_weights(input logic [7:0] number);
    return (pending_valid && !frame_newer(pending_frame, number)) ? pending_weights
                                                                   : current_weights;
  endfunction

  task automatic write_row(input logic slot, input logic [39:0] word);
    row_write      <= 1'b1;
    row_write_slot <= slot;
    row_write_row  <= claim_request.row[4:0];
    row_write_word <= word;
  endtask

  // A jump frees the record and buffer at once, since the writer sends the
  // frame's remaining tiles to the spare region. Other discards drain.
  task automatic discard(input logic slot);
    if (discard_jump_run) begin
      frame_valid[slot]                <= 1'b0;
      buffers[frame_store[slot]]       <= BUFFER_FREE;
      jumped[frame_store[slot]]        <= 1'b1;
      jumped_frame[frame_store[slot]]  <= frame_number[slot];
      jumped_timer                     <= '0;
    end else begin
      frame_draining[slot]    <= 1'b1;
    end
    frame_drain_timer[slot] <= '0;
    ev_frame_discarded      <= 1'b1;
    close_valid             <= 1'b1;
    close_frame             <= frame_number[slot];
    close_busy              <= 1'b1;
  endtask

  task automatic close_at_deadline();
    for (int f = 0; f < 2; f++)
      if (deadline_closes[f]) begin
        frame_closing[f]         <= 1'b1;
        frame_deadline_closed[f] <= 1'b1;
      end
    if (deadline_closes != 2'b00) begin
      close_valid <= 1'b1;
      close_frame <= deadline_newest;
      close_busy  <= 1'b1;
      if (!last_closed_valid || frame_newer(deadline_newest, last_closed)) begin
        last_closed       <= deadline_newest;
        last_closed_valid <= 1'b1;
      end
    end
  endtask

  task automatic finish(input logic slot);
    if (finish_newer) begin
      last_closed       <= frame_number[slot];
      last_closed_valid <= 1'b1;
    end
    if (!finish_complete) begin
      ev_frame_discarded         <= 1'b1;
      buffers[frame_store[slot]] <= BUFFER_FREE;
      frame_valid[slot]          <= 1'b0;
    end else if (!finish_hand) begin
      ev_frame_complete          <= 1'b1;
      ev_frame_skipped           <= 1'b1;
      ev_frame_late              <= frame_deadline_closed[slot] && frame_switch_passed[slot];
      buffers[frame_store[slot]] <= BUFFER_FREE;
      frame_valid[slot]          <= 1'b0;
    end else if (!handover_valid) begin
      ev_frame_complete          <= 1'b1;
      ev_frame_late              <= frame_deadline_closed[slot] && frame_switch_passed[slot];
      buffers[frame_store[slot]] <= BUFFER_VIDEO;
      handover_valid             <= 1'b1;
      handover_store             <= frame_store[slot];
      handover_frame             <= frame_number[slot];
      last_handed                <= frame_number[slot];
      last_handed_valid          <= 1'b1;
      frame_valid[slot]          <= 1'b0;
    end
  endtask

endmodule
