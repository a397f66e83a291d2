// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Behavioural model of the scan clock gate cell
// ----------------------------------------------------------------------------

// Replaces the kit model in simulation, whose latch primitive Verilator
// cannot read. Function only, no timing.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  and u_and (GCLK, CLK, enable_latched);

endmodule
