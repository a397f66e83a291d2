// ----------------------------------------------------------------------------
// ec_cmul.sv  Pipelined exact complex multiplier, two to four stages
// ----------------------------------------------------------------------------

module ec_cmul #(
  parameter int ROUNDING = 0,
  parameter int AW     = 24,
  parameter int BW     = 17,
  parameter int STAGES = 2
) (
  input  logic                  clk,
  input  logic                  enable,
  input  logic signed [AW-1:0]  a_re,
  input  logic signed [AW-1:0]  a_im,
  input  logic [3*(BW/2)-1:0]   b_re_digits,
  input  logic [3*(BW/2)-1:0]   b_im_digits,
  output logic signed [AW+BW:0] p_re,
  output logic signed [AW+BW:0] p_im
);

  // Each part of the result is the sum of two products. The Booth rows of
  // both products are reduced to one carry-save pair, and the last stage
  // adds the pair. With three stages the reduction is cut after half of its
  // levels, because the whole tree at 24 by 17 bits does not fit the cycle
  // at the slow corner.
  localparam int WIDTH  = AW + BW + 1;
  localparam int DIGITS = BW / 2;
  localparam int ROWS   = 2 * DIGITS + 3;

  // Rows left after one level of 3:2 compression
  function automatic int rows_after(input int rows);
    rows_after = 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows_after(rows);
    end
    rows_at = rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int l = 0; l < 32; l++) begin
      if (rows_at(l) > 2) begin
        levels = l + 1;
      end
    end
    level_count = levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int SPLIT  = (STAGES >= 3) ? LEVELS / 2 : LEVELS;
  localparam int SPLIT_ROWS = rows_at(SPLIT);

  // Rows are summed as unsigned with the sign bit of each multiple
  // inverted, and the constant below restores the signs of all
  // 2 x DIGITS multiples (x = ~s 2^AW + low - 2^AW).
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] unit;
    logic [WIDTH-1:0] total;
    unit = 1;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (unit << (AW + 2 * j + 1));
    end
    sign_constant = total;
  endfunction

  // ROUNDING rides in the same row, so both parts come out rounded
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant() + WIDTH'(ROUNDING);

  // One Booth row: 0, a or 2a, inverted when negative, at digit weight
  function automatic logic [WIDTH-1:0] booth_row(
    input logic signed [AW-1:0] a,
    input logic                 one,
    input logic                 two,
    input logic                 negative,
    input int                   digit
  );
    logic signed [AW:0] multiple;
    logic [AW:0]        flipped;
    logic [WIDTH-1:0]   row;
    if (one) begin
      multiple = {a[AW-1], a};
    end else if (two) begin
      multiple = {a, 1'b0};
    end else begin
      multiple = '0;
    end
    flipped = multiple ^ {(AW + 1){negative}};
    row = '0;
    row[AW:0] = {~flipped[AW], flipped[AW-1:0]};
    booth_row = row << (2 * digit);
  endfunction

  // Completes the two's complement of the negative rows
  function automatic logic [WIDTH-1:0] negation_row(input logic [DIGITS-1:0] negative);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int j = 0; j < DIGITS; j++) begin
      row[2 * j] = negative[j];
    end
    negation_row = row;
  endfunction

  // Three rows into two per full adder, levels first to last - 1. Row r of
  // a set occupies bits r x WIDTH upwards.
  function automatic logic [ROWS*WIDTH-1:0] compress(input logic [ROWS*WIDTH-1:0] rows, input int first, input int last);
    logic [ROWS*WIDTH-1:0] current;
    logic [ROWS*WIDTH-1:0] next;
    logic [WIDTH-1:0]      x;
    logic [WIDTH-1:0]      y;
    logic [WIDTH-1:0]      z;
    current = rows;
    for (int l = first; l < last; l++) begin
      next = '0;
      for (int g = 0; g < rows_at(l) / 3; g++) begin
        x = current[3*g*WIDTH +: WIDTH];
        y = current[(3*g+1)*WIDTH +: WIDTH];
        z = current[(3*g+2)*WIDTH +: WIDTH];
        next[2*g*WIDTH +: WIDTH] = x ^ y ^ z;
        next[(2*g+1)*WIDTH +: WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int r = 3 * (rows_at(l) / 3); r < rows_at(l); r++) begin
        next[(r-rows_at(l)/3)*WIDTH +: WIDTH] = current[r*WIDTH +: WIDTH];
      end
      current = next;
    end
    compress = current;
  endfunction

  // ==========================================================================
  // Booth radix-4 digits of b
  // ==========================================================================
  // b arrives recoded, BW / 2 digits of three bits {negative, two, one},
  // which hold any value of BW - 1 bits and its negation. The recoding is
  // done in front of the operand register, outside the first stage.
  logic [DIGITS-1:0] re_one;
  logic [DIGITS-1:0] re_two;
  logic [DIGITS-1:0] re_negative;
  logic [DIGITS-1:0] im_one;
  logic [DIGITS-1:0] im_two;
  logic [DIGITS-1:0] im_negative;

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    assign {re_negative[j], re_two[j], re_one[j]} = b_re_digits[3*j +: 3];
    assign {im_negative[j], im_two[j], im_one[j]} = b_im_digits[3*j +: 3];
  end

  // ==========================================================================
  // Rows: re = a_re b_re - a_im b_im, im = a_re b_im + a_im b_re
  // ==========================================================================
  logic [ROWS*WIDTH-1:0] rows_re;
  logic [ROWS*WIDTH-1:0] rows_im;
  logic [2*WIDTH-1:0]    pair_re;
  logic [2*WIDTH-1:0]    pair_im;

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      rows_re[2*j*WIDTH +: WIDTH] = booth_row(a_re, re_one[j], re_two[j], re_negative[j], j);
      rows_re[(2*j+1)*WIDTH +: WIDTH] = booth_row(a_im, im_one[j], im_two[j], ~im_negative[j], j);
      rows_im[2*j*WIDTH +: WIDTH] = booth_row(a_re, im_one[j], im_two[j], im_negative[j], j);
      rows_im[(2*j+1)*WIDTH +: WIDTH] = booth_row(a_im, re_one[j], re_two[j], re_negative[j], j);
    end
    rows_re[2*DIGITS*WIDTH +: WIDTH] = SIGN_CONSTANT;
    rows_re[(2*DIGITS+1)*WIDTH +: WIDTH] = negation_row(re_negative);
    rows_re[(2*DIGITS+2)*WIDTH +: WIDTH] = negation_row(~im_negative);
    rows_im[2*DIGITS*WIDTH +: WIDTH] = SIGN_CONSTANT;
    rows_im[(2*DIGITS+1)*WIDTH +: WIDTH] = negation_row(im_negative);
    rows_im[(2*DIGITS+2)*WIDTH +: WIDTH] = negation_row(re_negative);
  end

  // ==========================================================================
  // Carry-save pairs, in one stage or two
  // ==========================================================================
  logic [WIDTH-1:0] sum_re;
  logic [WIDTH-1:0] carry_re;
  logic [WIDTH-1:0] sum_im;
  logic [WIDTH-1:0] carry_im;

  if (STAGES >= 3) begin : g_split
    logic [ROWS*WIDTH-1:0]       early_re;
    logic [ROWS*WIDTH-1:0]       early_im;
    logic [SPLIT_ROWS*WIDTH-1:0] partial_re;
    logic [SPLIT_ROWS*WIDTH-1:0] partial_im;
    logic [ROWS*WIDTH-1:0]       late_re;
    logic [ROWS*WIDTH-1:0]       late_im;

    assign early_re = compress(rows_re, 0, SPLIT);
    assign early_im = compress(rows_im, 0, SPLIT);

    always_ff @(posedge clk) begin
      if (enable) begin
        partial_re <= early_re[SPLIT_ROWS*WIDTH-1:0];
        partial_im <= early_im[SPLIT_ROWS*WIDTH-1:0];
      end
    end

    assign late_re = compress((ROWS*WIDTH)'(partial_re), SPLIT, LEVELS);
    assign late_im = compress((ROWS*WIDTH)'(partial_im), SPLIT, LEVELS);
    assign pair_re = late_re[2*WIDTH-1:0];
    assign pair_im = late_im[2*WIDTH-1:0];
  end else begin : g_whole
    logic [ROWS*WIDTH-1:0] whole_re;
    logic [ROWS*WIDTH-1:0] whole_im;

    assign whole_re = compress(rows_re, 0, LEVELS);
    assign whole_im = compress(rows_im, 0, LEVELS);
    assign pair_re = whole_re[2*WIDTH-1:0];
    assign pair_im = whole_im[2*WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_re <= pair_re[WIDTH-1:0];
      carry_re <= pair_re[2*WIDTH-1:WIDTH];
      sum_im <= pair_im[WIDTH-1:0];
      carry_im <= pair_im[2*WIDTH-1:WIDTH];
    end
  end

  // ==========================================================================
  // Carry-propagate adds, exact modulo 2^WIDTH
  // ==========================================================================
  // Four stages also split the add after its low part
  if (STAGES == 4) begin : g_split_add
    localparam int LOW  = WIDTH / 2 + 1;
    localparam int HIGH = WIDTH - LOW;

    logic [LOW:0]    low_re;
    logic [LOW:0]    low_im;
    logic [HIGH-1:0] high_sum_re;
    logic [HIGH-1:0] high_carry_re;
    logic [HIGH-1:0] high_sum_im;
    logic [HIGH-1:0] high_carry_im;

    // Low part with its carry out
    always_ff @(posedge clk) begin
      if (enable) begin
        low_re <= {1'b0, sum_re[LOW-1:0]} + {1'b0, carry_re[LOW-1:0]};
        low_im <= {1'b0, sum_im[LOW-1:0]} + {1'b0, carry_im[LOW-1:0]};
        high_sum_re <= sum_re[WIDTH-1:LOW];
        high_carry_re <= carry_re[WIDTH-1:LOW];
        high_sum_im <= sum_im[WIDTH-1:LOW];
        high_carry_im <= carry_im[WIDTH-1:LOW];
      end
    end

    // High part
    always_ff @(posedge clk) begin
      if (enable) begin
        p_re <= {high_sum_re + high_carry_re + HIGH'(low_re[LOW]), low_re[LOW-1:0]};
        p_im <= {high_sum_im + high_carry_im + HIGH'(low_im[LOW]), low_im[LOW-1:0]};
      end
    end
  end else begin : g_whole_add
    always_ff @(posedge clk) begin
      if (enable) begin
        p_re <= sum_re + carry_re;
        p_im <= sum_im + carry_im;
      end
    end
  end

endmodule
