// One unit's copy of a domain reset, two flops from the reset controller
//
// A domain reset fans out to thousands of flops across the die, which no
// single net reaches in a memory clock. Every unit therefore takes its own
// branch, placed near the unit. The root presets the branch, so assertion
// stays asynchronous, and the release arrives STAGES clocks after the
// root's, which the reset controller allows for. With STAGES = 1 it is one
// stage of the memory reset tree.
module reset_branch #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_root,
  output logic rst
);

  (* keep *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge rst_root)
    if (rst_root) chain <= '1;
    else          chain <= STAGES'({chain, 1'b0});

  assign rst = chain[STAGES-1];

endmodule
