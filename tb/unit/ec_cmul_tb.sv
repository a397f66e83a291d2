// ----------------------------------------------------------------------------
// ec_cmul_tb.sv  Unit testbench of the complex multiplier
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ec_cmul_tb;

  localparam int CONFIGS = 8;

  // +quick shortens the run for slow simulators: 4 by 3 alone exhaustive,
  // 5000 random products at each other width
  logic clk;
  int   quick;
  int   random_cycles;
  int   errors [CONFIGS];
  int   checked [CONFIGS];
  logic done [CONFIGS];

  initial begin
    quick = 0;
    void'($value$plusargs("quick=%d", quick));
    random_cycles = (quick != 0) ? 5000 : 200000;
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Widths of the FFT twiddles (17, 19 by 16, two stages, rounded at bit
  // 14), the lanes (24 by 17, four stages, and three) and small sizes that
  // are run exhaustively, one of them with a rounding constant and one with
  // four stages. B is a value of BW - 1 bits, negated by its digits' signs
  // when its negate bit is set, as the lanes conjugate it.
  for (genvar c = 0; c < CONFIGS; c++) begin : g_config
    localparam int AW = (c == 0 || c == 7) ? 4 : (c == 1) ? 5 : (c == 2) ? 6 : (c == 3) ? 17 : (c == 4) ? 19 : 24;
    localparam int BW = (c == 0 || c == 7) ? 3 : (c == 1) ? 4 : (c == 2) ? 5 : (c == 3) ? 16 : (c == 4) ? 16 : 17;
    localparam int STAGES = (c == 6 || c == 7) ? 4 : (c == 0 || c == 2 || c == 5) ? 3 : 2;
    localparam int ROUNDING = (c == 1) ? 3 : (c == 3 || c == 4) ? 8192 : 0;
    localparam int DIGITS = BW / 2;
    localparam bit EXHAUSTIVE_SIZE = (c < 2 || c == 7);
    localparam int SPACE = 2 * AW + 2 * BW;

    logic                  enable;
    logic signed [AW-1:0]  a_re;
    logic signed [AW-1:0]  a_im;
    logic signed [BW-2:0]  b_re;
    logic signed [BW-2:0]  b_im;
    logic                  negate_re;
    logic                  negate_im;
    logic [3*DIGITS-1:0]   b_re_digits;
    logic [3*DIGITS-1:0]   b_im_digits;
    longint                b_re_value;
    longint                b_im_value;
    logic signed [AW+BW:0] p_re;
    logic signed [AW+BW:0] p_im;
    longint                model1_re;
    longint                model1_im;
    longint                model2_re;
    longint                model2_im;
    longint                model3_re;
    longint                model3_im;
    longint                model4_re;
    longint                model4_im;
    int                    filled;
    longint                index;
    logic [31:0]           seed;
    logic                  exhaustive;

    // Radix-4 Booth digits {negative, two, one} of a value of BW - 1 bits,
    // every sign inverted on negate
    function automatic logic [3*DIGITS-1:0] digits(input logic signed [BW-2:0] value, input logic negate);
      logic [2*DIGITS:0]   bits;
      logic [2:0]          triplet;
      logic [3*DIGITS-1:0] result;
      bits = {(2 * DIGITS)'(value), 1'b0};
      for (int j = 0; j < DIGITS; j++) begin
        triplet = bits[2*j +: 3];
        result[3*j+2] = triplet[2] ^ negate;
        result[3*j+1] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
        result[3*j] = triplet[1] ^ triplet[0];
      end
      return result;
    endfunction

    assign b_re_digits = digits(b_re, negate_re);
    assign b_im_digits = digits(b_im, negate_im);
    assign b_re_value = negate_re ? -longint'(b_re) : longint'(b_re);
    assign b_im_value = negate_im ? -longint'(b_im) : longint'(b_im);

    ec_cmul #(
      .ROUNDING (ROUNDING),
      .AW       (AW),
      .BW       (BW),
      .STAGES   (STAGES)
    ) dut (
      .clk         (clk),
      .enable      (enable),
      .a_re        (a_re),
      .a_im        (a_im),
      .b_re_digits (b_re_digits),
      .b_im_digits (b_im_digits),
      .p_re        (p_re),
      .p_im        (p_im)
    );

    longint expected_re;
    longint expected_im;

    assign expected_re = (STAGES == 4) ? model4_re : (STAGES == 3) ? model3_re : model2_re;
    assign expected_im = (STAGES == 4) ? model4_im : (STAGES == 3) ? model3_im : model2_im;

    function automatic logic [31:0] next_random();
      seed = seed * 1103515245 + 12345;
      return {seed[30:15], seed[30:15] ^ seed[15:0]};
    endfunction

    // Extreme values one time in four
    function automatic longint operand(input int bits);
      logic [31:0] pick;
      pick = next_random();
      case (pick[2:0])
        3'd0: return -(longint'(1) << (bits - 1));
        3'd1: return (longint'(1) << (bits - 1)) - 1;
        default: return longint'($signed({next_random(), next_random()}));
      endcase
    endfunction

    // Reference pipeline, advanced by enable like the design
    always @(posedge clk) begin
      if (enable) begin
        model1_re <= longint'(a_re) * b_re_value - longint'(a_im) * b_im_value + longint'(ROUNDING);
        model1_im <= longint'(a_re) * b_im_value + longint'(a_im) * b_re_value + longint'(ROUNDING);
        model2_re <= model1_re;
        model2_im <= model1_im;
        model3_re <= model2_re;
        model3_im <= model2_im;
        model4_re <= model3_re;
        model4_im <= model3_im;
        if (filled < STAGES) begin
          filled <= filled + 1;
        end
      end
    end

    initial begin
      #1;
      exhaustive = EXHAUSTIVE_SIZE && (quick == 0 || c == 0 || c == 7);
      seed = 32'(c + 7);
      filled = 0;
      index = 0;
      done[c] = 1'b0;
      errors[c] = 0;
      checked[c] = 0;
      enable = 1'b0;
      a_re = '0;
      a_im = '0;
      b_re = '0;
      b_im = '0;
      negate_re = 1'b0;
      negate_im = 1'b0;
      while (exhaustive ? (index < (longint'(1) << SPACE) + 4) : (index < longint'(random_cycles))) begin
        @(negedge clk);
        if (filled == STAGES) begin
          checked[c]++;
          if (longint'(p_re) != expected_re || longint'(p_im) != expected_im) begin
            errors[c]++;
            if (errors[c] < 5) begin
              $display("ERROR %0dx%0d: p = %0d %0d, expected %0d %0d", AW, BW, p_re, p_im, expected_re, expected_im);
            end
          end
        end

        // Inputs change every cycle, and only enabled cycles count
        enable = (next_random() % 4) != 0;
        if (exhaustive) begin
          {a_re, a_im, b_re, negate_re, b_im, negate_im} = SPACE'(index);
          if (enable) begin
            index++;
          end
        end else begin
          a_re = AW'(operand(AW));
          a_im = AW'(operand(AW));
          b_re = (BW - 1)'(operand(BW - 1));
          b_im = (BW - 1)'(operand(BW - 1));
          negate_re = next_random() % 2 == 1;
          negate_im = next_random() % 2 == 1;
          index++;
        end
      end
      done[c] = 1'b1;
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================
  initial begin
    int total_errors;
    int total_checked;
    #20;
    for (int c = 0; c < CONFIGS; c++) begin
      wait (done[c]);
    end
    total_errors = 0;
    total_checked = 0;
    for (int c = 0; c < CONFIGS; c++) begin
      total_errors += errors[c];
      total_checked += checked[c];
    end
    if (total_errors == 0 && total_checked > 0) begin
      $display("PASS ec_cmul_tb: %0d products checked in eight configurations", total_checked);
      $finish;
    end else begin
      $display("FAIL ec_cmul_tb: %0d errors in %0d products", total_errors, total_checked);
      $fatal(1);
    end
  end

endmodule
