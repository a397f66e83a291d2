// ----------------------------------------------------------------------------
// ec_step.sv  Per-bin power smoothing, ratio and step shift
// ----------------------------------------------------------------------------

module ec_step (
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

  // Index of the leading one, 0 for 0. The halves of each group are searched
  // side by side, so that the mapping keeps a tree of four levels: written
  // as a scan from bit 1 up, it was mapped as a chain of 14 gates.
  function automatic logic [3:0] leading_one(input logic [15:0] value);
    logic [7:0]      any_2;
    logic [7:0]      index_2;
    logic [3:0]      any_4;
    logic [3:0][1:0] index_4;
    logic [1:0]      any_8;
    logic [1:0][2:0] index_8;
    for (int g = 0; g < 8; g++) begin
      any_2[g] = value[2*g+1] | value[2*g];
      index_2[g] = value[2*g+1];
    end
    for (int g = 0; g < 4; g++) begin
      any_4[g] = any_2[2*g+1] | any_2[2*g];
      index_4[g] = any_2[2*g+1] ? {1'b1, index_2[2*g+1]} : {1'b0, index_2[2*g]};
    end
    for (int g = 0; g < 2; g++) begin
      any_8[g] = any_4[2*g+1] | any_4[2*g];
      index_8[g] = any_4[2*g+1] ? {1'b1, index_4[2*g+1]} : {1'b0, index_4[2*g]};
    end
    leading_one = any_8[1] ? {1'b1, index_8[1]} : {1'b0, index_8[0]};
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

  // msb(max(PX, floor)) + max(ratio, 0), with ratio = msb PE - msb PX, is
  //   msb PE           where PE >= PX and floor <= PX,
  //   msb floor + ratio where PE >= PX and floor >  PX,
  //   msb PX           where PE <  PX and floor <= PX,
  //   msb floor        where PE <  PX and floor >  PX.
  // Each case is clamped beside the others and the comparisons select one
  // of them. The floor's own case and the offsets come from settings alone.
  // A sum is negative where the ratio lies below the lower bound less msb
  // floor (low_sum) or above the upper one (high_sum), and each is formed
  // from both leading ones at once, not from the ratio.
  function automatic logic [4:0] step_shift(input logic [3:0] pe_msb, input logic [3:0] px_msb,
                                            input logic [3:0] floor_msb, input logic [5:0] low_bound,
                                            input logic [5:0] high_bound, input logic [4:0] step_low,
                                            input logic [4:0] step_high, input logic [7:0] low_offset,
                                            input logic [7:0] high_offset, input logic [4:0] floor_less_four,
                                            input logic [4:0] floor_shift);
    logic [7:0] low_sum;
    logic [7:0] high_sum;
    logic [4:0] ratio_value;
    logic [4:0] pe_shift;
    logic [4:0] px_shift;
    logic [4:0] ratio_shift;
    logic [4:0] result;
    low_sum = {4'h0, pe_msb} + {4'hF, ~px_msb} + low_offset;
    high_sum = {4'h0, px_msb} + {4'hF, ~pe_msb} + high_offset;
    ratio_value = {1'b0, pe_msb} + {1'b1, ~px_msb} + floor_less_four;
    pe_shift = clamp({2'b00, pe_msb} < low_bound, {2'b00, pe_msb} > high_bound, {1'b0, pe_msb} - 5'd5,
                     step_low, step_high);
    px_shift = clamp({2'b00, px_msb} < low_bound, {2'b00, px_msb} > high_bound, {1'b0, px_msb} - 5'd5,
                     step_low, step_high);
    ratio_shift = clamp(low_sum[7], high_sum[7], ratio_value, step_low, step_high);
    case ({pe_msb >= px_msb, floor_msb > px_msb})
      2'b10:   result = pe_shift;
      2'b11:   result = ratio_shift;
      2'b00:   result = px_shift;
      default: result = floor_shift;
    endcase
    step_shift = result;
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
  // Stage 2: totals and the saturated alternatives
  // ==========================================================================
  logic [18:0]        seven_px;
  logic [18:0]        seven_pe;
  logic [15:0]        saturated_px;
  logic [15:0]        saturated_pe;
  logic [19:0]        limit_x;
  logic [19:0]        limit_e;
  logic [ROWS*32-1:0] late_x;
  logic [ROWS*32-1:0] late_e;
  logic [63:0]        pair_x;
  logic [63:0]        pair_e;
  logic [31:0]        total_x;
  logic [31:0]        total_e;
  logic [4:0]         step_lowest;
  logic               valid_1;
  logic [16:0]        total_x_1;
  logic [16:0]        total_e_1;
  logic [16:0]        limit_x_1;
  logic [16:0]        limit_e_1;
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
  logic [7:0]         ratio_low_offset_1;
  logic [7:0]         ratio_high_offset_1;
  logic [4:0]         floor_less_four_1;

  assign seven_px = {px_old_0, 3'b000} - {3'b000, px_old_0};
  assign seven_pe = {pe_old_0, 3'b000} - {3'b000, pe_old_0};

  // A saturated power of 65535 gives (65535 + 7P) >> 3. With 65535 - P
  // equal to ~P, that is P + (~P >> 3), one 16-bit add.
  assign saturated_px = px_old_0 + {3'b000, ~px_old_0[15:3]};
  assign saturated_pe = pe_old_0 + {3'b000, ~pe_old_0[15:3]};

  // The limit is -(2^28 + 7P 2^12) modulo 2^32 without its zero low bits
  assign limit_x = 20'hF0000 - {1'b0, seven_px};
  assign limit_e = 20'hF0000 - {1'b0, seven_pe};

  assign late_x = compress((ROWS*32)'(partial_x_0), SPLIT, LEVELS);
  assign late_e = compress((ROWS*32)'(partial_e_0), SPLIT, LEVELS);
  assign pair_x = late_x[63:0];
  assign pair_e = late_e[63:0];

  // Largest total is below 2^32, so the sum modulo 2^32 is exact
  assign total_x = pair_x[31:0] + pair_x[63:32];
  assign total_e = pair_e[31:0] + pair_e[63:32];

  // With STEP_MIN above STEP_MAX the clamp gives STEP_MAX, as it does with
  // the lower bound lowered to STEP_MAX
  assign step_lowest = (step_min_0 > step_max_0) ? step_max_0 : step_min_0;

  // The floor's share of the shift clamp depends on settings alone, so it is
  // found a stage ahead: the clamp of msb floor itself, and the offsets that
  // turn the ratio's comparisons with the bounds less msb floor into signs
  // of three-input sums in stage 3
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

  always_ff @(posedge clk) begin
    total_x_1 <= total_x[31:15];
    total_e_1 <= total_e[31:15];
    limit_x_1 <= limit_x[19:3];
    limit_e_1 <= limit_e[19:3];
    saturated_px_1 <= saturated_px;
    saturated_pe_1 <= saturated_pe;
    saturated_px_msb_1 <= leading_one(saturated_px);
    saturated_pe_msb_1 <= leading_one(saturated_pe);
    floor_msb_1 <= floor_msb;
    step_low_1 <= step_lowest;
    step_high_1 <= step_max_0;
    low_bound_1 <= low_bound;
    high_bound_1 <= high_bound;
    floor_shift_1 <= clamp({2'b00, floor_msb} < low_bound, {2'b00, floor_msb} > high_bound, {1'b0, floor_msb} - 5'd5,
                           step_lowest, step_max_0);
    ratio_low_offset_1 <= 8'd1 - {2'b00, low_bound} + {4'h0, floor_msb};
    ratio_high_offset_1 <= 8'd1 + {2'b00, high_bound} - {4'h0, floor_msb};
    floor_less_four_1 <= {1'b0, floor_msb} - 5'd4;
  end

  // ==========================================================================
  // Stage 3: saturation, ratio and clamped shift
  // ==========================================================================
  logic [16:0]       excess_x;
  logic [16:0]       excess_e;
  logic              saturated_x;
  logic              saturated_e;
  logic [15:0]       px_next;
  logic [15:0]       pe_next;
  logic [3:0]        px_msb;
  logic [3:0]        pe_msb;
  logic signed [5:0] ratio_next;
  logic [3:0]        px_total_msb;
  logic [3:0]        pe_total_msb;
  logic [4:0]        shift_neither;
  logic [4:0]        shift_px_saturated;
  logic [4:0]        shift_pe_saturated;
  logic [4:0]        shift_both;
  logic [4:0]        shift_next;

  // The power saturates when T less the limit, which is the power less
  // 2^28, is not negative. The difference lies within 32 signed bits, and
  // bits 31:15 of it are added here without the carry from bits 14:0. That
  // carry changes the sign only for a power less than 2^15 below 2^28,
  // where the total's bits 30:15 equal the saturated value anyway.
  assign excess_x = total_x_1 + limit_x_1;
  assign excess_e = total_e_1 + limit_e_1;
  assign saturated_x = ~excess_x[16];
  assign saturated_e = ~excess_e[16];

  // The saturated leading ones were found a stage earlier
  assign px_next = saturated_x ? saturated_px_1 : total_x_1[15:0];
  assign pe_next = saturated_e ? saturated_pe_1 : total_e_1[15:0];
  assign px_total_msb = leading_one(total_x_1[15:0]);
  assign pe_total_msb = leading_one(total_e_1[15:0]);
  assign px_msb = saturated_x ? saturated_px_msb_1 : px_total_msb;
  assign pe_msb = saturated_e ? saturated_pe_msb_1 : pe_total_msb;
  assign ratio_next = $signed({2'b00, pe_msb}) - $signed({2'b00, px_msb});

  assign shift_neither = step_shift(pe_total_msb, px_total_msb, floor_msb_1, low_bound_1, high_bound_1, step_low_1,
                                    step_high_1, ratio_low_offset_1, ratio_high_offset_1, floor_less_four_1,
                                    floor_shift_1);
  assign shift_px_saturated = step_shift(pe_total_msb, saturated_px_msb_1, floor_msb_1, low_bound_1, high_bound_1,
                                         step_low_1, step_high_1, ratio_low_offset_1, ratio_high_offset_1,
                                         floor_less_four_1, floor_shift_1);
  assign shift_pe_saturated = step_shift(saturated_pe_msb_1, px_total_msb, floor_msb_1, low_bound_1, high_bound_1,
                                         step_low_1, step_high_1, ratio_low_offset_1, ratio_high_offset_1,
                                         floor_less_four_1, floor_shift_1);
  assign shift_both = step_shift(saturated_pe_msb_1, saturated_px_msb_1, floor_msb_1, low_bound_1, high_bound_1,
                                 step_low_1, step_high_1, ratio_low_offset_1, ratio_high_offset_1,
                                 floor_less_four_1, floor_shift_1);

  // The saturation tests take longer than the leading ones of the totals,
  // so the shift is found for each pair of alternatives and the tests
  // select one of the four
  assign shift_next = saturated_e ? (saturated_x ? shift_both : shift_pe_saturated)
                                  : (saturated_x ? shift_px_saturated : shift_neither);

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
