// Behavioural model of the ECP5 DP16KD block RAM, in the modes Yosys maps to
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
// Synthesis reads this file for the ports and parameters only.
(* blackbox *)
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter integer WID = 0;
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  // Chip-select decoding and pin inversions other than the clocks are not
  // modelled, so a netlist that uses them stops here.
  initial
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip selects are not modelled");

  // 1024 words of 18 bits. A 36-bit word is two neighbouring words, low word
  // first. Widths 9 and below take a half word of 9 bits, and widths 1, 2
  // and 4 use only its low 8 bits, as in the Lattice memory layout.
  reg [17:0] memory [0:1023];

  task automatic load(input integer row, input [319:0] value);
    for (int word = 0; word < 16; word++)
      memory[row * 16 + word] = value[word * 20 +: 18];
  endtask

  initial begin
    load(0, INITVAL_00);
    load(1, INITVAL_01);
    load(2, INITVAL_02);
    load(3, INITVAL_03);
    load(4, INITVAL_04);
    load(5, INITVAL_05);
    load(6, INITVAL_06);
    load(7, INITVAL_07);
    load(8, INITVAL_08);
    load(9, INITVAL_09);
    load(10, INITVAL_0A);
    load(11, INITVAL_0B);
    load(12, INITVAL_0C);
    load(13, INITVAL_0D);
    load(14, INITVAL_0E);
    load(15, INITVAL_0F);
    load(16, INITVAL_10);
    load(17, INITVAL_11);
    load(18, INITVAL_12);
    load(19, INITVAL_13);
    load(20, INITVAL_14);
    load(21, INITVAL_15);
    load(22, INITVAL_16);
    load(23, INITVAL_17);
    load(24, INITVAL_18);
    load(25, INITVAL_19);
    load(26, INITVAL_1A);
    load(27, INITVAL_1B);
    load(28, INITVAL_1C);
    load(29, INITVAL_1D);
    load(30, INITVAL_1E);
    load(31, INITVAL_1F);
    load(32, INITVAL_20);
    load(33, INITVAL_21);
    load(34, INITVAL_22);
    load(35, INITVAL_23);
    load(36, INITVAL_24);
    load(37, INITVAL_25);
    load(38, INITVAL_26);
    load(39, INITVAL_27);
    load(40, INITVAL_28);
    load(41, INITVAL_29);
    load(42, INITVAL_2A);
    load(43, INITVAL_2B);
    load(44, INITVAL_2C);
    load(45, INITVAL_2D);
    load(46, INITVAL_2E);
    load(47, INITVAL_2F);
    load(48, INITVAL_30);
    load(49, INITVAL_31);
    load(50, INITVAL_32);
    load(51, INITVAL_33);
    load(52, INITVAL_34);
    load(53, INITVAL_35);
    load(54, INITVAL_36);
    load(55, INITVAL_37);
    load(56, INITVAL_38);
    load(57, INITVAL_39);
    load(58, INITVAL_3A);
    load(59, INITVAL_3B);
    load(60, INITVAL_3C);
    load(61, INITVAL_3D);
    load(62, INITVAL_3E);
    load(63, INITVAL_3F);
  end

  function automatic [35:0] fetch(input integer width, input [13:0] address);
    reg [17:0] word;
    word = memory[address[13:4]];
    case (width)
      36: fetch = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
      18: fetch = {18'b0, word};
      9: fetch = {27'b0, word[address[3] * 9 +: 9]};
      4: fetch = {32'b0, word[address[3] * 9 + address[2] * 4 +: 4]};
      2: fetch = {34'b0, word[address[3] * 9 + address[2:1] * 2 +: 2]};
      default: fetch = {35'b0, word[address[3] * 9 + address[2:0]]};
    endcase
  endfunction

  // Widths 18 and 36 carry byte enables in the low address bits
  task automatic store(input integer width, input [13:0] address, input [35:0] data);
    integer word;
    word = address[13:4];
    case (width)
      36: begin
        word = {address[13:5], 1'b0};
        if (address[0]) memory[word][8:0] <= data[8:0];
        if (address[1]) memory[word][17:9] <= data[17:9];
        if (address[2]) memory[word + 1][8:0] <= data[26:18];
        if (address[3]) memory[word + 1][17:9] <= data[35:27];
      end
      18: begin
        if (address[0]) memory[word][8:0] <= data[8:0];
        if (address[1]) memory[word][17:9] <= data[17:9];
      end
      9: memory[word][address[3] * 9 +: 9] <= data[8:0];
      4: memory[word][address[3] * 9 + address[2] * 4 +: 4] <= data[3:0];
      2: memory[word][address[3] * 9 + address[2:1] * 2 +: 2] <= data[1:0];
      default: memory[word][address[3] * 9 + address[2:0]] <= data[0];
    endcase
  endtask

  // read data after a write in write-through mode
  function automatic [35:0] merged(input integer width, input [13:0] address, input [35:0] data);
    reg [35:0] old;
    old = fetch(width, address);
    merged = data;
    if (width == 36 || width == 18) begin
      if (!address[0]) merged[8:0] = old[8:0];
      if (!address[1]) merged[17:9] = old[17:9];
    end
    if (width == 36) begin
      if (!address[2]) merged[26:18] = old[26:18];
      if (!address[3]) merged[35:27] = old[35:27];
    end
  endfunction

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [35:0] data_a = {{DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0}, {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0}};
  wire [35:0] data_b = {18'b0, {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0}};
  wire        clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire        reset_a = RSTA && RESETMODE == "ASYNC";
  wire        reset_b = RSTB && RESETMODE == "ASYNC";
  reg  [35:0] read_a = 36'b0;
  reg  [35:0] read_b = 36'b0;

  // Port A. A synchronous reset clears the output whatever the clock enable
  // and blocks the write, which is what Yosys assumes when it maps resets.
  always @(posedge clock_a or posedge reset_a)
    if (RSTA)
      read_a <= 36'b0;
    else if (CEA) begin
      if (WEA) begin
        store(DATA_WIDTH_A, address_a, data_a);
        if (WRITEMODE_A == "WRITETHROUGH")
          read_a <= merged(DATA_WIDTH_A, address_a, data_a);
        else if (WRITEMODE_A == "READBEFOREWRITE")
          read_a <= fetch(DATA_WIDTH_A, address_a);
      end else
        read_a <= fetch(DATA_WIDTH_A, address_a);
    end

  // port B
  always @(posedge clock_b or posedge reset_b)
    if (RSTB)
      read_b <= 36'b0;
    else if (CEB) begin
      if (WEB && DATA_WIDTH_B != 36) begin
        store(DATA_WIDTH_B, address_b, data_b);
        if (WRITEMODE_B == "WRITETHROUGH")
          read_b <= merged(DATA_WIDTH_B, address_b, data_b);
        else if (WRITEMODE_B == "READBEFOREWRITE")
          read_b <= fetch(DATA_WIDTH_B, address_b);
      end else
        read_b <= fetch(DATA_WIDTH_B, address_b);
    end

  // Output registers (REGMODE "OUTREG") behind the read latches, enabled by
  // OCE and cleared by a synchronous reset.
  reg  [35:0] held_a = 36'b0;
  reg  [35:0] held_b = 36'b0;

  always @(posedge clock_a)
    if (RSTA && RESETMODE == "SYNC") held_a <= 36'b0;
    else if (OCEA)                   held_a <= read_a;

  always @(posedge clock_b)
    if (RSTB && RESETMODE == "SYNC") held_b <= 36'b0;
    else if (OCEB)                   held_b <= read_b;

  wire [35:0] out_a = REGMODE_A == "OUTREG" ? held_a : read_a;
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? held_b : read_b;

  // a 36-bit read port drives both output buses
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule
