// ----------------------------------------------------------------------------
// ec_queue.sv  Queue of one lane's echo spectrum words
// ----------------------------------------------------------------------------

module ec_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Words from the lane, one a bin
  input  logic        push_valid,
  input  logic [31:0] push_word,

  // Engine side
  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        pop
);

  localparam int Depth = 8;

  // Reset opens the gates of reset flops, so the reset values also load when
  // the reset is already low as the clock starts
  logic reset_open;

  assign reset_open = ~rst_n;

  // ==========================================================================
  // Arrival register
  // ==========================================================================
  // The word crosses from the lane's band, so it lands here before any
  // logic. The lane holds it for a whole bin slot.
  logic        arrived_valid;
  logic [31:0] arrived_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
    end else begin
      arrived_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_word <= push_word;
  end

  // ==========================================================================
  // Entries and pointers
  // ==========================================================================
  // An arriving word is written to its entry at the end of its cycle, and a
  // pop in that cycle takes it from the arrival register instead.
  logic        queue_clock;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [31:0] entry_words [Depth];

  for (genvar entry = 0; entry < Depth; entry++) begin : g_entry
    logic entry_clock;

    ec_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (arrived_valid & (write_pointer == 3'(entry))),
      .test_enable (scan_mode),
      .gclk        (entry_clock)
    );

    logic [31:0] entry_word;

    always_ff @(posedge entry_clock) begin
      entry_word <= arrived_word;
    end

    assign entry_words[entry] = entry_word;
  end

  ec_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (arrived_valid | pop | reset_open),
    .test_enable (scan_mode),
    .gclk        (queue_clock)
  );

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (arrived_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, arrived_valid} - {3'd0, pop};
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================
  // The oldest word waits in a register of its own, so the engine's input
  // sees two registers and one multiplexer, selected by the head's own
  // flag. While the head is empty the engine takes the arrival register.
  // A pop of the only word in the cycle of an arrival loads the arriving
  // word, because its entry is written only at the end of that cycle.
  logic        held_valid;
  logic [31:0] held_word;
  logic        held_next_valid;
  logic        held_from_entry;
  logic        held_load;
  logic        held_clock;

  assign held_next_valid = (count + {3'd0, arrived_valid} - {3'd0, pop}) != 4'd0;
  assign held_from_entry = pop & (count >= 4'd2);
  assign held_load = (arrived_valid & ~held_valid & ~pop) | (arrived_valid & pop & (count == 4'd1)) | held_from_entry;

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_next_valid;
    end
  end

  ec_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_mode),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_word <= held_from_entry ? entry_words[read_pointer + 3'd1] : arrived_word;
  end

  assign head_valid = held_valid | arrived_valid;
  assign head_word = held_valid ? held_word : arrived_word;

  // The schedule bounds the fill, so a full queue or a pop without a word is
  // a schedule fault. The head register holds the oldest word exactly while
  // an entry does.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (arrived_valid) begin
        assert (count < 4'(Depth));
      end
      if (pop) begin
        assert (head_valid);
      end
      assert (held_valid == (count != 4'd0));
      if (held_valid) begin
        assert (held_word == entry_words[read_pointer]);
      end
    end
  end

endmodule
