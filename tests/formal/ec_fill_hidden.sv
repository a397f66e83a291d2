// ============================================================================
// ec_fill_hidden.sv
// Sequencer takes no engine result before push 73
// ============================================================================

module ec_fill_hidden (
  input logic clk,
  input logic rst_n
);

  localparam int EngineLatency = 73;

  logic       fft_push;
  logic [1:0] spectrum_write;
  logic       error_out;
  logic       estimate_out;

  // Inputs left open are free in every cycle. The engine's valid is held
  // high, so only the sequencer's own windows decide.
  ec_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_push       (fft_push),
    .fft_valid      (1'b1),
    .spectrum_write (spectrum_write),
    .error_out      (error_out),
    .estimate_out   (estimate_out)
  );

  // Pushes since reset, held once past the engine latency
  logic [6:0] pushes;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushes <= '0;
    end else if (fft_push && pushes <= 7'(EngineLatency)) begin
      pushes <= pushes + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Helpers, proved with the main property. They tie the sequencer's push
  // index to the pushes counted here, a relation that abc pdr otherwise
  // takes over 12 minutes to find. Until the second period starts the
  // index counts every push since reset, and by then the fixed pushes of
  // the first period have passed 73.
  localparam int PushFirst     = 4;
  localparam int PushFixedLast = 195;
  localparam int PushIdle      = 384;

  always_comb begin
    if (reset_seen && rst_n) begin
      if (!u_seq.running) begin
        assert (u_seq.push_index == 9'(PushIdle) && pushes == '0);
      end
      if (u_seq.running && u_seq.elapsed <= 10'(PushFixedLast + 1)) begin
        assert (u_seq.push_index == ((u_seq.elapsed < 10'(PushFirst)) ? 9'd0 : 9'(u_seq.elapsed - 10'(PushFirst))));
      end
      if (u_seq.running && u_seq.elapsed > 10'(PushFixedLast)) begin
        assert (pushes > 7'(EngineLatency));
      end
      if (pushes <= 7'(EngineLatency)) begin
        assert (u_seq.push_index == 9'(pushes) || u_seq.push_index == 9'(PushIdle));
      end
    end
  end

  // In the cycle after push n, pushes is n + 1
  always_comb begin
    if (reset_seen && rst_n && pushes <= 7'(EngineLatency)) begin
      assert (!((|spectrum_write) | error_out | estimate_out));
    end
  end

endmodule
