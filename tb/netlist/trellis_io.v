// TRELLIS_IO as Yosys tristate buffers, for Verilator
module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);
  parameter DIR = "INPUT";

  wire drive;

  \$_NOT_ invert (.A(T), .Y(drive));

  generate
    if (DIR == "BIDIR" || DIR == "OUTPUT") begin
      \$_TBUF_ buffer (.A(I), .E(drive), .Y(B));
    end
  endgenerate

  assign O = B;
endmodule
