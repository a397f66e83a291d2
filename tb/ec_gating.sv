// ============================================================================
// ec_gating.sv
// Operand, queue entry and step clock gates against the schedule
// ============================================================================

module ec_gating (
  input logic        clk,
  input logic        rst_n,
  input logic        rst_n_sync,
  input logic        rx_valid,
  input logic [1:0]  operand_a_load,
  input logic [1:0]  operand_b_load,
  input logic        step_enable,
  input logic [7:0]  entry_load_0,
  input logic [7:0]  entry_load_1,
  input logic [1:0]  head_load,
  input logic        echo_write,
  input logic [5:0]  echo_address,
  input logic [63:0] echo_mask
);

  // ==========================================================================
  // Schedule of the block specification
  // ==========================================================================

  localparam int SyncCycles        = 2;
  localparam int NumberingStart    = 258;
  localparam int BlockSamples      = 32;
  localparam int PeriodCycles      = 576;

  // Lane 0's cycles. Lane 1's filter pass runs 11 cycles later, its update
  // pass 12.
  localparam int FilterLoadFirst   = 134;
  localparam int UpdateLoadFirst   = 393;
  localparam int FilterLag         = 11;
  localparam int UpdateLag         = 12;
  localparam int PassCycles        = 256;
  localparam int SlotCycles        = 8;
  localparam int QueueDepth        = 8;

  localparam int StepFirst         = 389;
  localparam int StepLast          = 664;

  localparam int WindowFirst       = 89;
  localparam int OperandALoads     = 288;
  localparam int OperandBLoads     = 512;
  localparam int StepCycles        = 276;
  localparam int EntryLoads        = 4;

  localparam int FirstYPush        = 196;
  localparam int Bins              = 64;

  // The queues' head registers are checked where the schedule gives their
  // loads, and their gate enables are tied low otherwise
`ifdef HEAD_REGISTERS
  localparam bit HeadChecked       = 1'b1;
`else
  localparam bit HeadChecked       = 1'b0;
