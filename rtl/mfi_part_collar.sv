// Memory BIST collar of the four banks.
// The registered command drives the banks' own BIST ports directly. For a
// read, the expected word travels two cycles beside the access and is
// compared with the capture register, and a mismatch sets the bank's sticky
// fail flag.
module mfi_part_collar (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             bist_en,
  input  logic [1:0]       bist_op,
  input  logic [9:0]       bist_addr,
  input  logic [1:0]       bist_pattern,
  input  logic             bist_clear,
  input  logic [3:0][31:0] capture,
  output logic             bank_bist_en,
  output logic             bist_busy,
  output logic             bank_bist_men,
  output logic             bank_bist_wen,
  output logic             bank_bist_ren,
  output logic [9:0]       bank_bist_addr,
  output logic [31:0]      bank_bist_din,
  output logic [3:0]       bist_fail
);

  // Command registers
  // A_BIST_EN follows bist_en one cycle behind the command registers. A
  // functional read issued just before bist_en arrives is then two cycles
  // clear of the A_BIST_EN change, which the macro requires.
  logic       command_en;
  logic [1:0] operation;
  logic [1:0] pattern;
  logic       clear;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_en <= 1'b0;
      bank_bist_en <= 1'b0;
      operation <= 2'd0;
      clear <= 1'b0;
    end else begin
      command_en <= bist_en;
      bank_bist_en <= command_en;
      operation <= bist_op;
      clear <= bist_clear;
    end
  end

  assign bist_busy = command_en || bank_bist_en;

  always_ff @(posedge clk) begin
    bank_bist_addr <= bist_addr;
    pattern <= bist_pattern;
  end

  // Bank BIST pins
  // Pattern bit 1 selects the checkerboard, which sets the even bits at
  // even addresses and the odd bits at odd ones, and bit 0 inverts.
  logic even_bit;
  logic odd_bit;

  assign bank_bist_men = operation[0] ^ operation[1];
  assign bank_bist_wen = operation == 2'd1;
  assign bank_bist_ren = operation == 2'd2;
  assign even_bit = pattern[0] ^ (pattern[1] && !bank_bist_addr[0]);
  assign odd_bit = pattern[0] ^ (pattern[1] && bank_bist_addr[0]);
  assign bank_bist_din = {16{odd_bit, even_bit}};

  // Expected word beside the read
  logic [1:0]      check_pipe;
  logic [1:0][1:0] expect_pipe;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      check_pipe <= 2'd0;
    end else begin
      check_pipe <= {check_pipe[0], command_en && bank_bist_ren};
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[0], odd_bit, even_bit};
  end

  // Compare and sticky flags
  logic [3:0] mismatch;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mismatch <= 4'd0;
      bist_fail <= 4'd0;
    end else begin
      for (int f = 0; f < 4; f++) begin
        mismatch[f] <= check_pipe[1] && capture[f] != {16{expect_pipe[1]}};
      end
      bist_fail <= (bist_fail & ~{4{clear}}) | mismatch;
    end
  end

endmodule
