// ----------------------------------------------------------------------------
// ec_sram_2p_256x32.sv  Two-port 256x32 SRAM wrapper
// ----------------------------------------------------------------------------

module ec_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic [31:0] macro_read;
  logic [31:0] unused_read;

  // Port A reads, port B writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (wr_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_read),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Capture at the macro pins. The macro output holds between reads, so the
  // flop loads every cycle and needs no enable in front of it.
  always_ff @(posedge clk) begin
    rd_data <= macro_read;
  end

  // The macro has no collision handling
  // synopsys translate_off
  always @(posedge clk) begin
    assert (!(rd_en && wr_en && rd_addr == wr_addr))
      else $error("ec_sram_2p_256x32: read and write of address %0d in one cycle", rd_addr);
  end
  // synopsys translate_on

endmodule
