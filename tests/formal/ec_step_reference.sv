// ----------------------------------------------------------------------------
// ec_step_reference.sv  ec_step of d30dc68, the pre-change stage 3
// ----------------------------------------------------------------------------

module ec_step_reference (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               in_valid,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [15:0] e_re,
  input  logic signed [15:0] e_im,
  input  logic [15:0]        px_old,
  input  logic [15:0]        pe_old,
  input  logic [15:0]        reg_floor,
  input  logic [4:0]         step_min,
  input  logic [4:0]         step_max,
  output logic               out_valid,
  output logic [15:0]        px_new,
  output logic [15:0]        pe_new,
  output logic signed [7:0]  ratio,
  output logic [4:0]         shift
);

  // Sum of two squares as 18 rows and the scaled old state as one more,
  // reduced by a carry-save tree
  localparam int SQUARE_ROWS = 9;
  localparam int ROWS = 2 * SQUARE_ROWS + 1;

  // Index of the leading one, 0 for 0
  function automatic logic [3:0] leading_one(input logic [15:0] value);
    logic [3:0] index;
    index = 4'd0;
    for (int b = 1; b < 16; b++) begin
      if (value[b]) begin
        index = b[3:0];
      end
    end
    leading_one = index;
  endfunction

  // Row i of the square of a signed word. With c the magnitude bits folded
  // by the sign (ones' complement), x^2 = c^2 + s(2c + 1). Row i < 15 holds
  // c_i (4^i + sum over j > i of c_j 2^(i+j+1)) in bits 2i to i + 15, row 15
  // the s(2c + 1) term.
  function automatic logic [31:0] square_row(input logic signed [15:0] value, input int i);
    logic [14:0] folded;
    logic [31:0] row;
    folded = value[14:0] ^ {15{value[15]}};
    if (i == 15) begin
      row = value[15] ? {16'd0, folded, 1'b1} : 32'd0;
    end else if (folded[i]) begin
      row = (({17'd0, folded} >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i));
    end else begin
      row = 32'd0;
    end
    square_row = row;
  endfunction

  // Rows i and i + 8 never overlap, so the 16 rows of a square pack into 9
  function automatic logic [31:0] packed_row(input logic signed [15:0] value, input int r);
    logic [31:0] row;
    if (r < 7) begin
      row = square_row(value, r) | square_row(value, r + 8);
    end else if (r == 7) begin
      row = square_row(value, 7);
    end else begin
      row = square_row(value, 15);
    end
    packed_row = row;
  endfunction

  // The step clamp: the lower bound below it, the upper bound above it, and
  // otherwise the sum less 5 (value)
  function automatic logic [4:0] clamp(input logic below, input logic above, input logic [4:0] value,
                                       input logic [4:0] low, input logic [4:0] high);
    if (below) begin
      clamp = low;
    end else if (above) begin
      clamp = high;
    end else begin
      clamp = value;
    end
  endfunction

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

  localparam int LEVELS     = level_count();
  localparam int SPLIT      = LEVELS / 2;
  localparam int SPLIT_ROWS = rows_at(SPLIT);

  // Three rows into two per full adder, levels first to last - 1. Row r of
  // a set occupies bits 32 r upwards.
  function automatic logic [ROWS*32-1:0] compress(input logic [ROWS*32-1:0] rows, input int first, input int last);
    logic [ROWS*32-1:0] current;
    logic [ROWS*32-1:0] next;
    logic [31:0]        x;
    logic [31:0]        y;
    logic [31:0]        z;
    current = rows;
    for (int l = first; l < last; l++) begin
      next = '0;
      for (int g = 0; g < rows_at(l) / 3; g++) begin
        x = current[3*g*32 +: 32];
        y = current[(3*g+1)*32 +: 32];
        z = current[(3*g+2)*32 +: 32];
        next[2*g*32 +: 32] = x ^ y ^ z;
        next[(2*g+1)*32 +: 32] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int r = 3 * (rows_at(l) / 3); r < rows_at(l); r++) begin
        next[(r-rows_at(l)/3)*32 +: 32] = current[r*32 +: 32];
      end
      current = next;
    end
    compress = current;
  endfunction

  // ==========================================================================
  // Stage 1: square rows and the first half of their trees
  // ==========================================================================
  // The total T = power + 7P 2^12 holds the smoothed state in bits 30:15
  // unless the power saturates, so the smoothing needs no adder of its own.
  logic [18:0]              seven_px_0;
  logic [18:0]              seven_pe_0;
  logic [ROWS*32-1:0]       rows_x;
  logic [ROWS*32-1:0]       rows_e;
  logic [ROWS*32-1:0]       early_x;
  logic [ROWS*32-1:0]       early_e;
  logic                     valid_0;
  logic [SPLIT_ROWS*32-1:0] partial_x_0;
  logic [SPLIT_ROWS*32-1:0] partial_e_0;
  logic [15:0]              px_old_0;
  logic [15:0]              pe_old_0;
  logic [15:0]              reg_floor_0;
  logic [4:0]               step_min_0;
  logic [4:0]               step_max_0;

  assign seven_px_0 = {px_old, 3'b000} - {3'b000, px_old};
  assign seven_pe_0 = {pe_old, 3'b000} - {3'b000, pe_old};

  // I and Q rows interleaved, so that rows of equal span share adders. The
  // early 7P row goes last and so joins the tree at its third level.
  always_comb begin
    for (int r = 0; r < SQUARE_ROWS; r++) begin
      rows_x[2*r*32 +: 32] = packed_row(x_re, r);
      rows_x[(2*r+1)*32 +: 32] = packed_row(x_im, r);
      rows_e[2*r*32 +: 32] = packed_row(e_re, r);
      rows_e[(2*r+1)*32 +: 32] = packed_row(e_im, r);
    end
    rows_x[(ROWS-1)*32 +: 32] = {1'b0, seven_px_0, 12'd0};
    rows_e[(ROWS-1)*32 +: 32] = {1'b0, seven_pe_0, 12'd0};
  end

  assign early_x = compress(rows_x, 0, SPLIT);
  assign early_e = compress(rows_e, 0, SPLIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_x_0 <= early_x[SPLIT_ROWS*32-1:0];
    partial_e_0 <= early_e[SPLIT_ROWS*32-1:0];
    px_old_0 <= px_old;
    pe_old_0 <= pe_old;
    reg_floor_0 <= reg_floor;
    step_min_0 <= step_min;
    step_max_0 <= step_max;
  end

  // ==========================================================================
  // Stage 2: carry-save totals and the saturated alternatives
  // ==========================================================================
  logic [18:0]        seven_px;
  logic [18:0]        seven_pe;
  logic [19:0]        saturated_sum_x;
  logic [19:0]        saturated_sum_e;
  logic [ROWS*32-1:0] late_x;
  logic [ROWS*32-1:0] late_e;
  logic [63:0]        pair_x;
  logic [63:0]        pair_e;
  logic [4:0]         step_lowest;
  logic               valid_1;
  logic [63:0]        pair_x_1;
  logic [63:0]        pair_e_1;
  logic [19:0]        limit_x_1;
  logic [19:0]        limit_e_1;
  logic [15:0]        saturated_px_1;
  logic [15:0]        saturated_pe_1;
  logic [3:0]         saturated_px_msb_1;
  logic [3:0]         saturated_pe_msb_1;
  logic [3:0]         floor_msb_1;
  logic [4:0]         step_low_1;
  logic [4:0]         step_high_1;
  logic [5:0]         low_bound_1;
  logic [5:0]         high_bound_1;
  logic [3:0]         floor_msb;
  logic [5:0]         low_bound;
  logic [5:0]         high_bound;
  logic [4:0]         floor_shift_1;
  logic signed [6:0]  low_less_floor_1;
  logic signed [6:0]  high_less_floor_1;
  logic [4:0]         floor_less_five_1;

  assign seven_px = {px_old_0, 3'b000} - {3'b000, px_old_0};
  assign seven_pe = {pe_old_0, 3'b000} - {3'b000, pe_old_0};

  // A saturated power of 65535 gives (65535 + 7P) >> 3
  assign saturated_sum_x = {1'b0, seven_px} + 20'd65535;
  assign saturated_sum_e = {1'b0, seven_pe} + 20'd65535;

  assign late_x = compress((ROWS*32)'(partial_x_0), SPLIT, LEVELS);
  assign late_e = compress((ROWS*32)'(partial_e_0), SPLIT, LEVELS);
  assign pair_x = late_x[63:0];
  assign pair_e = late_e[63:0];

  // With STEP_MIN above STEP_MAX the clamp gives STEP_MAX, as it does with
  // the lower bound lowered to STEP_MAX
  assign step_lowest = (step_min_0 > step_max_0) ? step_max_0 : step_min_0;

  // The floor's share of the shift clamp depends on settings alone, so it is
  // found a stage ahead: the clamp of msb floor itself, and the bounds less
  // msb floor, against which the ratio is compared in stage 3
  assign floor_msb = leading_one(reg_floor_0);
  assign low_bound = {1'b0, step_lowest} + 6'd5;
  assign high_bound = {1'b0, step_max_0} + 6'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  // The limit is -(2^28 + 7P 2^12) modulo 2^32 without its zero low bits
  always_ff @(posedge clk) begin
    pair_x_1 <= pair_x;
    pair_e_1 <= pair_e;
    limit_x_1 <= 20'hF0000 - {1'b0, seven_px};
    limit_e_1 <= 20'hF0000 - {1'b0, seven_pe};
    saturated_px_1 <= saturated_sum_x[18:3];
    saturated_pe_1 <= saturated_sum_e[18:3];
    saturated_px_msb_1 <= leading_one(saturated_sum_x[18:3]);
    saturated_pe_msb_1 <= leading_one(saturated_sum_e[18:3]);
    floor_msb_1 <= floor_msb;
    step_low_1 <= step_lowest;
    step_high_1 <= step_max_0;
    low_bound_1 <= low_bound;
    high_bound_1 <= high_bound;
    floor_shift_1 <= clamp({2'b00, floor_msb} < low_bound, {2'b00, floor_msb} > high_bound, {1'b0, floor_msb} - 5'd5,
                           step_lowest, step_max_0);
    low_less_floor_1 <= $signed({1'b0, low_bound}) - $signed({3'b000, floor_msb});
    high_less_floor_1 <= $signed({1'b0, high_bound}) - $signed({3'b000, floor_msb});
    floor_less_five_1 <= {1'b0, floor_msb} - 5'd5;
  end

  // ==========================================================================
  // Stage 3: totals, saturation, ratio and clamped shift
  // ==========================================================================
  logic [31:0]       total_x;
  logic [31:0]       total_e;
  logic [31:0]       excess_sum_x;
  logic [31:0]       excess_sum_e;
  logic [31:0]       excess_carry_x;
  logic [31:0]       excess_carry_e;
  logic [31:0]       excess_x;
  logic [31:0]       excess_e;
  logic              saturated_x;
  logic              saturated_e;
  logic [15:0]       px_next;
  logic [15:0]       pe_next;
  logic [3:0]        px_msb;
  logic [3:0]        pe_msb;
  logic signed [5:0] ratio_next;
  logic              pe_first;
  logic              floor_above;
  logic [4:0]        pe_shift;
  logic [4:0]        px_shift;
  logic [4:0]        ratio_shift;
  logic [4:0]        shift_next;

  // Largest total is below 2^32, so the sum modulo 2^32 is exact
  assign total_x = pair_x_1[31:0] + pair_x_1[63:32];
  assign total_e = pair_e_1[31:0] + pair_e_1[63:32];

  // The power saturates when T less the limit, which is the power less
  // 2^28, is not negative. The difference lies within 32 signed bits.
  assign excess_sum_x = pair_x_1[31:0] ^ pair_x_1[63:32] ^ {limit_x_1, 12'd0};
  assign excess_sum_e = pair_e_1[31:0] ^ pair_e_1[63:32] ^ {limit_e_1, 12'd0};
  assign excess_carry_x = ((pair_x_1[31:0] & pair_x_1[63:32]) | ((pair_x_1[31:0] | pair_x_1[63:32]) & {limit_x_1, 12'd0})) << 1;
  assign excess_carry_e = ((pair_e_1[31:0] & pair_e_1[63:32]) | ((pair_e_1[31:0] | pair_e_1[63:32]) & {limit_e_1, 12'd0})) << 1;
  assign excess_x = excess_sum_x + excess_carry_x;
  assign excess_e = excess_sum_e + excess_carry_e;
  assign saturated_x = ~excess_x[31];
  assign saturated_e = ~excess_e[31];

  // The saturated leading ones were found a stage earlier
  assign px_next = saturated_x ? saturated_px_1 : total_x[30:15];
  assign pe_next = saturated_e ? saturated_pe_1 : total_e[30:15];
  assign px_msb = saturated_x ? saturated_px_msb_1 : leading_one(total_x[30:15]);
  assign pe_msb = saturated_e ? saturated_pe_msb_1 : leading_one(total_e[30:15]);
  assign ratio_next = $signed({2'b00, pe_msb}) - $signed({2'b00, px_msb});

  // msb(max(PX, floor)) + max(ratio, 0), with ratio = msb PE - msb PX, is
  //   msb PE           where PE >= PX and floor <= PX,
  //   msb floor + ratio where PE >= PX and floor >  PX,
  //   msb PX           where PE <  PX and floor <= PX,
  //   msb floor        where PE <  PX and floor >  PX.
  // Each case is clamped beside the others, the second by comparing the ratio
  // with the bounds less msb floor, and the comparisons select one of them.
  assign pe_first = ~ratio_next[5];
  assign floor_above = floor_msb_1 > px_msb;
  assign pe_shift = clamp({2'b00, pe_msb} < low_bound_1, {2'b00, pe_msb} > high_bound_1, {1'b0, pe_msb} - 5'd5,
                          step_low_1, step_high_1);
  assign px_shift = clamp({2'b00, px_msb} < low_bound_1, {2'b00, px_msb} > high_bound_1, {1'b0, px_msb} - 5'd5,
                          step_low_1, step_high_1);
  assign ratio_shift = clamp($signed({ratio_next[5], ratio_next}) < low_less_floor_1,
                             $signed({ratio_next[5], ratio_next}) > high_less_floor_1,
                             ratio_next[4:0] + floor_less_five_1, step_low_1, step_high_1);

  always_comb begin
    case ({pe_first, floor_above})
      2'b10:   shift_next = pe_shift;
      2'b11:   shift_next = ratio_shift;
      2'b00:   shift_next = px_shift;
      default: shift_next = floor_shift_1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    px_new <= px_next;
    pe_new <= pe_next;
    ratio <= {{2{ratio_next[5]}}, ratio_next};
  end

  // The lane takes the shift a cycle after the valid result, so the shift
  // holds until the next result. A gate rather than a hold multiplexer keeps
  // the longest path of this stage as it was.
  logic shift_clock;

  ec_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_mode),
    .gclk        (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    shift <= shift_next;
  end

endmodule
