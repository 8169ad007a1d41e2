// QSPI register port on the host's SCK.
//
// We shift in an opcode, a 16-bit address and, for a write, 32 data bits,
// four bits per rising edge with the most significant nibble first. Every
// pin goes through a register in its I/O cell, so the logic behind the input
// registers sees each nibble one rising edge after the pin. A read toggles
// its request on the rising edge after the last address nibble, and the core
// answers during the dummy cycles. A write toggles on its last rising edge.
// Chip select high resets the shift logic only: the request toggle and its
// held data stay, because the core may still be reading them after SCK has
// stopped.

module host_qspi (
  input  logic        rst_board,

  input  logic        qspi_sck,
  // chip select resets the shift logic and gates the input registers
  // verilator lint_off SYNCASYNCNET
  input  logic        qspi_cs_n,
  // verilator lint_on SYNCASYNCNET
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic [3:0]  qspi_io_release,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);
  localparam logic [7:0] OPCODE_WRITE = 8'h38;
  localparam logic [7:0] OPCODE_READ  = 8'hEB;

  logic [3:0]  sampled;
  logic        pin_reset;
  logic [4:0]  cycle;
  logic [23:0] shift;
  logic [7:0]  opcode;
  logic [15:0] address;
  logic [27:0] incoming;
  logic        ack_meta;
  logic        ack_synced;
  logic [31:0] outgoing;
  logic [31:0] answer;
  logic        drive;
  logic        write_transfer;
  logic [27:0] write_data;

  // I/O cell registers
  //
  // The input, output and tristate registers of one I/O cell share a single
  // set/reset. Chip select must release the pins at once after a read, but
  // the last nibble of a write is held only in the input register and must
  // outlive chip select until the core has taken it. So chip select resets
  // the pin registers only when the transfer is not a write. The clock enable
  // keeps the input register still while chip select is high.
  assign pin_reset = qspi_cs_n && !write_transfer;

  // One always block per register, with keep, so that the four identical
  // tristate registers are not merged into one.
  for (genvar pin = 0; pin < 4; pin++) begin : g_pin
    (* syn_useioff, keep *)
    always_ff @(posedge qspi_sck or posedge pin_reset)
      if (pin_reset)       sampled[pin] <= 1'b0;
      else if (!qspi_cs_n) sampled[pin] <= qspi_io_in[pin];

    (* syn_useioff, keep *)
    always_ff @(negedge qspi_sck or posedge pin_reset)
      if (pin_reset) qspi_io_out[pin] <= 1'b0;
      else           qspi_io_out[pin] <= outgoing[28 + pin];

    // released from configuration on, as the register's set value
    initial qspi_io_release[pin] = 1'b1;

    (* syn_useioff, keep *)
    always_ff @(negedge qspi_sck or posedge pin_reset)
      if (pin_reset) qspi_io_release[pin] <= 1'b1;
      else           qspi_io_release[pin] <= !drive;
  end

  assign incoming = {shift, sampled};

  // shift logic, cleared while chip select is high
  always_ff @(posedge qspi_sck or posedge qspi_cs_n)
    if (qspi_cs_n) begin
      cycle      <= '0;
      shift      <= '0;
      opcode     <= '0;
      address    <= '0;
      ack_meta   <= 1'b0;
      ack_synced <= 1'b0;
    end else begin
      shift      <= incoming[23:0];
      ack_meta   <= ack;
      ack_synced <= ack_meta;
      if (cycle != 5'd31) cycle <= cycle + 5'd1;
      if (cycle == 5'd2) opcode  <= incoming[7:0];
      if (cycle == 5'd6) address <= incoming[15:0];
    end

  // request toggle and held data, which outlive chip select
  always_ff @(posedge qspi_sck or posedge rst_board)
    if (rst_board) begin
      write_transfer <= 1'b0;
      req            <= 1'b0;
      req_write      <= 1'b0;
      req_addr       <= '0;
      write_data     <= '0;
    end else begin
      if (cycle == 5'd2) write_transfer <= incoming[7:0] == OPCODE_WRITE;
      if (cycle == 5'd6 && opcode == OPCODE_READ) begin
        req       <= ~req;
        req_write <= 1'b0;
        req_addr  <= incoming[15:0];
      end else if (cycle == 5'd13 && opcode == OPCODE_WRITE) begin
        req        <= ~req;
        req_write  <= 1'b1;
        req_addr   <= address;
        write_data <= incoming[27:0];
      end
    end

  // The last write nibble is still in the input register when the request
  // toggles. It stays there until the first rising edge of the next transfer,
  // at least 58 ns later (the high half of SCK and chip select high), and the
  // core copies it within four core clocks (44 ns).
  assign req_wdata = {write_data, sampled};

  // rdata is sampled on every rising edge and used only when the ack has
  // come back, two edges after it was still. So the core's data reach a
  // flop of this clock directly.
  always_ff @(posedge qspi_sck)
    answer <= rdata;

  // Read data leave on falling edges from the end of the dummy cycles,
  // through the output registers. They are loaded here on the rising edge
  // before, from an answer that has been back since the 12th rising edge. An
  // answer that has not come back by then means the core is in reset.
  always_ff @(posedge qspi_sck or posedge qspi_cs_n)
    if (qspi_cs_n) begin
      outgoing <= '0;
      drive    <= 1'b0;
    end else if (opcode == OPCODE_READ) begin
      if (cycle == 5'd13) begin
        outgoing <= ack_synced == req ? answer : 32'hFFFF_FFFF;
        drive    <= 1'b1;
      end else if (cycle > 5'd13 && cycle < 5'd21) begin
        outgoing <= {outgoing[27:0], 4'h0};
      end else if (cycle >= 5'd21) begin
        drive <= 1'b0;
      end
    end
endmodule
