// ----------------------------------------------------------------------------
// ec_step_tb.sv  Unit testbench of the step control arithmetic
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ec_step_tb;

  // +cycles=N sets the length, for slow simulators
  int cycles;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] e_re;
  logic signed [15:0] e_im;
  logic [15:0]        px_old;
  logic [15:0]        pe_old;
  logic [15:0]        reg_floor;
  logic [4:0]         step_min;
  logic [4:0]         step_max;
  logic               out_valid;
  logic [15:0]        px_new;
  logic [15:0]        pe_new;
  logic signed [7:0]  ratio;
  logic [4:0]         shift;

  ec_step dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .in_valid  (in_valid),
    .x_re      (x_re),
    .x_im      (x_im),
    .e_re      (e_re),
    .e_im      (e_im),
    .px_old    (px_old),
    .pe_old    (pe_old),
    .reg_floor (reg_floor),
    .step_min  (step_min),
    .step_max  (step_max),
    .out_valid (out_valid),
    .px_new    (px_new),
    .pe_new    (pe_new),
    .ratio     (ratio),
    .shift     (shift)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================
  typedef struct packed {
    logic               valid;
    logic signed [31:0] px;
    logic signed [31:0] pe;
    logic signed [31:0] ratio;
    logic signed [31:0] shift;
  } result_t;

  function automatic int leading_one(input int value);
    int index;
    index = 0;
    for (int b = 0; b < 31; b++) begin
      if (value >= (1 << b)) begin
        index = b;
      end
    end
    return index;
  endfunction

  function automatic int smoothed(input int state, input longint power);
    longint level;
    level = power >>> 12;
    if (level > 65535) begin
      level = 65535;
    end
    return state + ((int'(level) - state) >>> 3);
  endfunction

  function automatic result_t reference();
    result_t r;
    int divisor;
    int step;
    r.valid = in_valid;
    r.px = smoothed(int'(px_old), longint'(x_re) * x_re + longint'(x_im) * x_im);
    r.pe = smoothed(int'(pe_old), longint'(e_re) * e_re + longint'(e_im) * e_im);
    r.ratio = leading_one(r.pe) - leading_one(r.px);
    divisor = (r.px > int'(reg_floor)) ? r.px : int'(reg_floor);
    step = leading_one(divisor) - 5 + ((r.ratio > 0) ? r.ratio : 0);
    step = (step < int'(step_min)) ? int'(step_min) : step;
    step = (step > int'(step_max)) ? int'(step_max) : step;
    r.shift = step;
    return r;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [31:0] seed;
  result_t     expected_next;
  result_t     expected_middle;
  result_t     expected_now;
  int          errors;
  int          checked;
  int          valid_errors;
  int          hold_errors;
  int          last_shift;

  function automatic logic [31:0] next_random();
    seed = seed * 1103515245 + 12345;
    return {seed[30:15], seed[30:15] ^ seed[15:0]};
  endfunction

  // Extremes, small values, full-scale random values, and 2^14, whose
  // square is the smallest saturating power
  function automatic logic [15:0] sample();
    logic [31:0] pick;
    pick = next_random();
    case (pick[3:0])
      4'd0: return 16'h8000;
      4'd1: return 16'h7FFF;
      4'd2: return 16'h0000;
      4'd3: return 16'(next_random() % 64);
      4'd4: return 16'(-(next_random() % 64));
      4'd5: return 16'(next_random() % 4096);
      4'd6: return 16'h4000;
      4'd7: return 16'hC000;
      default: return 16'(next_random());
    endcase
  endfunction

  function automatic logic [15:0] state_value();
    logic [31:0] pick;
    pick = next_random();
    case (pick[2:0])
      3'd0: return 16'h0000;
      3'd1: return 16'hFFFF;
      3'd2: return 16'(next_random() % 32);
      default: return 16'(next_random());
    endcase
  endfunction

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    cycles = 400000;
    void'($value$plusargs("cycles=%d", cycles));
    seed = 32'd11;
    errors = 0;
    checked = 0;
    valid_errors = 0;
    hold_errors = 0;
    last_shift = -1;
    rst_n = 1'b0;
    in_valid = 1'b0;
    {x_re, x_im, e_re, e_im, px_old, pe_old, reg_floor} = '0;
    step_min = 5'd2;
    step_max = 5'd20;
    expected_next = '0;
    expected_middle = '0;
    expected_now = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Result of the inputs given three cycles ago
      if (out_valid !== expected_now.valid) begin
        valid_errors++;
      end
      // Between results the shift holds the last one
      if (!expected_now.valid && last_shift >= 0 && int'(shift) != last_shift) begin
        hold_errors++;
        if (hold_errors < 10) begin
          $display("ERROR cycle %0d: shift %0d changed without a result, held %0d", cycle, shift, last_shift);
        end
      end
      if (expected_now.valid) begin
        last_shift = expected_now.shift;
        checked++;
        if (px_new !== 16'(expected_now.px) || pe_new !== 16'(expected_now.pe) || int'(ratio) != expected_now.ratio || int'(shift) != expected_now.shift) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR cycle %0d: px %0d pe %0d ratio %0d shift %0d, expected %0d %0d %0d %0d",
                     cycle, px_new, pe_new, ratio, shift, expected_now.px, expected_now.pe, expected_now.ratio, expected_now.shift);
          end
        end
      end

      // A reset in the middle clears the valid pipe
      if (cycle == cycles / 2) begin
        rst_n = 1'b0;
        expected_next = '0;
        expected_middle = '0;
        expected_now = '0;
        @(negedge clk);
        if (out_valid !== 1'b0) begin
          valid_errors++;
        end
        rst_n = 1'b1;
      end

      in_valid = (next_random() % 8) != 0;
      x_re = sample();
      x_im = sample();
      e_re = sample();
      e_im = sample();
      px_old = state_value();
      pe_old = state_value();
      reg_floor = state_value();
      step_min = 5'(next_random());
      step_max = 5'(next_random());
      expected_now = expected_middle;
      expected_middle = expected_next;
      expected_next = reference();
    end

    if (errors == 0 && valid_errors == 0 && hold_errors == 0 && checked > 0) begin
      $display("PASS ec_step_tb: %0d results checked, latency 3, shift held between results", checked);
      $finish;
    end else begin
      $display("FAIL ec_step_tb: %0d data errors, %0d valid errors, %0d hold errors, %0d checked", errors, valid_errors,
               hold_errors, checked);
      $fatal(1);
    end
  end

endmodule
