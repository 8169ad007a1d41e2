// Scheduler and frame manager testbench: scripted link traffic through four
// schedulers and the frame manager, with stand-ins for lanes, resolve, writer
// and video. Invariants are checked all along, the last closed frame and
// claim answers where the script asks for them, and event counts and
// displayed frames against the case's expectations at the end.

module sched_tb;
  import daloa_pkg::*;

  localparam int LINKS          = 4;
  localparam int REPLAY_CLOCKS  = 1024;
  localparam int LANE_TAIL      = 24;
  localparam int RESOLVE_CLOCKS = 1030;
  localparam int WRITE_CLOCKS   = 700;
  localparam int RESET_CLOCKS   = 16;
  localparam int REPORT_CLOCKS  = 40;
  localparam int CASE_CLOCKS    = 2000000;
  localparam logic [31:0] WEIGHT = 32'h3E80_0000;

  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  always #5.556 clk_core = !clk_core;

  int cycle = 0;
  always @(posedge clk_core) cycle++;

  int failed = 0;
  int passed = 0;

  task automatic fail(input string what);
    $display("  FAIL at clock %0d: %s", cycle, what);
    failed++;
  endtask

  // ---------------------------------------------------------------- script

  typedef enum { C_PASS, C_EOF, C_DEADLINE, C_SWITCH, C_LINKDOWN, C_LINKUP, C_CORERESET,
                 C_WAIT, C_CLOSED, C_ANSWER } command_kind_t;

  typedef struct {
    command_kind_t kind;
    int link, frame, col, row, node_slot, pass, crc_bad, count;
    int status, buffer, bound, unwritten;
  } command_t;

  command_t commands [$];
  int       grid_cols_value = 2;
  int       grid_rows_value = 1;
  string    expect_names [$];
  int       expect_values [$];
  int       expect_display [$];
  logic     expect_display_given = 1'b0;

  // the text after the first word and the blanks around it
  function automatic string after_word(input string text);
    int at;
    at = 0;
    while (at < text.len() && (text[at] == " " || text[at] == "\t")) at++;
    while (at < text.len() && !(text[at] == " " || text[at] == "\t" || text[at] == "\n")) at++;
    return at < text.len() ? text.substr(at, text.len() - 1) : "";
  endfunction

  function automatic void read_case(input string path);
    int       file, n;
    string    line, word;
    command_t c;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open case %s", path);
    while ($fgets(line, file) != 0) begin
      c = '{kind: C_PASS, link: 0, frame: 0, col: 0, row: 0, node_slot: 0, pass: 0,
            crc_bad: 0, count: 0, status: 0, buffer: -1, bound: -1, unwritten: -1};
      if ($sscanf(line, "# grid %d %d", grid_cols_value, grid_rows_value) == 2) continue;
      if ($sscanf(line, "%s", word) != 1 || word[0] == "#") continue;
      if (word == "eof") begin
        void'($sscanf(line, "eof %d %d", c.link, c.frame));
        c.kind = C_EOF;
      end else if (word == "deadline") c.kind = C_DEADLINE;
      else if (word == "switch") c.kind = C_SWITCH;
      else if (word == "corereset") c.kind = C_CORERESET;
      else if (word == "linkdown") begin
        void'($sscanf(line, "linkdown %d", c.link));
        c.kind = C_LINKDOWN;
      end else if (word == "linkup") begin
        void'($sscanf(line, "linkup %d", c.link));
        c.kind = C_LINKUP;
      end else if (word == "wait") begin
        void'($sscanf(line, "wait %d", c.count));
        c.kind = C_WAIT;
      end else if (word == "answer") begin
        // answer LINK FRAME COL ROW STATUS [buffer B] [within CLOCKS]
        // [unwritten FRAME]: the next answer to a claim of that tile other
        // than retry, or any answer for STATUS retry. A pass answered retry
        // claims again, and within counts from its first claim.
        string key;
        int    value;
        c.kind = C_ANSWER;
        if ($sscanf(line, "answer %d %d %d %d %s", c.link, c.frame, c.col, c.row, word) != 5)
          $fatal(1, "bad case line: %s", line);
        c.status = status_code(word);
        word = line;
        repeat (6) word = after_word(word);
        while ($sscanf(word, "%s", key) == 1) begin
          if ($sscanf(word, "%s %d", key, value) != 2) $fatal(1, "bad case line: %s", line);
          if (key == "buffer") c.buffer = value;
          else if (key == "within") c.bound = value;
          else if (key == "unwritten") c.unwritten = value;
          else $fatal(1, "bad case line: %s", line);
          word = after_word(after_word(word));
        end
      end else if (word == "closed") begin
        // a frame number, or none for an invalid last closed frame
        c.kind = C_CLOSED;
        if ($sscanf(line, "closed %d", c.frame) != 1) begin
          if ($sscanf(line, "closed %s", word) != 1 || word != "none")
            $fatal(1, "bad case line: %s", line);
          c.frame = -1;
        end
      end else begin
        n = $sscanf(line, "%d %d %d %d %d %d", c.link, c.frame, c.col, c.row,
                    c.node_slot, c.pass);
        if (n != 6) $fatal(1, "bad case line: %s", line);
        word = line;
        repeat (6) word = after_word(word);
        if ($sscanf(word, "%d", c.crc_bad) != 1) c.crc_bad = 0;
      end
      commands.push_back(c);
    end
    $fclose(file);
  endfunction

  function automatic int status_code(input string name);
    case (name)
      "ok":             return int'(CLAIM_OK);
      "stale_frame":    return int'(CLAIM_STALE);
      "frame_full":     return int'(CLAIM_FULL);
      "duplicate_tile": return int'(CLAIM_DUPLICATE);
      "retry":          return int'(CLAIM_RETRY);
      default: begin
        $fatal(1, "unknown claim answer %s", name);
        return -1;
      end
    endcase
  endfunction

  function automatic string status_name(input int code);
    case (code)
      int'(CLAIM_OK):        return "ok";
      int'(CLAIM_STALE):     return "stale_frame";
      int'(CLAIM_FULL):      return "frame_full";
      int'(CLAIM_DUPLICATE): return "duplicate_tile";
      int'(CLAIM_RETRY):     return "retry";
      default:               return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic void read_expect(input string path);
    int    file, value;
    string line, word, name;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open expectations %s", path);
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s", word) != 1 || word[0] == "#") continue;
      if (word == "count") begin
        if ($sscanf(line, "count %s %d", name, value) != 2) $fatal(1, "bad line: %s", line);
        expect_names.push_back(name);
        expect_values.push_back(value);
      end else if (word == "display") begin
        expect_display_given = 1'b1;
        line = line.substr(7, line.len() - 1);
        while ($sscanf(line, "%d", value) == 1) begin
          expect_display.push_back(value);
          line = after_word(line);
        end
      end
    end
    $fclose(file);
  endfunction

  // ------------------------------------------------------------ the units

  logic [5:0]    grid_cols, grid_rows;
  logic          desc_valid [LINKS], desc_ready [LINKS];
  descriptor_t   desc [LINKS];
  logic          pb_free [LINKS];
  logic          claim_valid [LINKS], claim_ready [LINKS];
  tile_id_t      claim_tile [LINKS];
  logic          claim_done [LINKS];
  claim_status_t claim_status;
  logic [1:0]    claim_store;
  logic [127:0]  claim_weights;
  logic          eof_valid [LINKS], eof_ready [LINKS];
  logic [7:0]    eof_frame [LINKS];
  logic          close_valid;
  logic [7:0]    close_frame;
  logic [LINKS-1:0] close_done;
  logic          lane_cmd_valid [LINKS], lane_cmd_ready [LINKS];
  lane_cmd_t     lane_cmd [LINKS];
  logic          lane_done [LINKS];
  logic          resolve_valid [LINKS], resolve_ready [LINKS];
  resolve_req_t  resolve_req [LINKS];
  logic          slot_free [LINKS];
  logic [1:0]    slot_free_id [LINKS];
  logic [LINKS-1:0] ev_accepted, ev_bad_header, ev_out_of_order, ev_stale_frame;
  logic [LINKS-1:0] ev_frame_full, ev_duplicate_tile, ev_closed_short;

  logic          written_valid;
  tile_id_t      written_tile;
  logic          handover_valid, handover_ready;
  logic [1:0]    handover_store;
  logic [7:0]    handover_frame;
  logic          release_valid;
  logic [1:0]    release_store;
  logic          release_skipped;
  logic          holds_valid;
  logic [3:0]    holds;
  logic          holds_request;
  logic          deadline, switch_point;
  logic [3:0]    link_up;
  logic          commit_refused;
  logic [7:0]    last_closed;
  logic          last_closed_valid;
  logic          ev_frame_complete, ev_frame_discarded, ev_frame_skipped;
  logic          ev_frame_late, ev_weight_refused;
  logic [3:0]    store_live;
  logic [7:0]    live_frame [4];

  assign grid_cols = 6'(grid_cols_value);
  assign grid_rows = 6'(grid_rows_value);

  for (genvar link = 0; link < LINKS; link++) begin : link_path
    scheduler sched (
      .clk_core, .rst_core, .grid_cols, .grid_rows,
      .desc_valid(desc_valid[link]), .desc_ready(desc_ready[link]), .desc(desc[link]),
      .pb_free(pb_free[link]),
      .claim_valid(claim_valid[link]), .claim_ready(claim_ready[link]),
      .claim_tile(claim_tile[link]), .claim_done(claim_done[link]),
      .claim_status, .claim_store, .claim_weights,
      .eof_valid(eof_valid[link]), .eof_ready(eof_ready[link]), .eof_frame(eof_frame[link]),
      .close_valid, .close_frame, .close_done(close_done[link]),
      .lane_cmd_valid(lane_cmd_valid[link]), .lane_cmd_ready(lane_cmd_ready[link]),
      .lane_cmd(lane_cmd[link]), .lane_done(lane_done[link]),
      .resolve_valid(resolve_valid[link]), .resolve_ready(resolve_ready[link]),
      .resolve_req(resolve_req[link]),
      .slot_free(slot_free[link]), .slot_free_id(slot_free_id[link]),
      .ev_accepted(ev_accepted[link]), .ev_bad_header(ev_bad_header[link]),
      .ev_out_of_order(ev_out_of_order[link]), .ev_stale_frame(ev_stale_frame[link]),
      .ev_frame_full(ev_frame_full[link]), .ev_duplicate_tile(ev_duplicate_tile[link]),
      .ev_closed_short(ev_closed_short[link])
    );
  end

  frame_manager frames (
    .clk_core, .rst_core, .grid_cols, .grid_rows,
    .claim_valid, .claim_ready, .claim_tile, .claim_done,
    .claim_status, .claim_store, .claim_weights,
    .eof_valid, .eof_ready, .eof_frame,
    .close_valid, .close_frame, .close_done,
    .written_valid, .written_tile,
    .handover_valid, .handover_ready, .handover_store, .handover_frame,
    .release_valid, .release_store, .release_skipped,
    .holds_valid, .holds, .holds_request,
    .deadline, .switch_point,
    .link_up, .memory_reset(1'b0),
    .weights_staged(128'd0), .commit_valid(1'b0), .commit_frame(8'd0), .commit_refused,
    .last_closed, .last_closed_valid,
    .store_live, .store_frame(live_frame),
    .ev_frame_complete, .ev_frame_discarded, .ev_frame_skipped,
    .ev_frame_late, .ev_weight_refused
  );

  // ------------------------------------------------------------- counters

  int count_accepted, count_bad_header, count_out_of_order, count_stale_frame;
  int count_frame_full, count_duplicate_tile, count_closed_short;
  int count_complete, count_discarded, count_skipped;

  always @(posedge clk_core) begin
    if (rst_core) begin
      count_accepted = 0; count_bad_header = 0; count_out_of_order = 0;
      count_stale_frame = 0; count_frame_full = 0; count_duplicate_tile = 0;
      count_closed_short = 0; count_complete = 0; count_discarded = 0; count_skipped = 0;
    end else begin
      count_accepted       += $countones(ev_accepted);
      count_bad_header     += $countones(ev_bad_header);
      count_out_of_order   += $countones(ev_out_of_order);
      count_stale_frame    += $countones(ev_stale_frame);
      count_frame_full     += $countones(ev_frame_full);
      count_duplicate_tile += $countones(ev_duplicate_tile);
      count_closed_short   += $countones(ev_closed_short);
      count_complete       += int'(ev_frame_complete);
      count_discarded      += int'(ev_frame_discarded);
      count_skipped        += int'(ev_frame_skipped);
    end
  end

  function automatic int counted(input string name);
    case (name)
      "accepted":       return count_accepted;
      "bad_header":     return count_bad_header;
      "out_of_order":   return count_out_of_order;
      "stale_frame":    return count_stale_frame;
      "frame_full":     return count_frame_full;
      "duplicate_tile": return count_duplicate_tile;
      "closed_short":   return count_closed_short;
      "complete":       return count_complete;
      "discarded":      return count_discarded;
      "skipped":        return count_skipped;
      default: begin
        $fatal(1, "unknown count %s", name);
        return -1;
      end
    endcase
  endfunction

  // --------------------------------------------------------- claim answers

  logic     claim_open [LINKS];
  int       claim_since [LINKS];
  tile_id_t claim_asked [LINKS];
  int       frame_writes [256];
  command_t watches [$];

  task automatic answered(input int l);
    int       waited;
    string    problems;
    command_t w;
    waited = cycle - claim_since[l];
    for (int n = 0; n < watches.size(); n++) begin
      w = watches[n];
      if (w.link != l || w.frame != int'(claim_asked[l].frame) || w.col != int'(claim_asked[l].col)
          || w.row != int'(claim_asked[l].row)
          || (claim_status == CLAIM_RETRY && w.status != int'(CLAIM_RETRY)))
        continue;
      watches.delete(n);
      problems = "";
      if (int'(claim_status) != w.status) problems = {problems, ", expected ", status_name(w.status)};
      if (w.buffer >= 0 && int'(claim_store) != w.buffer)
        problems = {problems, $sformatf(", expected buffer %0d", w.buffer)};
      if (w.bound >= 0 && waited > w.bound)
        problems = {problems, $sformatf(", expected within %0d clocks", w.bound)};
      if (w.unwritten >= 0 && frame_writes[w.unwritten] != 0)
        problems = {problems, $sformatf(", expected before any tile of frame %0d is written, %0d were",
                                        w.unwritten, frame_writes[w.unwritten])};
      $display("  clock %0d: link %0d, frame %0d tile (%0d,%0d) answered %s in buffer %0d, %0d clocks after its first claim",
               cycle, l, w.frame, w.col, w.row, status_name(int'(claim_status)), claim_store, waited);
      if (problems == "") passed++;
      else fail($sformatf("link %0d, frame %0d tile (%0d,%0d) answered %s%s", l, w.frame, w.col, w.row,
                          status_name(int'(claim_status)), problems));
      break;
    end
  endtask

  initial
    for (int f = 0; f < 256; f++) frame_writes[f] = 0;

  always @(posedge clk_core) begin
    for (int l = 0; l < LINKS; l++) begin
      if (rst_core) begin
        claim_open[l] = 1'b0;
      end else begin
        if (claim_valid[l] && !claim_open[l]) begin
          claim_open[l]  = 1'b1;
          claim_since[l] = cycle;
        end
        if (claim_valid[l] && claim_ready[l]) claim_asked[l] = claim_tile[l];
        if (claim_done[l]) begin
          answered(l);
          if (claim_status != CLAIM_RETRY) claim_open[l] = 1'b0;
        end
      end
    end
    if (!rst_core && written_valid) frame_writes[written_tile.frame]++;
  end

  // --------------------------------------------------------- link stand-in

  // A pass descriptor takes one of three pass buffers, which come back
  // through pb_free in the order they were handed out.
  descriptor_t link_queue [LINKS][$];
  int          buffers_out [LINKS];
  int          next_buffer [LINKS];

  always @(posedge clk_core) begin
    for (int l = 0; l < LINKS; l++) begin
      if (rst_core) begin
        buffers_out[l] = 0;
        next_buffer[l] = 0;
      end else begin
        if (desc_valid[l] && desc_ready[l]) begin
          void'(link_queue[l].pop_front());
          if (!desc[l].eof) begin
            buffers_out[l]++;
            next_buffer[l] = (next_buffer[l] + 1) % 3;
          end
        end
        if (pb_free[l]) begin
          if (buffers_out[l] == 0) fail($sformatf("link %0d freed a pass buffer it does not hold", l));
          else buffers_out[l]--;
        end
      end
    end
  end

  always @(negedge clk_core) begin
    #1;
    for (int l = 0; l < LINKS; l++) begin
      desc_valid[l] = 1'b0;
      desc[l]       = '0;
      if (!rst_core && link_queue[l].size() != 0
          && (link_queue[l][0].eof || buffers_out[l] < 3)) begin
        desc_valid[l]    = 1'b1;
        desc[l]          = link_queue[l][0];
        desc[l].buffer   = link_queue[l][0].eof ? 2'd0 : 2'(next_buffer[l]);
      end
    end
  end

  // --------------------------------------------------------- lane stand-in

  typedef enum { SLOT_FREE, SLOT_ACCUMULATING, SLOT_RESOLVING } slot_state_t;

  slot_state_t slot_state [LINKS][4];
  int          slot_passes [LINKS][4];
  int          slot_pending [LINKS][4];
  int          replay_left [LINKS];
  int          done_at [LINKS][$];
  int          done_slot [LINKS][$];

  function automatic logic [31:0] weight_sum(input int passes);
    case (passes)
      1: return 32'h3E80_0000;
      2: return 32'h3F00_0000;
      3: return 32'h3F40_0000;
      4: return 32'h3F80_0000;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  always @(posedge clk_core) begin
    for (int l = 0; l < LINKS; l++) begin
      if (rst_core) begin
        replay_left[l] = 0;
        done_at[l].delete();
        done_slot[l].delete();
        for (int s = 0; s < 4; s++) begin
          slot_state[l][s]   = SLOT_FREE;
          slot_passes[l][s]  = 0;
          slot_pending[l][s] = 0;
        end
      end else begin
        if (replay_left[l] > 0) replay_left[l]--;
        if (lane_done[l]) begin
          automatic int s = done_slot[l].pop_front();
          void'(done_at[l].pop_front());
          slot_pending[l][s]--;
        end
        if (lane_cmd_valid[l] && lane_cmd_ready[l]) begin
          automatic int s = int'(lane_cmd[l].slot);
          if (lane_cmd[l].weight != WEIGHT)
            fail($sformatf("link %0d lane command with weight %h", l, lane_cmd[l].weight));
          if (lane_cmd[l].first) begin
            if (slot_state[l][s] != SLOT_FREE)
              fail($sformatf("link %0d first pass into lane slot %0d, which is not free", l, s));
            slot_state[l][s]  = SLOT_ACCUMULATING;
            slot_passes[l][s] = 1;
          end else begin
            if (slot_state[l][s] != SLOT_ACCUMULATING)
              fail($sformatf("link %0d later pass into lane slot %0d, which is not accumulating",
                             l, s));
            slot_passes[l][s]++;
          end
          slot_pending[l][s]++;
          replay_left[l] = REPLAY_CLOCKS;
          done_at[l].push_back(cycle + REPLAY_CLOCKS + LANE_TAIL);
          done_slot[l].push_back(s);
        end
      end
    end
  end

  always @(negedge clk_core) begin
    #1;
    for (int l = 0; l < LINKS; l++) begin
      lane_cmd_ready[l] = !rst_core && replay_left[l] == 0;
      lane_done[l]      = !rst_core && done_at[l].size() != 0 && done_at[l][0] <= cycle;
    end
  end

  // ------------------------------------------------------ resolve stand-in

  int       resolve_left [LINKS];
  int       resolve_slot [LINKS];
  tile_id_t resolve_tile [LINKS];
  tile_id_t writer_queue [$];
  int       writer_left;
  tile_id_t writer_tile;

  always @(posedge clk_core) begin
    for (int l = 0; l < LINKS; l++) begin
      if (rst_core) begin
        resolve_left[l] = 0;
      end else begin
        if (slot_free[l]) begin
          slot_state[l][slot_free_id[l]] = SLOT_FREE;
          slot_passes[l][slot_free_id[l]] = 0;
          writer_queue.push_back(resolve_tile[l]);
        end
        if (resolve_left[l] > 0) resolve_left[l]--;
        if (resolve_valid[l] && resolve_ready[l]) begin
          automatic int s = int'(resolve_req[l].slot);
          if (slot_state[l][s] != SLOT_ACCUMULATING)
            fail($sformatf("link %0d resolve of lane slot %0d, which is not accumulating", l, s));
          if (slot_pending[l][s] != 0)
            fail($sformatf("link %0d resolve of lane slot %0d with %0d lane writes pending",
                           l, s, slot_pending[l][s]));
          if (resolve_req[l].weight_sum != weight_sum(slot_passes[l][s]))
            fail($sformatf("link %0d tile of %0d passes resolved with W = %h", l,
                           slot_passes[l][s], resolve_req[l].weight_sum));
          slot_state[l][s] = SLOT_RESOLVING;
          resolve_left[l]  = RESOLVE_CLOCKS;
          resolve_slot[l]  = s;
          resolve_tile[l]  = resolve_req[l].tile;
        end
      end
    end
  end

  always @(negedge clk_core) begin
    #1;
    for (int l = 0; l < LINKS; l++) begin
      resolve_ready[l] = !rst_core && resolve_left[l] == 0;
      slot_free[l]     = !rst_core && resolve_left[l] == 1;
      slot_free_id[l]  = 2'(resolve_slot[l]);
    end
  end

  // ------------------------------------------------------- writer stand-in

  logic        shown_valid, waiting_valid;
  logic [1:0]  shown_store, waiting_store;
  logic [7:0]  shown_frame, waiting_frame;
  int          store_frame [4];
  int          store_tiles [4];
  logic [4095:0] store_written [4];
  int          spare_tiles;

  // a tile whose frame no longer holds its buffer goes to the spare region
  function automatic logic spare_region(input tile_id_t tile);
    return !(store_live[tile.store] && live_frame[tile.store] == tile.frame);
  endfunction

  function automatic logic video_holds(input logic [1:0] store);
    return (shown_valid && shown_store == store) || (waiting_valid && waiting_store == store);
  endfunction

  always @(posedge clk_core) begin
    if (rst_core) begin
      writer_queue.delete();
      writer_left = 0;
      spare_tiles = 0;
    end else begin
      if (writer_left > 0) writer_left--;
      if (writer_left == 0 && writer_queue.size() != 0) begin
        writer_tile = writer_queue.pop_front();
        writer_left = WRITE_CLOCKS;
        if (spare_region(writer_tile)) begin
          spare_tiles++;
        end else begin
          if (video_holds(writer_tile.store))
            fail($sformatf("tile of frame %0d written into buffer %0d, which the video holds",
                           writer_tile.frame, writer_tile.store));
          if (handover_valid && handover_store == writer_tile.store)
            fail($sformatf("tile written into buffer %0d while it is handed over",
                           writer_tile.store));
          if (store_frame[writer_tile.store] != int'(writer_tile.frame)) begin
            store_frame[writer_tile.store]   = int'(writer_tile.frame);
            store_tiles[writer_tile.store]   = 0;
            store_written[writer_tile.store] = '0;
          end
          if (!store_written[writer_tile.store][{writer_tile.row, writer_tile.col}]) begin
            store_written[writer_tile.store][{writer_tile.row, writer_tile.col}] = 1'b1;
            store_tiles[writer_tile.store]++;
          end
        end
      end
    end
  end

  always @(negedge clk_core) begin
    #1;
    written_valid = !rst_core && writer_left == 1;
    written_tile  = writer_tile;
  end

  // -------------------------------------------------------- video stand-in

  // Releases and holds reports leave in order on one channel. A core reset
  // empties the channel, and a fresh report follows the frame manager's
  // request after a crossing delay, long enough for the frame manager to see
  // claims first.
  typedef struct {
    logic       holds;
    logic [1:0] store;
    logic       skipped;
    logic [3:0] mask;
  } message_t;

  message_t messages [$];
  logic     reported;
  int       request_age;
  int       displayed [$];
  logic     switch_now = 1'b0;

  task automatic release_buffer(input logic [1:0] store, input logic skipped);
    messages.push_back('{holds: 1'b0, store: store, skipped: skipped, mask: 4'd0});
  endtask

  initial begin
    shown_valid   = 1'b0;
    waiting_valid = 1'b0;
    reported      = 1'b0;
    for (int b = 0; b < 4; b++) begin
      store_frame[b]   = -1;
      store_tiles[b]   = 0;
      store_written[b] = '0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core) begin
      messages.delete();
      reported    = 1'b0;
      request_age = 0;
    end else begin
      if (handover_valid && handover_ready) begin
        if (video_holds(handover_store))
          fail($sformatf("handover of buffer %0d, which the video holds", handover_store));
        if (waiting_valid) release_buffer(waiting_store, 1'b1);
        waiting_valid = 1'b1;
        waiting_store = handover_store;
        waiting_frame = handover_frame;
      end
      if (switch_now && waiting_valid) begin
        if (store_frame[waiting_store] != int'(waiting_frame)
            || store_tiles[waiting_store] != grid_cols_value * grid_rows_value)
          fail($sformatf("frame %0d displayed with %0d of its tiles written", waiting_frame,
                         store_frame[waiting_store] == int'(waiting_frame)
                           ? store_tiles[waiting_store] : 0));
        if (shown_valid) release_buffer(shown_store, 1'b0);
        shown_valid   = 1'b1;
        shown_store   = waiting_store;
        shown_frame   = waiting_frame;
        waiting_valid = 1'b0;
        displayed.push_back(int'(shown_frame));
      end
      if ((release_valid || holds_valid) && messages.size() != 0)
        void'(messages.pop_front());
      request_age = holds_request ? request_age + 1 : 0;
      if (!holds_request) reported = 1'b0;
      else if (!reported && request_age > REPORT_CLOCKS) begin
        messages.push_back('{holds: 1'b1, store: 2'd0, skipped: 1'b0,
                             mask: (shown_valid ? 4'd1 << shown_store : 4'd0)
                                   | (waiting_valid ? 4'd1 << waiting_store : 4'd0)});
        reported = 1'b1;
      end
    end
  end

  always @(negedge clk_core) begin
    #1;
    handover_ready  = 1'b1;
    release_valid   = 1'b0;
    holds_valid     = 1'b0;
    release_store   = '0;
    release_skipped = 1'b0;
    holds           = '0;
    if (!rst_core && messages.size() != 0) begin
      if (messages[0].holds) begin
        holds_valid = 1'b1;
        holds       = messages[0].mask;
      end else begin
        release_valid   = 1'b1;
        release_store   = messages[0].store;
        release_skipped = messages[0].skipped;
      end
    end
  end

  // ------------------------------------------------------------ the script

  function automatic logic quiet();
    logic busy;
    busy = 1'b0;
    for (int l = 0; l < LINKS; l++)
      busy |= link_queue[l].size() != 0 || replay_left[l] != 0 || done_at[l].size() != 0
              || resolve_left[l] != 0 || resolve_valid[l] || claim_valid[l] || eof_valid[l];
    return !busy && writer_queue.size() == 0 && writer_left == 0 && !handover_valid
           && messages.size() == 0;
  endfunction

  task automatic wait_quiet();
    int calm;
    calm = 0;
    while (calm < 64) begin
      @(posedge clk_core);
      calm = quiet() ? calm + 1 : 0;
    end
  endtask

  task automatic push_packet(input command_t c);
    descriptor_t d;
    d = '0;
    d.eof = c.kind == C_EOF;
    d.frame = 8'(c.frame);
    if (c.kind == C_PASS) begin
      d.col       = 6'(c.col);
      d.row       = 6'(c.row);
      d.node_slot = 2'(c.node_slot);
      d.pass      = 2'(c.pass);
    end
    // a pass with a bad CRC never leaves the receiver
    if (c.crc_bad == 0) link_queue[c.link].push_back(d);
  endtask

  task automatic run_script();
    int i;
    i = 0;
    while (i < commands.size()) begin
      automatic command_t c = commands[i];
      case (c.kind)
        C_PASS, C_EOF: push_packet(c);
        C_DEADLINE: begin
          wait_quiet();
          @(negedge clk_core);
          deadline = 1'b1;
          @(negedge clk_core);
          deadline = 1'b0;
        end
        C_SWITCH: begin
          wait_quiet();
          @(negedge clk_core);
          switch_point = 1'b1;
          switch_now   = 1'b1;
          @(negedge clk_core);
          switch_point = 1'b0;
          switch_now   = 1'b0;
        end
        C_LINKDOWN: begin
          // the link goes down once its last descriptor has been decided
          begin
            automatic int calm = 0;
            while (calm < 16) begin
              @(posedge clk_core);
              calm = (link_queue[c.link].size() == 0 && !claim_valid[c.link]) ? calm + 1 : 0;
            end
          end
          @(negedge clk_core);
          link_up[c.link] = 1'b0;
          repeat (8) @(negedge clk_core);
        end
        C_LINKUP: begin
          repeat (300) @(negedge clk_core);
          link_up[c.link] = 1'b1;
        end
        C_CORERESET: begin
          // in mid-traffic, then the packets that follow are waiting so the
          // first clock after the release already offers a descriptor
          repeat (200) @(negedge clk_core);
          #2 rst_core = 1'b1;
          for (int l = 0; l < LINKS; l++) link_queue[l].delete();
          repeat (RESET_CLOCKS) @(negedge clk_core);
          while (i + 1 < commands.size()
                 && (commands[i + 1].kind == C_PASS || commands[i + 1].kind == C_EOF)) begin
            i++;
            push_packet(commands[i]);
          end
          rst_core = 1'b0;
          @(posedge clk_core);
          if (commands[i].kind != C_CORERESET) begin
            automatic logic offered = 1'b0;
            for (int l = 0; l < LINKS; l++) offered |= desc_valid[l];
            if (!offered) fail("no descriptor offered in the first clock after the core reset");
          end
        end
        C_WAIT: repeat (c.count) @(negedge clk_core);
        C_ANSWER: watches.push_back(c);
        C_CLOSED: begin
          wait_quiet();
          if (c.frame < 0 ? !last_closed_valid
                          : last_closed_valid && int'(last_closed) == c.frame)
            passed++;
          else
            fail($sformatf("last closed frame %s, expected %s",
                           last_closed_valid ? $sformatf("%0d", last_closed) : "none",
                           c.frame < 0 ? "none" : $sformatf("%0d", c.frame)));
        end
        default: ;
      endcase
      i++;
    end
    wait_quiet();
  endtask

  // ------------------------------------------------------------ the checks

  task automatic final_checks();
    for (int n = 0; n < expect_names.size(); n++) begin
      if (counted(expect_names[n]) == expect_values[n]) passed++;
      else fail($sformatf("%s counted %0d, expected %0d", expect_names[n],
                          counted(expect_names[n]), expect_values[n]));
    end
    if (expect_display_given) begin
      automatic logic same = displayed.size() == expect_display.size();
      for (int n = 0; n < displayed.size() && same; n++) same = displayed[n] == expect_display[n];
      if (same) passed++;
      else fail($sformatf("displayed frames %p, expected %p", displayed, expect_display));
    end
    foreach (watches[n])
      fail($sformatf("link %0d, frame %0d tile (%0d,%0d) never answered", watches[n].link,
                     watches[n].frame, watches[n].col, watches[n].row));
    for (int l = 0; l < LINKS; l++) begin
      if (buffers_out[l] != 0)
        fail($sformatf("link %0d has %0d pass buffers not freed", l, buffers_out[l]));
      for (int s = 0; s < 4; s++)
        if (slot_state[l][s] != SLOT_FREE)
          fail($sformatf("link %0d lane slot %0d not free at the end", l, s));
    end
  endtask

  initial begin
    string case_path, expect_path;
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case=");
    if (!$value$plusargs("expect=%s", expect_path)) $fatal(1, "no +expect=");
    read_case(case_path);
    read_expect(expect_path);

    deadline     = 1'b0;
    switch_point = 1'b0;
    link_up      = 4'hF;
    repeat (RESET_CLOCKS) @(negedge clk_core);
    rst_core = 1'b0;

    fork
      run_script();
      begin
        repeat (CASE_CLOCKS) @(posedge clk_core);
        fail("case did not finish");
      end
    join_any
    disable fork;

    final_checks();
    $display("%0d tiles went to the spare region", spare_tiles);
    if (failed == 0) passed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
