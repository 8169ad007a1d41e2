// We give the core, memory and pixel domains one reset each, asserted at once
// and released on the domain's own clock. Every domain has a chain of 16 flops
// that the board reset, its PLL lock or its soft request presets, and the last
// flop is the reset, so it falls on the 16th clock edge after the last source
// goes away. The outputs are the roots of the per-unit reset branches, so
// they leave the chain BRANCH_STAGES flops early and every unit's reset still
// falls on the 16th edge. The memory reset passes one more stage on its way,
// a flop part-way to each HyperRAM port, so its root leaves MEMORY_TREE_STAGES
// flops earlier still. Soft requests arrive as clk_core pulses from CONTROL, and we hold
// a memory or pixel request until the core domain sees that reset asserted.
// The request registers are reset by rst_board alone, so a core soft reset
// cannot cut short the request that started it.
module reset_ctrl #(
  parameter int BRANCH_STAGES      = 2,
  parameter int MEMORY_TREE_STAGES = 1
) (
  input  logic clk_core,
  input  logic clk_mem,
  input  logic clk_pixel,

  input  logic reset_n,
  input  logic pll_a_locked,
  input  logic pll_b_locked,

  input  logic soft_reset_core,
  input  logic soft_reset_mem,
  input  logic soft_reset_pixel,

  output logic rst_board,
  output logic rst_core,
  output logic rst_mem,
  output logic rst_mem_level,
  output logic rst_pixel,

  output logic in_reset_core,
  output logic in_reset_mem,
  output logic in_reset_pixel
);

  localparam int STAGES = 16;

  // Asynchronous sources
  logic core_request;
  logic mem_request;
  logic pixel_request;
  logic pll_a_down;
  logic pll_b_down;

  logic core_preset;
  logic mem_preset;
  logic pixel_preset;

  assign pll_a_down   = !reset_n || !pll_a_locked;
  assign pll_b_down   = !reset_n || !pll_b_locked;
  assign core_preset  = pll_a_down || core_request;
  assign mem_preset   = pll_a_down || mem_request;
  assign pixel_preset = pll_b_down || pixel_request;

  // Release chains
  logic [STAGES-1:0] board_chain;
  logic [STAGES-1:0] core_chain;
  logic [STAGES-1:0] mem_chain;
  logic [STAGES-1:0] pixel_chain;

  always_ff @(posedge clk_core or posedge pll_a_down)
    if (pll_a_down) board_chain <= '1;
    else            board_chain <= {board_chain[STAGES-2:0], 1'b0};

  always_ff @(posedge clk_core or posedge core_preset)
    if (core_preset) core_chain <= '1;
    else             core_chain <= {core_chain[STAGES-2:0], 1'b0};

  always_ff @(posedge clk_mem or posedge mem_preset)
    if (mem_preset) mem_chain <= '1;
    else            mem_chain <= {mem_chain[STAGES-2:0], 1'b0};

  always_ff @(posedge clk_pixel or posedge pixel_preset)
    if (pixel_preset) pixel_chain <= '1;
    else              pixel_chain <= {pixel_chain[STAGES-2:0], 1'b0};

  localparam int ROOT = STAGES - 1 - BRANCH_STAGES;

  assign rst_board = board_chain[STAGES-1];
  assign rst_core  = core_chain[ROOT];
  assign rst_mem   = mem_chain[ROOT-MEMORY_TREE_STAGES];
  assign rst_pixel = pixel_chain[ROOT];

  // The tile writer's clear and the video unit's fetch bridge sample the
  // memory reset in their own domains. They take this tap, which falls on the
  // same edge as the port stages.
  assign rst_mem_level = mem_chain[ROOT];

  // Core-domain view of the other resets
  logic [1:0] mem_seen;
  logic [1:0] pixel_seen;

  always_ff @(posedge clk_core or posedge rst_board)
    if (rst_board) begin
      mem_seen   <= '1;
      pixel_seen <= '1;
    end else begin
      mem_seen   <= {mem_seen[0], mem_chain[STAGES-1]};
      pixel_seen <= {pixel_seen[0], pixel_chain[STAGES-1]};
    end

  // Soft requests
  always_ff @(posedge clk_core or posedge rst_board)
    if (rst_board) begin
      core_request  <= 1'b0;
      mem_request   <= 1'b0;
      pixel_request <= 1'b0;
    end else begin
      core_request  <= soft_reset_core;
      mem_request   <= soft_reset_mem   || (mem_request && !mem_seen[1]);
      pixel_request <= soft_reset_pixel || (pixel_request && !pixel_seen[1]);
    end

  assign in_reset_core  = core_chain[STAGES-1] || core_request;
  assign in_reset_mem   = mem_seen[1] || mem_request;
  assign in_reset_pixel = pixel_seen[1] || pixel_request;

endmodule
