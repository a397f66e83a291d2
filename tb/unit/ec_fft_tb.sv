// ----------------------------------------------------------------------------
// ec_fft_tb.sv  Unit testbench of the FFT engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ec_fft_tb;

  localparam int LATENCY   = 73;
  localparam int MAX_WORDS = 64 * 512;

  logic               clk;
  logic               rst_n;
  logic               test_enable;
  logic               push;
  logic               in_inverse;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic               out_valid;
  logic [5:0]         out_bin;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  ec_fft dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push),
    .in_inverse  (in_inverse),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_valid   (out_valid),
    .out_bin     (out_bin),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [35:0] stimulus [MAX_WORDS];
  logic [39:0] expected [MAX_WORDS];
  logic [31:0] meta [1];
  string       folder;
  int          words;
  int          corrupt;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "FAIL ec_fft_tb: +vectors=FOLDER is required");
    end
    $readmemh({folder, "/fft_meta.hex"}, meta);
    words = 64 * int'(meta[0]);
    if (words <= 0 || words > MAX_WORDS) begin
      $fatal(1, "FAIL ec_fft_tb: bad word count %0d", words);
    end
    $readmemh({folder, "/fft_in.hex"}, stimulus, 0, words - 1);
    $readmemh({folder, "/fft_out.hex"}, expected, 0, words - 1);

    // A corrupted expectation shows that the comparison can fail
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      expected[corrupt][0] = ~expected[corrupt][0];
    end
  end

  // ==========================================================================
  // Clock and driver
  // ==========================================================================
  int pushes;
  int push_index;
  int errors;
  int checked;
  int valid_seen;
  int valid_expected;
  int seed;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Same sequence in every simulator
  function automatic logic [31:0] next_random();
    seed = seed * 1103515245 + 12345;
    return {seed[30:15], seed[30:15]};
  endfunction

  // Inputs change on the falling edge, clear of the sampling edge
  task automatic idle_cycle();
    @(negedge clk);
    push = 1'b0;
    in_inverse = 1'(next_random());
    in_re = 16'(next_random());
    in_im = 16'(next_random());
  endtask

  task automatic push_word();
    @(negedge clk);
    push = 1'b1;
    push_index = pushes;
    in_re = stimulus[pushes][31:16];
    in_im = stimulus[pushes][15:0];
    // Only word 0 carries the direction, the others must be ignored
    if (pushes % 64 == 0) begin
      in_inverse = stimulus[pushes][32];
    end else begin
      in_inverse = 1'(next_random());
    end
  endtask

  // Push `count` words; gap_percent is the chance of an idle cycle first
  task automatic push_words(input int count, input int gap_percent);
    for (int n = 0; n < count; n++) begin
      while ((next_random() % 100) < gap_percent) begin
        idle_cycle();
      end
      push_word();
      pushes++;
    end
    idle_cycle();
  endtask

  // Asserted a quarter cycle after an edge, released on a falling edge
  task automatic apply_reset(input int cycles);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    push = 1'b0;
    pushes = 0;
    push_index = -1;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Monitor: result of push p appears in the cycle after it, p >= LATENCY
  // ==========================================================================
  logic        pushed_last;
  int          push_last;
  logic [5:0]  bin_held;
  logic [15:0] re_held;
  logic [15:0] im_held;

  always @(posedge clk) begin
    pushed_last <= rst_n && push;
    push_last <= push_index;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid !== (pushed_last && push_last >= LATENCY)) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR %0t: out_valid %b after push %0d (pushed %b)", $time, out_valid, push_last, pushed_last);
        end
      end
      if (out_valid === 1'b1) begin
        valid_seen++;
      end
      if (pushed_last && push_last >= LATENCY) begin
        check_output(push_last - LATENCY);
      end else if (!pushed_last && push_last >= LATENCY) begin
        if (out_bin !== bin_held || out_re !== re_held || out_im !== im_held) begin
          errors++;
          $display("ERROR %0t: output changed without a push", $time);
        end
      end
      bin_held = out_bin;
      re_held = out_re;
      im_held = out_im;
    end else if (out_valid !== 1'b0) begin
      errors++;
      $display("ERROR %0t: out_valid during reset", $time);
    end
  end

  task automatic check_output(input int index);
    logic [39:0] want;
    want = expected[index];
    checked++;
    if (out_bin !== want[37:32] || out_re !== want[31:16] || out_im !== want[15:0]) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR %0t: output %0d (transform %0d, position %0d) bin %0d re %0d im %0d, expected bin %0d re %0d im %0d",
                 $time, index, index / 64, index % 64, out_bin, out_re, out_im,
                 want[37:32], $signed(want[31:16]), $signed(want[15:0]));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rst_n = 1'b0;
    test_enable = 1'b0;
    push = 1'b0;
    in_inverse = 1'b0;
    in_re = '0;
    in_im = '0;
    pushes = 0;
    push_index = -1;
    errors = 0;
    checked = 0;
    valid_seen = 0;
    valid_expected = 0;
    #1;
    apply_reset(4);

    // Back to back, every word of the file
    push_words(words, 0);
    valid_expected += words - LATENCY;

    // Reset in the middle of a transform
    apply_reset(4);
    push_words(64 * 2 + 17, 30);
    valid_expected += 64 * 2 + 17 - LATENCY;

    // Sparse pushes from reset
    apply_reset(3);
    push_words(words / 2, 60);
    valid_expected += words / 2 - LATENCY;

    // Reset after 73 pushes, one short of the first result
    apply_reset(4);
    push_words(LATENCY, 10);

    // Random gaps
    apply_reset(4);
    push_words(words, 20);
    valid_expected += words - LATENCY;

    repeat (4) idle_cycle();

    if (valid_seen != valid_expected) begin
      errors++;
      $display("ERROR: %0d results, expected %0d", valid_seen, valid_expected);
    end
    if (errors == 0 && checked > 0) begin
      $display("PASS ec_fft_tb: %0d results checked, latency %0d pushes", checked, LATENCY);
      $finish;
    end else begin
      $display("FAIL ec_fft_tb: %0d errors, %0d results checked", errors, checked);
      $fatal(1);
    end
  end

endmodule
