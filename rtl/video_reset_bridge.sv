// Reset of one side of a crossing: its own reset or the other side's,
// asserted at once and released three clocks after both are released. The
// output is a flop, so its fan-out is timed from a register.
module video_reset_bridge (
  input  logic clk,
  input  logic rst_local,
  input  logic rst_remote,
  output logic rst
);
  logic preset;

  (* async_reg = "true" *) logic [2:0] hold;

  assign preset = rst_local | rst_remote;

  always_ff @(posedge clk or posedge preset)
    if (preset) hold <= 3'b111;
    else        hold <= {hold[1:0], 1'b0};

  assign rst = hold[2];
endmodule
