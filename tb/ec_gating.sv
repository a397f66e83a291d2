// ============================================================================
// ec_gating.sv
// Operand loads and step clock against the block schedule
// ============================================================================

module ec_gating (
  input logic       clk,
  input logic       rst_n,
  input logic       rx_valid,
  input logic [1:0] operand_a_load,
  input logic [1:0] operand_b_load,
  input logic       step_enable
);

  // ==========================================================================
  // Schedule of the block specification
  // ==========================================================================

  localparam int SyncCycles     = 2;
  localparam int NumberingStart = 258;
  localparam int BlockSamples   = 32;
  localparam int PeriodCycles   = 576;

  localparam int IdleFirst      = 89;
  localparam int OperandIdleEnd = 133;
  localparam int StepIdleEnd    = 386;
  localparam int PassesEnd      = PeriodCycles + IdleFirst - 1;

  localparam int OperandALoads  = 288;
  localparam int OperandBLoads  = 512;
  localparam int StepCycles     = 278;

  localparam int ReportLimit    = 5;

  // ==========================================================================
  // Period starts from the receive samples
  // ==========================================================================

  int cycle;
  int numbered;
  int period_begun;
  int period_start;
  int next_start;
  bit next_pending;

  // Window counts, from cycle 89 of one period to cycle 88 of the next
  int window_first;
  int a_loads [2];
  int b_loads [2];
  int step_cycles;

  int windows;
  int failures;

  function automatic void report(input string message);
    failures++;
    if (failures <= ReportLimit)
      $display("GATING FAIL %s, cycle %0d after reset release", message, cycle);
  endfunction

  function automatic void close_window(input bit after_passes);
    int a_expected;
    int b_expected;
    int step_expected;

    a_expected    = after_passes ? OperandALoads : 0;
    b_expected    = after_passes ? OperandBLoads : 0;
    step_expected = after_passes ? StepCycles : 0;
    for (int lane = 0; lane < 2; lane++) begin
      if (a_loads[lane] != a_expected)
        report($sformatf("lane %0d operand A loaded %0d times from cycle %0d, expected %0d",
                         lane, a_loads[lane], window_first, a_expected));
      if (b_loads[lane] != b_expected)
        report($sformatf("lane %0d operand B loaded %0d times from cycle %0d, expected %0d",
                         lane, b_loads[lane], window_first, b_expected));
      a_loads[lane] = 0;
      b_loads[lane] = 0;
    end
    if (step_cycles != step_expected)
      report($sformatf("ec_step clocked in %0d cycles from cycle %0d, expected %0d",
                       step_cycles, window_first, step_expected));
    step_cycles = 0;
    window_first = cycle;
    windows++;
  endfunction

  initial begin
    windows  = 0;
    failures = 0;
  end

  always @(posedge clk) begin
    int offset;

    if (!rst_n) begin
      cycle        = -1;
      numbered     = 0;
      period_begun = 0;
      period_start = 0;
      next_pending = 1'b0;
      window_first = SyncCycles;
      step_cycles  = 0;
      foreach (a_loads[lane]) begin
        a_loads[lane] = 0;
        b_loads[lane] = 0;
      end
    end
    else begin
      cycle++;

      // Period p begins with sample 32p, never sooner than 576 cycles after p - 1
      if (rx_valid && cycle >= NumberingStart) begin
        if (numbered % BlockSamples == 0) begin
          next_start = (period_begun > 0 && period_start + PeriodCycles > cycle) ? period_start + PeriodCycles : cycle;
          next_pending = 1'b1;
        end
        numbered++;
      end
      if (next_pending && cycle == next_start) begin
        period_start = next_start;
        period_begun++;
        next_pending = 1'b0;
      end

      if (cycle >= SyncCycles) begin
        offset = cycle - period_start;

        // Counts of the window that this cycle closes
        if (period_begun > 0 && offset == IdleFirst)
          close_window(period_begun > 1);

        for (int lane = 0; lane < 2; lane++) begin
          a_loads[lane] += int'(operand_a_load[lane]);
          b_loads[lane] += int'(operand_b_load[lane]);
        end
        step_cycles += int'(step_enable);

        // Idle cycles
        if (period_begun == 0 || (offset >= IdleFirst && offset <= OperandIdleEnd) || offset > PassesEnd)
          if (operand_a_load != 2'b00 || operand_b_load != 2'b00)
            report($sformatf("operand loaded in idle cycle %0d of period %0d, A %b B %b",
                             offset, period_begun - 1, operand_a_load, operand_b_load));
        if (period_begun == 0 || (offset >= IdleFirst && offset <= StepIdleEnd) || offset > PassesEnd)
          if (step_enable)
            report($sformatf("ec_step clocked in idle cycle %0d of period %0d", offset, period_begun - 1));
      end
    end
  end

  final begin
    if (windows == 0)
      $display("GATING FAIL no period was counted");
    else if (failures > 0)
      $display("GATING FAIL %0d errors in %0d periods", failures, windows);
    else
      $display("GATING PASS %0d periods counted", windows);
  end

endmodule

bind estuary_ec ec_gating u_gating (
  .clk            (clk),
  .rst_n          (rst_n),
  .rx_valid       (rx_valid),
  .operand_a_load ({u_lane1.u_gate_operand_a.enable, u_lane0.u_gate_operand_a.enable}),
  .operand_b_load ({u_lane1.u_gate_operand_b.enable, u_lane0.u_gate_operand_b.enable}),
  .step_enable    (u_gate_step.enable)
);
