// Packet parser, CRC check and pass buffer writer, on the divided link clock.
// A packet takes the next pass buffer slot at its tile header if one is free,
// and its samples go straight into the slot. The descriptor is pushed only
// when the CRC word matches, so a bad packet never becomes visible to the
// core. After a word that breaks a packet we discard up to the next tile
// header. While the core side is not open we take no slot and hold our
// pointers at zero, and the flushed flag tells the core so.
module link_packet
  import daloa_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic        open,
  input  logic [2:0]  freed,
  input  logic        word_valid,
  input  logic [7:0]  word_ctrl,
  input  logic [47:0] word_data,
  output logic        flushed,
  output logic        buffer_write,
  output logic [11:0] buffer_address,
  output logic [47:0] buffer_data,
  output logic        desc_push,
  input  logic        desc_space,
  output descriptor_t desc_data,
  output logic        crc_error,
  output logic        framing_error,
  output logic        overflow
);

  typedef enum logic [2:0] {
    BETWEEN,
    DISCARD,
    PASS_HEADER,
    SAMPLES,
    CRC_WORD
  } state_t;

  state_t      state;
  logic        in_valid;
  logic [7:0]  in_ctrl;
  logic [47:0] in_data;
  logic [31:0] in_data_crc;
  descriptor_t header;
  logic [9:0]  sample;
  logic [31:0] crc;
  logic [2:0]  committed;
  logic [1:0]  slot;
  logic        slot_taken;
  logic        flush_drop;

  logic        is_idle;
  logic        is_sample;
  logic        is_tile;
  logic        is_pass;
  logic        is_crc;
  logic        is_eof;
  logic        in_packet;
  logic        crc_match;
  logic        commit;
  logic        eof_push;
  logic [2:0]  in_use;
  logic        can_take;
  logic [31:0] crc_next;

  // reflected CRC-32 over the payload, data[0] first
  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [47:0] bits);
    logic [31:0] next;
    next = value;
    for (int i = 0; i < 48; i++)
      next = (next >> 1) ^ ((next[0] ^ bits[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  // Each CRC bit as the parity of a masked state and a masked word, so that
  // synthesis builds balanced XOR trees instead of the 48-step shift chain.
  // The masks are flat vectors with mask j at bit j times its width, because
  // Icarus does not take packed-array parameters.
  function automatic logic [32*48-1:0] data_masks();
    logic [32*48-1:0] masks;
    logic [31:0]      column;
    for (int i = 0; i < 48; i++) begin
      column = crc_step(32'h0, 48'h1 << i);
      for (int j = 0; j < 32; j++)
        masks[j*48 + i] = column[j];
    end
    return masks;
  endfunction

  function automatic logic [32*32-1:0] state_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    for (int i = 0; i < 32; i++) begin
      column = crc_step(32'h1 << i, 48'h0);
      for (int j = 0; j < 32; j++)
        masks[j*32 + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [32*48-1:0] DATA_MASKS  = data_masks();
  localparam logic [32*32-1:0] STATE_MASKS = state_masks();
  localparam logic [31:0]      CRC_START   = crc_step(32'hFFFFFFFF, 48'h0);

  // The CRC step is linear in the old value and the data, so the data part
  // is taken a clock early and only 32 inputs per bit stay in the loop.
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      in_valid    <= 1'b0;
      in_ctrl     <= '0;
      in_data     <= '0;
      in_data_crc <= '0;
    end else begin
      in_valid <= word_valid;
      in_ctrl  <= word_ctrl;
      in_data  <= word_data;
      for (int j = 0; j < 32; j++)
        in_data_crc[j] <= ^(word_data & DATA_MASKS[j*48 +: 48]);
    end

  // word decode
  always_comb begin
    is_idle   = in_valid && in_ctrl == CTRL_IDLE;
    is_sample = in_valid && in_ctrl == CTRL_SAMPLE;
    is_tile   = in_valid && in_ctrl == CTRL_TILE;
    is_pass   = in_valid && in_ctrl == CTRL_PASS;
    is_crc    = in_valid && in_ctrl == CTRL_CRC;
    is_eof    = in_valid && in_ctrl == CTRL_EOF;
    in_packet = state == PASS_HEADER || state == SAMPLES || state == CRC_WORD;

    in_use    = committed - freed;
    can_take  = open && in_use < 3'd3 && desc_space;
    for (int j = 0; j < 32; j++)
      crc_next[j] = (is_tile ? CRC_START[j] : ^(crc & STATE_MASKS[j*32 +: 32])) ^ in_data_crc[j];
    crc_match = in_data == {16'h0, ~crc};

    commit   = state == CRC_WORD && is_crc && crc_match && slot_taken && !flush_drop && open && desc_space;
    eof_push = state == BETWEEN && is_eof && open && desc_space;
  end

  // descriptor push, combinational so that desc_space is exact
  always_comb begin
    desc_push = commit || eof_push;
    desc_data = header;
    if (eof_push) begin
      desc_data       = '0;
      desc_data.eof   = 1'b1;
      desc_data.frame = in_data[7:0];
    end
  end

  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      state          <= BETWEEN;
      header         <= '0;
      sample         <= '0;
      crc            <= '0;
      committed      <= '0;
      slot           <= '0;
      slot_taken     <= 1'b0;
      flush_drop     <= 1'b0;
      flushed        <= 1'b1;
      buffer_write   <= 1'b0;
      buffer_address <= '0;
      buffer_data    <= '0;
      crc_error      <= 1'b0;
      framing_error  <= 1'b0;
      overflow       <= 1'b0;
    end else begin
      buffer_write  <= 1'b0;
      crc_error     <= 1'b0;
      framing_error <= 1'b0;
      overflow      <= 1'b0;
      flushed       <= !open;

      if (!open)
        flush_drop <= 1'b1;

      // A tile header anywhere starts a packet and aborts the one in progress.
      if (is_tile) begin
        state            <= PASS_HEADER;
        crc              <= crc_next;
        header           <= '0;
        header.frame     <= in_data[7:0];
        header.col       <= in_data[13:8];
        header.row       <= in_data[19:14];
        header.node_slot <= in_data[21:20];
        header.buffer    <= slot;
        slot_taken       <= can_take;
        flush_drop       <= !open;
        if (in_packet)
          framing_error <= 1'b1;
      end else if (!in_valid) begin
        state <= BETWEEN;
      end else begin
        case (state)
          BETWEEN:
            if (is_eof) begin
              if (open && !desc_space)
                overflow <= 1'b1;
            end else if (!is_idle) begin
              state         <= DISCARD;
              framing_error <= 1'b1;
            end

          // An end of frame on a damaged word would carry a random frame
          // number, so a discard ignores everything up to a tile header.
          DISCARD: ;

          PASS_HEADER:
            if (is_pass) begin
              state       <= SAMPLES;
              crc         <= crc_next;
              header.pass <= in_data[1:0];
              sample      <= '0;
            end else begin
              state         <= DISCARD;
              framing_error <= 1'b1;
            end

          SAMPLES:
            if (is_sample) begin
              crc            <= crc_next;
              sample         <= sample + 10'd1;
              buffer_write   <= slot_taken && !flush_drop;
              buffer_address <= {header.buffer, sample};
              buffer_data    <= in_data;
              if (sample == 10'(TILE_PIXELS - 1))
                state <= CRC_WORD;
            end else begin
              state         <= DISCARD;
              framing_error <= 1'b1;
            end

          CRC_WORD:
            if (!is_crc) begin
              state         <= DISCARD;
              framing_error <= 1'b1;
            end else begin
              state <= BETWEEN;
              if (!crc_match)
                crc_error <= 1'b1;
              else if (!commit && !flush_drop && open)
                overflow <= 1'b1;
            end

          default:
            state <= BETWEEN;
        endcase
      end

      // slot accounting, all zero while the core side is closed
      if (!open) begin
        committed <= '0;
        slot      <= '0;
      end else if (commit) begin
        committed <= committed + 3'd1;
        slot      <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
      end
    end

endmodule
