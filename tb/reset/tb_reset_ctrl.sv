`timescale 1ns / 1ps
// Reset controller testbench: each source alone, with the clocks running
module tb_reset_ctrl;

  // clocks: core, memory, pixel
  localparam real HALF [3] = '{5.556, 3.333, 4.630};
  localparam string NAME [3] = '{"core", "mem", "pixel"};

  logic [2:0] clk = '0;
  logic [2:0] running = '1;

  for (genvar d = 0; d < 3; d++) begin : clocks
    initial begin
      #(HALF[d] * (d + 1) / 4.0);
      forever begin
        #(HALF[d]);
        if (running[d]) clk[d] = ~clk[d];
      end
    end
  end

  logic reset_n = 1'b0;
  logic pll_a_locked = 1'b0;
  logic pll_b_locked = 1'b0;
  logic soft_core = 1'b0;
  logic soft_mem = 1'b0;
  logic soft_pixel = 1'b0;
  logic rst_board, rst_core, rst_mem, rst_pixel;
  logic root_core, root_mem, root_pixel;
  logic mem_level, mem_stage;
  logic in_reset_core, in_reset_mem, in_reset_pixel;

  reset_ctrl dut (
    .clk_core         (clk[0]),
    .clk_mem          (clk[1]),
    .clk_pixel        (clk[2]),
    .reset_n          (reset_n),
    .pll_a_locked     (pll_a_locked),
    .pll_b_locked     (pll_b_locked),
    .soft_reset_core  (soft_core),
    .soft_reset_mem   (soft_mem),
    .soft_reset_pixel (soft_pixel),
    .rst_board        (rst_board),
    .rst_core         (root_core),
    .rst_mem          (root_mem),
    .rst_mem_level    (mem_level),
    .rst_pixel        (root_pixel),
    .in_reset_core    (in_reset_core),
    .in_reset_mem     (in_reset_mem),
    .in_reset_pixel   (in_reset_pixel)
  );

  // each domain seen at a unit, through its own branch, the memory domain
  // through a port stage first as in daloa_top
  reset_branch #(.STAGES(1)) mem_port_stage (.clk(clk[1]), .rst_root(root_mem), .rst(mem_stage));

  reset_branch core_branch  (.clk(clk[0]), .rst_root(root_core),  .rst(rst_core));
  reset_branch mem_branch   (.clk(clk[1]), .rst_root(mem_stage),  .rst(rst_mem));
  reset_branch pixel_branch (.clk(clk[2]), .rst_root(root_pixel), .rst(rst_pixel));

  logic [2:0] rst;
  logic [2:0] preset;
  logic [2:0] in_reset;

  assign rst = {rst_pixel, rst_mem, rst_core};
  assign preset = {dut.pixel_preset, dut.mem_preset, dut.core_preset};
  assign in_reset = {in_reset_pixel, in_reset_mem, in_reset_core};

  // Bookkeeping
  int errors = 0;
  int passed = 0;
  int failed = 0;
  string test = "power up";

  task automatic fail(input string message);
    $display("  FAIL %s: %s at %0.3f ns", test, message, $realtime);
    errors++;
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      passed++;
      $display("PASS %s", test);
    end else begin
      failed++;
      $display("FAIL %s", test);
    end
    errors = 0;
  endtask

  // Release monitor. The release must come on a rising edge of the domain's
  // own clock, and on the 16th one after the last preset source went away.
  // When the preset falls between clock edges a real flop can take one more
  // clock to settle, so 17 is accepted there. A core soft reset is released
  // in step with clk_core, so it must take exactly 16.
  real last_rise [3];
  int  edges [3];
  bit  exact [3];

  for (genvar d = 0; d < 3; d++) begin : monitors
    always @(posedge clk[d]) begin
      last_rise[d] = $realtime;
      if (!preset[d] && rst[d]) edges[d]++;
    end

    always @(negedge preset[d]) begin
      edges[d] = 0;
      exact[d] = $realtime == last_rise[d];
    end

    always @(posedge preset[d]) begin
      #0.001;
      if (!rst[d]) fail($sformatf("rst_%s not asserted with its preset", NAME[d]));
    end

    always @(negedge rst[d]) begin
      if ($realtime != last_rise[d])
        fail($sformatf("rst_%s released off its clock edge", NAME[d]));
      if (exact[d] ? edges[d] != 16 : (edges[d] < 16 || edges[d] > 17))
        fail($sformatf("rst_%s released after %0d edges", NAME[d], edges[d]));
    end
  end

  // The memory tree must not move a release. Between clock edges a memory
  // unit's reset equals the end of the chain, whose 16th edge the monitor
  // above checks, and the tap for other domains equals the port stage.
  always @(negedge clk[1]) begin
    if (rst_mem !== dut.mem_chain[15])
      fail($sformatf("memory unit reset %b beside chain end %b", rst_mem, dut.mem_chain[15]));
    if (mem_level !== mem_stage)
      fail($sformatf("rst_mem_level %b beside the port stage %b", mem_level, mem_stage));
  end

  // Nothing may reset a domain that the current test leaves alone
  logic [2:0] quiet = '0;

  for (genvar d = 0; d < 3; d++) begin : quiet_checks
    always @(posedge rst[d]) if (quiet[d]) fail($sformatf("rst_%s asserted", NAME[d]));
  end

  // Stimulus helpers
  task automatic wait_clocks(input int d, input int count);
    repeat (count) @(posedge clk[d]);
  endtask

  // one-clock pulse from a register on clk_core, the way CONTROL drives it
  task automatic pulse_core(ref logic request);
    @(posedge clk[0]);
    #1 request = 1'b1;
    @(posedge clk[0]);
    #1 request = 1'b0;
  endtask

  task automatic wait_released(input int d, input int limit);
    for (int count = 0; count < limit && rst[d]; count++) begin
      if (!in_reset[d]) fail($sformatf("in_reset_%s clear while rst_%s is asserted", NAME[d], NAME[d]));
      wait_clocks(d, 1);
      #0.01;
    end
    if (rst[d]) fail($sformatf("rst_%s still asserted after %0d clocks", NAME[d], limit));
  endtask

  task automatic expect_level(input string what, input logic actual, input logic wanted);
    if (actual !== wanted) fail($sformatf("%s is %b, expected %b", what, actual, wanted));
  endtask

  // the core view of a domain must follow its reset within three core clocks
  task automatic check_view(input int d);
    int lag;
    lag = 0;
    while (in_reset[d] && lag < 4) begin
      @(posedge clk[0]);
      lag++;
    end
    if (in_reset[d]) fail($sformatf("in_reset_%s still set after rst_%s fell", NAME[d], NAME[d]));
  endtask

  // Scenarios
  initial begin
    // power up: everything in reset until the locks and the board reset go
    #1;
    expect_level("rst_core at start", rst_core, 1'b1);
    expect_level("rst_mem at start", rst_mem, 1'b1);
    expect_level("rst_pixel at start", rst_pixel, 1'b1);
    expect_level("rst_board at start", rst_board, 1'b1);
    #200.3 pll_b_locked = 1'b1;
    #150.7 pll_a_locked = 1'b1;
    #100.1 reset_n = 1'b1;
    wait_released(0, 40);
    wait_released(1, 40);
    wait_released(2, 40);
    expect_level("rst_board after power up", rst_board, 1'b0);
    wait_clocks(0, 5);
    expect_level("in_reset_core after power up", in_reset_core, 1'b0);
    expect_level("in_reset_mem after power up", in_reset_mem, 1'b0);
    expect_level("in_reset_pixel after power up", in_reset_pixel, 1'b0);
    finish_test();

    // core soft reset, asked for by a register that the reset itself clears
    test = "core soft reset";
    quiet = 3'b110;
    wait_clocks(0, 7);
    fork
      pulse_core(soft_core);
      begin
        @(posedge rst_core);
        #1 soft_core = 1'b0;
      end
    join
    expect_level("in_reset_core during the reset", in_reset_core, 1'b1);
    wait_released(0, 40);
    expect_level("in_reset_core after the reset", in_reset_core, 1'b0);
    wait_clocks(0, 10);
    quiet = 3'b000;
    finish_test();

    // memory soft reset
    test = "memory soft reset";
    quiet = 3'b101;
    wait_clocks(0, 3);
    pulse_core(soft_mem);
    expect_level("in_reset_mem the clock after the request", in_reset_mem, 1'b1);
    expect_level("rst_mem after the request", rst_mem, 1'b1);
    wait_released(1, 60);
    check_view(1);
    wait_clocks(0, 10);
    quiet = 3'b000;
    finish_test();

    // pixel soft reset
    test = "pixel soft reset";
    quiet = 3'b011;
    wait_clocks(0, 4);
    pulse_core(soft_pixel);
    expect_level("in_reset_pixel the clock after the request", in_reset_pixel, 1'b1);
    expect_level("rst_pixel after the request", rst_pixel, 1'b1);
    wait_released(2, 60);
    check_view(2);
    wait_clocks(0, 10);
    quiet = 3'b000;
    finish_test();

    // PLL B loses lock and its clock stops
    test = "pixel PLL lock loss";
    quiet = 3'b011;
    wait_clocks(2, 5);
    #1.3 running[2] = 1'b0;
    #20 pll_b_locked = 1'b0;
    #0.01 expect_level("rst_pixel with its clock stopped", rst_pixel, 1'b1);
    #50 expect_level("in_reset_pixel while unlocked", in_reset_pixel, 1'b1);
    running[2] = 1'b1;
    #300.2 pll_b_locked = 1'b1;
    wait_released(2, 40);
    check_view(2);
    wait_clocks(0, 10);
    quiet = 3'b000;
    finish_test();

    // PLL A loses lock: core, memory and the board reset, pixel runs on
    test = "core PLL lock loss";
    quiet = 3'b100;
    wait_clocks(1, 9);
    #0.7 pll_a_locked = 1'b0;
    #0.01 expect_level("rst_board", rst_board, 1'b1);
    expect_level("rst_core", rst_core, 1'b1);
    expect_level("rst_mem", rst_mem, 1'b1);
    #400.4 pll_a_locked = 1'b1;
    wait_released(0, 40);
    wait_released(1, 40);
    expect_level("rst_board after relock", rst_board, 1'b0);
    wait_clocks(0, 10);
    quiet = 3'b000;
    finish_test();

    // short board reset between clock edges
    test = "board reset";
    wait_clocks(0, 6);
    #2.2 reset_n = 1'b0;
    #0.01 expect_level("rst_core", rst_core, 1'b1);
    expect_level("rst_mem", rst_mem, 1'b1);
    expect_level("rst_pixel", rst_pixel, 1'b1);
    #2.5 reset_n = 1'b1;
    wait_released(0, 40);
    wait_released(1, 40);
    wait_released(2, 40);
    wait_clocks(0, 10);
    finish_test();

    // memory soft reset asked for in the same clock as a core soft reset
    test = "memory and core soft reset together";
    quiet = 3'b100;
    wait_clocks(0, 5);
    fork
      pulse_core(soft_core);
      pulse_core(soft_mem);
    join
    expect_level("rst_core", rst_core, 1'b1);
    expect_level("rst_mem", rst_mem, 1'b1);
    wait_released(0, 40);
    wait_released(1, 60);
    check_view(1);
    wait_clocks(0, 10);
    quiet = 3'b000;
    finish_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100_000;
    $display("FAIL timeout in %s", test);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
