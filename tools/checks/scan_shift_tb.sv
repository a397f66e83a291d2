// ============================================================================
// scan_shift_tb.sv  Pattern shifted through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PeriodNs  = 20.0;
  localparam int  Chains    = 8;
  localparam int  Extra     = 256;
  localparam int  MaxCycles = 8192;
  localparam int  ShowLimit = 4;

  // ==========================================================================
  // Design under test, held in scan shift
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  wire               ref_ready;
  wire               out_valid;
  wire  [15:0]       out_i;
  wire  [15:0]       out_q;
  wire               mon_valid;
  wire  [31:0]       mon_data;

  estuary_ec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (1'b0),
    .rx_i      (16'd0),
    .rx_q      (16'd0),
    .ref_valid (1'b0),
    .ref_ready (ref_ready),
    .ref_type  (2'd0),
    .ref_i     (16'd0),
    .ref_q     (16'd0),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .mon_valid (mon_valid),
    .mon_ready (1'b0),
    .mon_data  (mon_data),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PeriodNs / 2.0) clk = ~clk;

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================

  int   length [Chains];
  int   cycles;
  bit   pattern [Chains][MaxCycles];
  logic observed [Chains][MaxCycles];
  bit   ready = 1'b1;

  // One 16-bit Galois LFSR for each chain, seeded apart
  task automatic make_patterns();
    logic [15:0] state;
    for (int chain = 0; chain < Chains; chain++) begin
      state = 16'hACE1 ^ (16'h1357 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = state[0] ? ((state >> 1) ^ 16'hB400) : (state >> 1);
      end
    end
  endtask

  initial begin
    int longest;
    int given;

    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      given = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        length[chain] = given;
      end else begin
        length[chain] = 0;
      end
      if (length[chain] < 1) begin
        $display("FAIL scan-sim: no length given for chain %0d", chain);
        ready = 1'b0;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + Extra;
    if (cycles > MaxCycles) begin
      $display("FAIL scan-sim: chain of %0d flip-flops is longer than the bench allows", longest);
      ready = 1'b0;
    end
    if (!ready) begin
      $finish;
    end
    make_patterns();

    // Shift
    // Inputs change and outputs are read at the falling edge, half a period
    // away from the rising edge that moves the chains.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    judge();
    $finish;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // Cycle c shows the bit taken length cycles before it
  function automatic int mismatches(int chain, int delay);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== pattern[chain][cycle - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit agrees(int chain, int delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== pattern[chain][cycle - delay]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Smallest delay that the whole output agrees with, or -1
  function automatic int measured_delay(int chain);
    for (int delay = 0; delay <= cycles - Extra / 2; delay++) begin
      if (agrees(chain, delay)) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic judge();
    int failed;
    int wrong;
    int shown;
    int delay;

    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      wrong = mismatches(chain, length[chain]);
      delay = measured_delay(chain);
      $display("chain %0d  length %4d  measured %4d  bits checked %4d  wrong %4d",
               chain, length[chain], delay, cycles - length[chain], wrong);
      if (wrong != 0) begin
        failed++;
        shown = 0;
        for (int cycle = length[chain]; cycle < cycles && shown < ShowLimit; cycle++) begin
          if (observed[chain][cycle] !== pattern[chain][cycle - length[chain]]) begin
            $display("  cycle %4d  scan_out[%0d] = %b, expected %b",
                     cycle, chain, observed[chain][cycle], pattern[chain][cycle - length[chain]]);
            shown++;
          end
        end
      end
    end

    if (failed == 0) begin
      $display("PASS scan-sim: %0d chains shift their pattern after exactly their length", Chains);
    end else begin
      $display("FAIL scan-sim: %0d of %0d chains do not give the pattern after their length", failed, Chains);
    end
  endtask

endmodule
