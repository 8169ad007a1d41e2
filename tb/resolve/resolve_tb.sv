// Resolve unit testbench: two lanes, an allocator, the pool and a done port

module resolve_tb;
  import daloa_pkg::resolve_req_t, daloa_pkg::tile_id_t;
  import daloa_pkg::POOL_BUFFERS, daloa_pkg::pool_index_t;

  localparam int MAX_TILES = 256;
  // req handshake to done_valid when the grant follows the request at once
  int expected_latency = 1046;
  localparam logic [111:0] POISON = {16'hDEAD, {3{32'h7F80_0001}}};

  logic clk_core = 1'b0;
  logic rst_core = 1'b1;

  always #5.556 clk_core = !clk_core;

  logic         req_valid [2];
  logic         req_ready [2];
  resolve_req_t req [2];
  logic [1:0]   rd_slot [2];
  logic [9:0]   rd_addr [2];
  logic [111:0] rd_data [2];
  logic         slot_free [2];
  logic [1:0]   slot_free_id [2];
  logic         alloc_request [2];
  logic         alloc_grant [2];
  pool_index_t  alloc_buffer [2];
  logic         pool_we [2];
  pool_index_t  pool_buffer [2];
  logic [8:0]   pool_addr [2];
  logic [95:0]  pool_data [2];
  logic         done_valid [2];
  logic         done_ready [2];
  tile_id_t     done_tile [2];
  pool_index_t  done_buffer [2];

  resolve_unit dut (.*);

  // vectors
  logic [111:0] tiles [MAX_TILES * 1025];
  logic [47:0]  expect_pixels [MAX_TILES * 1024];
  int           tile_count;
  string        vector_dir;

  // lanes, two clocks from rd_addr to rd_data
  logic [111:0] slots [2][4][1024];
  logic [111:0] read_stage [2];

  always_ff @(posedge clk_core)
    for (int n = 0; n < 2; n++) begin
      read_stage[n] <= slots[n][rd_slot[n]][rd_addr[n]];
      rd_data[n]    <= read_stage[n];
    end

  // per-path bookkeeping
  int          current_tile [2];
  int          request_time [2];
  int          grant_delay [2];
  logic [1:0]  current_slot [2];
  pool_index_t granted_buffer [2];
  logic        granted [2];
  int          writes [2];
  logic [511:0] written [2];
  int          slot_frees [2];
  logic [95:0] pool [POOL_BUFFERS][512];
  logic [POOL_BUFFERS-1:0] buffer_busy;

  int passed = 0;
  int failed = 0;
  int errors_this_tile [MAX_TILES];
  int code_mismatches = 0;
  int codes_compared = 0;
  int latency_checked = 0;
  int cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic tile_id_t tile_identity(int index);
    tile_identity.frame = 8'(index);
    tile_identity.col   = 6'(index % 40);
    tile_identity.row   = 6'(index % 32);
    tile_identity.store = 2'(index % 4);
  endfunction

  task automatic fail(int path, string message);
    if (current_tile[path] >= 0)
      errors_this_tile[current_tile[path]]++;
    else
      failed++;
    $display("FAIL path %0d tile %0d cycle %0d: %s", path, current_tile[path], cycle, message);
  endtask

  // allocator: random delay, random free buffer, registered grant
  int grant_countdown [2];

  initial begin
    grant_countdown = '{default: -1};
    alloc_grant     = '{default: 1'b0};
    alloc_buffer    = '{default: '0};
    buffer_busy     = '0;
  end

  always @(posedge clk_core) begin
    for (int n = 0; n < 2; n++) begin
      alloc_grant[n] <= 1'b0;
      if (alloc_request[n] && !alloc_grant[n] && !granted[n]) begin
        if (grant_countdown[n] < 0)
          grant_countdown[n] = grant_delay[n];
        if (grant_countdown[n] == 0) begin
          int b;
          do b = $urandom_range(0, POOL_BUFFERS - 1); while (buffer_busy[b]);
          buffer_busy[b]    = 1'b1;
          alloc_grant[n]    <= 1'b1;
          alloc_buffer[n]   <= pool_index_t'(b);
          granted_buffer[n] = pool_index_t'(b);
          granted[n]        = 1'b1;
          grant_countdown[n] = -1;
        end else begin
          grant_countdown[n]--;
        end
      end
    end
  end

  // pool writes, slot frees, done
  always @(posedge clk_core) begin
    if (!rst_core)
      for (int n = 0; n < 2; n++) begin
        if (pool_we[n]) begin
          if (!granted[n])
            fail(n, "pool write without a buffer");
          else if (pool_buffer[n] != granted_buffer[n])
            fail(n, $sformatf("pool write to buffer %0d, granted %0d", pool_buffer[n], granted_buffer[n]));
          else if (written[n][pool_addr[n]])
            fail(n, $sformatf("pool address %0d written twice", pool_addr[n]));
          else if (done_valid[n])
            fail(n, "pool write after done_valid");
          else begin
            written[n][pool_addr[n]] = 1'b1;
            pool[pool_buffer[n]][pool_addr[n]] = pool_data[n];
            writes[n]++;
          end
        end

        if (slot_free[n]) begin
          slot_frees[n]++;
          if (slot_free_id[n] != current_slot[n])
            fail(n, $sformatf("slot_free_id %0d, slot %0d", slot_free_id[n], current_slot[n]));
          if (done_valid[n])
            fail(n, "slot_free after done_valid");
          // any read of the slot from now on returns poison
          for (int i = 0; i < 1024; i++)
            slots[n][current_slot[n]][i] = POISON;
        end

        if (done_valid[n] && done_ready[n])
          check_done(n);
      end
  end

  task automatic check_done(int n);
    int index;
    int latency;
    index   = current_tile[n];
    latency = cycle - request_time[n];

    if (slot_frees[n] != 1)
      fail(n, $sformatf("%0d slot_free pulses", slot_frees[n]));
    if (writes[n] != 512)
      fail(n, $sformatf("done after %0d of 512 pool writes", writes[n]));
    if (done_tile[n] != tile_identity(index))
      fail(n, $sformatf("done_tile %h, expected %h", done_tile[n], tile_identity(index)));
    if (done_buffer[n] != granted_buffer[n])
      fail(n, $sformatf("done_buffer %0d, granted %0d", done_buffer[n], granted_buffer[n]));

    for (int k = 0; k < 512; k++)
      for (int half = 0; half < 2; half++) begin
        logic [47:0] got, want;
        got  = pool[granted_buffer[n]][k][48 * half +: 48];
        want = expect_pixels[index * 1024 + 2 * k + half];
        codes_compared += 3;
        if (got != want) begin
          code_mismatches++;
          if (errors_this_tile[index] < 4)
            fail(n, $sformatf("pixel %0d: got %h, expected %h (S %h %h %h, W %h)", 2 * k + half, got, want,
                              tiles[index * 1025 + 1 + 2 * k + half][95:64],
                              tiles[index * 1025 + 1 + 2 * k + half][63:32],
                              tiles[index * 1025 + 1 + 2 * k + half][31:0],
                              tiles[index * 1025][31:0]));
          else
            errors_this_tile[index]++;
        end
      end

    if (grant_delay[n] == 0) begin
      latency_checked++;
      if (latency != expected_latency)
        fail(n, $sformatf("latency %0d clocks, expected %0d", latency, expected_latency));
    end

    if (errors_this_tile[index] == 0)
      passed++;
    else
      failed++;

    buffer_busy[granted_buffer[n]] = 1'b0;
    granted[n]    = 1'b0;
    current_tile[n] = -1;
  endtask

  // scheduler side, one process per path, driving on the falling edge
  int pending_tile [2];
  logic [1:0] pending_slot [2];

  always @(posedge clk_core)
    for (int n = 0; n < 2; n++)
      if (req_valid[n] && req_ready[n]) begin
        current_tile[n] = pending_tile[n];
        current_slot[n] = pending_slot[n];
        request_time[n] = cycle;
        grant_delay[n]  = (pending_tile[n] % 3 == 0) ? 0 : $urandom_range(0, 6);
        writes[n]       = 0;
        written[n]      = '0;
        slot_frees[n]   = 0;
      end

  task automatic run_path(int n);
    int uses = 0;
    for (int index = n; index < tile_count; index += 2) begin
      logic [1:0] slot;
      slot = 2'(uses % 4);
      uses++;
      repeat ($urandom_range(1, 4)) @(negedge clk_core);
      for (int i = 0; i < 1024; i++)
        slots[n][slot][i] = tiles[index * 1025 + 1 + i];

      pending_tile[n]   = index;
      pending_slot[n]   = slot;
      req[n].slot       = slot;
      req[n].weight_sum = tiles[index * 1025][31:0];
      req[n].tile       = tile_identity(index);
      req_valid[n]      = 1'b1;
      while (!req_ready[n]) @(negedge clk_core);
      @(negedge clk_core);
      req_valid[n] = 1'b0;

      // done_ready back-pressure, none on tiles with a latency check
      while (current_tile[n] == index) begin
        done_ready[n] = (grant_delay[n] == 0) ? 1'b1 : 1'($urandom_range(0, 1));
        @(negedge clk_core);
      end
      done_ready[n] = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $display("FAIL: no +vectors=DIR");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("tiles=%d", tile_count))
      tile_count = 48;
    void'($value$plusargs("expected_latency=%d", expected_latency));
    $readmemh({vector_dir, "/tiles.hex"}, tiles, 0, tile_count * 1025 - 1);
    $readmemh({vector_dir, "/expect.hex"}, expect_pixels, 0, tile_count * 1024 - 1);
    if ($isunknown(tiles[tile_count * 1025 - 1]) || $isunknown(expect_pixels[tile_count * 1024 - 1])) begin
      $display("FAIL: vectors in %s are short", vector_dir);
      $display("0 passed, 1 failed");
      $finish;
    end

    for (int n = 0; n < 2; n++) begin
      req_valid[n]    = 1'b0;
      req[n]          = '0;
      done_ready[n]   = 1'b0;
      current_tile[n] = -1;
      granted[n]      = 1'b0;
      grant_delay[n]  = 0;
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < 1024; i++)
          slots[n][s][i] = POISON;
    end
    for (int i = 0; i < MAX_TILES; i++)
      errors_this_tile[i] = 0;

    repeat (4) @(negedge clk_core);
    rst_core = 1'b0;
    repeat (2) @(negedge clk_core);

    fork
      begin
        fork
          run_path(0);
          run_path(1);
        join
      end
      begin
        repeat (tile_count * 1200 + 10000) @(posedge clk_core);
        $display("FAIL: timeout");
        failed++;
      end
    join_any
    disable fork;

    if (passed + failed < tile_count) begin
      $display("FAIL: only %0d of %0d tiles finished", passed + failed, tile_count);
      failed += tile_count - passed - failed;
    end
    if (latency_checked == 0) begin
      $display("FAIL: no latency measured");
      failed++;
    end
    $display("%0d codes compared, %0d pixels differ, latency checked on %0d tiles",
             codes_compared, code_mismatches, latency_checked);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
