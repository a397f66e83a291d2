// ----------------------------------------------------------------------------
// ec_queue_tb.sv  Unit testbench of the echo spectrum queues
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ec_queue_tb;

  localparam int Depth         = 8;
  localparam int Queues        = 2;
  localparam int RandomCycles  = 40000;
  localparam int ErrorLimit    = 10;

  // Filter pass schedule of the block specification
  localparam int PeriodCycles  = 576;
  localparam int FirstTake     = 196;
  localparam int SlotCycles    = 8;
  localparam int LaneWords     = 32;
  localparam int Bins          = 64;
  localparam int Periods       = 4;

  logic              clk;
  logic              rst_n;
  logic [Queues-1:0] push_valid;
  logic [31:0]       push_word  [Queues];
  logic [Queues-1:0] head_valid;
  logic [31:0]       head_word  [Queues];
  logic [Queues-1:0] pop;

  for (genvar q = 0; q < Queues; q++) begin : g_dut
    ec_queue dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (1'b0),
      .push_valid (push_valid[q]),
      .push_word  (push_word[q]),
      .head_valid (head_valid[q]),
      .head_word  (head_word[q]),
      .pop        (pop[q])
    );
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Reference at the ports
  // ==========================================================================
  // A word pushed in cycle t is in the arrival register in cycle t + 1, its
  // arrival cycle. The engine may take it there, so held counts only the
  // words behind the arrival register.

  localparam int Idle            = 0;
  localparam int EmptyArrivalPop = 1;
  localparam int EmptyArrival    = 2;
  localparam int PopNextHeld     = 3;
  localparam int PopOnlyArrival  = 4;
  localparam int PopOnly         = 5;
  localparam int Hold            = 6;
  localparam int Cases           = 7;

  function automatic string case_name(input int kind);
    case (kind)
      EmptyArrivalPop: return "arrival and pop at an empty queue";
      EmptyArrival:    return "arrival at an empty queue, no pop";
      PopNextHeld:     return "pop with the next word in its entry";
      PopOnlyArrival:  return "pop of the only word held with an arrival";
      PopOnly:         return "pop of the only word held, no arrival";
      Hold:            return "no pop, queue not empty";
      default:         return "empty queue, no arrival";
    endcase
  endfunction

  logic [31:0] held_words   [Queues][Depth];
  int          held_first   [Queues];
  int          held_count   [Queues];
  bit          arrival      [Queues];
  logic [31:0] arrival_word [Queues];
  int          arrival_index [Queues];
  int          pushed       [Queues];
  int          total_pushed [Queues];
  int          last_case    [Queues];
  bit          last_arrival [Queues];
  bit          last_pop     [Queues];

  function automatic bit expect_valid(input int q);
    return held_count[q] > 0 || arrival[q];
  endfunction

  function automatic logic [31:0] expect_word(input int q);
    return (held_count[q] > 0) ? held_words[q][held_first[q]] : arrival_word[q];
  endfunction

  // Words held at the end of this cycle, which an arrival in the next
  // cycle must find below the depth
  function automatic int held_after(input int q, input bit take);
    int count;
    count = held_count[q];
    if (take && count > 0)
      count--;
    if (arrival[q] && !(take && held_count[q] == 0))
      count++;
    return count;
  endfunction

  function automatic void clear_reference(input int q);
    held_first[q]   = 0;
    held_count[q]   = 0;
    arrival[q]      = 1'b0;
    arrival_word[q] = '0;
    pushed[q]       = 0;
    last_case[q]    = Idle;
    last_arrival[q] = 1'b0;
    last_pop[q]     = 1'b0;
  endfunction

  // Distinct for every word that a queue takes in a run
  function automatic logic [31:0] word_of(input int q, input int number);
    logic [31:0] value;
    value = 32'(number) * 32'h9E37_79B1;
    return value ^ {q[0], 31'd0};
  endfunction

  // ==========================================================================
  // Coverage
  // ==========================================================================
  int case_count [Cases];
  int stale_only_pops;
  int full_count;
  int back_to_back;
  int resets_held;
  int errors;
  int cycle;

  function automatic void report(input string message);
    errors++;
    if (errors <= ErrorLimit)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void report_figure(input string message);
    errors++;
    $display("ERROR %s", message);
  endfunction

  // ==========================================================================
  // One cycle
  // ==========================================================================
  // Inputs change at the falling edge, and outputs are compared just after.

  bit take_wanted [Queues];
  bit push_wanted [Queues];
  bit taken       [Queues];
  bit follow_dut;

  task automatic run_cycle(input bit reset);
    bit take;
    bit was_empty;
    int kind;

    // The schedule pops on the queue's own head_valid, as the engine does,
    // so its figures are those of the design
    @(negedge clk);
    rst_n = !reset;
    for (int q = 0; q < Queues; q++) begin
      take = !reset && take_wanted[q] && (follow_dut ? head_valid[q] === 1'b1 : expect_valid(q));
      if (!reset && push_wanted[q] && held_after(q, take) >= Depth)
        report($sformatf("queue %0d: stimulus would overfill the queue", q));
      push_valid[q] = !reset && push_wanted[q];
      push_word[q]  = word_of(q, total_pushed[q]);
      pop[q]        = take;
      taken[q]      = take;
    end
    #1;

    for (int q = 0; q < Queues; q++) begin
      if (reset) begin
        if (head_valid[q] !== 1'b0)
          report($sformatf("queue %0d: head_valid %b in reset, expected 0", q, head_valid[q]));
        if (held_count[q] > 0)
          resets_held++;
        clear_reference(q);
        continue;
      end

      // Word the engine would take
      if (head_valid[q] !== expect_valid(q))
        report($sformatf("queue %0d: head_valid %b, expected %b (cycle before: %s)",
                         q, head_valid[q], expect_valid(q), case_name(last_case[q])));
      else if (expect_valid(q) && head_word[q] !== expect_word(q))
        report($sformatf("queue %0d: head word %h, expected %h (cycle before: %s)",
                         q, head_word[q], expect_word(q), case_name(last_case[q])));

      // Head register case
      was_empty = held_count[q] == 0;
      take = taken[q];
      if (was_empty)
        kind = !arrival[q] ? Idle : take ? EmptyArrivalPop : EmptyArrival;
      else if (!take)
        kind = Hold;
      else if (held_count[q] > 1)
        kind = PopNextHeld;
      else
        kind = arrival[q] ? PopOnlyArrival : PopOnly;
      case_count[kind]++;
      if (kind == PopOnlyArrival && arrival_index[q] >= Depth)
        stale_only_pops++;
      if (arrival[q] && last_arrival[q] && take && last_pop[q])
        back_to_back++;
      last_case[q]    = kind;
      last_arrival[q] = arrival[q];
      last_pop[q]     = take;

      // Next state
      if (take && !was_empty) begin
        held_first[q] = (held_first[q] + 1) % Depth;
        held_count[q]--;
      end
      if (arrival[q] && !(take && was_empty)) begin
        held_words[q][(held_first[q] + held_count[q]) % Depth] = arrival_word[q];
        held_count[q]++;
      end
      if (held_count[q] == Depth)
        full_count++;
      arrival[q]       = push_valid[q];
      arrival_word[q]  = push_word[q];
      arrival_index[q] = pushed[q];
      if (push_valid[q]) begin
        pushed[q]++;
        total_pushed[q]++;
      end
    end
    cycle++;
  endtask

  task automatic set_both(input bit push, input bit take);
    for (int q = 0; q < Queues; q++) begin
      push_wanted[q] = push;
      take_wanted[q] = take;
    end
  endtask

  task automatic cycles_with(input int count, input bit push, input bit take);
    set_both(push, take);
    repeat (count) run_cycle(1'b0);
    set_both(1'b0, 1'b0);
  endtask

  task automatic apply_reset(input int count);
    set_both(1'b0, 1'b0);
    repeat (count) run_cycle(1'b1);
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  task automatic directed();
    apply_reset(3);
    cycles_with(3, 1'b0, 1'b0);

    // Arrival at an empty queue, hold, pop of the only word
    cycles_with(1, 1'b1, 1'b0);
    cycles_with(3, 1'b0, 1'b0);
    cycles_with(1, 1'b0, 1'b1);
    cycles_with(2, 1'b0, 1'b0);

    // Word taken in its arrival cycle
    cycles_with(1, 1'b1, 1'b0);
    cycles_with(1, 1'b0, 1'b1);
    cycles_with(2, 1'b0, 1'b0);

    // Full to the depth, held, drained
    cycles_with(Depth, 1'b1, 1'b0);
    cycles_with(4, 1'b0, 1'b0);
    cycles_with(Depth, 1'b0, 1'b1);
    cycles_with(2, 1'b0, 1'b0);

    // Back-to-back arrivals, each taken in its arrival cycle
    cycles_with(1, 1'b1, 1'b0);
    cycles_with(20, 1'b1, 1'b1);
    cycles_with(1, 1'b0, 1'b1);
    cycles_with(2, 1'b0, 1'b0);

    // One word held, then back-to-back arrivals with pops: every cycle pops
    // the only word held while the next arrives, and the entry that the
    // arrival goes to still holds a word of an earlier pass
    cycles_with(1, 1'b1, 1'b0);
    cycles_with(2, 1'b0, 1'b0);
    cycles_with(1, 1'b1, 1'b0);
    cycles_with(20, 1'b1, 1'b1);
    cycles_with(2, 1'b0, 1'b1);
    cycles_with(2, 1'b0, 1'b0);

    // The same case alone, then the new word taken after a gap
    cycles_with(1, 1'b1, 1'b0);
    cycles_with(2, 1'b0, 1'b0);
    cycles_with(1, 1'b1, 1'b0);
    cycles_with(1, 1'b0, 1'b1);
    cycles_with(3, 1'b0, 1'b0);
    cycles_with(1, 1'b0, 1'b1);
    cycles_with(2, 1'b0, 1'b0);

    // Reset with words held, and a push in the first cycle after it
    cycles_with(5, 1'b1, 1'b0);
    apply_reset(2);
    cycles_with(1, 1'b1, 1'b0);
    cycles_with(2, 1'b0, 1'b0);
    cycles_with(1, 1'b0, 1'b1);
    cycles_with(2, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Filter pass schedule
  // ==========================================================================
  // Lane l's word s (bin 2s + l) reaches its queue in cycle first[l] + 8s of
  // every period, and the engine takes the bins in natural order, one a
  // cycle from cycle 196 while the next bin is ready. Lane 1 paces the last
  // bins, so bin 63 must be taken with lane 1's last word, in its arrival
  // cycle.

  int last_take;
  int most_held [Queues];
  int most_total;

  task automatic schedule(input int first0, input int first1);
    int first [Queues];
    int next_bin;
    int offset;
    int held;
    int lane;

    first[0] = first0;
    first[1] = first1;
    last_take = -1;
    most_total = 0;
    for (int q = 0; q < Queues; q++)
      most_held[q] = 0;
    apply_reset(3);
    follow_dut = 1'b1;
    for (int period = 0; period < Periods; period++) begin
      next_bin = 0;
      for (offset = 0; offset < PeriodCycles; offset++) begin
        for (int q = 0; q < Queues; q++) begin
          push_wanted[q] = offset + 1 >= first[q] && offset + 1 < first[q] + SlotCycles * LaneWords &&
                           (offset + 1 - first[q]) % SlotCycles == 0;
          take_wanted[q] = 1'b0;
        end
        lane = next_bin % Queues;
        take_wanted[lane] = offset >= FirstTake && next_bin < Bins;
        run_cycle(1'b0);
        if (taken[lane]) begin
          if (next_bin == Bins - 1)
            last_take = offset;
          next_bin++;
        end
        held = 0;
        for (int q = 0; q < Queues; q++) begin
          held += held_count[q] + int'(arrival[q]);
          if (held_count[q] + int'(arrival[q]) > most_held[q])
            most_held[q] = held_count[q] + int'(arrival[q]);
        end
        if (held > most_total)
          most_total = held;
      end
      if (next_bin != Bins)
        report_figure($sformatf("schedule %0d/%0d: %0d bins taken in period %0d, expected %0d", first0, first1,
                         next_bin, period, Bins));
    end
    follow_dut = 1'b0;
    set_both(1'b0, 1'b0);
  endtask

  // The words held count the arrival register
  task automatic check_schedule(input int first0, input int first1, input int held0, input int held1,
                                input int only_popped);
    int only_seen;
    int expected_last;

    only_seen = case_count[PopOnlyArrival];
    schedule(first0, first1);
    only_seen = case_count[PopOnlyArrival] - only_seen;
    expected_last = first1 + SlotCycles * (LaneWords - 1);
    $display("schedule %0d/%0d: bin 63 taken in cycle %0d, at most %0d words held (%0d and %0d), %0d pops of the only word with an arrival",
             first0, first1, last_take, most_total, most_held[0], most_held[1], only_seen);
    if (last_take != expected_last)
      report_figure($sformatf("schedule %0d/%0d: bin 63 taken in cycle %0d, expected %0d", first0, first1,
                       last_take, expected_last));
    if (most_held[0] != held0 || most_held[1] != held1)
      report_figure($sformatf("schedule %0d/%0d: at most %0d and %0d words held, expected %0d and %0d", first0, first1,
                       most_held[0], most_held[1], held0, held1));
    if (only_seen != only_popped * Periods)
      report_figure($sformatf("schedule %0d/%0d: %0d pops of the only word with an arrival, expected %0d", first0, first1,
                       only_seen, only_popped * Periods));
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  // Push and pop rates change every 400 cycles, so the queues fill to the
  // depth and drain. A reset falls in every tenth stretch.

  logic [31:0] seed;

  function automatic logic [31:0] next_random();
    seed = seed * 1103515245 + 12345;
    return {seed[30:15], seed[30:15] ^ seed[15:0]};
  endfunction

  task automatic random_traffic();
    int push_rate [Queues];
    int pop_rate  [Queues];
    bit take;

    for (int n = 0; n < RandomCycles; n++) begin
      if (n % 400 == 0) begin
        for (int q = 0; q < Queues; q++) begin
          push_rate[q] = 1 + next_random() % 8;
          pop_rate[q]  = 1 + next_random() % 8;
        end
        if (n % 4000 == 2000)
          apply_reset(1 + next_random() % 3);
      end
      for (int q = 0; q < Queues; q++) begin
        take = next_random() % 8 < pop_rate[q];
        take_wanted[q] = take;
        push_wanted[q] = next_random() % 8 < push_rate[q] && held_after(q, take && expect_valid(q)) < Depth;
      end
      run_cycle(1'b0);
    end
    set_both(1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    bit covered;

    seed = 32'd7;
    rst_n = 1'b0;
    push_valid = '0;
    pop = '0;
    errors = 0;
    cycle = -1;
    follow_dut = 1'b0;
    stale_only_pops = 0;
    full_count = 0;
    back_to_back = 0;
    resets_held = 0;
    for (int kind = 0; kind < Cases; kind++)
      case_count[kind] = 0;
    for (int q = 0; q < Queues; q++) begin
      push_word[q] = '0;
      total_pushed[q] = 0;
      arrival_index[q] = 0;
      clear_reference(q);
    end
    set_both(1'b0, 1'b0);

    directed();

    // Lane words arriving at 148 + 8s, and two cycles later with two more
    // stages in the lane pipeline
    check_schedule(148, 159, 7, 5, 1);
    check_schedule(150, 161, 6, 5, 0);

    random_traffic();
    cycles_with(4, 1'b0, 1'b0);

    covered = 1'b1;
    for (int kind = EmptyArrivalPop; kind < Cases; kind++) begin
      $display("%s: %0d", case_name(kind), case_count[kind]);
      covered &= case_count[kind] > 0;
    end
    $display("the same, its entry holding an earlier word: %0d", stale_only_pops);
    $display("cycles with the queue full: %0d", full_count);
    $display("back-to-back arrivals with pops: %0d", back_to_back);
    $display("resets with words held: %0d", resets_held);
    covered &= stale_only_pops > 0 && full_count > 0 && back_to_back > 0 && resets_held > 0;

    if (errors == 0 && covered) begin
      $display("PASS ec_queue_tb: %0d cycles", cycle);
      $finish;
    end else begin
      $display("FAIL ec_queue_tb: %0d errors, every case reached: %0d", errors, covered);
      $fatal(1);
    end
  end

endmodule
