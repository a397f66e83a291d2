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

  // Release at `offset` ns after a rising edge; high after the second edge
  task automatic release_at(input int offset);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    expect_level(1'b0, "asserted at once");
    repeat (3) @(posedge clk);
    repeat (offset) #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    expect_level(1'b0, "one edge after release");
    @(posedge clk);
    #1;
    expect_level(1'b1, "two edges after release");
  endtask

  initial begin
    errors = 0;
    checks = 0;
    scan_mode = 1'b0;
    rst_n = 1'b0;
    #23;
    rst_n = 1'b1;
    for (int offset = 1; offset < 10; offset++) begin
      release_at(offset);
    end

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
    scan_mode = 1'b0;
    #1;
    expect_level(1'b0, "functional, synchronizer still clearing");

    if (errors == 0) begin
      $display("PASS ec_reset_sync_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL ec_reset_sync_tb: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
  end

endmodule
