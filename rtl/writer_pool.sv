// Resolved-tile pool: POOL_BUFFERS buffers of 512 pixel pairs.
//
// Every resolve path writes at most one pair every second clock, so we run
// two write buses, one per resolve unit, and give each bus to its two paths
// on alternate clocks. A write that arrives on the wrong clock waits one
// clock in its port register. Each buffer then picks one of two buses
// instead of one of four ports. On the read side only the selected buffer
// drives its output latch, the others are held at zero, and we OR them
// after one more register, because the block RAM's clock-to-out through the
// OR did not fit a core clock on every placement.
module writer_pool
  import daloa_pkg::POOL_BUFFERS, daloa_pkg::pool_index_t;
(
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        pool_we [4],
  input  pool_index_t pool_buffer [4],
  input  logic [8:0]  pool_addr [4],
  input  logic [95:0] pool_data [4],

  input  logic        read_enable,
  input  pool_index_t read_buffer,
  input  logic [8:0]  read_addr,
  output logic [95:0] read_data
);

  typedef struct packed {
    pool_index_t buffer;
    logic [8:0]  addr;
    logic [95:0] data;
  } pool_write_t;

  // port registers
  logic [3:0]  port_valid;
  pool_write_t port [4];
  logic        phase;
  logic [3:0]  taken;

  always_comb
    for (int p = 0; p < 4; p++)
      taken[p] = port_valid[p] && phase == p[0];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      phase      <= 1'b0;
      port_valid <= '0;
    end else begin
      phase <= !phase;
      for (int p = 0; p < 4; p++)
        if (pool_we[p])
          port_valid[p] <= 1'b1;
        else if (taken[p])
          port_valid[p] <= 1'b0;
    end
  end

  pool_index_t port_buffer [4];

  always_ff @(posedge clk_core)
    for (int p = 0; p < 4; p++)
      if (pool_we[p]) begin
        port[p]        <= {pool_buffer[p], pool_addr[p], pool_data[p]};
        port_buffer[p] <= pool_buffer[p];
      end

`ifndef SYNTHESIS
  always_ff @(posedge clk_core)
    for (int p = 0; p < 4; p++)
      if (!rst_core && pool_we[p] && port_valid[p] && !taken[p])
        $error("writer_pool: port %0d wrote on two clocks in a row", p);
`endif

  // buses, paths 0 and 1 on bus 0, paths 2 and 3 on bus 1
  pool_write_t [1:0] bus;

  always_ff @(posedge clk_core) begin
    bus[0] <= phase ? port[1] : port[0];
    bus[1] <= phase ? port[3] : port[2];
  end

  logic [POOL_BUFFERS-1:0] next_upper;

  always_comb
    for (int b = 0; b < POOL_BUFFERS; b++)
      next_upper[b] = (taken[2] || taken[3]) && (phase ? port_buffer[3] : port_buffer[2]) == pool_index_t'(b);

  // Each buffer gets its own registered bus select. One shared select flop
  // drove the address and data multiplexers of every buffer and was the
  // core clock's worst path on some placements.
  logic [POOL_BUFFERS-1:0] select_lower;
  logic [POOL_BUFFERS-1:0] select_upper;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      select_lower <= '0;
      select_upper <= '0;
    end else begin
      for (int b = 0; b < POOL_BUFFERS; b++) begin
        select_lower[b] <= (taken[0] || taken[1]) && (phase ? port_buffer[1] : port_buffer[0]) == pool_index_t'(b);
        select_upper[b] <= next_upper[b];
      end
    end
  end

  // The three block RAMs of a buffer hold bits 0 to 35, 36 to 71 and 72 to
  // 95, and the placer spreads each of them along the pool band with the
  // same bits of the other buffers, so one select flop per buffer crossed
  // the die to its data multiplexers and was the core clock's worst path on
  // some placements. Each block RAM's data multiplexer therefore takes its
  // own copy of the bus select, each in an instance of its own so that
  // synthesis keeps them apart. The copies have no reset: they steer only
  // data, and the write enable and address keep the reset select above.
  logic [2:0] slice_upper [POOL_BUFFERS];

  for (genvar b = 0; b < POOL_BUFFERS; b++) begin : g_select
    for (genvar s = 0; s < 3; s++) begin : g_slice
      logic copy;
      pipeline_register #(.WIDTH(1)) u_copy (.clk (clk_core), .d (next_upper[b]), .q (copy));
      assign slice_upper[b][s] = copy;
    end
  end

`ifndef SYNTHESIS
  // the copies agree with the select wherever the buffer is written
  always_ff @(posedge clk_core)
    for (int b = 0; b < POOL_BUFFERS; b++)
      if (!rst_core && (select_upper[b] || select_lower[b]) && slice_upper[b] != {3{select_upper[b]}})
        $error("writer_pool: buffer %0d data select copies disagree", b);
`endif

  // buffers
  logic [95:0] buffer_data [POOL_BUFFERS];

  for (genvar b = 0; b < POOL_BUFFERS; b++) begin : g_buffer
    (* no_rw_check *)
    logic [95:0] memory [512];

    logic        write_upper;
    logic        write_enable;
    logic [8:0]  write_addr;
    logic [95:0] write_data;

    assign write_upper  = select_upper[b];
    assign write_enable = select_upper[b] || select_lower[b];
    assign write_addr   = write_upper ? bus[1].addr : bus[0].addr;
    assign write_data   = {slice_upper[b][2] ? bus[1].data[95:72] : bus[0].data[95:72],
                           slice_upper[b][1] ? bus[1].data[71:36] : bus[0].data[71:36],
                           slice_upper[b][0] ? bus[1].data[35:0]  : bus[0].data[35:0]};

    always_ff @(posedge clk_core)
      if (write_enable)
        memory[write_addr] <= write_data;

    logic [95:0] latched;

    always_ff @(posedge clk_core)
      if (read_enable && read_buffer == pool_index_t'(b))
        latched <= memory[read_addr];
      else
        latched <= '0;

    always_ff @(posedge clk_core)
      buffer_data[b] <= latched;
  end

  // The lower and the upper half of the buffers are merged apart, and the
  // floorplan puts each half on its own side of the block RAM row. One OR
  // over every buffer drew all 960 output bits to the middle of the pool
  // band, which was the most crowded routing of the die. The kept halves
  // stop synthesis from rebuilding that tree.
  localparam int LOWER_BUFFERS = (POOL_BUFFERS + 1) / 2;

  (* keep *) logic [95:0] merged_lower;
  (* keep *) logic [95:0] merged_upper;

  always_comb begin
    merged_lower = '0;
    merged_upper = '0;
    for (int b = 0; b < POOL_BUFFERS; b++)
      if (b < LOWER_BUFFERS)
        merged_lower |= buffer_data[b];
      else
        merged_upper |= buffer_data[b];
  end

  always_ff @(posedge clk_core)
    read_data <= merged_lower | merged_upper;

endmodule
