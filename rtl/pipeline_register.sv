// Register stage for a slow or static signal that travels far
//
// Each consumer takes its own instance, so synthesis keeps one copy per
// consumer and the placer can put every copy beside its unit.
module pipeline_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* keep *) logic [WIDTH-1:0] stage;

  always_ff @(posedge clk)
    stage <= d;

  assign q = stage;

endmodule
