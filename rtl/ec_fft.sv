// ----------------------------------------------------------------------------
// ec_fft.sv  64-point radix-2^2 delay-feedback FFT engine
// ----------------------------------------------------------------------------

module ec_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               push,
  input  logic               in_inverse,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic [5:0]         out_bin,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // Push on which each point of the pipeline sees word 0 of a transform.
  // Every register adds one push and every butterfly its delay.
  localparam int AT_BF2I0  = 1;
  localparam int AT_BF2II0 = AT_BF2I0 + 32 + 1;
  localparam int AT_CMUL0  = AT_BF2II0 + 16 + 1;
  localparam int AT_BF2I1  = AT_CMUL0 + 2;
  localparam int AT_BF2II1 = AT_BF2I1 + 8 + 1;
  localparam int AT_CMUL1  = AT_BF2II1 + 4 + 1;
  localparam int AT_BF2I2  = AT_CMUL1 + 2;
  localparam int AT_BF2II2 = AT_BF2I2 + 2 + 1;
  localparam int LATENCY   = AT_BF2II2 + 1;

  // Word widths follow the largest value that each point can reach with
  // full-scale input: 17 bits through stage 0, 18 after its twiddle, 19
  // through stage 1 and 20 through stage 2.

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  logic clock_control;
  logic clock_stage0;
  logic clock_stage1;
  logic clock_stage2;

  // The control gate is also open in reset, so that the butterfly modes
  // load their reset values when the reset is already low as clk starts
  ec_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (push | ~rst_n),
    .test_enable (test_enable),
    .gclk        (clock_control)
  );

  ec_clock_gate u_gate_stage0 (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gclk        (clock_stage0)
  );

  ec_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gclk        (clock_stage1)
  );

  ec_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gclk        (clock_stage2)
  );

  // ==========================================================================
  // Push count and transform direction
  // ==========================================================================
  logic [5:0] push_count;
  logic [6:0] fill_count;
  logic       filled;
  logic       first_word;
  logic       inverse_input;
  logic       inverse_held;
  logic       inverse_previous;
  logic       inverse_output;

  // Results before push LATENCY after reset belong to no transform. The
  // first word of a transform is flagged from a register, loaded with the
  // count, because the flag selects the input swap of 32 bits.
  assign filled = (fill_count == 7'(LATENCY));
  assign inverse_input = first_word ? in_inverse : inverse_held;

  // The direction of a transform follows its words to the output, where its
  // first result arrives on push LATENCY, within the next transform's input.
  always_ff @(posedge clock_control or negedge rst_n) begin
    if (!rst_n) begin
      push_count <= '0;
      first_word <= 1'b1;
      fill_count <= '0;
      inverse_held <= 1'b0;
      inverse_previous <= 1'b0;
      inverse_output <= 1'b0;
    end else begin
      push_count <= push_count + 6'd1;
      first_word <= push_count == 6'd63;
      if (!filled) begin
        fill_count <= fill_count + 7'd1;
      end
      if (first_word) begin
        inverse_held <= in_inverse;
        inverse_previous <= inverse_held;
      end
      if (push_count == 6'(LATENCY - 1)) begin
        inverse_output <= inverse_previous;
      end
    end
  end

  // ==========================================================================
  // Butterfly modes
  // ==========================================================================
  // The active and rotate flags of the six butterflies are decoded for the
  // next push and registered with the count, so no decode of the count
  // stands in front of a butterfly. Each part has its own copy. The reset
  // value is the mode of push 0, which uses the flags before any push has
  // loaded them. The copy of the imaginary part is stored inverted, because
  // synthesis merges flip-flops that hold the same value.
  typedef struct packed {
    logic bf2ii2_rotate;
    logic bf2ii2_active;
    logic bf2i2_active;
    logic bf2ii1_rotate;
    logic bf2ii1_active;
    logic bf2i1_active;
    logic bf2ii0_rotate;
    logic bf2ii0_active;
    logic bf2i0_active;
  } modes_t;

  function automatic modes_t butterfly_modes(input logic [5:0] count);
    logic [5:0] bf2i0;
    logic [5:0] bf2ii0;
    logic [5:0] bf2i1;
    logic [5:0] bf2ii1;
    logic [5:0] bf2i2;
    logic [5:0] bf2ii2;
    modes_t     modes;
    bf2i0 = count - 6'(AT_BF2I0);
    bf2ii0 = count - 6'(AT_BF2II0);
    bf2i1 = count - 6'(AT_BF2I1);
    bf2ii1 = count - 6'(AT_BF2II1);
    bf2i2 = count - 6'(AT_BF2I2);
    bf2ii2 = count - 6'(AT_BF2II2);
    modes.bf2i0_active = bf2i0[5];
    modes.bf2ii0_active = bf2ii0[4];
    modes.bf2ii0_rotate = bf2ii0[5] & bf2ii0[4];
    modes.bf2i1_active = bf2i1[3];
    modes.bf2ii1_active = bf2ii1[2];
    modes.bf2ii1_rotate = bf2ii1[3] & bf2ii1[2];
    modes.bf2i2_active = bf2i2[1];
    modes.bf2ii2_active = bf2ii2[0];
    modes.bf2ii2_rotate = bf2ii2[1] & bf2ii2[0];
    butterfly_modes = modes;
  endfunction

  localparam modes_t MODES_AT_RESET = butterfly_modes(6'd0);

  modes_t modes_re;
  modes_t modes_im;
  modes_t modes_im_inverted;

  always_ff @(posedge clock_control or negedge rst_n) begin
    if (!rst_n) begin
      modes_re <= MODES_AT_RESET;
      modes_im_inverted <= ~MODES_AT_RESET;
    end else begin
      modes_re <= butterfly_modes(push_count + 6'd1);
      modes_im_inverted <= ~butterfly_modes(push_count + 6'd1);
    end
  end

  assign modes_im = ~modes_im_inverted;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (first_word == (push_count == 6'd0));
      assert (modes_re == butterfly_modes(push_count));
      assert (modes_im == butterfly_modes(push_count));
    end
  end

  // ==========================================================================
  // Input register, I and Q swapped for the inverse
  // ==========================================================================
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;

  always_ff @(posedge clock_stage0) begin
    input_re <= inverse_input ? in_im : in_re;
    input_im <= inverse_input ? in_re : in_im;
  end

  // ==========================================================================
  // Stage 0 BF2I, delay 32
  // ==========================================================================
  logic [31:0][16:0]  bf2i0_line_re;
  logic [31:0][16:0]  bf2i0_line_im;
  logic signed [16:0] bf2i0_head_re;
  logic signed [16:0] bf2i0_head_im;
  logic signed [16:0] bf2i0_sum_re;
  logic signed [16:0] bf2i0_sum_im;
  logic signed [16:0] bf2i0_difference_re;
  logic signed [16:0] bf2i0_difference_im;
  logic signed [16:0] bf2i0_feed_re;
  logic signed [16:0] bf2i0_feed_im;
  logic signed [16:0] bf2i0_out_re;
  logic signed [16:0] bf2i0_out_im;

  assign bf2i0_head_re = bf2i0_line_re[31];
  assign bf2i0_head_im = bf2i0_line_im[31];

  assign bf2i0_sum_re = bf2i0_head_re + input_re;
  assign bf2i0_sum_im = bf2i0_head_im + input_im;
  assign bf2i0_difference_re = bf2i0_head_re - input_re;
  assign bf2i0_difference_im = bf2i0_head_im - input_im;
  assign bf2i0_feed_re = modes_re.bf2i0_active ? bf2i0_difference_re : {input_re[15], input_re};
  assign bf2i0_feed_im = modes_im.bf2i0_active ? bf2i0_difference_im : {input_im[15], input_im};

  always_ff @(posedge clock_stage0) begin
    bf2i0_line_re <= {bf2i0_line_re[30:0], bf2i0_feed_re};
    bf2i0_line_im <= {bf2i0_line_im[30:0], bf2i0_feed_im};
    bf2i0_out_re <= modes_re.bf2i0_active ? bf2i0_sum_re : bf2i0_head_re;
    bf2i0_out_im <= modes_im.bf2i0_active ? bf2i0_sum_im : bf2i0_head_im;
  end

  // ==========================================================================
  // Stage 0 BF2II, delay 16, rounded
  // ==========================================================================
  logic [15:0][16:0]  bf2ii0_line_re;
  logic [15:0][16:0]  bf2ii0_line_im;
  logic signed [16:0] bf2ii0_head_re;
  logic signed [16:0] bf2ii0_head_im;
  logic signed [16:0] bf2ii0_operand_re;
  logic signed [16:0] bf2ii0_operand_im;
  logic signed [17:0] bf2ii0_plus_re;
  logic signed [17:0] bf2ii0_plus_im;
  logic signed [17:0] bf2ii0_minus_re;
  logic signed [17:0] bf2ii0_minus_im;
  logic signed [16:0] bf2ii0_sum_re;
  logic signed [16:0] bf2ii0_sum_im;
  logic signed [16:0] bf2ii0_difference_re;
  logic signed [16:0] bf2ii0_difference_im;
  logic signed [16:0] bf2ii0_feed_re;
  logic signed [16:0] bf2ii0_feed_im;
  logic signed [16:0] bf2ii0_out_re;
  logic signed [16:0] bf2ii0_out_im;

  assign bf2ii0_head_re = bf2ii0_line_re[15];
  assign bf2ii0_head_im = bf2ii0_line_im[15];

  // Multiply by -j: b becomes (b_im, -b_re), so the imaginary sums swap
  assign bf2ii0_operand_re = modes_re.bf2ii0_rotate ? bf2i0_out_im : bf2i0_out_re;
  assign bf2ii0_operand_im = modes_im.bf2ii0_rotate ? bf2i0_out_re : bf2i0_out_im;

  // Sums carry the rounding constant, the shift drops bit 0
  assign bf2ii0_plus_re = bf2ii0_head_re + bf2ii0_operand_re + 18'sd1;
  assign bf2ii0_plus_im = bf2ii0_head_im + bf2ii0_operand_im + 18'sd1;
  assign bf2ii0_minus_re = bf2ii0_head_re - bf2ii0_operand_re + 18'sd1;
  assign bf2ii0_minus_im = bf2ii0_head_im - bf2ii0_operand_im + 18'sd1;

  assign bf2ii0_sum_re = bf2ii0_plus_re[17:1];
  assign bf2ii0_sum_im = modes_im.bf2ii0_rotate ? bf2ii0_minus_im[17:1] : bf2ii0_plus_im[17:1];
  assign bf2ii0_difference_re = bf2ii0_minus_re[17:1];
  assign bf2ii0_difference_im = modes_im.bf2ii0_rotate ? bf2ii0_plus_im[17:1] : bf2ii0_minus_im[17:1];
  assign bf2ii0_feed_re = modes_re.bf2ii0_active ? bf2ii0_difference_re : bf2i0_out_re;
  assign bf2ii0_feed_im = modes_im.bf2ii0_active ? bf2ii0_difference_im : bf2i0_out_im;

  always_ff @(posedge clock_stage0) begin
    bf2ii0_line_re <= {bf2ii0_line_re[14:0], bf2ii0_feed_re};
    bf2ii0_line_im <= {bf2ii0_line_im[14:0], bf2ii0_feed_im};
    bf2ii0_out_re <= modes_re.bf2ii0_active ? bf2ii0_sum_re : bf2ii0_head_re;
    bf2ii0_out_im <= modes_im.bf2ii0_active ? bf2ii0_sum_im : bf2ii0_head_im;
  end

  // ==========================================================================
  // Stage 0 twiddle, W64 exponents
  // ==========================================================================
  logic [5:0]         coefficient0_position;
  logic [47:0]        coefficient0_next;
  logic [23:0]        coefficient0_re;
  logic [23:0]        coefficient0_im;
  logic signed [33:0] product0_re;
  logic signed [33:0] product0_im;
  logic signed [17:0] twiddle0_re;
  logic signed [17:0] twiddle0_im;

  // Coefficient is looked up one push ahead of its word
  assign coefficient0_position = push_count - 6'(AT_CMUL0 - 1);

  // Generated by tools/twiddle_table.py, stage 0
  always_comb begin
    case (coefficient0_position)
      6'd0   : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd1   : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd2   : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd3   : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd4   : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd5   : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd6   : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd7   : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd8   : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd9   : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd10  : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd11  : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd12  : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd13  : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd14  : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd15  : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd16  : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd17  : coefficient0_next = {24'o10055011, 24'o05106010};  // 16069 -3196
      6'd18  : coefficient0_next = {24'o10551601, 24'o06206016};  // 15137 -6270
      6'd19  : coefficient0_next = {24'o15111525, 24'o52502516};  // 13623 -9102
      6'd20  : coefficient0_next = {24'o15511001, 24'o51155005};  // 11585 -11585
      6'd21  : coefficient0_next = {24'o16106106, 24'o51555161};  // 9102 -13623
      6'd22  : coefficient0_next = {24'o02602006, 24'o50115205};  // 6270 -15137
      6'd23  : coefficient0_next = {24'o01502050, 24'o50011055};  // 3196 -16069
      6'd24  : coefficient0_next = {24'o00000000, 24'o50000000};  // 0 -16384
      6'd25  : coefficient0_next = {24'o05106010, 24'o50011055};  // -3196 -16069
      6'd26  : coefficient0_next = {24'o06206016, 24'o50115205};  // -6270 -15137
      6'd27  : coefficient0_next = {24'o52502516, 24'o51555161};  // -9102 -13623
      6'd28  : coefficient0_next = {24'o51155005, 24'o51155005};  // -11585 -11585
      6'd29  : coefficient0_next = {24'o51555161, 24'o52502516};  // -13623 -9102
      6'd30  : coefficient0_next = {24'o50115205, 24'o06206016};  // -15137 -6270
      6'd31  : coefficient0_next = {24'o50011055, 24'o05106010};  // -16069 -3196
      6'd32  : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd33  : coefficient0_next = {24'o10005501, 24'o00625056};  // 16305 -1606
      6'd34  : coefficient0_next = {24'o10055011, 24'o05106010};  // 16069 -3196
      6'd35  : coefficient0_next = {24'o10511005, 24'o05512550};  // 15679 -4756
      6'd36  : coefficient0_next = {24'o10551601, 24'o06206016};  // 15137 -6270
      6'd37  : coefficient0_next = {24'o10602501, 24'o06025111};  // 14449 -7723
      6'd38  : coefficient0_next = {24'o15111525, 24'o52502516};  // 13623 -9102
      6'd39  : coefficient0_next = {24'o15012061, 24'o51252626};  // 12665 -10394
      6'd40  : coefficient0_next = {24'o15511001, 24'o51155005};  // 11585 -11585
      6'd41  : coefficient0_next = {24'o15616256, 24'o51056025};  // 10394 -12665
      6'd42  : coefficient0_next = {24'o16106106, 24'o51555161};  // 9102 -13623
      6'd43  : coefficient0_next = {24'o02061555, 24'o50206105};  // 7723 -14449
      6'd44  : coefficient0_next = {24'o02602006, 24'o50115205};  // 6270 -15137
      6'd45  : coefficient0_next = {24'o01156110, 24'o50155001};  // 4756 -15679
      6'd46  : coefficient0_next = {24'o01502050, 24'o50011055};  // 3196 -16069
      6'd47  : coefficient0_next = {24'o00261026, 24'o50001105};  // 1606 -16305
      6'd48  : coefficient0_next = {24'o10000000, 24'o00000000};  // 16384 0
      6'd49  : coefficient0_next = {24'o10511005, 24'o05512550};  // 15679 -4756
      6'd50  : coefficient0_next = {24'o15111525, 24'o52502516};  // 13623 -9102
      6'd51  : coefficient0_next = {24'o15616256, 24'o51056025};  // 10394 -12665
      6'd52  : coefficient0_next = {24'o02602006, 24'o50115205};  // 6270 -15137
      6'd53  : coefficient0_next = {24'o00261026, 24'o50001105};  // 1606 -16305
      6'd54  : coefficient0_next = {24'o05106010, 24'o50011055};  // -3196 -16069
      6'd55  : coefficient0_next = {24'o06025111, 24'o50206105};  // -7723 -14449
      6'd56  : coefficient0_next = {24'o51155005, 24'o51155005};  // -11585 -11585
      6'd57  : coefficient0_next = {24'o50206105, 24'o06025111};  // -14449 -7723
      6'd58  : coefficient0_next = {24'o50011055, 24'o05106010};  // -16069 -3196
      6'd59  : coefficient0_next = {24'o50001105, 24'o00261026};  // -16305 1606
      6'd60  : coefficient0_next = {24'o50115205, 24'o02602006};  // -15137 6270
      6'd61  : coefficient0_next = {24'o51056025, 24'o15616256};  // -12665 10394
      6'd62  : coefficient0_next = {24'o52502516, 24'o15111525};  // -9102 13623
      6'd63  : coefficient0_next = {24'o05512550, 24'o10511005};  // -4756 15679
    endcase
  end
  // End of generated table, stage 0

  always_ff @(posedge clock_stage0) begin
    coefficient0_re <= coefficient0_next[47:24];
    coefficient0_im <= coefficient0_next[23:0];
  end

  // The product register holds the product rounded at bit 14
  ec_cmul #(
    .ROUNDING (8192),
    .AW       (17),
    .BW       (16)
  ) u_cmul0 (
    .clk         (clock_stage0),
    .enable      (1'b1),
    .a_re        (bf2ii0_out_re),
    .a_im        (bf2ii0_out_im),
    .b_re_digits (coefficient0_re),
    .b_im_digits (coefficient0_im),
    .p_re        (product0_re),
    .p_im        (product0_im)
  );

  assign twiddle0_re = product0_re[31:14];
  assign twiddle0_im = product0_im[31:14];

  // ==========================================================================
  // Stage 1 BF2I, delay 8
  // ==========================================================================
  logic [7:0][18:0]   bf2i1_line_re;
  logic [7:0][18:0]   bf2i1_line_im;
  logic signed [18:0] bf2i1_head_re;
  logic signed [18:0] bf2i1_head_im;
  logic signed [18:0] bf2i1_sum_re;
  logic signed [18:0] bf2i1_sum_im;
  logic signed [18:0] bf2i1_difference_re;
  logic signed [18:0] bf2i1_difference_im;
  logic signed [18:0] bf2i1_feed_re;
  logic signed [18:0] bf2i1_feed_im;
  logic signed [18:0] bf2i1_out_re;
  logic signed [18:0] bf2i1_out_im;

  assign bf2i1_head_re = bf2i1_line_re[7];
  assign bf2i1_head_im = bf2i1_line_im[7];

  assign bf2i1_sum_re = bf2i1_head_re + twiddle0_re;
  assign bf2i1_sum_im = bf2i1_head_im + twiddle0_im;
  assign bf2i1_difference_re = bf2i1_head_re - twiddle0_re;
  assign bf2i1_difference_im = bf2i1_head_im - twiddle0_im;
  assign bf2i1_feed_re = modes_re.bf2i1_active ? bf2i1_difference_re : {twiddle0_re[17], twiddle0_re};
  assign bf2i1_feed_im = modes_im.bf2i1_active ? bf2i1_difference_im : {twiddle0_im[17], twiddle0_im};

  always_ff @(posedge clock_stage1) begin
    bf2i1_line_re <= {bf2i1_line_re[6:0], bf2i1_feed_re};
    bf2i1_line_im <= {bf2i1_line_im[6:0], bf2i1_feed_im};
    bf2i1_out_re <= modes_re.bf2i1_active ? bf2i1_sum_re : bf2i1_head_re;
    bf2i1_out_im <= modes_im.bf2i1_active ? bf2i1_sum_im : bf2i1_head_im;
  end

  // ==========================================================================
  // Stage 1 BF2II, delay 4, rounded
  // ==========================================================================
  logic [3:0][18:0]   bf2ii1_line_re;
  logic [3:0][18:0]   bf2ii1_line_im;
  logic signed [18:0] bf2ii1_head_re;
  logic signed [18:0] bf2ii1_head_im;
  logic signed [18:0] bf2ii1_operand_re;
  logic signed [18:0] bf2ii1_operand_im;
  logic signed [19:0] bf2ii1_plus_re;
  logic signed [19:0] bf2ii1_plus_im;
  logic signed [19:0] bf2ii1_minus_re;
  logic signed [19:0] bf2ii1_minus_im;
  logic signed [18:0] bf2ii1_sum_re;
  logic signed [18:0] bf2ii1_sum_im;
  logic signed [18:0] bf2ii1_difference_re;
  logic signed [18:0] bf2ii1_difference_im;
  logic signed [18:0] bf2ii1_feed_re;
  logic signed [18:0] bf2ii1_feed_im;
  logic signed [18:0] bf2ii1_out_re;
  logic signed [18:0] bf2ii1_out_im;

  assign bf2ii1_head_re = bf2ii1_line_re[3];
  assign bf2ii1_head_im = bf2ii1_line_im[3];

  assign bf2ii1_operand_re = modes_re.bf2ii1_rotate ? bf2i1_out_im : bf2i1_out_re;
  assign bf2ii1_operand_im = modes_im.bf2ii1_rotate ? bf2i1_out_re : bf2i1_out_im;

  assign bf2ii1_plus_re = bf2ii1_head_re + bf2ii1_operand_re + 20'sd1;
  assign bf2ii1_plus_im = bf2ii1_head_im + bf2ii1_operand_im + 20'sd1;
  assign bf2ii1_minus_re = bf2ii1_head_re - bf2ii1_operand_re + 20'sd1;
  assign bf2ii1_minus_im = bf2ii1_head_im - bf2ii1_operand_im + 20'sd1;

  assign bf2ii1_sum_re = bf2ii1_plus_re[19:1];
  assign bf2ii1_sum_im = modes_im.bf2ii1_rotate ? bf2ii1_minus_im[19:1] : bf2ii1_plus_im[19:1];
  assign bf2ii1_difference_re = bf2ii1_minus_re[19:1];
  assign bf2ii1_difference_im = modes_im.bf2ii1_rotate ? bf2ii1_plus_im[19:1] : bf2ii1_minus_im[19:1];
  assign bf2ii1_feed_re = modes_re.bf2ii1_active ? bf2ii1_difference_re : bf2i1_out_re;
  assign bf2ii1_feed_im = modes_im.bf2ii1_active ? bf2ii1_difference_im : bf2i1_out_im;

  always_ff @(posedge clock_stage1) begin
    bf2ii1_line_re <= {bf2ii1_line_re[2:0], bf2ii1_feed_re};
    bf2ii1_line_im <= {bf2ii1_line_im[2:0], bf2ii1_feed_im};
    bf2ii1_out_re <= modes_re.bf2ii1_active ? bf2ii1_sum_re : bf2ii1_head_re;
    bf2ii1_out_im <= modes_im.bf2ii1_active ? bf2ii1_sum_im : bf2ii1_head_im;
  end

  // ==========================================================================
  // Stage 1 twiddle, W16 exponents
  // ==========================================================================
  logic [5:0]         coefficient1_count;
  logic [3:0]         coefficient1_position;
  logic [47:0]        coefficient1_next;
  logic [23:0]        coefficient1_re;
  logic [23:0]        coefficient1_im;
  logic signed [35:0] product1_re;
  logic signed [35:0] product1_im;
  logic signed [18:0] twiddle1_re;
  logic signed [18:0] twiddle1_im;

  assign coefficient1_count = push_count - 6'(AT_CMUL1 - 1);
  assign coefficient1_position = coefficient1_count[3:0];

  // Generated by tools/twiddle_table.py, stage 1
  always_comb begin
    case (coefficient1_position)
      4'd0   : coefficient1_next = {24'o10000000, 24'o00000000};  // 16384 0
      4'd1   : coefficient1_next = {24'o10000000, 24'o00000000};  // 16384 0
      4'd2   : coefficient1_next = {24'o10000000, 24'o00000000};  // 16384 0
      4'd3   : coefficient1_next = {24'o10000000, 24'o00000000};  // 16384 0
      4'd4   : coefficient1_next = {24'o10000000, 24'o00000000};  // 16384 0
      4'd5   : coefficient1_next = {24'o15511001, 24'o51155005};  // 11585 -11585
      4'd6   : coefficient1_next = {24'o00000000, 24'o50000000};  // 0 -16384
      4'd7   : coefficient1_next = {24'o51155005, 24'o51155005};  // -11585 -11585
      4'd8   : coefficient1_next = {24'o10000000, 24'o00000000};  // 16384 0
      4'd9   : coefficient1_next = {24'o10551601, 24'o06206016};  // 15137 -6270
      4'd10  : coefficient1_next = {24'o15511001, 24'o51155005};  // 11585 -11585
      4'd11  : coefficient1_next = {24'o02602006, 24'o50115205};  // 6270 -15137
      4'd12  : coefficient1_next = {24'o10000000, 24'o00000000};  // 16384 0
      4'd13  : coefficient1_next = {24'o02602006, 24'o50115205};  // 6270 -15137
      4'd14  : coefficient1_next = {24'o51155005, 24'o51155005};  // -11585 -11585
      4'd15  : coefficient1_next = {24'o50115205, 24'o02602006};  // -15137 6270
    endcase
  end
  // End of generated table, stage 1

  always_ff @(posedge clock_stage1) begin
    coefficient1_re <= coefficient1_next[47:24];
    coefficient1_im <= coefficient1_next[23:0];
  end

  // The product register holds the product rounded at bit 14
  ec_cmul #(
    .ROUNDING (8192),
    .AW       (19),
    .BW       (16)
  ) u_cmul1 (
    .clk         (clock_stage1),
    .enable      (1'b1),
    .a_re        (bf2ii1_out_re),
    .a_im        (bf2ii1_out_im),
    .b_re_digits (coefficient1_re),
    .b_im_digits (coefficient1_im),
    .p_re        (product1_re),
    .p_im        (product1_im)
  );

  assign twiddle1_re = product1_re[32:14];
  assign twiddle1_im = product1_im[32:14];

  // ==========================================================================
  // Stage 2 BF2I, delay 2
  // ==========================================================================
  logic [1:0][19:0]   bf2i2_line_re;
  logic [1:0][19:0]   bf2i2_line_im;
  logic signed [19:0] bf2i2_head_re;
  logic signed [19:0] bf2i2_head_im;
  logic signed [19:0] bf2i2_sum_re;
  logic signed [19:0] bf2i2_sum_im;
  logic signed [19:0] bf2i2_difference_re;
  logic signed [19:0] bf2i2_difference_im;
  logic signed [19:0] bf2i2_feed_re;
  logic signed [19:0] bf2i2_feed_im;
  logic signed [19:0] bf2i2_out_re;
  logic signed [19:0] bf2i2_out_im;

  assign bf2i2_head_re = bf2i2_line_re[1];
  assign bf2i2_head_im = bf2i2_line_im[1];

  assign bf2i2_sum_re = bf2i2_head_re + twiddle1_re;
  assign bf2i2_sum_im = bf2i2_head_im + twiddle1_im;
  assign bf2i2_difference_re = bf2i2_head_re - twiddle1_re;
  assign bf2i2_difference_im = bf2i2_head_im - twiddle1_im;
  assign bf2i2_feed_re = modes_re.bf2i2_active ? bf2i2_difference_re : {twiddle1_re[18], twiddle1_re};
  assign bf2i2_feed_im = modes_im.bf2i2_active ? bf2i2_difference_im : {twiddle1_im[18], twiddle1_im};

  always_ff @(posedge clock_stage2) begin
    bf2i2_line_re <= {bf2i2_line_re[0], bf2i2_feed_re};
    bf2i2_line_im <= {bf2i2_line_im[0], bf2i2_feed_im};
    bf2i2_out_re <= modes_re.bf2i2_active ? bf2i2_sum_re : bf2i2_head_re;
    bf2i2_out_im <= modes_im.bf2i2_active ? bf2i2_sum_im : bf2i2_head_im;
  end

  // ==========================================================================
  // Stage 2 BF2II, delay 1, rounded
  // ==========================================================================
  logic signed [19:0] bf2ii2_head_re;
  logic signed [19:0] bf2ii2_head_im;
  logic signed [19:0] bf2ii2_operand_re;
  logic signed [19:0] bf2ii2_operand_im;
  logic signed [20:0] bf2ii2_plus_re;
  logic signed [20:0] bf2ii2_plus_im;
  logic signed [20:0] bf2ii2_minus_re;
  logic signed [20:0] bf2ii2_minus_im;
  logic signed [19:0] bf2ii2_sum_re;
  logic signed [19:0] bf2ii2_sum_im;
  logic signed [19:0] bf2ii2_difference_re;
  logic signed [19:0] bf2ii2_difference_im;
  logic signed [19:0] bf2ii2_feed_re;
  logic signed [19:0] bf2ii2_feed_im;
  logic signed [19:0] bf2ii2_result_re;
  logic signed [19:0] bf2ii2_result_im;


  assign bf2ii2_operand_re = modes_re.bf2ii2_rotate ? bf2i2_out_im : bf2i2_out_re;
  assign bf2ii2_operand_im = modes_im.bf2ii2_rotate ? bf2i2_out_re : bf2i2_out_im;

  assign bf2ii2_plus_re = bf2ii2_head_re + bf2ii2_operand_re + 21'sd1;
  assign bf2ii2_plus_im = bf2ii2_head_im + bf2ii2_operand_im + 21'sd1;
  assign bf2ii2_minus_re = bf2ii2_head_re - bf2ii2_operand_re + 21'sd1;
  assign bf2ii2_minus_im = bf2ii2_head_im - bf2ii2_operand_im + 21'sd1;

  assign bf2ii2_sum_re = bf2ii2_plus_re[20:1];
  assign bf2ii2_sum_im = modes_im.bf2ii2_rotate ? bf2ii2_minus_im[20:1] : bf2ii2_plus_im[20:1];
  assign bf2ii2_difference_re = bf2ii2_minus_re[20:1];
  assign bf2ii2_difference_im = modes_im.bf2ii2_rotate ? bf2ii2_plus_im[20:1] : bf2ii2_minus_im[20:1];
  assign bf2ii2_feed_re = modes_re.bf2ii2_active ? bf2ii2_difference_re : bf2i2_out_re;
  assign bf2ii2_feed_im = modes_im.bf2ii2_active ? bf2ii2_difference_im : bf2i2_out_im;
  assign bf2ii2_result_re = modes_re.bf2ii2_active ? bf2ii2_sum_re : bf2ii2_head_re;
  assign bf2ii2_result_im = modes_im.bf2ii2_active ? bf2ii2_sum_im : bf2ii2_head_im;

  always_ff @(posedge clock_stage2) begin
    bf2ii2_head_re <= bf2ii2_feed_re;
    bf2ii2_head_im <= bf2ii2_feed_im;
  end

  // ==========================================================================
  // Output register, saturated, bins in bit-reversed order
  // ==========================================================================
  logic [5:0]         output_position;
  logic signed [15:0] saturated_re;
  logic signed [15:0] saturated_im;

  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    logic signed [15:0] result;
    if (value > 20'sd32767) begin
      result = 16'sd32767;
    end else if (value < -20'sd32768) begin
      result = -16'sd32768;
    end else begin
      result = value[15:0];
    end
    saturate16 = result;
  endfunction

  assign output_position = push_count - 6'(LATENCY);
  assign saturated_re = saturate16(bf2ii2_result_re);
  assign saturated_im = saturate16(bf2ii2_result_im);

  always_ff @(posedge clock_stage2) begin
    out_re <= inverse_output ? saturated_im : saturated_re;
    out_im <= inverse_output ? saturated_re : saturated_im;
    out_bin <= {output_position[0], output_position[1], output_position[2], output_position[3], output_position[4], output_position[5]};
  end

  // One-cycle pulse after each push that loads a result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= push & filled;
    end
  end

endmodule
