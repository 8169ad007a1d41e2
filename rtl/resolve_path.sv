// Resolve path: reads one lane slot and writes its resolved tile into the pool.
//
// We take a request, wait for a pool buffer, then read the slot at one pixel
// per clock and push every pixel through three channel dividers. Codes come
// out in pixel order with a fixed delay, so we pair them up and write one pool
// word every second clock. W is held for the whole tile, so the next request
// is only taken once the tile has been handed to the writer.
module resolve_path
  import daloa_pkg::resolve_req_t, daloa_pkg::tile_id_t, daloa_pkg::pool_index_t;
(
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic         req_valid,
  output logic         req_ready,
  input  resolve_req_t req,

  output logic [1:0]   rd_slot,
  output logic [9:0]   rd_addr,
  input  logic [111:0] rd_data,

  output logic         slot_free,
  output logic [1:0]   slot_free_id,

  output logic         alloc_request,
  input  logic         alloc_grant,
  input  pool_index_t  alloc_buffer,

  output logic         pool_we,
  output pool_index_t  pool_buffer,
  output logic [8:0]   pool_addr,
  output logic [95:0]  pool_data,

  output logic         done_valid,
  input  logic         done_ready,
  output tile_id_t     done_tile,
  output pool_index_t  done_buffer
);

  localparam int READ_LATENCY    = 2;
  localparam int CHANNEL_LATENCY = 15;
  localparam int CODE_DELAY      = READ_LATENCY + CHANNEL_LATENCY;

  typedef enum logic [2:0] {
    IDLE,
    ALLOCATE,
    READ,
    DRAIN,
    DONE
  } state_t;

  state_t state;

  // tile held for the whole resolve, sign bit always clear
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] weight_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign req_ready    = state == IDLE;
  assign slot_free_id = rd_slot;
  assign pool_buffer  = done_buffer;

  // control
  logic pair_last;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state         <= IDLE;
      alloc_request <= 1'b0;
      done_valid    <= 1'b0;
      rd_slot       <= '0;
      rd_addr       <= '0;
      weight_sum    <= '0;
      done_tile     <= '0;
      done_buffer   <= '0;
    end else begin
      case (state)
        IDLE:
          if (req_valid) begin
            state         <= ALLOCATE;
            alloc_request <= 1'b1;
            rd_slot       <= req.slot;
            weight_sum    <= req.weight_sum;
            done_tile     <= req.tile;
          end
        ALLOCATE:
          if (alloc_grant) begin
            state         <= READ;
            alloc_request <= 1'b0;
            done_buffer   <= alloc_buffer;
            rd_addr       <= '0;
          end
        READ: begin
          rd_addr <= rd_addr + 10'd1;
          if (rd_addr == 10'd1023)
            state <= DRAIN;
        end
        DRAIN:
          if (pair_last) begin
            state      <= DONE;
            done_valid <= 1'b1;
          end
        DONE:
          if (done_ready) begin
            state      <= IDLE;
            done_valid <= 1'b0;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  // pixel_valid[k] marks the pixel whose address was issued k + 1 clocks ago
  logic [CODE_DELAY:0] pixel_valid;
  logic [CODE_DELAY:0] pixel_last;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      pixel_valid <= '0;
      pixel_last  <= '0;
    end else begin
      pixel_valid <= {pixel_valid[CODE_DELAY-1:0], state == READ};
      pixel_last  <= {pixel_last[CODE_DELAY-1:0], state == READ && rd_addr == 10'd1023};
    end
  end

  // slot word capture
  logic [111:0] slot_word;

  always_ff @(posedge clk_core)
    slot_word <= rd_data;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      slot_free <= 1'b0;
    else
      slot_free <= pixel_last[READ_LATENCY - 1];
  end

  // channel dividers
  logic [9:0] codes [3];

  // Each channel takes its own copy of the weight sum, placed beside its
  // divider. The copy is a clock late, which the ALLOCATE state covers.
  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [30:0] weight_local;

    pipeline_register #(.WIDTH(31)) weight_copy (.clk(clk_core), .d(weight_sum[30:0]), .q(weight_local));

    resolve_channel channel (
      .clk_core,
      .sum                (slot_word[32*c +: 32]),
      .weight_zero        (weight_local[30:23] == 8'd0),
      .weight_exponent    (weight_local[30:23]),
      .weight_significand ({1'b1, weight_local[22:0]}),
      .code               (codes[c])
    );
  end

  // depth delay to match the dividers
  logic [15:0] depth_delay [CHANNEL_LATENCY];

  always_ff @(posedge clk_core) begin
    depth_delay[0] <= slot_word[111:96];
    for (int i = 1; i < CHANNEL_LATENCY; i++)
      depth_delay[i] <= depth_delay[i - 1];
  end

  // pair up and write
  logic [47:0] pixel;
  logic [47:0] pixel_even;
  logic        odd;

  assign pixel = {2'b00, depth_delay[CHANNEL_LATENCY - 1], codes[2], codes[1], codes[0]};

  always_ff @(posedge clk_core) begin
    if (!odd)
      pixel_even <= pixel;
    pool_data <= {pixel, pixel_even};
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      odd       <= 1'b0;
      pool_we   <= 1'b0;
      pool_addr <= '0;
      pair_last <= 1'b0;
    end else begin
      pool_we   <= pixel_valid[CODE_DELAY] && odd;
      pair_last <= pixel_last[CODE_DELAY];
      if (pool_we)
        pool_addr <= pool_addr + 9'd1;
      if (pixel_valid[CODE_DELAY])
        odd <= !odd;
    end
  end

endmodule
