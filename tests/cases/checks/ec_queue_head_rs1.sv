// ----------------------------------------------------------------------------
// ec_queue_head_rs1.sv  Queue with faulty head register loads
// ----------------------------------------------------------------------------

// Bad input of ec_queue_tb. The head register loads only on a pop or on an
// arrival at an empty queue, the rule of design review finding RS-1, so a
// pop of the only word held in an arrival cycle loads the head from an entry
// that the arriving word reaches only at the end of that cycle. With
// NO_BYPASS the engine cannot take a word in its arrival cycle (RS-2).

module ec_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        push_valid,
  input  logic [31:0] push_word,
  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        pop
);

  logic        arrived_valid;
  logic [31:0] arrived_word;
  logic [31:0] entry_words [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        head_full;
  logic [31:0] head_data;
  logic        bypass;

  assign bypass = ~head_full & arrived_valid & pop;

  always_ff @(posedge clk) begin
    arrived_word <= push_word;
    if (arrived_valid) begin
      entry_words[write_pointer] <= arrived_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_full <= 1'b0;
    end else begin
      arrived_valid <= push_valid;
      if (arrived_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, arrived_valid} - {3'd0, pop};
      if (pop & head_full) begin
        head_full <= count + {3'd0, arrived_valid} > 4'd1;
        head_data <= entry_words[read_pointer + 3'd1];
      end else if (arrived_valid & ~head_full & ~pop) begin
        head_full <= 1'b1;
        head_data <= arrived_word;
      end
    end
  end

`ifdef NO_BYPASS
  assign head_valid = head_full;
`else
  assign head_valid = head_full | arrived_valid;
`endif
  assign head_word = head_full ? head_data : arrived_word;

endmodule
