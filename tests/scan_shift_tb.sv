// Scan shift through the ten chains of the mfi_top netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MAX_SHIFT = 8192;
  localparam real BALANCE = 1.2;

  // Shift clock at 25 MHz, pclk in phase with clk
  logic clk = 1'b0;

  always #20 clk = ~clk;

  logic [9:0] test_scan_in = '0;
  logic [9:0] test_scan_out;

  mfi_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .spec_valid(1'b0),
    .spec_first(1'b0),
    .spec_data(64'b0),
    .spec_ready(),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .pclk(clk),
    .presetn(1'b1),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(13'b0),
    .pwdata(32'b0),
    .pstrb(4'b0),
    .prdata(),
    .pready(),
    .pslverr(),
    .test_mode(1'b1),
    .test_scan_en(1'b1),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_bist_start(1'b0),
    .test_bist_done(),
    .test_bist_pass()
  );

  // Chain lengths from the chain map, chain c as +length<c>=N
  int length [CHAINS];
  int longest;
  int errors = 0;

  task automatic check_balance(input string level, input int first, input int last);
    int shortest = length[first];
    int longest_here = length[first];
    for (int c = first + 1; c <= last; c++) begin
      if (length[c] < shortest) shortest = length[c];
      if (length[c] > longest_here) longest_here = length[c];
    end
    if (longest_here > BALANCE * shortest) begin
      $display("FAIL %s chains %0d to %0d: longest %0d is more than 20%% above shortest %0d",
               level, first, last, longest_here, shortest);
      errors++;
    end else begin
      $display("%s chains %0d to %0d: %0d to %0d flops", level, first, last, shortest, longest_here);
    end
  endtask

  // Random bits for each chain, shifted in from cycle 0
  bit pattern [CHAINS][MAX_SHIFT];
  int mismatches [CHAINS];
  int shift_cycles;

  int value;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1) begin
        $display("FAIL no length for chain %0d", c);
        $finish;
      end
      length[c] = value;
      if (value > longest) longest = value;
    end
    shift_cycles = 2 * longest + 64;
    if (shift_cycles > MAX_SHIFT) begin
      $display("FAIL chains of %0d flops exceed the bench's %0d shift cycles", longest, MAX_SHIFT);
      $finish;
    end

    check_balance("top", 0, 1);
    check_balance("partition", 2, CHAINS - 1);

    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      for (int i = 0; i < shift_cycles; i++) begin
        pattern[c][i] = 1'($urandom);
      end
    end

    // Compare mid-cycle, then drive the next bit. Bit i enters on the
    // following rising edge and reaches scan_out exactly length[c] edges
    // later.
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && test_scan_out[c] !== pattern[c][cycle - length[c]]) begin
          if (mismatches[c] < 5) begin
            $display("FAIL chain %0d cycle %0d: scan_out %b, expected bit %0d = %b",
                     c, cycle, test_scan_out[c], cycle - length[c], pattern[c][cycle - length[c]]);
          end
          mismatches[c]++;
        end
        test_scan_in[c] = pattern[c][cycle];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d flops",
                 c, mismatches[c], shift_cycles - length[c], length[c]);
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits back in order", c, length[c], shift_cycles - length[c]);
      end
    end

    if (errors == 0) begin
      $display("PASS scan_shift: %0d chains shifted together, %0d cycles", CHAINS, shift_cycles);
    end else begin
      $display("FAIL scan_shift: %0d misses", errors);
    end
    $finish;
  end

endmodule
