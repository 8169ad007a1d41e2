// Tile writer testbench: four resolve ports, three controllers, memory reset
module writer_tb;
  import daloa_pkg::tile_id_t;

  localparam int TILES       = 96;
  localparam int ROW_WORDS   = 49;
  localparam int TILE_WORDS  = 32 * ROW_WORDS;

  logic clk_core = 1'b0;
  logic clk_mem  = 1'b0;
  logic rst_core = 1'b1;
  logic rst_mem  = 1'b1;

  real core_half = 5.556;
  real mem_half  = 3.333;

  always #(core_half) clk_core = !clk_core;

  always begin
    #(mem_half);
    clk_mem = !clk_mem;
  end

  logic        alloc_request [4];
  logic        alloc_grant [4];
  logic [2:0]  alloc_buffer [4];
  logic        pool_we [4];
  logic [2:0]  pool_buffer [4];
  logic [8:0]  pool_addr [4];
  logic [95:0] pool_data [4];
  logic        done_valid [4];
  logic        done_ready [4];
  tile_id_t    done_tile [4];
  logic [2:0]  done_buffer [4];
  logic        written_valid;
  tile_id_t    written_tile;
  logic        wr_valid [3];
  logic        wr_ready [3];
  logic [32:0] wr_word [3];

  // The top level asserts this with a memory soft reset. Here rst_mem is
  // driven directly, so the writer sees it through its synchronizer alone.
  logic        memory_reset_request = 1'b0;

  tile_writer dut (.*);

  // tiles, each with its own store, tile row and column third
  tile_id_t    identity [TILES];
  logic [95:0] pairs [TILES][512];

  // last pop to written_valid, in core clocks
  int written_bound = 10;

  int passed = 0;
  int failed = 0;
  int error_count = 0;
  int core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  task automatic fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("FAIL %0t: %s", $time, message);
  endtask

  function automatic int tile_of_address(logic [21:0] address, output int row);
    int store, line, third;
    store = int'(address[21:20]);
    line  = int'(address[19:0]) / 672;
    third = (int'(address[19:0]) % 672) / 48;
    row   = line % 32;
    for (int t = 0; t < TILES; t++)
      if (identity[t].store == 2'(store) && identity[t].row == 6'(line / 32) &&
          int'(identity[t].col) / 3 == third)
        return t;
    return -1;
  endfunction

  // expected words of one tile for one controller
  task automatic append_tile(int t, int c);
    for (int j = 0; j < 32; j++) begin
      int line, address;
      line    = 32 * int'(identity[t].row) + j;
      address = int'(identity[t].store) * (1 << 20) + line * 672 + (int'(identity[t].col) / 3) * 48;
      if ((int'(identity[t].col) + line) % 3 == c) begin
        push_expected(c, {1'b1, 10'b0, 22'(address)}, t * 10000 + j * 100);
        for (int i = 0; i < 16; i++)
          for (int w = 0; w < 3; w++) begin
            push_expected(c, {1'b0, pairs[t][16 * j + i][32 * w +: 32]}, t * 10000 + j * 100 + 3 * i + w + 1);
          end
      end
    end
  endtask

  // done order and progress of every tile
  int          done_order [$];
  // one queue per controller, named, because arrays of queues lose their
  // pushes in this Verilator release
  logic [32:0] expected_0 [$], expected_1 [$], expected_2 [$];
  int          tag_0 [$], tag_1 [$], tag_2 [$];

  task automatic push_expected(int c, logic [32:0] word, int tag);
    case (c)
      0: begin expected_0.push_back(word); tag_0.push_back(tag); end
      1: begin expected_1.push_back(word); tag_1.push_back(tag); end
      default: begin expected_2.push_back(word); tag_2.push_back(tag); end
    endcase
  endtask

  task automatic pop_expected(int c, output logic [32:0] word, output int tag);
    case (c)
      0: begin word = expected_0.pop_front(); tag = tag_0.pop_front(); end
      1: begin word = expected_1.pop_front(); tag = tag_1.pop_front(); end
      default: begin word = expected_2.pop_front(); tag = tag_2.pop_front(); end
    endcase
  endtask

  function automatic int expected_size(int c);
    return c == 0 ? expected_0.size() : c == 1 ? expected_1.size() : expected_2.size();
  endfunction

  task automatic clear_expected();
    expected_0.delete(); expected_1.delete(); expected_2.delete();
    tag_0.delete(); tag_1.delete(); tag_2.delete();
  endtask
  int          remaining [TILES];
  realtime     last_pop [TILES];
  logic        written [TILES];
  logic        lost [TILES];
  int          written_next = 0;
  logic        resync [3];
  logic        resync_pending = 1'b0;
  int          mem_resets = 0;
  realtime     last_reset = -1.0;
  logic        late [TILES];
  int          tiles_lost = 0;

  // resolve ports, driving on the falling core edge
  logic        grant_seen [4];
  logic [2:0]  grant_buffer [4];
  logic        done_seen [4];
  logic [3:0]  request_sampled;
  logic [3:0]  grant_sampled;
  logic [7:0]  buffer_owned;

  task automatic run_port(int p);
    for (int t = p; t < TILES; t += 4) begin
      int gap;
      repeat ($urandom_range(0, 30)) @(negedge clk_core);
      alloc_request[p] = 1'b1;
      grant_seen[p]    = 1'b0;
      while (!grant_seen[p]) @(negedge clk_core);
      alloc_request[p] = 1'b0;

      // one pair every second clock like a resolve path, or slower
      gap = (t % 3 == 0) ? 0 : 3;
      repeat ($urandom_range(1, 20)) @(negedge clk_core);
      for (int k = 0; k < 512; k++) begin
        pool_we[p]     = 1'b1;
        pool_buffer[p] = grant_buffer[p];
        pool_addr[p]   = 9'(k);
        pool_data[p]   = pairs[t][k];
        @(negedge clk_core);
        pool_we[p]   = 1'b0;
        pool_data[p] = 'x;
        repeat (1 + (gap != 0 ? $urandom_range(0, gap) : 0)) @(negedge clk_core);
      end

      done_valid[p]  = 1'b1;
      done_tile[p]   = identity[t];
      done_buffer[p] = grant_buffer[p];
      done_seen[p]   = 1'b0;
      while (!done_seen[p]) @(negedge clk_core);
      done_valid[p] = 1'b0;
    end
  endtask

  // allocator and done port checks
  always @(posedge clk_core) begin
    if (!rst_core) begin
      for (int p = 0; p < 4; p++) begin
        if (alloc_grant[p]) begin
          if (!request_sampled[p] || grant_sampled[p])
            fail($sformatf("grant to port %0d, which was not waiting", p));
          for (int q = 0; q < p; q++)
            if (request_sampled[q] && !grant_sampled[q] && !alloc_grant[q])
              fail($sformatf("grant to port %0d while port %0d waited", p, q));
          if (buffer_owned[alloc_buffer[p]])
            fail($sformatf("buffer %0d granted to port %0d while still filled", alloc_buffer[p], p));
          buffer_owned[alloc_buffer[p]] = 1'b1;
          grant_buffer[p] = alloc_buffer[p];
          grant_seen[p]   = 1'b1;
        end
        if (done_valid[p] && done_ready[p]) begin
          int t;
          t = -1;
          for (int i = 0; i < TILES; i++)
            if (identity[i] == done_tile[p])
              t = i;
          done_order.push_back(t);
          buffer_owned[done_buffer[p]] = 1'b0;
          if (!resync_pending)
            for (int c = 0; c < 3; c++)
              append_tile(t, c);
          done_seen[p] = 1'b1;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      request_sampled[p] = alloc_request[p];
      grant_sampled[p]   = alloc_grant[p];
    end
  end

  // controllers on the memory clock
  int ready_percent = 100;

  always @(negedge clk_mem)
    for (int c = 0; c < 3; c++)
      wr_ready[c] <= $urandom_range(1, 100) <= ready_percent;

  always @(posedge clk_mem) begin
    if (rst_mem) begin
      for (int c = 0; c < 3; c++)
        if (wr_valid[c])
          fail($sformatf("controller %0d: wr_valid during memory reset", c));
    end else begin
      for (int c = 0; c < 3; c++)
        if (wr_valid[c] && wr_ready[c])
          pop_word(c, wr_word[c]);
    end
  end

  task automatic pop_word(int c, logic [32:0] word);
    int tag, t;
    logic [32:0] want;
    if (resync[c]) begin
      int row;
      resync[c] = 1'b0;
      if (!word[32]) begin
        fail($sformatf("controller %0d: data word %h first after memory reset", c, word));
        return;
      end
      if (resync_pending)
        restart_at(tile_of_address(word[21:0], row));
    end
    if (expected_size(c) == 0) begin
      fail($sformatf("controller %0d: unexpected word %h", c, word));
      return;
    end
    pop_expected(c, want, tag);
    t = tag / 10000;
    if (word != want) begin
      fail($sformatf("controller %0d: word %h, tile %0d row %0d word %0d expected %h", c, word, t,
                     (tag / 100) % 100, tag % 100, expected_word(c, tag, t)));
      return;
    end
    remaining[t]--;
    if (remaining[t] == 0)
      last_pop[t] = $realtime;
  endtask

  function automatic logic [32:0] expected_word(int c, int tag, int t);
    int j, w, line;
    j    = (tag / 100) % 100;
    w    = tag % 100;
    line = 32 * int'(identity[t].row) + j;
    if (w == 0)
      return {1'b1, 10'b0, 22'(int'(identity[t].store) * (1 << 20) + line * 672 +
                                (int'(identity[t].col) / 3) * 48)};
    return {1'b0, pairs[t][16 * j + (w - 1) / 3][32 * ((w - 1) % 3) +: 32]};
  endfunction

  // after a memory reset the writer must start over at a row 0 of some tile
  task automatic restart_at(int first);
    int position;
    position = -1;
    foreach (done_order[i])
      if (done_order[i] == first)
        position = i;
    if (first < 0 || position < 0 || written[first]) begin
      fail($sformatf("after memory reset the writer resumed at tile %0d", first));
      return;
    end
    resync_pending = 1'b0;
    for (int i = 0; i < position; i++)
      if (!written[done_order[i]] && !lost[done_order[i]]) begin
        lost[done_order[i]] = 1'b1;
        tiles_lost++;
      end
    clear_expected();
    for (int i = position; i < done_order.size(); i++) begin
      remaining[done_order[i]] = TILE_WORDS;
      for (int c = 0; c < 3; c++)
        append_tile(done_order[i], c);
    end
  endtask

  // written pulses, in done order, after the last pop and soon after it
  always @(posedge clk_core) begin
    if (!rst_core && written_valid) begin
      int t;
      while (written_next < done_order.size() && lost[done_order[written_next]])
        written_next++;
      t = written_next < done_order.size() ? done_order[written_next] : -1;
      if (t < 0 || written_tile != identity[t]) begin
        fail($sformatf("written_tile %h, expected tile %0d", written_tile, t));
      end else begin
        if (remaining[t] != 0)
          fail($sformatf("tile %0d written with %0d words still in the FIFOs", t, remaining[t]));
        written[t] = 1'b1;
        written_next++;
      end
    end
  end

  always @(posedge clk_core)
    if (!rst_core)
      foreach (done_order[i]) begin
        int t;
        t = done_order[i];
        // a reset soon after the last pop may swallow the pulse
        if (!written[t] && !lost[t] && !late[t] && remaining[t] == 0 && last_reset < last_pop[t] &&
            $realtime - last_pop[t] > written_bound * 2.0 * core_half) begin
          fail($sformatf("tile %0d not reported written %0d core clocks after its last word",
                         t, written_bound));
          late[t] = 1'b1;
        end
      end

  // how often the FIFOs held the writer back and the pool ran full
  int space_stalls = 0;
  int pool_full = 0;

  always @(posedge clk_core)
    if (!rst_core) begin
      if (dut.space != 3'b111)
        space_stalls++;
      if (dut.buffer_free == 8'd0)
        pool_full++;
    end

  // memory reset at an arbitrary moment, released on clk_mem
  task automatic memory_reset();
    #(1ps * (1 + $urandom_range(0, 6666)));
    rst_mem = 1'b1;
    mem_resets++;
    resync_pending = 1'b1;
    for (int c = 0; c < 3; c++)
      resync[c] = 1'b1;
    last_reset = $realtime;
    repeat (20) @(posedge clk_mem);
    @(negedge clk_mem);
    rst_mem = 1'b0;
  endtask

  initial begin
    string ratio;
    for (int t = 0; t < TILES; t++) begin
      int store, row, third;
      logic unique_place;
      do begin
        store = $urandom_range(0, 3);
        row   = $urandom_range(0, 31);
        third = $urandom_range(0, 12);
        unique_place = 1'b1;
        for (int u = 0; u < t; u++)
          if (identity[u].store == 2'(store) && identity[u].row == 6'(row) &&
              int'(identity[u].col) / 3 == third)
            unique_place = 1'b0;
      end while (!unique_place);
      identity[t].frame = 8'(t);
      identity[t].store = 2'(store);
      identity[t].row   = 6'(row);
      identity[t].col   = 6'(3 * third + $urandom_range(0, 2));
      for (int k = 0; k < 512; k++)
        pairs[t][k] = {$urandom, $urandom, $urandom};
      remaining[t] = TILE_WORDS;
      written[t]   = 1'b0;
      lost[t]      = 1'b0;
      late[t]      = 1'b0;
    end

    void'($value$plusargs("written_bound=%d", written_bound));
    if ($value$plusargs("ratio=%s", ratio) && ratio == "slow") begin
      mem_half = 12.0;
    end

    for (int p = 0; p < 4; p++) begin
      alloc_request[p] = 1'b0;
      pool_we[p]       = 1'b0;
      pool_buffer[p]   = '0;
      pool_addr[p]     = '0;
      pool_data[p]     = '0;
      done_valid[p]    = 1'b0;
      done_tile[p]     = '0;
      done_buffer[p]   = '0;
      grant_seen[p]    = 1'b0;
      done_seen[p]     = 1'b0;
    end
    buffer_owned = '0;
    for (int c = 0; c < 3; c++) begin
      wr_ready[c] = 1'b0;
      resync[c]   = 1'b0;
    end

    repeat (20) @(negedge clk_core);
    rst_core = 1'b0;
    @(negedge clk_mem);
    rst_mem = 1'b0;

    fork
      // back-pressure phases on the memory side
      forever begin
        int choice;
        choice = $urandom_range(0, 3);
        ready_percent = choice == 0 ? 100 : choice == 1 ? 60 : choice == 2 ? 25 : 3;
        repeat ($urandom_range(500, 4000)) @(posedge clk_mem);
      end
      begin
        wait (done_order.size() >= TILES / 3);
        memory_reset();
        wait (done_order.size() >= 2 * TILES / 3);
        repeat ($urandom_range(0, 400)) @(posedge clk_core);
        memory_reset();

        // a third one in the middle of a group, so the clear meets words in flight
        wait (done_order.size() >= 5 * TILES / 6);
        do @(posedge clk_core); while (dut.words_left[0] != 2'd3);
        memory_reset();
      end
    join_none

    fork
      begin
        fork
          run_port(0);
          run_port(1);
          run_port(2);
          run_port(3);
        join
      end
      begin
        repeat (TILES * 4000) @(posedge clk_core);
        fail("timeout");
      end
    join_any
    disable fork;

    // let the FIFOs drain
    ready_percent = 100;
    for (int wait_clocks = 0; wait_clocks < 20000; wait_clocks++) begin
      int open_tiles;
      open_tiles = 0;
      for (int t = 0; t < TILES; t++)
        if (!written[t] && !lost[t])
          open_tiles++;
      if (open_tiles == 0)
        break;
      @(posedge clk_core);
    end

    for (int t = 0; t < TILES; t++) begin
      if ((written[t] || lost[t]) && !late[t])
        passed++;
      else begin
        failed++;
        fail($sformatf("tile %0d never written", t));
      end
    end
    if (tiles_lost > 3 * mem_resets) begin
      fail($sformatf("%0d tiles lost to %0d memory resets", tiles_lost, mem_resets));
      failed++;
    end
    for (int c = 0; c < 3; c++)
      if (expected_size(c) != 0) begin
        fail($sformatf("controller %0d: %0d words never arrived", c, expected_size(c)));
        failed++;
      end
    if (space_stalls == 0 || pool_full == 0) begin
      fail($sformatf("coverage: %0d clocks short of FIFO space, %0d with the pool full", space_stalls, pool_full));
      failed++;
    end
    if (error_count != 0 && failed == 0)
      failed = 1;
    $display("clk_core %.3f ns, clk_mem %.3f ns, %0d clocks short of FIFO space, %0d with the pool full",
             2.0 * core_half, 2.0 * mem_half, space_stalls, pool_full);
    $display("%0d tiles, %0d written, %0d lost to %0d memory resets, %0d errors",
             TILES, TILES - tiles_lost, tiles_lost, mem_resets, error_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
