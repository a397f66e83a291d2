// ----------------------------------------------------------------------------
// ec_sram_1p_256x32.sv  Single-port 256x32 SRAM wrapper
// ----------------------------------------------------------------------------

module ec_sram_1p_256x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic [7:0]  address;
  logic [31:0] macro_read;

  assign address = wr_en ? wr_addr : rd_addr;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en | wr_en),
    .A_WEN       (wr_en),
    .A_REN       (rd_en),
    .A_ADDR      (address),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Capture at the macro pins. The macro output holds between reads, so the
  // flop loads every cycle and needs no enable in front of it.
  always_ff @(posedge clk) begin
    rd_data <= macro_read;
  end

  // synopsys translate_off
  always @(posedge clk) begin
    assert (!(rd_en && wr_en))
      else $error("ec_sram_1p_256x32: read and write in one cycle");
  end
  // synopsys translate_on

endmodule