`endif

  localparam int EstimateWords     = 32;
  localparam int LastPushToFirstY  = 12;
  localparam logic [63:0] EvenHalf = {32'd0, {32{1'b1}}};

  localparam int ReportLimit       = 5;

  // ==========================================================================
  // Estimate writes, from the reference model
  // ==========================================================================
  // Lane 1's last word is pushed as bin 63 in its arrival cycle, and y[0]
  // leaves at output position 1 and is written 12 cycles after that push.
  // The queue arrivals are therefore taken from the model's first estimate
  // write, so that both follow a change of the lanes' latency together.

  int  estimate_first;
  int  estimate_last;
  int  queue_arrival_first;
  bit  schedule_given;

  initial begin
    schedule_given = $value$plusargs("y_first_cycle=%d", estimate_first) &&
                     $value$plusargs("y_done_cycle=%d", estimate_last) &&
                     estimate_last - estimate_first == 2 * (EstimateWords - 1);
    queue_arrival_first = estimate_first - LastPushToFirstY - FilterLag - SlotCycles * (EstimateWords - 1);
    plan_head_loads();
  end

  // ==========================================================================
  // Cycles of one period in which each gate is enabled
  // ==========================================================================

  function automatic bit in_span(input int offset, input int first, input int count);
    return offset >= first && offset < first + count;
  endfunction

  function automatic bit operand_a_due(input int lane, input int offset);
    int filter_first;
    int update_first;

    filter_first = FilterLoadFirst + lane * FilterLag;
    update_first = UpdateLoadFirst + lane * UpdateLag;
    return in_span(offset, filter_first, PassCycles) ||
           (in_span(offset, update_first, PassCycles) && (offset - update_first) % SlotCycles == 0);
  endfunction

  function automatic bit operand_b_due(input int lane, input int offset);
    return in_span(offset, FilterLoadFirst + lane * FilterLag, PassCycles) ||
           in_span(offset, UpdateLoadFirst + lane * UpdateLag, PassCycles);
  endfunction

  function automatic bit arrives(input int lane, input int offset);
    int first;

    first = queue_arrival_first + lane * FilterLag;
    return in_span(offset, first, PassCycles) && (offset - first) % SlotCycles == 0;
  endfunction

  function automatic bit entry_due(input int lane, input int entry, input int offset);
    int first;

    first = queue_arrival_first + lane * FilterLag;
    return arrives(lane, offset) && ((offset - first) / SlotCycles) % QueueDepth == entry;
  endfunction

  // The engine takes bin k from lane k mod 2 in natural order, one a cycle
  // from cycle 196 while the bin is ready. A head register loads when its
  // queue is empty and a word arrives that the engine does not take, and on
  // a pop that leaves a word behind, held or arriving.
  bit head_due_table [2][PeriodCycles];
  int head_loads_per_period [2];

  function automatic void plan_head_loads();
    int held [2];
    int next_bin;
    int lane;
    bit arrival;
    bit empty;
    bit take;

    next_bin = 0;
    for (int q = 0; q < 2; q++) begin
      held[q] = 0;
      head_loads_per_period[q] = 0;
    end
    for (int offset = 0; offset < PeriodCycles; offset++) begin
      lane = next_bin % 2;
      for (int q = 0; q < 2; q++) begin
        arrival = arrives(q, offset);
        empty = held[q] == 0;
        take = q == lane && offset >= FirstYPush && next_bin < Bins && (!empty || arrival);
        head_due_table[q][offset] = HeadChecked && (empty ? arrival && !take : take && (held[q] > 1 || arrival));
        head_loads_per_period[q] += int'(head_due_table[q][offset]);
        held[q] += int'(arrival && !(take && empty)) - int'(take && !empty);
        if (take)
          next_bin++;
      end
    end
  endfunction

  function automatic bit head_due(input int lane, input int offset);
    return offset >= 0 && offset < PeriodCycles && head_due_table[lane][offset];
  endfunction

  function automatic bit step_due(input int offset);
    return offset >= StepFirst && offset <= StepLast;
  endfunction

  // y_{p+1}[m] leaves at output position i = bitrev6(32 + m), in the odd
  // cycles of period p, into the half of u_echo that the parity of p + 1 selects
  function automatic bit estimate_due(input int offset);
    return offset >= estimate_first && offset <= estimate_last && (offset - estimate_first) % 2 == 0;
  endfunction

  function automatic logic [5:0] estimate_address(input int offset);
    logic [5:0] position;
    logic [5:0] time_index;

    position = 6'(offset - estimate_first + 1);
    for (int k = 0; k < 6; k++)
      time_index[k] = position[5 - k];
    return time_index - 6'd32;
  endfunction

  // ==========================================================================
  // Period starts from the receive samples
  // ==========================================================================

  int cycle;
  int released;
  int numbered;
  int period_begun;
  int period_start;
  int previous_start;
  int planned_start;
  int owed_start [$];

  // Window counts, from cycle 89 of one period to cycle 88 of the next
  int window_first;
  int a_loads [2];
  int b_loads [2];
  int entry_loads [2][QueueDepth];
  int head_loads [2];
  int step_cycles;
  int estimate_writes;

  int windows;
  int failures;

  function automatic void report(input string message);
    failures++;
    if (failures <= ReportLimit)
      $display("GATING FAIL %s, cycle %0d after reset release", message, cycle);
  endfunction

  function automatic string place(input int offset);
    if (period_begun == 0)
      return $sformatf("%0d before period 0", cycle);
    return $sformatf("%0d of period %0d", offset, period_begun - 1);
  endfunction

  function automatic void compare(input string name, input bit seen, input bit due, input int offset);
    if (seen && !due)
      report($sformatf("%s loaded in idle cycle %s", name, place(offset)));
    if (!seen && due)
      report($sformatf("%s not loaded in cycle %s", name, place(offset)));
  endfunction

  function automatic void close_window(input bit after_passes);
    int a_expected;
    int b_expected;
    int entry_expected;
    int step_expected;

    a_expected     = after_passes ? OperandALoads : 0;
    b_expected     = after_passes ? OperandBLoads : 0;
    entry_expected = after_passes ? EntryLoads : 0;
    step_expected  = after_passes ? StepCycles : 0;
    for (int lane = 0; lane < 2; lane++) begin
      if (a_loads[lane] != a_expected)
        report($sformatf("lane %0d operand A loaded %0d times from cycle %0d, expected %0d",
                         lane, a_loads[lane], window_first, a_expected));
      if (b_loads[lane] != b_expected)
        report($sformatf("lane %0d operand B loaded %0d times from cycle %0d, expected %0d",
                         lane, b_loads[lane], window_first, b_expected));
      for (int entry = 0; entry < QueueDepth; entry++) begin
        if (entry_loads[lane][entry] != entry_expected)
          report($sformatf("lane %0d queue entry %0d loaded %0d times from cycle %0d, expected %0d",
                           lane, entry, entry_loads[lane][entry], window_first, entry_expected));
        entry_loads[lane][entry] = 0;
      end
      if (head_loads[lane] != (after_passes ? head_loads_per_period[lane] : 0))
        report($sformatf("lane %0d head register loaded %0d times from cycle %0d, expected %0d",
                         lane, head_loads[lane], window_first, after_passes ? head_loads_per_period[lane] : 0));
      a_loads[lane] = 0;
      b_loads[lane] = 0;
      head_loads[lane] = 0;
    end
    if (step_cycles != step_expected)
      report($sformatf("ec_step clocked in %0d cycles from cycle %0d, expected %0d",
                       step_cycles, window_first, step_expected));
    step_cycles = 0;
    window_first = cycle;
    windows++;
  endfunction

  initial begin
    released        = -1;
    windows         = 0;
    failures        = 0;
    estimate_writes = 0;
  end

  always @(posedge clk) begin
    int offset;
    int earlier;
    bit due;

    // The logic is in reset while the synchronized reset is low, and cycles
    // count from the first with rst_n high
    if (!rst_n)
      released = -1;
    else
      released++;

    if (!rst_n_sync) begin
      cycle          = released;
      numbered       = 0;
      period_begun   = 0;
      period_start   = 0;
      previous_start = -2 * PeriodCycles;
      owed_start.delete();
      window_first   = SyncCycles;
      step_cycles    = 0;
      for (int lane = 0; lane < 2; lane++) begin
        a_loads[lane] = 0;
        b_loads[lane] = 0;
        head_loads[lane] = 0;
        for (int entry = 0; entry < QueueDepth; entry++)
          entry_loads[lane][entry] = 0;
      end
    end
    else begin
      cycle++;

      // Period p begins with sample 32p, never sooner than 576 cycles after
      // p - 1, and every start owed to an early sample is kept
      if (rx_valid && cycle >= NumberingStart) begin
        if (numbered % BlockSamples == 0) begin
          if (numbered == 0 || planned_start + PeriodCycles <= cycle)
            planned_start = cycle;
          else
            planned_start += PeriodCycles;
          owed_start.push_back(planned_start);
        end
        numbered++;
      end
      if (owed_start.size() > 0 && owed_start[0] == cycle) begin
        previous_start = period_start;
        period_start = cycle;
        period_begun++;
        void'(owed_start.pop_front());
      end

      if (cycle >= SyncCycles) begin
        offset = cycle - period_start;

        // Counts of the window that this cycle closes
        if (period_begun > 0 && offset == WindowFirst)
          close_window(period_begun > 1);

        for (int lane = 0; lane < 2; lane++) begin
          a_loads[lane] += int'(operand_a_load[lane]);
          b_loads[lane] += int'(operand_b_load[lane]);
          for (int entry = 0; entry < QueueDepth; entry++)
            entry_loads[lane][entry] += int'(lane == 0 ? entry_load_0[entry] : entry_load_1[entry]);
          head_loads[lane] += int'(head_load[lane]);
        end
        step_cycles += int'(step_enable);

        // Every cycle against the current period and the one before, whose
        // update passes run into this one
        earlier = (period_begun > 1) ? cycle - previous_start : -1;
        if (period_begun == 0)
          offset = -1;

        for (int lane = 0; lane < 2; lane++) begin
          due = operand_a_due(lane, offset) || operand_a_due(lane, earlier);
          compare($sformatf("lane %0d operand A", lane), operand_a_load[lane], due, offset);
          due = operand_b_due(lane, offset) || operand_b_due(lane, earlier);
          compare($sformatf("lane %0d operand B", lane), operand_b_load[lane], due, offset);
          for (int entry = 0; entry < QueueDepth; entry++) begin
            due = entry_due(lane, entry, offset) || entry_due(lane, entry, earlier);
            compare($sformatf("lane %0d queue entry %0d", lane, entry),
                    lane == 0 ? entry_load_0[entry] : entry_load_1[entry], due, offset);
          end
          compare($sformatf("lane %0d head register", lane), head_load[lane], head_due(lane, offset), offset);
        end

        due = step_due(offset) || step_due(earlier);
        if (step_enable && !due)
          report($sformatf("ec_step clocked in idle cycle %s", place(offset)));
        if (!step_enable && due)
          report($sformatf("ec_step not clocked in cycle %s", place(offset)));

        // Estimate writes to u_echo, outside the initialization pass
        if (cycle >= NumberingStart) begin
          due = estimate_due(offset);
          if (echo_write && int'(echo_address) < EstimateWords) begin
            if (!due)
              report($sformatf("u_echo estimate word %0d written in cycle %s", echo_address, place(offset)));
            else if (echo_address != estimate_address(offset) ||
                     echo_mask != (period_begun % 2 == 1 ? ~EvenHalf : EvenHalf))
              report($sformatf("u_echo estimate write in cycle %s to word %0d mask %h, expected word %0d of y_%0d",
                               place(offset), echo_address, echo_mask, estimate_address(offset), period_begun));
            estimate_writes++;
          end
          else if (due)
            report($sformatf("u_echo estimate word %0d not written in cycle %s", estimate_address(offset), place(offset)));
        end
      end
    end
  end

  final begin
    string head_note;

    if (HeadChecked)
      head_note = "checked";
    else
      head_note = "not in Table 3a";
    if (!schedule_given)
      $display("GATING FAIL no estimate write cycles given (+y_first_cycle, +y_done_cycle 62 cycles later)");
    else if (windows == 0)
      $display("GATING FAIL no period was counted");
    else if (estimate_writes == 0)
      $display("GATING FAIL no estimate write to u_echo was seen");
    else if (failures > 0)
      $display("GATING FAIL %0d errors in %0d periods", failures, windows);
    else
      $display("GATING PASS %0d periods counted, %0d estimate writes, head registers %s", windows, estimate_writes,
               head_note);
  end

endmodule

bind estuary_ec ec_gating u_gating (
  .clk            (clk),
  .rst_n          (rst_n),
  .rst_n_sync     (rst_n_sync),
  .rx_valid       (rx_valid),
  .operand_a_load ({u_lane1.u_gate_operand_a.enable, u_lane0.u_gate_operand_a.enable}),
  .operand_b_load ({u_lane1.u_gate_operand_b.enable, u_lane0.u_gate_operand_b.enable}),
  .step_enable    (u_gate_step.enable),
  .entry_load_0   ({u_queue0.g_entry[7].u_gate_entry.enable, u_queue0.g_entry[6].u_gate_entry.enable,
                    u_queue0.g_entry[5].u_gate_entry.enable, u_queue0.g_entry[4].u_gate_entry.enable,
                    u_queue0.g_entry[3].u_gate_entry.enable, u_queue0.g_entry[2].u_gate_entry.enable,
                    u_queue0.g_entry[1].u_gate_entry.enable, u_queue0.g_entry[0].u_gate_entry.enable}),
  .entry_load_1   ({u_queue1.g_entry[7].u_gate_entry.enable, u_queue1.g_entry[6].u_gate_entry.enable,
                    u_queue1.g_entry[5].u_gate_entry.enable, u_queue1.g_entry[4].u_gate_entry.enable,
                    u_queue1.g_entry[3].u_gate_entry.enable, u_queue1.g_entry[2].u_gate_entry.enable,
                    u_queue1.g_entry[1].u_gate_entry.enable, u_queue1.g_entry[0].u_gate_entry.enable}),
`ifdef HEAD_REGISTERS
  .head_load      ({u_queue1.u_gate_head.enable, u_queue0.u_gate_head.enable}),
`else
  .head_load      (2'b00),
`endif
  .echo_write     (u_echo.u_macro.A_MEN & u_echo.u_macro.A_WEN),
  .echo_address   (u_echo.u_macro.A_ADDR),
  .echo_mask      (u_echo.u_macro.A_BM)
);
