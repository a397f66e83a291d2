// ============================================================================
// xcheck_tb.sv  Four-state outputs after a minimum-length reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PeriodNs       = 7.233;
  localparam int  ResetCycles    = 2;
  localparam int  SyncCycles     = 2;
  localparam int  FirstRunCycles = 1800;
  localparam int  SecondRunCycles = 600;
  localparam int  SampleInterval = 18;
  localparam int  StallStart     = 1300;
  localparam int  StallCycles    = 40;
  localparam int  ShowLimit      = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;
  logic        ref_valid = 1'b0;
  logic [1:0]  ref_type = '0;
  logic [15:0] ref_i = '0;
  logic [15:0] ref_q = '0;
  logic        mon_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         ref_ready;
  wire         out_valid;
  wire  [15:0] out_i;
  wire  [15:0] out_q;
  wire         mon_valid;
  wire  [31:0] mon_data;
  wire  [7:0]  scan_out;

  estuary_ec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_type  (ref_type),
    .ref_i     (ref_i),
    .ref_q     (ref_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .mon_valid (mon_valid),
    .mon_ready (mon_ready),
    .mon_data  (mon_data),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PeriodNs / 2.0) clk = ~clk;

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Cycles count rising edges since rst_n last rose
  int cycle = 0;
  int offered = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  bit taken = 1'b0;

  always @(posedge clk) begin
    taken <= ref_valid && ref_ready === 1'b1;
  end

  // Inputs change at the falling edge
  always @(negedge clk) begin
    rx_valid <= (cycle % SampleInterval) == 0;
    rx_i <= $urandom;
    rx_q <= $urandom;

    // A reference word holds until taken, and every 40th reads the ID register
    if (!ref_valid || taken) begin
      ref_valid <= 1'b1;
      offered <= offered + 1;
      if (offered % 40 == 39) begin
        ref_type <= 2'd2;
        ref_i <= 16'h000F;
        ref_q <= '0;
      end else begin
        ref_type <= 2'd0;
        ref_i <= $urandom;
        ref_q <= $urandom;
      end
    end

    mon_ready <= !(cycle >= StallStart && cycle < StallStart + StallCycles);
  end

  // ==========================================================================
  // Checks at every falling edge
  // ==========================================================================

  int  unknown = 0;
  int  samples_out = 0;
  int  words_out = 0;
  int  ready_cycles = 0;
  bit  checking = 1'b0;

  task automatic report_unknown(string what);
    unknown++;
    if (unknown <= ShowLimit) begin
      $display("  %0.1f ns, cycle %0d (rst_n %b): %s", $realtime, cycle, rst_n, what);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(ref_ready)) report_unknown($sformatf("ref_ready = %b", ref_ready));
      if ($isunknown(out_valid)) report_unknown($sformatf("out_valid = %b", out_valid));
      if ($isunknown(mon_valid)) report_unknown($sformatf("mon_valid = %b", mon_valid));
      if ($isunknown(scan_out))  report_unknown($sformatf("scan_out = %b", scan_out));
      if (out_valid === 1'b1) begin
        samples_out++;
        if ($isunknown({out_i, out_q})) report_unknown($sformatf("out_i = %h, out_q = %h with out_valid", out_i, out_q));
      end
      if (mon_valid === 1'b1) begin
        words_out++;
        if ($isunknown(mon_data)) report_unknown($sformatf("mon_data = %h with mon_valid", mon_data));
      end
      if (ref_ready === 1'b1) begin
        ready_cycles++;
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_block();
    rst_n = 1'b0;
    repeat (ResetCycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
  endtask

  initial begin
    // Power-up: every register unknown, reset asserted before the first edge.
    // The synchronizer has no reset of its own, so the logic and the ports
    // are unknown until its second edge.
    #1;
    rst_n = 1'b0;
    repeat (SyncCycles) @(posedge clk);
    #1;
    $display("xcheck: the reset has reached the logic");
    checking = 1'b1;
    repeat (ResetCycles - SyncCycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    repeat (FirstRunCycles) @(posedge clk);

    // Reset of the block alone in mid-traffic
    @(negedge clk);
    reset_block();
    repeat (SecondRunCycles) @(posedge clk);
    @(negedge clk);

    $display("xcheck: %0d samples and %0d monitor words out, ref_ready high in %0d cycles",
             samples_out, words_out, ready_cycles);
    if (unknown != 0) begin
      $display("FAIL xcheck: %0d unknown values on control outputs or valid data", unknown);
    end else if (samples_out == 0 || words_out == 0 || ready_cycles == 0) begin
      $display("FAIL xcheck: the run left a valid output unexercised");
    end else begin
      $display("PASS xcheck: no unknown control output or valid data in %0d cycles after two resets",
               FirstRunCycles + SecondRunCycles);
    end
    $finish;
  end

endmodule
