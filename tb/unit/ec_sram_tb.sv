// ----------------------------------------------------------------------------
// ec_sram_tb.sv  Unit testbench of the three SRAM wrappers
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ec_sram_tb;

  localparam int CYCLES = 20000;

  logic clk;

  // Two-port 256x32
  logic        two_rd_en;
  logic [7:0]  two_rd_addr;
  logic [31:0] two_rd_data;
  logic        two_wr_en;
  logic [7:0]  two_wr_addr;
  logic [31:0] two_wr_data;

  // Single-port 256x32
  logic        one_rd_en;
  logic [7:0]  one_rd_addr;
  logic [31:0] one_rd_data;
  logic        one_wr_en;
  logic [7:0]  one_wr_addr;
  logic [31:0] one_wr_data;

  // Single-port 64x64 with bit mask
  logic        wide_rd_en;
  logic [5:0]  wide_rd_addr;
  logic [63:0] wide_rd_data;
  logic        wide_wr_en;
  logic [5:0]  wide_wr_addr;
  logic [63:0] wide_wr_data;
  logic [63:0] wide_wr_mask;

  ec_sram_2p_256x32 u_two (
    .clk     (clk),
    .rd_en   (two_rd_en),
    .rd_addr (two_rd_addr),
    .rd_data (two_rd_data),
    .wr_en   (two_wr_en),
    .wr_addr (two_wr_addr),
    .wr_data (two_wr_data)
  );

  ec_sram_1p_256x32 u_one (
    .clk     (clk),
    .rd_en   (one_rd_en),
    .rd_addr (one_rd_addr),
    .rd_data (one_rd_data),
    .wr_en   (one_wr_en),
    .wr_addr (one_wr_addr),
    .wr_data (one_wr_data)
  );

  ec_sram_1p_64x64 u_wide (
    .clk     (clk),
    .rd_en   (wide_rd_en),
    .rd_addr (wide_rd_addr),
    .rd_data (wide_rd_data),
    .wr_en   (wide_wr_en),
    .wr_addr (wide_wr_addr),
    .wr_data (wide_wr_data),
    .wr_mask (wide_wr_mask)
  );

  // ==========================================================================
  // Reference contents and expected read data
  // ==========================================================================
  logic [31:0] two_memory [256];
  logic [31:0] one_memory [256];
  logic [63:0] wide_memory [64];

  // Read data is due two cycles after the read, and holds until the next
  logic [31:0] two_due [3];
  logic [31:0] one_due [3];
  logic [63:0] wide_due [3];
  logic        two_read [3];
  logic        one_read [3];
  logic        wide_read [3];
  logic [31:0] two_held;
  logic [31:0] one_held;
  logic [63:0] wide_held;
  logic        two_known;
  logic        one_known;
  logic        wide_known;

  logic [31:0] seed;
  int          errors;
  int          checked;
  int          collide;

  function automatic logic [31:0] next_random();
    seed = seed * 1103515245 + 12345;
    return {seed[30:15], seed[30:15] ^ seed[15:0]};
  endfunction

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic expect32(input string name, input logic [31:0] got, input logic [31:0] want);
    checked++;
    if (got !== want) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR %0t: %s read %h, expected %h", $time, name, got, want);
      end
    end
  endtask

  task automatic expect64(input string name, input logic [63:0] got, input logic [63:0] want);
    checked++;
    if (got !== want) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR %0t: %s read %h, expected %h", $time, name, got, want);
      end
    end
  endtask

  // One cycle: check the outputs, then present the next requests
  task automatic step_cycle(input logic random_traffic, input int fill_address);
    @(negedge clk);

    // Data of a read two cycles back replaces the held value now, and not
    // a cycle earlier
    if (two_read[1]) begin
      two_held = two_due[1];
      two_known = 1'b1;
    end
    if (one_read[1]) begin
      one_held = one_due[1];
      one_known = 1'b1;
    end
    if (wide_read[1]) begin
      wide_held = wide_due[1];
      wide_known = 1'b1;
    end
    if (two_known) begin
      expect32("2p 256x32", two_rd_data, two_held);
    end
    if (one_known) begin
      expect32("1p 256x32", one_rd_data, one_held);
    end
    if (wide_known) begin
      expect64("1p 64x64", wide_rd_data, wide_held);
    end
    two_read[1] = two_read[0];
    two_due[1] = two_due[0];
    one_read[1] = one_read[0];
    one_due[1] = one_due[0];
    wide_read[1] = wide_read[0];
    wide_due[1] = wide_due[0];

    if (random_traffic) begin
      // Two-port: read and write, never one address in one cycle
      two_rd_en = next_random() % 3 != 0;
      two_wr_en = next_random() % 3 != 0;
      two_rd_addr = 8'(next_random());
      two_wr_addr = 8'(next_random());
      if (two_rd_en && two_wr_en && two_rd_addr == two_wr_addr) begin
        two_wr_addr = two_wr_addr + 8'd1;
      end
      two_wr_data = next_random();

      // Single-ports: a read, a write or nothing
      case (next_random() % 3)
        0: {one_rd_en, one_wr_en} = 2'b10;
        1: {one_rd_en, one_wr_en} = 2'b01;
        default: {one_rd_en, one_wr_en} = 2'b00;
      endcase
      case (next_random() % 3)
        0: {wide_rd_en, wide_wr_en} = 2'b10;
        1: {wide_rd_en, wide_wr_en} = 2'b01;
        default: {wide_rd_en, wide_wr_en} = 2'b00;
      endcase
      one_rd_addr = 8'(next_random());
      one_wr_addr = 8'(next_random());
      one_wr_data = next_random();
      wide_rd_addr = 6'(next_random());
      wide_wr_addr = 6'(next_random());
      wide_wr_data = {next_random(), next_random()};
      wide_wr_mask = {next_random(), next_random()};
    end else begin
      // Fill every word, all mask bits set
      two_rd_en = 1'b0;
      one_rd_en = 1'b0;
      wide_rd_en = 1'b0;
      two_wr_en = 1'b1;
      one_wr_en = 1'b1;
      wide_wr_en = fill_address < 64;
      two_wr_addr = 8'(fill_address);
      one_wr_addr = 8'(fill_address);
      wide_wr_addr = 6'(fill_address);
      two_wr_data = next_random();
      one_wr_data = next_random();
      wide_wr_data = {next_random(), next_random()};
      wide_wr_mask = '1;
    end

    // A request that breaks the wrapper rules, to see the assertions fire
    if (collide != 0 && random_traffic) begin
      one_rd_en = 1'b1;
      one_wr_en = 1'b1;
      wide_rd_en = 1'b1;
      wide_wr_en = 1'b1;
      two_rd_en = 1'b1;
      two_wr_en = 1'b1;
      two_wr_addr = two_rd_addr;
    end

    // Reads see the contents before this cycle's write
    two_read[0] = two_rd_en;
    two_due[0] = two_memory[two_rd_addr];
    one_read[0] = one_rd_en;
    one_due[0] = one_memory[one_rd_addr];
    wide_read[0] = wide_rd_en;
    wide_due[0] = wide_memory[wide_rd_addr];
    if (two_wr_en) begin
      two_memory[two_wr_addr] = two_wr_data;
    end
    if (one_wr_en) begin
      one_memory[one_wr_addr] = one_wr_data;
    end
    if (wide_wr_en) begin
      wide_memory[wide_wr_addr] = (wide_memory[wide_wr_addr] & ~wide_wr_mask) | (wide_wr_data & wide_wr_mask);
    end
  endtask

  initial begin
    seed = 32'd5;
    errors = 0;
    checked = 0;
    collide = 0;
    void'($value$plusargs("collide=%d", collide));
    two_known = 1'b0;
    one_known = 1'b0;
    wide_known = 1'b0;
    for (int k = 0; k < 3; k++) begin
      two_read[k] = 1'b0;
      one_read[k] = 1'b0;
      wide_read[k] = 1'b0;
    end
    {two_rd_en, two_wr_en, one_rd_en, one_wr_en, wide_rd_en, wide_wr_en} = '0;
    {two_rd_addr, two_wr_addr, one_rd_addr, one_wr_addr, wide_rd_addr, wide_wr_addr} = '0;
    {two_wr_data, one_wr_data, wide_wr_data, wide_wr_mask} = '0;

    for (int address = 0; address < 256; address++) begin
      step_cycle(1'b0, address);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      step_cycle(1'b1, 0);
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS ec_sram_tb: %0d read data checks on three wrappers", checked);
      $finish;
    end else begin
      $display("FAIL ec_sram_tb: %0d errors in %0d checks", errors, checked);
      $fatal(1);
    end
  end

endmodule
