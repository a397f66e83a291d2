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

  // Asserted and released on the second edge after the pin changes, so
  // that the reset reaches the logic and the port registers at a clock edge
  // (interface section 6.1). The stages have no reset of their own, and a
  // running clock is required while rst_n is low.
  always_ff @(posedge clk) begin
    rst_n_meta <= rst_n;
    rst_n_stable <= rst_n_meta;
  end

  // Scan drives the reset straight from the pin
  assign rst_n_sync = scan_mode ? rst_n : rst_n_stable;

endmodule
