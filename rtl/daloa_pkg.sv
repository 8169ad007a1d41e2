// Shared types and constants of the accumulation and resolve unit
package daloa_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // link word control codes
  localparam logic [7:0] CTRL_SAMPLE = 8'h00;
  localparam logic [7:0] CTRL_TILE   = 8'h01;
  localparam logic [7:0] CTRL_PASS   = 8'h02;
  localparam logic [7:0] CTRL_CRC    = 8'h03;
  localparam logic [7:0] CTRL_EOF    = 8'h04;
  localparam logic [7:0] CTRL_IDLE   = 8'hFF;

  // idle payloads, lane patterns A (0000111) and B (0001111)
  localparam logic [47:0] IDLE_A_DATA = 48'h0C30C30C30C3;
  localparam logic [47:0] IDLE_B_DATA = 48'h1C71C71C71C7;

  localparam int TILE_PIXELS   = 1024;
  localparam int PACKET_WORDS  = 1027;
  localparam int MAX_COLS      = 40;
  localparam int MAX_ROWS      = 32;

  // Resolved-tile pool. A build for another size defines DALOA_POOL_BUFFERS
  // (make POOL_BUFFERS=n), so every unit and testbench takes the same size.
`ifdef DALOA_POOL_BUFFERS
  localparam int POOL_BUFFERS    = `DALOA_POOL_BUFFERS;
`else
  localparam int POOL_BUFFERS    = 10;
`endif
  localparam int POOL_INDEX_BITS = $clog2(POOL_BUFFERS);

  typedef logic [POOL_INDEX_BITS-1:0] pool_index_t;

  // packet descriptor, link receiver to scheduler
  typedef struct packed {
    logic       eof;         // end-of-frame marker, no buffer
    logic [7:0] frame;
    logic [5:0] col;
    logic [5:0] row;
    logic [1:0] node_slot;
    logic [1:0] pass;
    logic [1:0] buffer;      // pass buffer packet slot, 0..2
  } descriptor_t;

  // per-tile identity carried from claim to frame store
  typedef struct packed {
    logic [7:0] frame;
    logic [5:0] col;
    logic [5:0] row;
    logic [1:0] store;       // frame-store buffer, 0..3
  } tile_id_t;

  // lane command, scheduler to lane
  typedef struct packed {
    logic [1:0]  buffer;     // pass buffer packet slot
    logic [1:0]  slot;       // lane slot, 0..3
    logic        first;      // first accepted pass: write without reading
    logic [31:0] weight;     // binary32
  } lane_cmd_t;

  // resolve request, scheduler to resolve path
  typedef struct packed {
    logic [1:0]  slot;       // lane slot
    logic [31:0] weight_sum; // binary32 W
    tile_id_t    tile;
  } resolve_req_t;

  // claim answer codes
  typedef enum logic [2:0] {
    CLAIM_OK        = 3'd0,
    CLAIM_STALE     = 3'd1,
    CLAIM_FULL      = 3'd2,
    CLAIM_DUPLICATE = 3'd3,
    CLAIM_RETRY     = 3'd4
  } claim_status_t;

  // modulo-256 frame order: a newer than b
  function automatic logic frame_newer(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] diff;
    diff = a - b;
    return diff != 8'd0 && diff[7] == 1'b0;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
