// ----------------------------------------------------------------------------
// ec_reset_ports.sv  Handshake outputs against the synchronized reset
// ----------------------------------------------------------------------------

module ec_reset_ports (
  input logic clk,
  input logic rst_n_sync,
  input logic ref_ready,
  input logic mon_valid,
  input logic out_valid
);

  localparam int ReportLimit = 5;

  int edges_in_reset;
  int resets;
  int failures;
  bit sync_before;

  initial begin
    edges_in_reset = 0;
    resets         = 0;
    failures       = 0;
    sync_before    = 1'b1;
  end

  function automatic void report(input string name);
    failures++;
    if (failures <= ReportLimit)
      $display("RESET FAIL %s high at a rising edge while the synchronized reset is low, at %0t", name, $time);
  endfunction

  // No transfer may happen at an edge at which the logic behind the port is
  // in reset
  always @(posedge clk) begin
    if (rst_n_sync === 1'b0) begin
      edges_in_reset++;
      if (sync_before)
        resets++;
      if (ref_ready !== 1'b0)
        report("ref_ready");
      if (mon_valid !== 1'b0)
        report("mon_valid");
      if (out_valid !== 1'b0)
        report("out_valid");
    end
    sync_before = rst_n_sync !== 1'b0;
  end

  final begin
    if (edges_in_reset == 0)
      $display("RESET FAIL no rising edge with the synchronized reset low");
    else if (failures > 0)
      $display("RESET FAIL %0d handshakes high in %0d edges in reset", failures, edges_in_reset);
    else
      $display("RESET PASS %0d resets, handshakes low at all %0d edges in reset", resets, edges_in_reset);
  end

endmodule

bind estuary_ec ec_reset_ports u_reset_ports (
  .clk        (clk),
  .rst_n_sync (rst_n_sync),
  .ref_ready  (ref_ready),
  .mon_valid  (mon_valid),
  .out_valid  (out_valid)
);
