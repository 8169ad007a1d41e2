// Pass flag store and run choice of the eye sweep, one evaluator for the
// eight lanes.
// During the sweep each tap's eight pass flags go into a 128 x 8 store in
// distributed RAM. After the last tap we read it back in nine passes of 128
// clocks: pass n applies the run rules to lane n in tap order, while lane
// n - 1, whose centre is known by then, has its flag at every tap replaced by
// whether the tap lies below its centre. The centring reads those bits back
// one tap per step.
module link_sweep_eval (
  input  logic       clk_link,
  input  logic       rst_link,
  input  logic [6:0] address,
  input  logic       record,
  input  logic [7:0] passed,
  input  logic       start,
  output logic [7:0] word,
  output logic       lane_done,
  output logic [7:0] lane,
  output logic       last,
  output logic       found,
  output logic [6:0] centre,
  output logic [7:0] width
);

  typedef enum logic [1:0] {
    NO_FAIL,
    SEARCH,
    IN_RUN,
    RUN_ENDED
  } search_t;

  logic [7:0] flags [128];
  logic       scanning;
  logic [6:0] read_address;
  logic [7:0] held;
  logic       held_valid;
  logic       held_write;
  logic [8:0] pass_lane;
  logic [6:0] tap;
  logic [6:0] tap_before;
  logic       pass;
  logic [7:0] write_held;
  logic [6:0] write_address;
  logic [7:0] write_lane;
  logic [7:0] write_word;
  logic       write;
  logic       below;
  logic [6:0] centre_before;
  search_t    search;
  logic [7:0] run_before;
  logic [6:0] run_end;

  // The sweep's tap counter is the address, and it has already moved on
  // when a tap's flags are recorded, so tap k is stored at k + 1. Each pass
  // of the scan steps the address from 1 to 127 and then 0, one per clock,
  // and the centring from 1 to 127, one per step.
  assign word = flags[address];

  // Read, evaluate a clock later, write back a clock after that. While the
  // address steps by one, the evaluated word holds tap read_address - 1,
  // which is the address of the clock before.
  always_ff @(posedge clk_link) begin
    held          <= record ? passed : word;
    read_address  <= address;
    tap           <= read_address;
    tap_before    <= tap;
    write_held    <= held;
    write_address <= read_address;
    if (lane_done)
      centre_before <= centre;
    if (write)
      flags[write_address] <= write_word;
  end

  // the word in the write-back stage is that of tap tap_before
  assign below = tap_before < centre_before;

  for (genvar index = 0; index < 8; index++) begin : merge
    assign write_word[index] = write_lane[index] ? below : write_held[index];
  end

  // passes
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      scanning   <= 1'b0;
      held_valid <= 1'b0;
      held_write <= 1'b0;
      write      <= 1'b0;
      write_lane <= '0;
      pass_lane  <= '0;
      lane_done  <= 1'b0;
      last       <= 1'b0;
    end else begin
      held_valid <= scanning;
      held_write <= scanning || record;
      write      <= held_write;
      write_lane <= pass_lane[8:1];
      lane_done  <= held_valid && tap == 7'd127 && !pass_lane[8];
      last       <= held_valid && tap == 7'd127 && pass_lane[8];

      // pass_lane is clear between scans, so a 1 shifted in starts pass 0
      if (start)
        scanning <= 1'b1;
      else if (address == '0 && pass_lane[8])
        scanning <= 1'b0;
      if (start || (held_valid && tap == 7'd127))
        pass_lane <= {pass_lane[7:0], start};
    end

  assign lane = pass_lane[8:1];
  assign pass = |(held & pass_lane[7:0]);

  // Run choice of the lane in this pass, one step per tap. Tap 0 starts a
  // lane afresh while the registers still hold the result of the lane before.
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      search     <= NO_FAIL;
      found      <= 1'b0;
      run_before <= '0;
      run_end    <= '0;
    end else if (held_valid && !pass_lane[8]) begin
      if (tap == '0) begin
        search <= search_t'(pass ? NO_FAIL : SEARCH);
        found  <= 1'b0;
      end else begin
        case (search)
          NO_FAIL:
            if (!pass) begin
              search     <= SEARCH;
              found      <= 1'b1;
              run_before <= '1;
              run_end    <= tap_before;
            end

          SEARCH:
            if (pass) begin
              search     <= IN_RUN;
              found      <= 1'b1;
              run_before <= 8'(tap_before);
              run_end    <= tap;
            end

          IN_RUN:
            if (pass)
              run_end <= tap;
            else
              search <= RUN_ENDED;

          default: ;
        endcase
      end
    end

  // We keep the tap before the run, -1 for a run from tap 0, so that the
  // width is one subtraction and the centre one addition, modulo 256:
  // (start + end) / 2 = (before + end + 1) / 2, with the 1 carried in below
  // the low bit.
  assign width  = 8'(run_end) - run_before;
  assign centre = 7'(({run_before, 1'b1} + {1'b0, run_end, 1'b1}) >> 2);

endmodule
