// Tile and pass scheduler of one link
//
// We take packet descriptors in link order and decide from them alone whether
// each pass is accepted: node slots tie every tile to the slot number the node
// gave it, the frame manager answers claims, and accepted passes go to the
// lane one at a time. Closed tiles wait in a short queue until the lane has
// written their last pass, then go to resolve. Pass buffers are freed in
// descriptor order, an accepted one only when the lane has replayed it.
module scheduler
  import daloa_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core,
  input  logic [5:0]    grid_cols,
  input  logic [5:0]    grid_rows,

  input  logic          desc_valid,
  output logic          desc_ready,
  input  descriptor_t   desc,
  output logic          pb_free,

  output logic          claim_valid,
  input  logic          claim_ready,
  output tile_id_t      claim_tile,
  input  logic          claim_done,
  input  claim_status_t claim_status,
  input  logic [1:0]    claim_store,
  input  logic [127:0]  claim_weights,

  output logic          eof_valid,
  input  logic          eof_ready,
  output logic [7:0]    eof_frame,

  input  logic          close_valid,
  input  logic [7:0]    close_frame,
  output logic          close_done,

  output logic          lane_cmd_valid,
  input  logic          lane_cmd_ready,
  output lane_cmd_t     lane_cmd,
  input  logic          lane_done,

  output logic          resolve_valid,
  input  logic          resolve_ready,
  output resolve_req_t  resolve_req,
  input  logic          slot_free,
  input  logic [1:0]    slot_free_id,

  output logic          ev_accepted,
  output logic          ev_bad_header,
  output logic          ev_out_of_order,
  output logic          ev_stale_frame,
  output logic          ev_frame_full,
  output logic          ev_duplicate_tile,
  output logic          ev_closed_short
);

  localparam int NODE_SLOTS = 3;
  localparam int ADD_WAIT   = 7;


  typedef enum logic [3:0] {
    IDLE, COMPARE, DECIDE, CLOSE_SCAN, CLAIM, CLAIM_WAIT, CLAIM_RETRY_WAIT, SLOT_WAIT, ACCEPT,
    ISSUE, ADD_HOLD, EOF_SCAN, EOF_REPORT
  } state_t;

  state_t      state;
  descriptor_t current;
  logic        header_bad;
  logic        slot_open;
  logic        same_tile;
  logic        pass_newer;
  logic [1:0]  scan;
  logic [7:0]  scan_frame;
  state_t      after_scan;
  logic        first_pass;
  logic [3:0]  hold;

  // Open tile per node, one array per field, because Icarus cannot select a
  // member of an unpacked array element.
  logic         tile_open       [NODE_SLOTS];
  logic [7:0]   tile_frame      [NODE_SLOTS];
  logic [5:0]   tile_col        [NODE_SLOTS];
  logic [5:0]   tile_row        [NODE_SLOTS];
  logic [1:0]   tile_store      [NODE_SLOTS];
  logic [1:0]   tile_last_pass  [NODE_SLOTS];
  logic [2:0]   tile_passes     [NODE_SLOTS];
  logic [1:0]   tile_lane_slot  [NODE_SLOTS];
  logic [127:0] tile_weights    [NODE_SLOTS];
  logic [31:0]  tile_weight_sum [NODE_SLOTS];

  // A tile claimed while a close is waiting is left out of that close, since
  // the frame manager sent the close before it answered the claim. After a
  // far jump the new frame can look older than the closed one.
  logic [NODE_SLOTS-1:0] tile_exempt;

  // close request from the frame manager, kept until served
  logic        close_pending;
  logic [7:0]  close_pending_frame;

  function automatic logic same_or_older(input logic [7:0] frame, input logic [7:0] reference);
    return frame == reference || frame_newer(reference, frame);
  endfunction

  // lane slots
  logic [3:0] slot_busy;
  logic [2:0] outstanding [4];
  logic [1:0] free_slot;
  logic       free_slot_found;

  always_comb begin
    free_slot       = '0;
    free_slot_found = 1'b0;
    for (int s = 3; s >= 0; s--)
      if (!slot_busy[s]) begin
        free_slot       = 2'(s);
        free_slot_found = 1'b1;
      end
  end

  // lane command order, for done accounting
  logic [1:0] issued_slot [4];
  logic [1:0] issued_head, issued_tail;

  // pass buffer release order: 1 waits for the lane, 0 is free at once
  logic       release_needs_lane [8];
  logic [2:0] release_head, release_tail;
  logic [3:0] release_count;
  logic [2:0] lane_done_count;

  // closed tiles waiting for resolve
  resolve_req_t [3:0] resolve_queue;
  logic [1:0]   resolve_head, resolve_tail;
  logic [2:0]   resolve_count;

  // weight sum adder
  logic        add_start;
  logic [31:0] add_a, add_b, add_sum;
  logic        add_valid;
  logic [1:0]  add_node_slot;

  fp32_add weight_adder (
    .clk_core, .rst_core,
    .in_valid(add_start), .a(add_a), .b(add_b),
    .out_valid(add_valid), .sum(add_sum)
  );

  // one event per clock at most, from the main state machine
  logic push_release, push_release_lane, push_resolve;
  resolve_req_t push_resolve_req;
  logic resolve_room;

  assign resolve_room = resolve_count + 3'(push_resolve) < 3'd4;

  assign desc_ready  = state == IDLE && !close_pending && desc_valid;

  // the tile a close scan has reached, and whether the scan closes it
  logic scan_closes;
  assign scan_closes = tile_open[scan] && same_or_older(tile_frame[scan], scan_frame)
                       && !(tile_exempt[scan] && after_scan != EOF_REPORT);
  assign claim_valid = state == CLAIM;
  assign claim_tile  = {current.frame, current.col, current.row, 2'd0};
  assign eof_valid   = state == EOF_REPORT;
  assign eof_frame   = current.frame;

  // The pass weight is registered. ACCEPT, its only user, comes at least a
  // clock after both the descriptor and the tile's weights were loaded.
  logic [31:0] pass_weight;

  always_ff @(posedge clk_core)
    pass_weight <= tile_weights[current.node_slot][32*current.pass +: 32];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state               <= IDLE;
      current             <= '0;
      scan                <= '0;
      scan_frame          <= '0;
      after_scan          <= IDLE;
      first_pass          <= 1'b0;
      hold                <= '0;
      close_pending       <= 1'b0;
      close_pending_frame <= '0;
      close_done          <= 1'b0;
      lane_cmd_valid      <= 1'b0;
      lane_cmd            <= '0;
      add_start           <= 1'b0;
      add_a               <= '0;
      add_b               <= '0;
      add_node_slot       <= '0;
      push_release        <= 1'b0;
      push_release_lane   <= 1'b0;
      push_resolve        <= 1'b0;
      push_resolve_req    <= '0;
      ev_accepted         <= 1'b0;
      ev_bad_header       <= 1'b0;
      ev_out_of_order     <= 1'b0;
      ev_stale_frame      <= 1'b0;
      ev_frame_full       <= 1'b0;
      ev_duplicate_tile   <= 1'b0;
      ev_closed_short     <= 1'b0;
      for (int n = 0; n < NODE_SLOTS; n++) begin
        tile_open[n]       <= 1'b0;
        tile_frame[n]      <= '0;
        tile_col[n]        <= '0;
        tile_row[n]        <= '0;
        tile_store[n]      <= '0;
        tile_last_pass[n]  <= '0;
        tile_passes[n]     <= '0;
        tile_lane_slot[n]  <= '0;
        tile_weights[n]    <= '0;
        tile_weight_sum[n] <= '0;
      end
      tile_exempt         <= '0;
      slot_busy           <= '0;
    end else begin
      close_done        <= 1'b0;
      add_start         <= 1'b0;
      push_release      <= 1'b0;
      push_release_lane <= 1'b0;
      push_resolve      <= 1'b0;
      ev_accepted       <= 1'b0;
      ev_bad_header     <= 1'b0;
      ev_out_of_order   <= 1'b0;
      ev_stale_frame    <= 1'b0;
      ev_frame_full     <= 1'b0;
      ev_duplicate_tile <= 1'b0;
      ev_closed_short   <= 1'b0;

      // a newer close replaces an older one that is still waiting
      if (close_valid) begin
        if (!close_pending || frame_newer(close_frame, close_pending_frame))
          close_pending_frame <= close_frame;
        close_pending <= 1'b1;
        tile_exempt   <= '0;
      end

      if (add_valid)
        tile_weight_sum[add_node_slot] <= add_sum;

      if (slot_free)
        slot_busy[slot_free_id] <= 1'b0;

      case (state)
        IDLE: begin
          if (close_pending) begin
            scan       <= '0;
            scan_frame <= close_pending_frame;
            after_scan <= IDLE;
            state      <= CLOSE_SCAN;
            if (!close_valid) close_pending <= 1'b0;
          end else if (desc_valid) begin
            current <= desc;
            state   <= COMPARE;
          end
        end

        // The comparisons with the tile table take a clock of their own, so
        // the decision below starts from flops. Nothing else writes the
        // compared fields while the state machine is here.
        COMPARE: begin
          header_bad  <= current.col >= grid_cols || current.row >= grid_rows
                         || current.node_slot == 2'd3;
          slot_open   <= tile_open[current.node_slot];
          same_tile   <= tile_open[current.node_slot]
                         && tile_frame[current.node_slot] == current.frame
                         && tile_col[current.node_slot] == current.col
                         && tile_row[current.node_slot] == current.row;
          pass_newer  <= current.pass > tile_last_pass[current.node_slot];
          state       <= DECIDE;
        end

        DECIDE: begin
          if (current.eof) begin
            scan       <= '0;
            scan_frame <= current.frame;
            after_scan <= EOF_REPORT;
            state      <= CLOSE_SCAN;
          end else if (header_bad) begin
            ev_bad_header <= 1'b1;
            push_release  <= 1'b1;
            state         <= IDLE;
          end else if (same_tile) begin
            if (pass_newer) begin
              first_pass <= 1'b0;
              state      <= ACCEPT;
            end else begin
              ev_out_of_order <= 1'b1;
              push_release    <= 1'b1;
              state           <= IDLE;
            end
          end else if (slot_open) begin
            // node slot reused: the old tile closes with what it has
            if (resolve_room) begin
              close_tile(2'(current.node_slot));
              state <= CLAIM;
            end
          end else begin
            state <= CLAIM;
          end
        end

        CLAIM: if (claim_ready) state <= CLAIM_WAIT;

        CLAIM_WAIT: if (claim_done) begin
          case (claim_status)
            CLAIM_OK: begin
              tile_frame[current.node_slot]   <= current.frame;
              tile_col[current.node_slot]     <= current.col;
              tile_row[current.node_slot]     <= current.row;
              tile_store[current.node_slot]   <= claim_store;
              tile_weights[current.node_slot] <= claim_weights;
              tile_passes[current.node_slot]  <= '0;
              tile_exempt[current.node_slot]  <= close_pending || close_valid;
              first_pass <= 1'b1;
              state      <= SLOT_WAIT;
            end
            // the frame manager is discarding frames, so the claim goes again
            CLAIM_RETRY: state <= CLAIM_RETRY_WAIT;
            CLAIM_STALE: begin
              ev_stale_frame <= 1'b1;
              push_release   <= 1'b1;
              state          <= IDLE;
            end
            CLAIM_FULL: begin
              ev_frame_full <= 1'b1;
              push_release  <= 1'b1;
              state         <= IDLE;
            end
            default: begin
              ev_duplicate_tile <= 1'b1;
              push_release      <= 1'b1;
              state             <= IDLE;
            end
          endcase
        end

        // closes from the discard are served before the claim goes again
        CLAIM_RETRY_WAIT: begin
          if (close_pending) begin
            scan       <= '0;
            scan_frame <= close_pending_frame;
            after_scan <= CLAIM_RETRY_WAIT;
            state      <= CLOSE_SCAN;
            if (!close_valid) close_pending <= 1'b0;
          end else begin
            state <= COMPARE;
          end
        end

        SLOT_WAIT: if (free_slot_found) begin
          slot_busy[free_slot]              <= 1'b1;
          tile_lane_slot[current.node_slot] <= free_slot;
          tile_open[current.node_slot]      <= 1'b1;
          state                             <= ACCEPT;
        end

        ACCEPT: begin
          tile_last_pass[current.node_slot] <= current.pass;
          tile_passes[current.node_slot]    <= tile_passes[current.node_slot] + 3'd1;
          if (first_pass) begin
            tile_weight_sum[current.node_slot] <= pass_weight;
          end else begin
            add_start     <= 1'b1;
            add_a         <= tile_weight_sum[current.node_slot];
            add_b         <= pass_weight;
            add_node_slot <= 2'(current.node_slot);
          end
          lane_cmd_valid <= 1'b1;
          lane_cmd       <= {current.buffer, tile_lane_slot[current.node_slot], first_pass,
                             pass_weight};
          ev_accepted    <= 1'b1;
          hold           <= 4'(ADD_WAIT);
          state          <= ISSUE;
        end

        ISSUE: begin
          if (hold != 0) hold <= hold - 4'd1;
          if (lane_cmd_valid && lane_cmd_ready) begin
            lane_cmd_valid    <= 1'b0;
            push_release      <= 1'b1;
            push_release_lane <= 1'b1;
          end
          if (!lane_cmd_valid && hold == 0)
            state <= ADD_HOLD;
        end

        // the weight sum is written back, so the tile may close now
        ADD_HOLD: begin
          if (current.pass == 2'd3) begin
            if (resolve_room) begin
              close_tile(2'(current.node_slot));
              state <= IDLE;
            end
          end else begin
            state <= IDLE;
          end
        end

        CLOSE_SCAN: begin
          if (!scan_closes || resolve_room) begin
            if (scan_closes) close_tile(scan);
            if (scan == 2'(NODE_SLOTS - 1)) begin
              if (after_scan != EOF_REPORT) begin
                close_done  <= 1'b1;
                tile_exempt <= '0;
              end
              state <= after_scan;
            end else begin
              scan <= scan + 2'd1;
            end
          end
        end

        EOF_REPORT: if (eof_ready) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  task automatic close_tile(input logic [1:0] node_slot);
    tile_open[node_slot] <= 1'b0;
    push_resolve         <= 1'b1;
    push_resolve_req     <= {tile_lane_slot[node_slot], tile_weight_sum[node_slot],
                             tile_frame[node_slot], tile_col[node_slot],
                             tile_row[node_slot], tile_store[node_slot]};
    if (tile_passes[node_slot] != 3'd4) ev_closed_short <= 1'b1;
  endtask

  // lane command bookkeeping
  logic [1:0] done_slot;
  assign done_slot = issued_slot[issued_head];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      issued_head <= '0;
      issued_tail <= '0;
      for (int s = 0; s < 4; s++) begin
        outstanding[s] <= '0;
        issued_slot[s] <= '0;
      end
    end else begin
      if (lane_cmd_valid && lane_cmd_ready) begin
        issued_slot[issued_tail] <= lane_cmd.slot;
        issued_tail              <= issued_tail + 2'd1;
      end
      if (lane_done)
        issued_head <= issued_head + 2'd1;
      for (int s = 0; s < 4; s++)
        outstanding[s] <= outstanding[s]
                          + 3'(lane_cmd_valid && lane_cmd_ready && lane_cmd.slot == 2'(s))
                          - 3'(lane_done && done_slot == 2'(s));
    end
  end

  // pass buffers go back in descriptor order
  logic release_ready;
  assign release_ready = release_count != 0
                         && (!release_needs_lane[release_head] || lane_done_count != 0);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      release_head    <= '0;
      release_tail    <= '0;
      release_count   <= '0;
      lane_done_count <= '0;
      pb_free         <= 1'b0;
      for (int e = 0; e < 8; e++) release_needs_lane[e] <= 1'b0;
    end else begin
      pb_free <= release_ready;
      if (push_release) begin
        release_needs_lane[release_tail] <= push_release_lane;
        release_tail                     <= release_tail + 3'd1;
      end
      release_count <= release_count + 4'(push_release) - 4'(release_ready);
      if (release_ready) release_head <= release_head + 3'd1;
      lane_done_count <= lane_done_count + 3'(lane_done)
                         - 3'(release_ready && release_needs_lane[release_head]);
    end
  end

  // closed tiles go to resolve once their last pass is written
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      resolve_head  <= '0;
      resolve_tail  <= '0;
      resolve_count <= '0;
      resolve_valid <= 1'b0;
      resolve_req   <= '0;
      for (int e = 0; e < 4; e++) resolve_queue[e] <= '0;
    end else begin
      if (push_resolve) begin
        resolve_queue[resolve_tail] <= push_resolve_req;
        resolve_tail                <= resolve_tail + 2'd1;
      end

      if (resolve_valid && resolve_ready)
        resolve_valid <= 1'b0;
      else if (!resolve_valid && resolve_count != 0
               && outstanding[resolve_queue[resolve_head].slot] == 0
               && !(lane_cmd_valid && lane_cmd.slot == resolve_queue[resolve_head].slot)) begin
        resolve_valid <= 1'b1;
        resolve_req   <= resolve_queue[resolve_head];
      end

      resolve_count <= resolve_count + 3'(push_resolve) - 3'(resolve_valid && resolve_ready);
      if (resolve_valid && resolve_ready) resolve_head <= resolve_head + 2'd1;
    end
  end

endmodule
