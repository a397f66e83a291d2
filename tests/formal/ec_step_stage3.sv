// ============================================================================
// ec_step_stage3.sv
// Step control against its pre-change stage 3
// ============================================================================

module ec_step_stage3 (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_mode,
  input logic               in_valid,
  input logic signed [15:0] x_re,
  input logic signed [15:0] x_im,
  input logic signed [15:0] e_re,
  input logic signed [15:0] e_im,
  input logic [15:0]        px_old,
  input logic [15:0]        pe_old,
  input logic [15:0]        reg_floor,
  input logic [4:0]         step_min,
  input logic [4:0]         step_max
);

  logic              reference_valid;
  logic [15:0]       reference_px;
  logic [15:0]       reference_pe;
  logic signed [7:0] reference_ratio;
  logic [4:0]        reference_shift;
  logic              step_valid;
  logic [15:0]       step_px;
  logic [15:0]       step_pe;
  logic signed [7:0] step_ratio;
  logic [4:0]        step_shift;

  ec_step_reference u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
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
    .out_valid (reference_valid),
    .px_new    (reference_px),
    .pe_new    (reference_pe),
    .ratio     (reference_ratio),
    .shift     (reference_shift)
  );

  ec_step u_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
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
    .out_valid (step_valid),
    .px_new    (step_px),
    .pe_new    (step_pe),
    .ratio     (step_ratio),
    .shift     (step_shift)
  );

  // Clock edges since the start, held at 3
  logic [1:0] edges = 2'd0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // Helpers, proved with the outputs. Stage 1 is the same in both, and each
  // register of stage 2 follows from the reference's: the total's bits 31:15,
  // the limit without its low bits and the offsets of the ratio's
  // comparisons.
  logic [31:0] reference_total_x;
  logic [31:0] reference_total_e;

  assign reference_total_x = u_reference.pair_x_1[31:0] + u_reference.pair_x_1[63:32];
  assign reference_total_e = u_reference.pair_e_1[31:0] + u_reference.pair_e_1[63:32];

  always_comb begin
    if (edges != 2'd0) begin
      assert (u_step.partial_x_0 == u_reference.partial_x_0);
      assert (u_step.partial_e_0 == u_reference.partial_e_0);
      assert (u_step.px_old_0 == u_reference.px_old_0);
      assert (u_step.pe_old_0 == u_reference.pe_old_0);
      assert (u_step.reg_floor_0 == u_reference.reg_floor_0);
      assert (u_step.step_min_0 == u_reference.step_min_0);
      assert (u_step.step_max_0 == u_reference.step_max_0);
    end
    if (edges[1]) begin
      assert (u_step.total_x_1 == reference_total_x[31:15]);
      assert (u_step.total_e_1 == reference_total_e[31:15]);
      assert (u_step.limit_x_1 == u_reference.limit_x_1[19:3]);
      assert (u_step.limit_e_1 == u_reference.limit_e_1[19:3]);
      assert (u_step.saturated_px_1 == u_reference.saturated_px_1);
      assert (u_step.saturated_pe_1 == u_reference.saturated_pe_1);
      assert (u_step.saturated_px_msb_1 == u_reference.saturated_px_msb_1);
      assert (u_step.saturated_pe_msb_1 == u_reference.saturated_pe_msb_1);
      assert (u_step.floor_msb_1 == u_reference.floor_msb_1);
      assert (u_step.step_low_1 == u_reference.step_low_1);
      assert (u_step.step_high_1 == u_reference.step_high_1);
      assert (u_step.low_bound_1 == u_reference.low_bound_1);
      assert (u_step.high_bound_1 == u_reference.high_bound_1);
      assert (u_step.floor_shift_1 == u_reference.floor_shift_1);
      assert (u_step.ratio_low_offset_1 == 8'd0 - 8'($signed(u_reference.low_less_floor_1)) + 8'd1);
      assert (u_step.ratio_high_offset_1 == 8'($signed(u_reference.high_less_floor_1)) + 8'd1);
      assert (u_step.floor_less_four_1 == u_reference.floor_less_five_1 + 5'd1);
    end
  end

  // The proof starts in reset. The data registers have no reset, so the
  // results compare from the third edge on, once every stage has loaded
  // from the inputs.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (step_valid == reference_valid);
    assert (u_step.valid_1 == u_reference.valid_1);
    if (edges == 2'd3) begin
      assert (step_px == reference_px);
      assert (step_pe == reference_pe);
      assert (step_ratio == reference_ratio);
      assert (step_shift == reference_shift);
    end
  end

endmodule
