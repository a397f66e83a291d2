// ----------------------------------------------------------------------------
// ec_clock_gate_tb.sv  Unit testbench of the clock gate wrapper
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ec_clock_gate_tb;

  localparam int CYCLES = 20000;

  logic clk;
  logic enable;
  logic test_enable;
  logic gclk;
  logic expected;
  logic [31:0] seed;
  int   errors;
  int   pulses;
  int   enabled_cycles;

  ec_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  function automatic logic [31:0] next_random();
    seed = seed * 1103515245 + 12345;
    return {seed[30:15], seed[30:15] ^ seed[15:0]};
  endfunction

  // Enables move in both clock phases, half a nanosecond off the edges
  initial begin
    seed = 32'd3;
    enable = 1'b0;
    test_enable = 1'b0;
    #0.5;
    forever begin
      repeat (1 + next_random() % 4) #1;
      enable = next_random() % 2 == 0;
      test_enable = next_random() % 6 == 0;
    end
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // The gated clock follows the clock in cycles whose enable was set at the
  // rising edge, and never moves while the clock is high
  always @(posedge clk) begin
    expected <= enable | test_enable;
    if (enable | test_enable) begin
      enabled_cycles++;
    end
  end

  always @(posedge gclk) begin
    pulses++;
  end

  always @(gclk) begin
    if (clk === 1'b1 && $time % 10 != 5) begin
      errors++;
      $display("ERROR %0t: gated clock moved while the clock was high", $time);
    end
  end

  always @(negedge clk) begin
    #1;
    if (gclk !== 1'b0) begin
      errors++;
      $display("ERROR %0t: gated clock high while the clock is low", $time);
    end
  end

  initial begin
    errors = 0;
    pulses = 0;
    enabled_cycles = 0;
    repeat (CYCLES) begin
      @(posedge clk);
      #1;
      if (gclk !== expected) begin
        errors++;
        $display("ERROR %0t: gated clock %b, enable at the edge %b", $time, gclk, expected);
      end
    end
    if (errors == 0 && pulses == enabled_cycles && pulses > 0 && pulses < CYCLES) begin
      $display("PASS ec_clock_gate_tb: %0d gated pulses in %0d cycles", pulses, CYCLES);
      $finish;
    end else begin
      $display("FAIL ec_clock_gate_tb: %0d errors, %0d pulses for %0d enabled cycles", errors, pulses, enabled_cycles);
      $fatal(1);
    end
  end

endmodule
