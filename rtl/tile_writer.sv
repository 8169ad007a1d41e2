// Tile writer: pool allocation, done queue and the move into the frame store.
//
// We hand free pool buffers to the resolve paths, queue the tiles they finish
// and write each queued tile out in groups of three rows. A group sends one
// row to every controller, reading one pixel pair per clock in turn for the
// three rows, so every write FIFO receives one word per clock. Before a group
// starts we reserve its 49 words in each FIFO, so a group never stalls once
// started. A tile is reported written when the controllers have popped its
// last word from all three FIFOs.
module tile_writer
  import daloa_pkg::tile_id_t, daloa_pkg::pool_index_t,
         daloa_pkg::POOL_BUFFERS, daloa_pkg::POOL_INDEX_BITS;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_mem,
  input  logic        rst_mem,
  input  logic        rst_mem_port [3],
  input  logic        memory_reset_request,

  input  logic        alloc_request [4],
  output logic        alloc_grant [4],
  output pool_index_t alloc_buffer [4],

  input  logic        pool_we [4],
  input  pool_index_t pool_buffer [4],
  input  logic [8:0]  pool_addr [4],
  input  logic [95:0] pool_data [4],

  input  logic        done_valid [4],
  output logic        done_ready [4],
  input  tile_id_t    done_tile [4],
  input  pool_index_t done_buffer [4],

  output logic        written_valid,
  output tile_id_t    written_tile,

  input  logic [3:0]  store_live,
  input  logic [7:0]  store_frame [4],

  output logic        wr_valid [3],
  input  logic        wr_ready [3],
  output logic [32:0] wr_word [3]
);

  localparam int ROW_WORDS    = 49;
  localparam int FIFO_DEPTH   = 512;
  localparam int LAST_GROUP   = 10;
  localparam int LINE_WORDS   = 672;
  localparam int GROUP_STRIDE = 3 * LINE_WORDS;
  localparam logic [21:0] SPARE_ADDRESS = 22'h0F0000;

  // word counts per FIFO, never more than about 1100 apart
  localparam int COUNT_BITS   = 12;

  // reset levels across the two domains
  logic [1:0] mem_reset_sync;
  logic [4:0] core_reset_delay;
  logic [1:0] core_reset_sync_mem;
  logic       clear_write;
  logic       clear_read;

  // These flops sample the resets as data and carry no reset themselves.
  // The write side clears five core clocks after rst_core asserts, after
  // the memory side has already cleared, so neither side sees the other's
  // pointer jump back to zero.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_core) begin
    mem_reset_sync   <= {mem_reset_sync[0], rst_mem};
    core_reset_delay <= {core_reset_delay[3:0], rst_core};
  end

  always_ff @(posedge clk_mem)
    core_reset_sync_mem <= {core_reset_sync_mem[0], rst_core};
  /* verilator lint_on SYNCASYNCNET */

  // The clear reaches most of the writer, so it leaves from a flop. A
  // memory soft reset is known on the core clock one clock before rst_mem
  // rises, so the clear starts with the reset and no word pushed during it
  // is taken.
  always_ff @(posedge clk_core)
    clear_write <= memory_reset_request || mem_reset_sync[1] || core_reset_delay[4];

  assign clear_read = core_reset_sync_mem[1];

  // allocator
  logic [POOL_BUFFERS-1:0] buffer_free;
  logic        release_buffer_valid;
  pool_index_t release_buffer;

  logic        free_found;
  pool_index_t lowest_free;
  logic [3:0]  grant_next;
  logic [1:0]  grant_last;

  always_comb begin
    free_found  = 1'b0;
    lowest_free = '0;
    for (int b = POOL_BUFFERS - 1; b >= 0; b--)
      if (buffer_free[b]) begin
        free_found  = 1'b1;
        lowest_free = pool_index_t'(b);
      end

    // Round robin from the path after the last one granted, so a waiting
    // path sees at most three other grants before its own. A path still
    // sees its own grant this clock, so it is skipped.
    grant_next = '0;
    for (int step = 4; step >= 1; step--) begin
      logic [1:0] path;
      path = grant_last + 2'(step);
      if (free_found && alloc_request[path] && !alloc_grant[path])
        grant_next = 4'(1 << path);
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      buffer_free  <= '1;
      grant_last   <= 2'd3;
      for (int p = 0; p < 4; p++) begin
        alloc_grant[p]  <= 1'b0;
        alloc_buffer[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        alloc_grant[p] <= grant_next[p];
        if (grant_next[p]) begin
          alloc_buffer[p] <= lowest_free;
          grant_last      <= 2'(p);
        end
      end

      if (release_buffer_valid)
        buffer_free[release_buffer] <= 1'b1;
      if (grant_next != 4'd0)
        buffer_free[lowest_free] <= 1'b0;
    end
  end

  // done ports, lowest port first
  logic [3:0] offer;
  logic [3:0] accept;

  always_comb
    for (int p = 0; p < 4; p++) begin
      done_ready[p] = offer[p];
      accept[p]     = offer[p] && done_valid[p];
    end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      offer <= '0;
    end else begin
      offer <= '0;
      for (int p = 3; p >= 0; p--)
        if (done_valid[p] && !offer[p])
          offer <= 4'(1 << p);
    end
  end

  // Done queue. It never holds more entries than there are pool buffers,
  // and its depth is rounded up to a power of two so the pointers wrap by
  // themselves.
  localparam int DONE_ENTRIES    = 2 ** POOL_INDEX_BITS;
  localparam int DONE_COUNT_BITS = $clog2(POOL_BUFFERS + 1);

  typedef struct packed {
    tile_id_t    tile;
    pool_index_t buffer;
  } done_entry_t;

  done_entry_t done_queue [DONE_ENTRIES];
  done_entry_t done_next;
  logic [POOL_INDEX_BITS-1:0] done_head;
  logic [POOL_INDEX_BITS-1:0] done_tail;
  logic [DONE_COUNT_BITS-1:0] done_count;
  logic        done_pop;

  always_ff @(posedge clk_core)
    for (int p = 0; p < 4; p++)
      if (accept[p])
        done_queue[done_tail] <= {done_tile[p], done_buffer[p]};

  assign done_next = done_queue[done_head];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      done_head  <= '0;
      done_tail  <= '0;
      done_count <= '0;
    end else begin
      if (accept != 4'd0)
        done_tail <= done_tail + 1'b1;
      if (done_pop)
        done_head <= done_head + 1'b1;
      done_count <= done_count + DONE_COUNT_BITS'(accept != 4'd0) - DONE_COUNT_BITS'(done_pop);
    end
  end

  // current tile
  logic        tile_valid;
  tile_id_t    tile;
  pool_index_t tile_buffer;
  logic [1:0]  tile_setup;
  logic [4:0]  column_third;
  logic [1:0]  first_controller;
  logic [21:0] row_offset;
  logic [21:0] tile_base;
  logic [1:0]  row_step [3];
  logic [3:0]  next_group;
  logic        tile_finish;

  assign done_pop = !tile_valid && done_count != '0;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      tile_valid  <= 1'b0;
      tile        <= '0;
      tile_buffer <= '0;
      tile_setup  <= '0;
    end else if (done_pop) begin
      tile_valid  <= 1'b1;
      tile        <= done_next.tile;
      tile_buffer <= done_next.buffer;
      tile_setup  <= 2'd2;
    end else begin
      if (tile_finish)
        tile_valid <= 1'b0;
      if (tile_setup != 2'd0)
        tile_setup <= tile_setup - 1'b1;
    end
  end

  // col div 3 and col mod 3 from a table, because a divider by three would
  // be built as a chain of subtractors
  function automatic logic [447:0] thirds_table();
    for (int value = 0; value < 64; value++)
      thirds_table[7 * value +: 7] = {5'(value / 3), 2'(value % 3)};
  endfunction

  localparam logic [447:0] THIRDS = thirds_table();

  // frame-store address of row 0 and the controller that takes it
  logic [6:0] column_split;
  logic [1:0] row_residue;
  logic [2:0] first_sum;

  assign column_split = THIRDS[7 * tile.col +: 7];
  assign row_residue  = THIRDS[7 * tile.row +: 2];
  // 32 r mod 3 is 2 (r mod 3)
  assign first_sum    = {1'b0, column_split[1:0]} + {1'b0, row_residue[0], 1'b0} + {2'b0, row_residue[1]};

  always_ff @(posedge clk_core) begin
    column_third     <= column_split[6:2];
    first_controller <= first_sum >= 3'd3 ? 2'(first_sum - 3'd3) : first_sum[1:0];
    row_offset       <= (22'(tile.row) << 14) + (22'(tile.row) << 12) + (22'(tile.row) << 10);
    tile_base        <= {tile.store, 20'b0} + row_offset + (22'(column_third) << 5) + (22'(column_third) << 4);
    for (int c = 0; c < 3; c++)
      row_step[c] <= 2'((c + 3 - 32'(first_controller)) % 3);
  end

  // A tile whose frame no longer holds its buffer was discarded by a jump,
  // and the buffer may already belong to the next frame, so every group
  // started from then on goes to the spare region above the image.
  logic [3:0] live_copy;
  logic [7:0] live_frame [4];
  logic       tile_live;

  always_ff @(posedge clk_core) begin
    live_copy <= store_live;
    for (int b = 0; b < 4; b++) live_frame[b] <= store_frame[b];
    tile_live  <= live_copy[tile.store] && live_frame[tile.store] == tile.frame;
  end

  // write-side tracking of every FIFO
  logic [COUNT_BITS-1:0] reserved [3];
  logic [COUNT_BITS-1:0] popped [3];
  logic [9:0]  popped_count [3];
  logic [2:0]  space;

  // The space flags lag the counts by a clock. That is safe because groups
  // start at least 49 clocks apart and popped counts only grow.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      space <= '0;
    else
      for (int c = 0; c < 3; c++)
        space[c] <= reserved[c] - popped[c] <= COUNT_BITS'(FIFO_DEPTH - ROW_WORDS);

  // group sequencer
  logic        group_active;
  logic        group_last;
  logic        group_spare;
  logic [2:0]  group_present;
  logic [5:0]  group_row [3];
  logic [2:0][21:0] group_address;
  pool_index_t group_buffer;
  logic [1:0]  issue_controller;
  logic [3:0]  issue_pair;
  logic        group_tail;
  logic        draining;
  logic [2:0]  next_present;
  logic        group_start;
  logic        pipeline_busy;

  always_comb
    for (int c = 0; c < 3; c++)
      next_present[c] = next_group != 4'(LAST_GROUP) || row_step[c] != 2'd2;

  assign group_start = tile_valid && tile_setup == 2'd0 && !draining && !clear_write &&
                       next_group <= 4'(LAST_GROUP) && (!group_active || group_tail) &&
                       (space | ~next_present) == 3'b111;

  assign tile_finish = draining && !group_active && !pipeline_busy && !clear_write;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      group_active     <= 1'b0;
      group_last       <= 1'b0;
      group_spare      <= 1'b0;
      group_present    <= '0;
      group_address    <= '0;
      group_buffer     <= '0;
      issue_controller <= '0;
      issue_pair       <= '0;
      group_tail       <= 1'b0;
      next_group       <= '0;
      draining         <= 1'b0;
      for (int c = 0; c < 3; c++)
        group_row[c]   <= '0;
    end else if (clear_write) begin
      group_active <= 1'b0;
      next_group   <= '0;
      draining     <= 1'b0;
    end else begin
      if (group_start) begin
        group_active     <= 1'b1;
        group_last       <= next_group == 4'(LAST_GROUP);
        group_spare      <= !tile_live;
        group_present    <= next_present;
        group_buffer     <= tile_buffer;
        issue_controller <= '0;
        issue_pair       <= '0;
        group_tail       <= 1'b0;
        next_group       <= next_group + 1'b1;
        for (int c = 0; c < 3; c++) begin
          group_row[c] <= 6'({next_group, 1'b0}) + 6'(next_group) + 6'(row_step[c]);
          if (next_group == 4'd0)
            group_address[c] <= tile_base + (row_step[c] == 2'd0 ? 22'd0 :
                                             row_step[c] == 2'd1 ? 22'(LINE_WORDS) : 22'(2 * LINE_WORDS));
          else
            group_address[c] <= group_address[c] + 22'(GROUP_STRIDE);
        end
      end else if (group_active) begin
        if (group_tail) begin
          group_active <= 1'b0;
          if (group_last)
            draining <= 1'b1;
        end else if (issue_controller == 2'd2) begin
          issue_controller <= '0;
          if (issue_pair == 4'd15)
            group_tail <= 1'b1;
          else
            issue_pair <= issue_pair + 1'b1;
        end else begin
          issue_controller <= issue_controller + 1'b1;
        end
      end

      if (tile_finish) begin
        draining   <= 1'b0;
        next_group <= '0;
      end
    end
  end

  // pool reads, four clocks to read_data
  typedef struct packed {
    logic       valid;
    logic [1:0] controller;
    logic       first;
  } read_tag_t;

  read_tag_t [3:0] read_tag;
  logic        read_enable;
  pool_index_t read_buffer;
  logic [8:0]  read_addr;
  logic [95:0] read_data;
  logic        issue;

  assign issue = group_active && !group_tail && group_present[issue_controller];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      read_enable <= 1'b0;
      read_tag    <= '0;
    end else if (clear_write) begin
      read_enable <= 1'b0;
      read_tag    <= '0;
    end else begin
      read_enable <= issue;
      read_tag[0] <= {issue, issue_controller, issue_pair == 4'd0};
      read_tag[1] <= read_tag[0];
      read_tag[2] <= read_tag[1];
      read_tag[3] <= read_tag[2];
    end
  end

  always_ff @(posedge clk_core) begin
    read_buffer <= group_buffer;
    read_addr   <= {group_row[issue_controller][4:0], issue_pair};
  end

  writer_pool pool (
    .clk_core,
    .rst_core,
    .pool_we,
    .pool_buffer,
    .pool_addr,
    .pool_data,
    .read_enable,
    .read_buffer,
    .read_addr,
    .read_data
  );

  // words into the FIFOs
  logic [95:0] staged [3];
  logic [2:0][1:0]  words_left;
  logic [2:0][1:0]  word_index;
  logic [2:0]       push;
  logic [2:0][32:0] push_word;
  logic        fifo_full [3];
  logic [2:0]  load;

  always_comb
    for (int c = 0; c < 3; c++)
      load[c] = read_tag[3].valid && read_tag[3].controller == 2'(c);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      words_left <= '0;
      word_index <= '0;
      push       <= '0;
      push_word  <= '0;
    end else if (clear_write) begin
      words_left <= '0;
      push       <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        push[c] <= 1'b0;
        if (load[c] && read_tag[3].first) begin
          push[c]      <= 1'b1;
          push_word[c] <= {1'b1, 10'b0, group_spare ? SPARE_ADDRESS : group_address[c]};
        end else if (words_left[c] != 2'd0) begin
          push[c]      <= 1'b1;
          push_word[c] <= {1'b0, staged[c][32 * word_index[c] +: 32]};
        end

        if (load[c]) begin
          words_left[c] <= 2'd3;
          word_index[c] <= 2'd0;
        end else if (words_left[c] != 2'd0) begin
          words_left[c] <= words_left[c] - 1'b1;
          word_index[c] <= word_index[c] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core)
    for (int c = 0; c < 3; c++)
      if (load[c])
        staged[c] <= read_data;

  always_comb begin
    pipeline_busy = read_enable;
    for (int i = 0; i < 4; i++)
      pipeline_busy = pipeline_busy || read_tag[i].valid;
    for (int c = 0; c < 3; c++)
      pipeline_busy = pipeline_busy || words_left[c] != 2'd0 || push[c];
  end

  // reservations and popped counts
  logic [9:0] popped_step [3];

  always_comb
    for (int c = 0; c < 3; c++)
      popped_step[c] = popped_count[c] - popped[c][9:0];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      for (int c = 0; c < 3; c++) begin
        reserved[c] <= '0;
        popped[c]   <= '0;
      end
    end else if (clear_write) begin
      for (int c = 0; c < 3; c++) begin
        reserved[c] <= '0;
        popped[c]   <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (group_start && next_present[c])
          reserved[c] <= reserved[c] + COUNT_BITS'(ROW_WORDS);
        popped[c] <= popped[c] + COUNT_BITS'(popped_step[c]);
      end
    end
  end

  // buffer release at the end of a tile
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      release_buffer_valid <= 1'b0;
      release_buffer       <= '0;
    end else begin
      release_buffer_valid <= tile_finish;
      release_buffer       <= tile_buffer;
    end
  end

  // tiles in the FIFOs, with the word count that ends each
  typedef struct packed {
    tile_id_t         tile;
    logic [2:0][COUNT_BITS-1:0] last_word;
  } sent_entry_t;

  sent_entry_t sent [4];
  sent_entry_t sent_next;
  logic [1:0]  sent_head;
  logic [1:0]  sent_tail;
  logic [2:0]  sent_count;
  logic        sent_done;

  assign sent_next = sent[sent_head];

  logic [2:0] sent_popped;

  for (genvar c = 0; c < 3; c++) begin : g_sent_popped
    assign sent_popped[c] = popped[c] - sent_next.last_word[c] < COUNT_BITS'(2**(COUNT_BITS-1));
  end

  // The popped counts arrive from three edges of the die, so the compare is
  // registered. It is a clock old, so after the head moves or an entry is
  // written the queue waits a clock before it trusts it again. Popped counts
  // only grow, so an old compare is never early.
  logic [2:0] sent_popped_seen;
  logic       sent_settle;

  always_ff @(posedge clk_core)
    sent_popped_seen <= sent_popped;

  assign sent_done = sent_count != 3'd0 && &sent_popped_seen && !sent_settle;

  always_ff @(posedge clk_core)
    if (tile_finish)
      sent[sent_tail] <= {tile, reserved[2], reserved[1], reserved[0]};

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      sent_head     <= '0;
      sent_tail     <= '0;
      sent_count    <= '0;
      sent_settle   <= 1'b1;
      written_valid <= 1'b0;
      written_tile  <= '0;
    end else if (clear_write) begin
      sent_head     <= '0;
      sent_tail     <= '0;
      sent_count    <= '0;
      sent_settle   <= 1'b1;
      written_valid <= 1'b0;
    end else begin
      sent_settle   <= sent_done || tile_finish;
      written_valid <= sent_done;
      if (sent_done)
        written_tile <= sent_next.tile;
      if (tile_finish)
        sent_tail <= sent_tail + 1'b1;
      if (sent_done)
        sent_head <= sent_head + 1'b1;
      sent_count <= sent_count + 3'(tile_finish) - 3'(sent_done);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_core)
    if (!rst_core) begin
      for (int c = 0; c < 3; c++)
        if (push[c] && fifo_full[c] && !clear_write)
          $error("tile_writer: push into full FIFO %0d", c);
      if (32'(done_count) > POOL_BUFFERS)
        $error("tile_writer: done queue overflow");
      if (sent_count > 3'd4)
        $error("tile_writer: sent queue overflow");
    end
`endif

  // write FIFOs
  // The read sides sit beside their controllers at three edges of the die,
  // so each takes its own reset branch, from its port's stage, and its own
  // copy of the clear.
  for (genvar c = 0; c < 3; c++) begin : g_fifo
    logic rst_read;
    logic clear_read_local;

    reset_branch read_reset (.clk(clk_mem), .rst_root(rst_mem_port[c]), .rst(rst_read));
    pipeline_register clear_copy (.clk(clk_mem), .d(clear_read), .q(clear_read_local));

    // The popped count comes from beside the controller, so it is registered
    // again here, which only makes the space flags a clock more cautious.
    logic [9:0] popped_far;

    pipeline_register #(.WIDTH(10)) popped_copy (
      .clk(clk_core), .d(popped_far), .q(popped_count[c]));

    writer_fifo #(.WIDTH(33), .ADDR_BITS(9)) fifo (
      .clk_write    (clk_core),
      .rst_write    (rst_core),
      .clear_write,
      .push         (push[c]),
      .push_data    (push_word[c]),
      .full         (fifo_full[c]),
      .popped_count (popped_far),
      .clk_read     (clk_mem),
      .rst_read     (rst_read),
      .clear_read   (clear_read_local),
      .pop_valid    (wr_valid[c]),
      .pop_ready    (wr_ready[c]),
      .pop_data     (wr_word[c])
    );
  end

endmodule
