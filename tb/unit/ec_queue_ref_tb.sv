// ----------------------------------------------------------------------------
// ec_queue_ref_tb.sv  Unit testbench of a queue against a reference queue
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ec_queue_ref_tb;

  localparam int Depth = 8;

  logic        clk;
  logic        rst_n;
  logic        push_valid;
  logic [31:0] push_word;
  logic        head_valid;
  logic [31:0] head_word;
  logic        pop;

  ec_queue dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .push_valid (push_valid),
    .push_word  (push_word),
    .head_valid (head_valid),
    .head_word  (head_word),
    .pop        (pop)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Reference: the words that the engine can take, oldest first. A pushed
  // word becomes visible one cycle later, from the arrival register.
  logic [31:0] model [16];
  int          model_first;
  int          model_size;
  logic        arriving;

  // Cycles of each case of the head register, counted at the clock edge,
  // in the order of the specification's table
  int          cases [6];
  int          cycles;
  int          corrupt;
  int          errors;
  logic [31:0] seed;

  function automatic logic [31:0] next_random();
    seed = seed * 1103515245 + 12345;
    return {seed[30:15], seed[30:15] ^ seed[15:0]};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.count == 4'd0 && dut.arrived_valid) begin
        cases[pop ? 0 : 1]++;
      end
      if (pop && dut.count >= 4'd2) begin
        cases[2]++;
      end
      if (pop && dut.count == 4'd1) begin
        cases[dut.arrived_valid ? 3 : 4]++;
      end
      if (!pop && dut.count != 4'd0) begin
        cases[5]++;
      end
      if (pop) begin
        model_first = (model_first + 1) % 16;
        model_size--;
      end
      if (push_valid) begin
        model[(model_first + model_size) % 16] = push_word;
        model_size++;
      end
    end
  end

  initial begin
    int    runs;
    int    quiet;
    logic  expected_valid;
    logic [31:0] expected_word;
    seed = 32'd11;
    corrupt = -1;
    void'($value$plusargs("corrupt=%d", corrupt));
    runs = 200000;
    void'($value$plusargs("cycles=%d", runs));
    errors = 0;
    cycles = 0;
    model_first = 0;
    model_size = 0;
    for (int c = 0; c < 6; c++) begin
      cases[c] = 0;
    end
    rst_n = 1'b0;
    push_valid = 1'b0;
    push_word = '0;
    pop = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Bursts of pushes and pops at changing rates, with idle stretches, so
    // that the queue is often empty or holds a single word
    quiet = 0;
    while (cycles < runs) begin
      @(negedge clk);
      cycles++;

      expected_valid = model_size != 0;
      expected_word = expected_valid ? model[model_first] : 32'd0;
      if (cycles == corrupt) begin
        expected_valid = ~expected_valid;
      end
      if (head_valid !== expected_valid || (expected_valid && head_word !== expected_word)) begin
        errors++;
        if (errors < 5) begin
          $display("ERROR cycle %0d: head %b %h, expected %b %h", cycles, head_valid, head_word, expected_valid, expected_word);
        end
      end

      if (cycles % 4096 == 0) begin
        quiet = next_random() % 4;
      end
      pop = head_valid && (next_random() % 4 < 3 - quiet / 2);
      push_valid = (model_size - int'(pop) + 1 < Depth) && (next_random() % 8 < 3 + quiet);
      push_word = next_random();
    end

    $display("head register cases: empty with arrival and pop %0d, empty with arrival %0d, pop with the next word in its entry %0d, pop of the only word with arrival %0d, pop of the only word %0d, hold %0d",
             cases[0], cases[1], cases[2], cases[3], cases[4], cases[5]);
    for (int c = 0; c < 6; c++) begin
      if (cases[c] == 0) begin
        errors++;
        $display("ERROR case %0d of the head register never occurred", c);
      end
    end
    if (errors == 0) begin
      $display("PASS ec_queue_ref_tb: %0d cycles", cycles);
      $finish;
    end else begin
      $display("FAIL ec_queue_ref_tb: %0d errors in %0d cycles", errors, cycles);
      $fatal(1);
    end
  end

endmodule
