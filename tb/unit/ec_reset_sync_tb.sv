// ----------------------------------------------------------------------------
// ec_reset_sync_tb.sv  Unit testbench of the reset synchronizer
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ec_reset_sync_tb;

  logic clk;
  logic rst_n;
  logic scan_mode;
  logic rst_n_sync;
  int   errors;
  int   checks;

  ec_reset_sync dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_sync)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic expect_level(input logic level, input string what);
    checks++;
    if (rst_n_sync !== level) begin
      errors++;
      $display("ERROR %0t: rst_n_sync %b, expected %b (%s)", $time, rst_n_sync, level, what);
    end
  endtask

  // Level just after the next rising edge and again just before the one
  // after it, so that a change between edges fails
  task automatic expect_cycle(input logic level, input string what);
    @(posedge clk);
    #1;
    expect_level(level, {what, ", after the edge"});
    #8;
    expect_level(level, {what, ", before the next edge"});
  endtask

  // The pin changes `offset` ns after a rising edge, and the output follows
  // it at the second edge after that
  task automatic change_at(input logic level, input int offset);
    @(posedge clk);
    repeat (offset) #1;
    rst_n = level;
    repeat (9 - offset) #1;
    expect_level(!level, "pin changed, no edge yet");
    expect_cycle(!level, "one edge after the pin");
    expect_cycle(level, "two edges after the pin");
  endtask

  initial begin
    errors = 0;
    checks = 0;
    scan_mode = 1'b0;

    // The stages have no reset: they fill while rst_n is low and clk runs
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    expect_level(1'b0, "two edges with rst_n low from an unknown start");
    repeat (3) @(posedge clk);

    for (int offset = 1; offset < 10; offset++) begin
      change_at(1'b1, offset);
      repeat (2) @(posedge clk);
      change_at(1'b0, offset);
      repeat (2) @(posedge clk);
    end

    // A pin low at one edge alone holds the output low for one cycle
    change_at(1'b1, 3);
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    @(posedge clk);
    #3;
    rst_n = 1'b1;
    expect_cycle(1'b0, "one-cycle pulse, one edge after it");
    expect_cycle(1'b1, "one-cycle pulse, two edges after it");

    // Scan mode passes the pin straight through, with no clock
    scan_mode = 1'b1;
    #3;
    expect_level(1'b1, "scan, pin high");
    rst_n = 1'b0;
    #1;
    expect_level(1'b0, "scan, pin low");
    rst_n = 1'b1;
    #1;
    expect_level(1'b1, "scan, pin released");
    rst_n = 1'b0;
    #1;
    scan_mode = 1'b0;
    #1;
    expect_level(1'b1, "functional again, stages still high");
    rst_n = 1'b1;

    if (errors == 0) begin
      $display("PASS ec_reset_sync_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL ec_reset_sync_tb: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
  end

endmodule
