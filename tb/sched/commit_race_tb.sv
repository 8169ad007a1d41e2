// Frame manager alone: a weight commit for frame N against the claim that opens N
//
// For each offset of the commit against the claim, from well before to well
// after, the pair must end in one of the two documented orders: commit
// accepted and N opened with the new set, or commit refused and N opened with
// the current set.

module commit_race_tb;
  import daloa_pkg::*;

  localparam logic [31:0] OLD_WEIGHT = 32'h3E80_0000;
  localparam logic [31:0] NEW_WEIGHT = 32'h3F80_0000;
  localparam int          FRAME      = 5;
  localparam int          FIRST      = -10;
  localparam int          LAST       = 10;

  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  always #5.556 clk_core = !clk_core;

  logic          claim_valid [4];
  logic          claim_ready [4];
  tile_id_t      claim_tile [4];
  logic          claim_done [4];
  claim_status_t claim_status;
  logic [1:0]    claim_store;
  logic [127:0]  claim_weights;
  logic          eof_valid [4];
  logic          eof_ready [4];
  logic [7:0]    eof_frame [4];
  logic          close_valid;
  logic [7:0]    close_frame;
  logic          handover_valid;
  logic [1:0]    handover_store;
  logic [7:0]    handover_frame;
  logic          holds_valid;
  logic          holds_request;
  logic          commit_valid;
  logic          commit_refused;
  logic [7:0]    last_closed;
  logic          last_closed_valid;
  logic          ev_frame_complete, ev_frame_discarded, ev_frame_skipped;
  logic          ev_frame_late, ev_weight_refused;

  frame_manager frames (
    .clk_core, .rst_core, .grid_cols(6'd2), .grid_rows(6'd1),
    .claim_valid, .claim_ready, .claim_tile, .claim_done,
    .claim_status, .claim_store, .claim_weights,
    .eof_valid, .eof_ready, .eof_frame,
    .close_valid, .close_frame, .close_done(4'h0),
    .written_valid(1'b0), .written_tile('0),
    .handover_valid, .handover_ready(1'b1), .handover_store, .handover_frame,
    .release_valid(1'b0), .release_store(2'd0), .release_skipped(1'b0),
    .holds_valid, .holds(4'h0), .holds_request,
    .deadline(1'b0), .switch_point(1'b0),
    .link_up(4'hF), .memory_reset(1'b0),
    .weights_staged({4{NEW_WEIGHT}}), .commit_valid, .commit_frame(8'(FRAME)),
    .commit_refused,
    .last_closed, .last_closed_valid,
    .store_live(), .store_frame(),
    .ev_frame_complete, .ev_frame_discarded, .ev_frame_skipped,
    .ev_frame_late, .ev_weight_refused
  );

  int passed = 0;
  int failed = 0;
  int accepted = 0;
  int refused_total = 0;

  // one claim from link 0 and one commit, the commit `offset` clocks after
  // the claim is raised
  task automatic run_pair(input int offset);
    int          clock;
    logic        claim_raised, claim_taken, answered, refused;
    logic [127:0] weights;
    claim_status_t status;

    rst_core    = 1'b1;
    holds_valid = 1'b0;
    commit_valid = 1'b0;
    for (int n = 0; n < 4; n++) begin
      claim_valid[n] = 1'b0;
      claim_tile[n]  = '0;
      eof_valid[n]   = 1'b0;
      eof_frame[n]   = '0;
    end
    repeat (4) @(negedge clk_core);
    rst_core = 1'b0;

    // an empty holds report ends the wait after reset
    @(negedge clk_core);
    holds_valid = 1'b1;
    @(negedge clk_core);
    holds_valid = 1'b0;
    repeat (4) @(negedge clk_core);

    claim_raised = 1'b0;
    claim_taken  = 1'b0;
    answered     = 1'b0;
    refused      = 1'b0;
    weights      = '0;
    status       = CLAIM_OK;
    for (clock = FIRST; clock <= LAST + 30; clock++) begin
      commit_valid = clock == offset;
      if (clock == 0) begin
        claim_valid[0]      = 1'b1;
        claim_tile[0]       = '0;
        claim_tile[0].frame = 8'(FRAME);
        claim_raised        = 1'b1;
      end
      @(posedge clk_core);
      if (claim_valid[0] && claim_ready[0]) claim_taken = 1'b1;
      if (claim_done[0]) begin
        answered = 1'b1;
        weights  = claim_weights;
        status   = claim_status;
      end
      if (commit_refused) refused = 1'b1;
      @(negedge clk_core);
      if (claim_taken) claim_valid[0] = 1'b0;
    end

    if (!claim_raised || !answered || status != CLAIM_OK)
      fail($sformatf("offset %0d: claim not answered ok", offset));
    else if (!refused && weights != {4{NEW_WEIGHT}})
      fail($sformatf("offset %0d: commit accepted but frame opened with %h", offset, weights));
    else if (refused && weights != {4{OLD_WEIGHT}})
      fail($sformatf("offset %0d: commit refused but frame opened with %h", offset, weights));
    else
      passed++;
    if (refused) refused_total++;
    else accepted++;
  endtask

  task automatic fail(input string what);
    $display("  FAIL %s", what);
    failed++;
  endtask

  initial begin
    for (int offset = FIRST; offset <= LAST; offset++) run_pair(offset);

    // the sweep must reach both orders
    $display("commit accepted at %0d offsets, refused at %0d", accepted, refused_total);
    if (accepted == 0 || refused_total == 0) fail("sweep did not reach both orders");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
