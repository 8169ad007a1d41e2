// Synthesized netlist under the RTL's name and parameters, for tb_top
module daloa_top #(
  parameter int MEMORY_POWER_UP_CLOCKS = 22500,
  parameter int SWEEP_WINDOW_WORDS     = 1152
) (
  input  logic        osc_25m,
  input  logic        reset_n,
  input  logic        house_sync,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_irq_n,

  output logic        vid_clk,
  output logic        vid_de,
  output logic        vid_hs,
  output logic        vid_vs,
  output logic [9:0]  vid_red,
  output logic [9:0]  vid_green,
  output logic [9:0]  vid_blue,
  output logic [15:0] vid_depth,

  input  logic        link0_clk,
  input  logic [7:0]  link0_data,
  input  logic        link1_clk,
  input  logic [7:0]  link1_data,
  input  logic        link2_clk,
  input  logic [7:0]  link2_data,
  input  logic        link3_clk,
  input  logic [7:0]  link3_data,

  output logic [1:0]  hr0_ck,
  output logic [1:0]  hr0_cs_n,
  inout  wire  [1:0]  hr0_rwds,
  inout  wire  [15:0] hr0_dq,
  output logic        hr0_reset_n,
  output logic [1:0]  hr1_ck,
  output logic [1:0]  hr1_cs_n,
  inout  wire  [1:0]  hr1_rwds,
  inout  wire  [15:0] hr1_dq,
  output logic        hr1_reset_n,
  output logic [1:0]  hr2_ck,
  output logic [1:0]  hr2_ck_n,
  output logic [1:0]  hr2_cs_n,
  inout  wire  [1:0]  hr2_rwds,
  inout  wire  [15:0] hr2_dq,
  output logic        hr2_reset_n,

  output logic        cfg_flash_cs_n
);

  // The parameter was fixed at synthesis, so a testbench that asks for
  // another value would run against the wrong power-up wait.
  initial
    if (MEMORY_POWER_UP_CLOCKS != `NETLIST_POWER_UP_CLOCKS)
      $fatal(1, "netlist was synthesized with MEMORY_POWER_UP_CLOCKS = %0d, testbench asks for %0d",
             `NETLIST_POWER_UP_CLOCKS, MEMORY_POWER_UP_CLOCKS);

  // likewise the words per tap of the eye sweep
  initial
    if (SWEEP_WINDOW_WORDS != `NETLIST_SWEEP_WINDOW)
      $fatal(1, "netlist was synthesized with SWEEP_WINDOW_WORDS = %0d, testbench asks for %0d",
             `NETLIST_SWEEP_WINDOW, SWEEP_WINDOW_WORDS);

  daloa_top_netlist netlist (.*);

endmodule
