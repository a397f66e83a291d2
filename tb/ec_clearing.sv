// ============================================================================
// ec_clearing.sv
// Clearing writes of the ten memories after reset
// ============================================================================

module ec_clearing (
  input logic               clk,
  input logic               rst_n,
  input logic               rst_n_sync,
  input logic               ref_valid,
  input logic               ref_ready,
  input logic [1:0]         ref_type,
  input logic [15:0]        ref_i,
  input logic [15:0]        ref_q,
  input logic               ring_write,
  input logic [7:0]         ring_address,
  input logic [31:0]        ring_data,
  input logic [31:0]        ring_mask,
  input logic               echo_write,
  input logic [5:0]         echo_address,
  input logic [63:0]        echo_data,
  input logic [63:0]        echo_mask,
  input logic               error_write,
  input logic [5:0]         error_address,
  input logic [63:0]        error_data,
  input logic [63:0]        error_mask,
  input logic               state_write,
  input logic [5:0]         state_address,
  input logic [63:0]        state_data,
  input logic [63:0]        state_mask,
  input logic [5:0]         lane_write,
  input logic [5:0][7:0]    lane_address,
  input logic [5:0][31:0]   lane_data,
  input logic [5:0][31:0]   lane_mask
);

  // ==========================================================================
  // Clearing pass of the block specification
  // ==========================================================================

  localparam int PassFirst    = 2;
  localparam int LaneFirst    = 3;
  localparam int RingWords    = 256;
  localparam int SmallWords   = 64;
  localparam int ReportLimit  = 5;

  localparam string LaneMemory [6] = '{"u_lane0.u_hist", "u_lane1.u_hist", "u_lane0.u_wgt_i", "u_lane0.u_wgt_q",
                                        "u_lane1.u_wgt_i", "u_lane1.u_wgt_q"};

  // ==========================================================================
  // Reports and the pass of one macro
  // ==========================================================================

  int cycle;
  int released;
  int failures;
  int passes;
  int ring_writes;
  int ring_samples;

  function automatic void report(input string message);
    failures++;
    if (failures <= ReportLimit)
      $display("CLEARING FAIL %s", message);
  endfunction

  function automatic string when();
    if (cycle < 0)
      return "while the reset is held";
    return $sformatf("in cycle %0d after reset release", cycle);
  endfunction

  // Before and in the pass every write is the clearing write of its cycle.
  // Word 0's write may be held from the reset until the pass starts.
  function automatic void check_pass(input string name, input int first, input bit write, input int address,
                                     input bit data_zero, input bit mask_full);
    int word;
    string data_note;
    string mask_note;

    word = cycle < first ? 0 : cycle - first;
    data_note = data_zero ? "zero data" : "data not zero";
    mask_note = mask_full ? "all bits" : "not all bits";
    if (cycle >= first && !write)
      report($sformatf("%s word %0d not cleared %s", name, word, when()));
    else if (write && (address != word || !data_zero || !mask_full))
      report($sformatf("%s clearing write to word %0d %s, %s, %s, expected word %0d", name, address, when(),
                       data_note, mask_note, word));
  endfunction

  // ==========================================================================
  // Reference samples that u_ring must take after the pass
  // ==========================================================================

  bit          sample_taken;
  logic [31:0] sample_word;

  initial begin
    released     = -1;
    failures     = 0;
    passes       = 0;
    ring_writes  = 0;
    ring_samples = 0;
  end

  // The logic is in reset while the synchronized reset is low, and cycles
  // count from the first with rst_n high
  always @(posedge clk) begin
    if (!rst_n)
      released = -1;
    else
      released++;
    if (!rst_n_sync) begin
      cycle        = released;
      sample_taken = 1'b0;
    end
    else
      cycle++;

    // u_ring, one word a cycle in cycles 2 to 257
    if (cycle < PassFirst + RingWords)
      check_pass("u_ring", PassFirst, ring_write, int'(ring_address), ring_data == '0, &ring_mask);
    else begin
      if (ring_write && !sample_taken)
        report($sformatf("u_ring word %0d written %s with no reference sample accepted in the cycle before",
                         ring_address, when()));
      else if (!ring_write && sample_taken)
        report($sformatf("u_ring not written %s with the reference sample accepted in the cycle before",
                         when()));
      else if (ring_write && (ring_data != sample_word || !(&ring_mask)))
        report($sformatf("u_ring write %s holds %h, expected the sample %h", when(), ring_data, sample_word));
      ring_writes += int'(ring_write);
    end
    if (cycle >= 0) begin
      sample_taken = ref_valid && ref_ready && ref_type == 2'd0;
      sample_word = {ref_i, ref_q};
      ring_samples += int'(sample_taken);
    end

    // u_echo, u_err and u_state in cycles 2 to 65, and no write of all 64
    // bits after the pass, because only the clearing writes whole words
    if (cycle < PassFirst + SmallWords) begin
      check_pass("u_echo", PassFirst, echo_write, int'(echo_address), echo_data == '0, &echo_mask);
      check_pass("u_err", PassFirst, error_write, int'(error_address), error_data == '0, &error_mask);
      check_pass("u_state", PassFirst, state_write, int'(state_address), state_data == '0, &state_mask);
    end
    else begin
      if (echo_write && &echo_mask)
        report($sformatf("u_echo word %0d written whole after the clearing pass, %s", echo_address, when()));
      if (error_write && &error_mask)
        report($sformatf("u_err word %0d written whole after the clearing pass, %s", error_address, when()));
      if (state_write && &state_mask)
        report($sformatf("u_state word %0d written whole after the clearing pass, %s", state_address, when()));
    end

    // The lanes' memories one cycle later, through their arrival registers
    if (cycle < LaneFirst + RingWords)
      for (int memory = 0; memory < 6; memory++)
        check_pass(LaneMemory[memory], LaneFirst, lane_write[memory], int'(lane_address[memory]),
                   lane_data[memory] == '0, &lane_mask[memory]);

    if (cycle == LaneFirst + RingWords - 1)
      passes++;
  end

  final begin
    if (passes == 0)
      $display("CLEARING FAIL no clearing pass ran to its end");
    else if (ring_writes == 0)
      $display("CLEARING FAIL no reference sample was written to u_ring");
    else if (failures > 0)
      $display("CLEARING FAIL %0d errors in %0d clearing passes", failures, passes);
    else
      $display("CLEARING PASS %0d clearing passes, %0d of %0d reference samples written to u_ring", passes,
               ring_writes, ring_samples);
  end

endmodule

bind estuary_ec ec_clearing u_clearing (
  .clk           (clk),
  .rst_n         (rst_n),
  .rst_n_sync    (rst_n_sync),
  .ref_valid     (ref_valid),
  .ref_ready     (ref_ready),
  .ref_type      (ref_type),
  .ref_i         (ref_i),
  .ref_q         (ref_q),
  .ring_write    (u_ring.u_macro.B_MEN & u_ring.u_macro.B_WEN),
  .ring_address  (u_ring.u_macro.B_ADDR),
  .ring_data     (u_ring.u_macro.B_DIN),
  .ring_mask     (u_ring.u_macro.B_BM),
  .echo_write    (u_echo.u_macro.A_MEN & u_echo.u_macro.A_WEN),
  .echo_address  (u_echo.u_macro.A_ADDR),
  .echo_data     (u_echo.u_macro.A_DIN),
  .echo_mask     (u_echo.u_macro.A_BM),
  .error_write   (u_err.u_macro.A_MEN & u_err.u_macro.A_WEN),
  .error_address (u_err.u_macro.A_ADDR),
  .error_data    (u_err.u_macro.A_DIN),
  .error_mask    (u_err.u_macro.A_BM),
  .state_write   (u_state.u_macro.A_MEN & u_state.u_macro.A_WEN),
  .state_address (u_state.u_macro.A_ADDR),
  .state_data    (u_state.u_macro.A_DIN),
  .state_mask    (u_state.u_macro.A_BM),
  .lane_write    ({u_lane1.u_wgt_q.u_macro.B_MEN & u_lane1.u_wgt_q.u_macro.B_WEN,
                   u_lane1.u_wgt_i.u_macro.B_MEN & u_lane1.u_wgt_i.u_macro.B_WEN,
                   u_lane0.u_wgt_q.u_macro.B_MEN & u_lane0.u_wgt_q.u_macro.B_WEN,
                   u_lane0.u_wgt_i.u_macro.B_MEN & u_lane0.u_wgt_i.u_macro.B_WEN,
                   u_lane1.u_hist.u_macro.A_MEN & u_lane1.u_hist.u_macro.A_WEN,
                   u_lane0.u_hist.u_macro.A_MEN & u_lane0.u_hist.u_macro.A_WEN}),
  .lane_address  ({u_lane1.u_wgt_q.u_macro.B_ADDR, u_lane1.u_wgt_i.u_macro.B_ADDR,
                   u_lane0.u_wgt_q.u_macro.B_ADDR, u_lane0.u_wgt_i.u_macro.B_ADDR,
                   u_lane1.u_hist.u_macro.A_ADDR, u_lane0.u_hist.u_macro.A_ADDR}),
  .lane_data     ({u_lane1.u_wgt_q.u_macro.B_DIN, u_lane1.u_wgt_i.u_macro.B_DIN,
                   u_lane0.u_wgt_q.u_macro.B_DIN, u_lane0.u_wgt_i.u_macro.B_DIN,
                   u_lane1.u_hist.u_macro.A_DIN, u_lane0.u_hist.u_macro.A_DIN}),
  .lane_mask     ({u_lane1.u_wgt_q.u_macro.B_BM, u_lane1.u_wgt_i.u_macro.B_BM,
                   u_lane0.u_wgt_q.u_macro.B_BM, u_lane0.u_wgt_i.u_macro.B_BM,
                   u_lane1.u_hist.u_macro.A_BM, u_lane0.u_hist.u_macro.A_BM})
);
