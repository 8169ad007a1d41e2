// Tile writer testbench: four resolve ports, three controllers, memory reset
// and store flags
module writer_tb;
  import daloa_pkg::tile_id_t, daloa_pkg::POOL_BUFFERS, daloa_pkg::pool_index_t;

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
  pool_index_t alloc_buffer [4];
  logic        pool_we [4];
  pool_index_t pool_buffer [4];
  logic [8:0]  pool_addr [4];
  logic [95:0] pool_data [4];
  logic        done_valid [4];
  logic        done_ready [4];
  tile_id_t    done_tile [4];
  pool_index_t done_buffer [4];
  logic        written_valid;
  tile_id_t    written_tile;
  logic [3:0]  store_live = 4'hF;
  logic [7:0]  store_frame [4] = '{8'd16, 8'd17, 8'd18, 8'd19};
  logic        wr_valid [3];
  logic        wr_ready [3];
  logic [32:0] wr_word [3];

  // The top level asserts this with a memory soft reset. Here rst_mem is
  // driven directly, so the writer sees it through its synchronizer alone.
  logic        memory_reset_request = 1'b0;

  // the port stages of the memory reset, here without their clock of delay
  logic        rst_mem_port [3];

  assign rst_mem_port = '{rst_mem, rst_mem, rst_mem};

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

  // allocator runs name their phase in every failure
  string phase_name = "";

  task automatic fail(string message, logic always_show = 1'b0);
    error_count++;
    if (error_count <= 20 || always_show)
      $display("FAIL %0t: %s%s", $time, phase_name == "" ? "" : {phase_name, ": "}, message);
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
  pool_index_t grant_buffer [4];
  logic        done_seen [4];
  logic [3:0]  request_sampled;
  logic [3:0]  grant_sampled;
  logic [POOL_BUFFERS-1:0] free_sampled;
  logic [POOL_BUFFERS-1:0] buffer_owned;
  logic [POOL_BUFFERS-1:0] buffer_granted = '0;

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

      if (spare_mode)
        identity[t].frame = 8'(epoch_frame[identity[t].store]);
      done_valid[p]  = 1'b1;
      done_tile[p]   = identity[t];
      done_buffer[p] = grant_buffer[p];
      done_seen[p]   = 1'b0;
      while (!done_seen[p]) @(negedge clk_core);
      done_valid[p] = 1'b0;
    end
  endtask

  // allocator reference
  // The first grant after reset may go to any waiting port. After that a
  // grant must go to the first waiting port counting up from the one before.
  int          last_granted = -1;
  int          grant_count = 0;
  logic        rotation_strict = 1'b0;
  int          wait_clocks [4];
  int          grants_seen [4];
  logic        free_whole_wait [4];
  int          longest_wait [4];
  int          most_seen [4];

  function automatic int lowest_buffer(logic [POOL_BUFFERS-1:0] free);
    for (int b = 0; b < POOL_BUFFERS; b++)
      if (free[b])
        return b;
    return -1;
  endfunction

  function automatic string port_list(logic [3:0] ports);
    string text;
    text = "";
    for (int p = 0; p < 4; p++)
      if (ports[p])
        text = $sformatf("%s %0d", text, p);
    return text;
  endfunction

  // Each edge checks the grant decided two edges back, from the request,
  // grant and free buffers sampled at the edge before.
  task automatic check_grant();
    logic [3:0] waiting;
    int granted;
    int expected;

    waiting = request_sampled & ~grant_sampled;
    for (int p = 0; p < 4; p++)
      if (waiting[p]) begin
        wait_clocks[p]++;
        if (free_sampled == '0)
          free_whole_wait[p] = 1'b0;
      end

    granted = -1;
    for (int p = 0; p < 4; p++)
      if (alloc_grant[p]) begin
        if (!waiting[p])
          fail($sformatf("grant to port %0d, which was not waiting", p));
        if (granted >= 0)
          fail($sformatf("grants to ports %0d and %0d in one clock", granted, p));
        granted = p;
      end

    if (granted < 0) begin
      if (waiting != 4'd0 && free_sampled != '0)
        fail($sformatf("no grant while ports%s waited and buffer %0d was free",
                       port_list(waiting), lowest_buffer(free_sampled)));
      return;
    end

    // order
    expected = -1;
    for (int step = 1; step <= 4 && expected < 0; step++)
      if (waiting[(last_granted + step) % 4])
        expected = (last_granted + step) % 4;
    if (last_granted >= 0 && waiting[granted] && granted != expected)
      fail($sformatf("grant to port %0d after port %0d, expected port %0d of waiting ports%s",
                     granted, last_granted, expected, port_list(waiting)));
    if (rotation_strict && last_granted >= 0 && granted != (last_granted + 1) % 4)
      fail($sformatf("rotation broken, port %0d granted after port %0d", granted, last_granted));

    // The free map is the allocator's own, so this checks its choice. A
    // buffer handed out twice is caught by buffer_owned.
    if (free_sampled == '0)
      fail($sformatf("grant to port %0d with no buffer free", granted));
    else if (int'(alloc_buffer[granted]) != lowest_buffer(free_sampled))
      fail($sformatf("buffer %0d granted to port %0d, lowest free was %0d",
                     alloc_buffer[granted], granted, lowest_buffer(free_sampled)));
    if (buffer_owned[alloc_buffer[granted]])
      fail($sformatf("buffer %0d granted to port %0d while still filled", alloc_buffer[granted], granted));
    buffer_owned[alloc_buffer[granted]] = 1'b1;
    buffer_granted[alloc_buffer[granted]] = 1'b1;
    grant_buffer[granted] = alloc_buffer[granted];
    grant_seen[granted]   = 1'b1;

    // bounds
    for (int q = 0; q < 4; q++)
      if (waiting[q] && q != granted) begin
        grants_seen[q]++;
        if (grants_seen[q] > most_seen[q])
          most_seen[q] = grants_seen[q];
        if (grants_seen[q] == 4)
          fail($sformatf("port %0d saw 4 grants to other ports while waiting", q));
      end
    if (wait_clocks[granted] > longest_wait[granted])
      longest_wait[granted] = wait_clocks[granted];
    if (free_whole_wait[granted] && wait_clocks[granted] > 4)
      fail($sformatf("port %0d granted %0d clocks after its request with a buffer free on every clock",
                     granted, wait_clocks[granted]));

    wait_clocks[granted]     = 0;
    grants_seen[granted]     = 0;
    free_whole_wait[granted] = 1'b1;
    last_granted = granted;
    grant_count++;
  endtask

  // allocator and done port checks
  always @(posedge clk_core) begin
    if (!rst_core) begin
      check_grant();
      for (int p = 0; p < 4; p++)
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
    for (int p = 0; p < 4; p++) begin
      request_sampled[p] = alloc_request[p];
      grant_sampled[p]   = alloc_grant[p];
    end
    free_sampled = dut.buffer_free;
  end

  // controllers on the memory clock
  int ready_percent = 100;

  always @(negedge clk_mem)
    for (int c = 0; c < 3; c++)
      wr_ready[c] <= $urandom_range(1, 100) <= (aiming ? 100 : ready_percent);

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
    if (spare_mode && want[32]) begin
      logic ok;
      check_group_address(c, word, want, t, (tag / 100) % 100, ok);
      if (!ok)
        return;
    end else if (word != want) begin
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
      if (dut.buffer_free == '0)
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

  // store flags changed under the writer
  localparam logic [21:0] SPARE_ADDRESS = 22'h0F0000;
  localparam int CHANGES      = 16;
  localparam int HISTORY      = 64;
  localparam int GROUPS       = 11;

  typedef enum { GROUP_UNSEEN, GROUP_IMAGE, GROUP_SPARE, GROUP_EITHER } group_rule_t;

  logic        spare_mode = 1'b0;
  logic        aiming = 1'b0;
  int          epoch_frame [4] = '{16, 17, 18, 19};
  int          history_count [4] = '{1, 1, 1, 1};
  int          history_clock [4][HISTORY];
  logic        history_live [4][HISTORY];
  logic [7:0]  history_frame [4][HISTORY];
  group_rule_t group_rule [TILES][GROUPS];
  int          group_offset [TILES][GROUPS];
  logic        group_seen [TILES][GROUPS];
  logic        group_spare [TILES][GROUPS];
  int          tile_spare_groups [TILES];
  int          group_starts = 0;
  int          start_clock;
  int          start_gap;
  int          start_tile;
  int          start_group;
  int          changes_made = 0;
  int          spare_groups = 0;
  int          image_groups = 0;
  int          beside_dead = 0;
  int          offset_spare [8];
  int          offset_image [8];

  function automatic logic live_at(int t, int clock);
    int b, n;
    b = int'(identity[t].store);
    n = 0;
    for (int i = 1; i < history_count[b]; i++)
      if (history_clock[b][i] <= clock)
        n = i;
    return history_live[b][n] && history_frame[b][n] == identity[t].frame;
  endfunction

  // clocks since the store flags last changed whether the tile is live, or -1
  function automatic int since_change(int t, int clock);
    int b;
    b = int'(identity[t].store);
    for (int i = history_count[b] - 1; i >= 1; i--)
      if (history_clock[b][i] <= clock &&
          live_at(t, history_clock[b][i]) != live_at(t, history_clock[b][i] - 1))
        return clock - history_clock[b][i];
    return -1;
  endfunction

  // The flags are sampled on the rising edge they are driven before, and a
  // group's rule is fixed when it starts: the last state of the five clocks
  // up to its start when they agree, either address when they do not.
  always @(posedge clk_core)
    if (spare_mode && !rst_core) begin
      for (int b = 0; b < 4; b++) begin
        int n;
        n = history_count[b] - 1;
        if (store_live[b] != history_live[b][n] || store_frame[b] != history_frame[b][n]) begin
          if (n + 1 == HISTORY)
            fail("store flag history full", 1'b1);
          else begin
            history_clock[b][n + 1] = core_cycle;
            history_live[b][n + 1]  = store_live[b];
            history_frame[b][n + 1] = store_frame[b];
            history_count[b]        = n + 2;
          end
        end
      end
      if (dut.group_start) begin
        int t, g;
        logic first, steady;
        t = -1;
        for (int i = 0; i < TILES; i++)
          if (identity[i] == dut.tile)
            t = i;
        g = int'(dut.next_group);
        if (t < 0)
          fail($sformatf("group started for tile %h, which no port finished", dut.tile));
        else begin
          first  = live_at(t, core_cycle - 4);
          steady = 1'b1;
          for (int x = core_cycle - 3; x <= core_cycle; x++)
            if (live_at(t, x) != first)
              steady = 1'b0;
          group_rule[t][g]   = !steady ? GROUP_EITHER : first ? GROUP_IMAGE : GROUP_SPARE;
          if (group_rule[t][g] == GROUP_IMAGE)
            for (int b = 0; b < 4; b++)
              if (b != int'(identity[t].store) && !store_live[b]) begin
                beside_dead++;
                break;
              end
          group_offset[t][g] = since_change(t, core_cycle);
          start_gap   = (t == start_tile && g == start_group + 1) ? core_cycle - start_clock : -1;
          start_clock = core_cycle;
          start_tile  = t;
          start_group = g;
          group_starts++;
        end
      end
    end

  // Address words of a group, one per controller, must all be the image
  // address or all the spare address, as the group's rule allows.
  task automatic check_group_address(int c, logic [32:0] word, logic [32:0] want, int t, int row,
                                    output logic ok);
    int   g;
    logic spare;
    ok    = 1'b0;
    g     = row / 3;
    spare = word == {1'b1, 10'b0, SPARE_ADDRESS};
    if (!spare && word != want) begin
      fail($sformatf("controller %0d: word %h, tile %0d row %0d address expected %h or the spare region",
                     c, word, t, row, want));
      return;
    end
    case (group_rule[t][g])
      GROUP_UNSEEN:
        fail($sformatf("controller %0d: tile %0d group %0d written without a group start", c, t, g));
      GROUP_SPARE:
        if (!spare)
          fail($sformatf("controller %0d: tile %0d group %0d started %0d clocks after its frame lost store %0d and wrote its image address",
                         c, t, g, group_offset[t][g], identity[t].store));
      GROUP_IMAGE:
        if (spare)
          fail($sformatf("controller %0d: tile %0d group %0d started with its frame live in store %0d and went to the spare region",
                         c, t, g, identity[t].store));
      default: ;
    endcase
    if (!group_seen[t][g]) begin
      group_seen[t][g]  = 1'b1;
      group_spare[t][g] = spare;
      if (spare) begin
        spare_groups++;
        tile_spare_groups[t]++;
      end else
        image_groups++;
      if (group_offset[t][g] >= 0 && group_offset[t][g] < 8) begin
        if (spare) offset_spare[group_offset[t][g]]++;
        else offset_image[group_offset[t][g]]++;
      end
    end else if (group_spare[t][g] != spare)
      fail($sformatf("controller %0d: tile %0d group %0d split between its image address and the spare region",
                     c, t, g));
    ok = 1'b1;
  endtask

  // Each change waits for a group start of a live tile of its store after
  // the first group, and lands a chosen number of clocks before the next
  // start. On each store the changes alternate between dropping the live
  // flag, raised again later for a new frame, and a new frame at once.
  task automatic change_flags();
    int offsets [CHANGES] = '{4, 4, 3, 3, 2, 2, 5, 5, 4, 4, 1, 1, 0, 0, 8, 6};
    for (int n = 0; n < CHANGES; n++) begin
      int b, seen, target;
      b = n % 4;
      aiming = 1'b1;
      seen = group_starts;
      forever begin
        @(negedge clk_core);
        if (group_starts != seen) begin
          seen = group_starts;
          if (identity[start_tile].store == 2'(b) && live_at(start_tile, core_cycle) &&
              start_group >= 1 && start_group <= 7 && start_gap > 0)
            break;
        end
      end
      target = start_clock + start_gap - offsets[n];
      while (core_cycle < target)
        @(negedge clk_core);
      if ((n / 4 + b) % 2 == 0) begin
        store_live[b] = 1'b0;
        fork
          begin
            automatic int store = b;
            repeat ($urandom_range(100, 2000)) @(negedge clk_core);
            epoch_frame[store] += 4;
            store_frame[store] = 8'(epoch_frame[store]);
            store_live[store]  = 1'b1;
          end
        join_none
      end else begin
        epoch_frame[b] += 4;
        store_frame[b] = 8'(epoch_frame[b]);
      end
      changes_made++;
      repeat (start_gap + 8) @(negedge clk_core);
      aiming = 1'b0;
    end
  endtask

  // allocator alone, the testbench standing in for the writer's releases
  logic        freed_valid = 1'b0;
  pool_index_t freed_buffer = '0;
  logic        request_gaps = 1'b0;
  logic        scarce = 1'b0;
  logic        allocator_run = 1'b0;
  logic [POOL_BUFFERS-1:0] release_scheduled = '0;
  int          release_due [POOL_BUFFERS];

  // A port drops its request for the one clock after it sees its grant and
  // then asks again, after a random gap when request_gaps is set.
  task automatic ask_always(int p);
    forever begin
      alloc_request[p] = 1'b1;
      grant_seen[p]    = 1'b0;
      while (!grant_seen[p]) @(negedge clk_core);
      alloc_request[p] = 1'b0;
      @(negedge clk_core);
      if (request_gaps)
        repeat ($urandom_range(0, 6)) @(negedge clk_core);
    end
  endtask

  // With buffers plentiful a buffer goes back 0 to 4 clocks after its grant
  // is seen, one per clock, so the pool never runs full. With buffers
  // scarce one goes back only while every buffer is held, at most one every
  // 1 to 10 clocks.
  task automatic release_buffers();
    int countdown;
    countdown = 0;
    forever begin
      int pick;
      @(negedge clk_core);
      freed_valid = 1'b0;
      pick = -1;
      if (!scarce) begin
        for (int b = 0; b < POOL_BUFFERS; b++)
          if (buffer_owned[b] && !release_scheduled[b]) begin
            release_scheduled[b] = 1'b1;
            release_due[b] = core_cycle + $urandom_range(0, 4);
          end
        for (int b = 0; b < POOL_BUFFERS; b++)
          if (release_scheduled[b] && release_due[b] <= core_cycle &&
              (pick < 0 || release_due[b] < release_due[pick]))
            pick = b;
      end else begin
        if (countdown > 0)
          countdown--;
        if (countdown == 0 && buffer_owned == '1) begin
          pick = $urandom_range(0, POOL_BUFFERS - 1);
          countdown = $urandom_range(1, 10);
        end
      end
      if (pick >= 0) begin
        freed_valid  = 1'b1;
        freed_buffer = pool_index_t'(pick);
        buffer_owned[pick]      = 1'b0;
        release_scheduled[pick] = 1'b0;
      end
    end
  endtask

  // the four-clock bound needs a free buffer on every clock
  always @(posedge clk_core)
    if (allocator_run && !scarce && dut.buffer_free == '0)
      fail("no buffer free although the testbench keeps one free");

  task automatic run_allocator();
    int grants [3];
    int full_start;

    // the writer never finishes a tile here, so its release port is ours
    force dut.release_buffer_valid = freed_valid;
    force dut.release_buffer       = freed_buffer;
    allocator_run = 1'b1;

    @(negedge clk_core);
    fork
      release_buffers();
      ask_always(0);
      ask_always(1);
      ask_always(2);
      ask_always(3);
    join_none

    phase_name = "all ports asking";
    rotation_strict = 1'b1;
    grants[0] = grant_count;
    repeat (1000) @(negedge clk_core);
    report_ports();

    phase_name = "random requests";
    rotation_strict = 1'b0;
    request_gaps = 1'b1;
    grants[1] = grant_count;
    repeat (2000) @(negedge clk_core);
    report_ports();

    phase_name = "scarce buffers";
    request_gaps = 1'b0;
    scarce = 1'b1;
    grants[2] = grant_count;
    full_start = pool_full;
    repeat (3000) @(negedge clk_core);
    disable fork;
    for (int p = 0; p < 4; p++)
      if (most_seen[p] < 3)
        fail($sformatf("coverage: port %0d never saw three grants to others while waiting", p), 1'b1);
    report_ports();
    phase_name = "";
    if (pool_full == full_start)
      fail("coverage: the pool was never full", 1'b1);
    for (int b = 0; b < POOL_BUFFERS; b++)
      if (!buffer_granted[b])
        fail($sformatf("coverage: buffer %0d never granted", b), 1'b1);

    $display("allocator: pool of %0d buffers, %0d grants in 1000 clocks with all ports asking, %0d in 2000 with random requests, %0d in 3000 with buffers scarce (%0d clocks with none free)",
             POOL_BUFFERS, grants[1] - grants[0], grants[2] - grants[1], grant_count - grants[2],
             pool_full - full_start);
  endtask

  // per-port figures since the last report
  task automatic report_ports();
    for (int p = 0; p < 4; p++) begin
      $display("%sport %0d: longest wait %0d clocks, most grants to other ports while waiting %0d",
               phase_name == "" ? "" : {phase_name, ", "}, p, longest_wait[p], most_seen[p]);
      longest_wait[p] = 0;
      most_seen[p]    = 0;
    end
  endtask

  initial begin
    string ratio;
    string mode;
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
      identity[t].frame = 8'(16 + store);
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
    void'($value$plusargs("mode=%s", mode));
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
      free_whole_wait[p] = 1'b1;
    end
    buffer_owned = '0;
    for (int c = 0; c < 3; c++) begin
      wr_ready[c] = 1'b0;
      resync[c]   = 1'b0;
    end

    // the writer and its pool must be built for the testbench's size
    if ($bits(dut.buffer_free) != POOL_BUFFERS || $size(dut.pool.buffer_data) != POOL_BUFFERS)
      fail($sformatf("pool of %0d buffers with %0d free flags, testbench built for %0d",
                     $size(dut.pool.buffer_data), $bits(dut.buffer_free), POOL_BUFFERS), 1'b1);
    $display("pool of %0d buffers", POOL_BUFFERS);

    repeat (20) @(negedge clk_core);
    rst_core = 1'b0;
    @(negedge clk_mem);
    rst_mem = 1'b0;

    if (mode == "allocator") begin
      run_allocator();
      $display("%0d passed, %0d failed", grant_count, error_count);
      $finish;
    end

    if (mode == "spare") begin
      spare_mode = 1'b1;
      for (int b = 0; b < 4; b++) begin
        history_clock[b][0] = 0;
        history_live[b][0]  = 1'b1;
        history_frame[b][0] = 8'(16 + b);
      end
      for (int t = 0; t < TILES; t++) begin
        tile_spare_groups[t] = 0;
        for (int g = 0; g < GROUPS; g++) begin
          group_rule[t][g] = GROUP_UNSEEN;
          group_seen[t][g] = 1'b0;
        end
      end
      for (int k = 0; k < 8; k++) begin
        offset_spare[k] = 0;
        offset_image[k] = 0;
      end
    end

    fork
      // back-pressure phases on the memory side
      forever begin
        int choice;
        choice = $urandom_range(0, 3);
        ready_percent = choice == 0 ? 100 : choice == 1 ? 60 : choice == 2 ? 25 : 3;
        repeat ($urandom_range(500, 4000)) @(posedge clk_mem);
      end
      if (spare_mode)
        change_flags();
      else begin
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
    for (int b = 0; b < POOL_BUFFERS; b++)
      if (!buffer_granted[b]) begin
        fail($sformatf("coverage: buffer %0d never granted", b));
        failed++;
      end
    if (spare_mode) begin
      int mixed, whole;
      mixed = 0;
      whole = 0;
      for (int t = 0; t < TILES; t++) begin
        if (tile_spare_groups[t] == GROUPS)
          whole++;
        else if (tile_spare_groups[t] != 0)
          mixed++;
      end
      $display("store flags changed %0d times: %0d groups to the spare region, %0d to their image address, %0d tiles split, %0d whole tiles to the spare region",
               changes_made, spare_groups, image_groups, mixed, whole);
      $display("%0d groups of live tiles started while another store's live flag was low", beside_dead);
      for (int k = 0; k < 8; k++)
        $display("groups started %0d clocks after a change: %0d to the spare region, %0d to the image",
                 k, offset_spare[k], offset_image[k]);
      if (changes_made != CHANGES || mixed == 0 || whole == 0 || offset_spare[4] + offset_image[4] == 0 ||
          beside_dead == 0) begin
        fail($sformatf("coverage: %0d of %0d changes, %0d tiles split, %0d whole tiles spare, %0d groups started 4 clocks after a change, %0d beside a store without its live flag",
                       changes_made, CHANGES, mixed, whole, offset_spare[4] + offset_image[4], beside_dead), 1'b1);
        failed++;
      end
    end
    if (error_count != 0 && failed == 0)
      failed = 1;
    $display("clk_core %.3f ns, clk_mem %.3f ns, %0d clocks short of FIFO space, %0d with the pool full",
             2.0 * core_half, 2.0 * mem_half, space_stalls, pool_full);
    $display("%0d tiles, %0d written, %0d lost to %0d memory resets, %0d errors",
             TILES, TILES - tiles_lost, tiles_lost, mem_resets, error_count);
    report_ports();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
