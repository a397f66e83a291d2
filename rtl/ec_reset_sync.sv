// ----------------------------------------------------------------------------
// ec_reset_sync.sv  Two-stage reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module ec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic rst_n_meta;
  logic rst_n_stable;

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_n_meta <= 1'b0;
      rst_n_stable <= 1'b0;
    end else begin
      rst_n_meta <= 1'b1;
      rst_n_stable <= rst_n_meta;
    end
  end

  // Scan drives the reset straight from the pin
  assign rst_n_sync = scan_mode ? rst_n : rst_n_stable;

endmodule
