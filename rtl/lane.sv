// Accumulation lane: replays one pass at a time into one of four tile slots.
//
// We issue one sample per clock from the pass buffer, multiply its three
// colors by the pass weight, add the products to the slot word read back from
// the same address (or to zero on the first pass), keep the nearer depth and
// write the word back. Each slot RAM writes on port A and reads on port B,
// and port B serves either the pipeline or the resolve path, because the
// scheduler never resolves a slot that is still being accumulated.
module lane
  import daloa_pkg::lane_cmd_t;
(
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  lane_cmd_t    cmd,

  output logic [11:0]  pb_addr,
  input  logic [47:0]  pb_data,

  output logic         done,

  input  logic [1:0]   rd_slot,
  input  logic [9:0]   rd_addr,
  output logic [111:0] rd_data
);

  localparam int MUL_LATENCY   = 5;
  localparam int ADD_LATENCY   = 6;
  localparam int SAMPLE_STAGE  = 3;
  localparam int PRODUCT_STAGE = SAMPLE_STAGE + MUL_LATENCY;
  localparam int READ_STAGE    = PRODUCT_STAGE - 3;
  localparam int WRITE_STAGE   = PRODUCT_STAGE + ADD_LATENCY;

  typedef struct packed {
    logic [1:0] slot;
    logic       first;
    logic       last;
    logic [9:0] address;
  } tag_t;

  logic [WRITE_STAGE:0] live;

  // Packed, because Icarus cannot select a member of an unpacked array element.
  tag_t [WRITE_STAGE:0] tag;

  // sample issue
  logic [1:0]  buffer;
  logic [31:0] weight [SAMPLE_STAGE+1];

  assign cmd_ready = !live[0] || tag[0].last;
  assign pb_addr   = {buffer, tag[0].address};

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      live[0] <= 1'b0;
    else if (cmd_valid && cmd_ready)
      live[0] <= 1'b1;
    else if (tag[0].last)
      live[0] <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (cmd_valid && cmd_ready) begin
      buffer         <= cmd.buffer;
      weight[0]      <= cmd.weight;
      tag[0].slot    <= cmd.slot;
      tag[0].first   <= cmd.first;
      tag[0].address <= 10'd0;
      tag[0].last    <= 1'b0;
    end else if (live[0]) begin
      tag[0].address <= tag[0].address + 10'd1;
      tag[0].last    <= tag[0].address == 10'd1022;
    end
  end

  // pipeline tags
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      live[WRITE_STAGE:1] <= '0;
    else
      live[WRITE_STAGE:1] <= live[WRITE_STAGE-1:0];
  end

  always_ff @(posedge clk_core) begin
    for (int i = 1; i <= WRITE_STAGE; i++)
      tag[i] <= tag[i-1];
    for (int i = 1; i <= SAMPLE_STAGE; i++)
      weight[i] <= weight[i-1];
  end

  // sample register
  logic [47:0] sample;

  always_ff @(posedge clk_core)
    sample <= pb_data;

  // products
  logic [31:0] product [3];
  logic [2:0]  product_valid;

  for (genvar c = 0; c < 3; c++) begin : color
    fp32_mul multiply (
      .clk_core,
      .rst_core,
      .in_valid  (live[SAMPLE_STAGE]),
      .mantissa  (sample[9*c +: 9]),
      .exponent  (sample[31:27]),
      .weight    (weight[SAMPLE_STAGE]),
      .out_valid (product_valid[c]),
      .product   (product[c])
    );
  end

  // new depth, aligned with the products
  logic [15:0] depth_new [SAMPLE_STAGE:PRODUCT_STAGE];

  // Procedural, because Icarus rejects an array driven both ways.
  always_comb depth_new[SAMPLE_STAGE] = sample[47:32];

  always_ff @(posedge clk_core) begin
    for (int i = SAMPLE_STAGE + 1; i <= PRODUCT_STAGE; i++)
      depth_new[i] <= depth_new[i-1];
  end

  // slot RAMs
  logic [3:0]        write_enable;
  logic [9:0]        write_address;
  logic [111:0]      write_data;
  logic [3:0][9:0]   read_address;
  logic [3:0][111:0] read_data;

  for (genvar s = 0; s < 4; s++) begin : slot
    // No reader ever wants the word being written in the same clock, so we
    // let Yosys skip the read-first emulation it would otherwise build.
    (* no_rw_check *)
    logic [111:0] memory [1024];

    always_comb begin
      if (live[READ_STAGE] && !tag[READ_STAGE].first && tag[READ_STAGE].slot == 2'(s))
        read_address[s] = tag[READ_STAGE].address;
      else
        read_address[s] = rd_addr;
    end

    always_ff @(posedge clk_core) begin
      if (write_enable[s])
        memory[write_address] <= write_data;
      read_data[s] <= memory[read_address[s]];
    end
  end

  // one-hot selects for the two readers
  // The block RAM output (NOREG) arrives about 4.3 ns into the clock, so we
  // select with registered one-hot enables in AND-OR form and apply the
  // first-pass override one stage later.
  logic [3:0] resolve_select;
  logic [3:0] pipeline_select;

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      resolve_select[s]  <= rd_slot == 2'(s);
      pipeline_select[s] <= tag[READ_STAGE].slot == 2'(s);
    end
  end

  // resolve read
  always_ff @(posedge clk_core) begin
    rd_data <= ({112{resolve_select[0]}} & read_data[0]) |
               ({112{resolve_select[1]}} & read_data[1]) |
               ({112{resolve_select[2]}} & read_data[2]) |
               ({112{resolve_select[3]}} & read_data[3]);
  end

  // stored word, or the identity for a first pass
  logic [111:0] slot_word;
  logic [111:0] stored;

  always_ff @(posedge clk_core) begin
    slot_word <= ({112{pipeline_select[0]}} & read_data[0]) |
                 ({112{pipeline_select[1]}} & read_data[1]) |
                 ({112{pipeline_select[2]}} & read_data[2]) |
                 ({112{pipeline_select[3]}} & read_data[3]);
    if (tag[READ_STAGE+2].first)
      stored <= {16'hFFFF, 96'd0};
    else
      stored <= slot_word;
  end

  // sums
  logic [31:0] total [3];
  logic [2:0]  total_valid;

  for (genvar c = 0; c < 3; c++) begin : channel
    fp32_add add (
      .clk_core,
      .rst_core,
      .in_valid  (live[PRODUCT_STAGE]),
      .a         (stored[32*c +: 32]),
      .b         (product[c]),
      .out_valid (total_valid[c]),
      .sum       (total[c])
    );
  end

  // nearer depth
  logic [15:0] depth [PRODUCT_STAGE+1:WRITE_STAGE];

  always_ff @(posedge clk_core) begin
    depth[PRODUCT_STAGE+1] <= stored[111:96] < depth_new[PRODUCT_STAGE] ?
                              stored[111:96] : depth_new[PRODUCT_STAGE];
    for (int i = PRODUCT_STAGE + 2; i <= WRITE_STAGE; i++)
      depth[i] <= depth[i-1];
  end

  // write back
  assign write_address = tag[WRITE_STAGE].address;
  assign write_data    = {depth[WRITE_STAGE], total[2], total[1], total[0]};

  always_comb begin
    for (int s = 0; s < 4; s++)
      write_enable[s] = live[WRITE_STAGE] && tag[WRITE_STAGE].slot == 2'(s);
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      done <= 1'b0;
    else
      done <= live[WRITE_STAGE] && tag[WRITE_STAGE].last;
  end

`ifndef SYNTHESIS
  // read-after-write distance
  logic hazard;

  always_comb begin
    hazard = 1'b0;
    for (int i = READ_STAGE + 1; i <= WRITE_STAGE; i++)
      if (live[i] && tag[i].slot == tag[READ_STAGE].slot &&
          tag[i].address == tag[READ_STAGE].address)
        hazard = 1'b1;
    hazard = hazard && live[READ_STAGE] && !tag[READ_STAGE].first;
  end

  // Immediate assertions on the clock edge rather than concurrent ones,
  // because Icarus does not take assert property.
  always @(posedge clk_core) begin
    assert (!hazard)
      else $error("lane: slot %0d address %0d read while its write is in flight",
                  tag[READ_STAGE].slot, tag[READ_STAGE].address);

    // unit latencies
    assert (product_valid == {3{live[PRODUCT_STAGE]}})
      else $error("lane: fp32_mul latency differs from MUL_LATENCY");
    assert (total_valid == {3{live[WRITE_STAGE]}})
      else $error("lane: fp32_add latency differs from ADD_LATENCY");
  end
`endif

endmodule
