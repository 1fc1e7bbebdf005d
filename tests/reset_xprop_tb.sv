// Four-state reset check of mfi_top and its four partitions
`timescale 1ns/1ps

module reset_xprop_tb;

  localparam int PARTS = 4;
  localparam int CHECK_CYCLES = 400;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #3.7;
    forever #10 pclk = ~pclk;
  end

  // Ports
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        spec_valid = 1'b0;
  logic        spec_first = 1'b0;
  logic [63:0] spec_data = '0;
  logic        spec_ready;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [39:0] res_data;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [12:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_bist_done;
  logic        test_bist_pass;
  logic [9:0]  test_scan_out;

  mfi_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .spec_valid(spec_valid),
    .spec_first(spec_first),
    .spec_data(spec_data),
    .spec_ready(spec_ready),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(1'b0),
    .test_scan_en(1'b0),
    .test_scan_in(10'b0),
    .test_scan_out(test_scan_out),
    .test_bist_start(1'b0),
    .test_bist_done(test_bist_done),
    .test_bist_pass(test_bist_pass)
  );

  // Partition outputs, seen where they stand
  logic [PARTS-1:0]      pk_valid;
  logic [PARTS-1:0][3:0] bist_fail;

  assign pk_valid = {dut.u_part3.pk_valid, dut.u_part2.pk_valid, dut.u_part1.pk_valid, dut.u_part0.pk_valid};
  assign bist_fail = {dut.u_part3.bist_fail, dut.u_part2.bist_fail, dut.u_part1.bist_fail, dut.u_part0.bist_fail};

  // Icarus gives $isunknown of a concatenation as 1, so each group is
  // gathered into a vector first.
  logic [3:0] core_controls;
  logic [1:0] apb_controls;

  assign core_controls = {spec_ready, res_valid, test_bist_done, test_bist_pass};
  assign apb_controls = {pready, pslverr};

  int errors = 0;
  bit checking = 1'b0;

  // Mid-cycle, once both resets have been applied
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(core_controls)) begin
        $display("FAIL %t: core control output unknown: spec_ready %b res_valid %b test_bist_done %b test_bist_pass %b",
                 $time, spec_ready, res_valid, test_bist_done, test_bist_pass);
        errors++;
      end
      for (int p = 0; p < PARTS; p++) begin
        if ($isunknown(pk_valid[p]) || $isunknown(bist_fail[p])) begin
          $display("FAIL %t: partition %0d output unknown: pk_valid %b bist_fail %b", $time, p, pk_valid[p], bist_fail[p]);
          errors++;
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown(apb_controls)) begin
      $display("FAIL %t: APB control output unknown: pready %b pslverr %b", $time, pready, pslverr);
      errors++;
    end
  end

  // APB read, driven on the falling edge
  task automatic apb_read(input logic [12:0] address, output logic [31:0] data, output logic error);
    int wait_cycles;
    @(negedge pclk);
    psel = 1'b1;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (pready !== 1'b1 && wait_cycles < 50);
    data = prdata;
    error = pslverr;
    if (pready !== 1'b1) begin
      $display("FAIL read of 0x%03h: no pready in 50 pclk cycles", address);
      errors++;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  int core_reset_cycles = 4;
  int apb_reset_cycles = 4;
  logic [31:0] data;
  logic error;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));

    // Both resets at their minimum lengths, from an unknown state. A length
    // of 0 leaves that reset out.
    repeat (3) @(posedge clk);
    fork
      if (core_reset_cycles > 0) begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (core_reset_cycles) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      if (apb_reset_cycles > 0) begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (apb_reset_cycles) @(posedge pclk);
        #1 presetn = 1'b1;
      end
    join
    checking = 1'b1;

    // The core control outputs are 0 until spec_ready rises
    if ({res_valid, test_bist_done, test_bist_pass} !== 3'b000) begin
      $display("FAIL res_valid %b test_bist_done %b test_bist_pass %b after reset, expected 0",
               res_valid, test_bist_done, test_bist_pass);
      errors++;
    end

    // Registers in both domains answer with known data
    repeat (20) @(posedge clk);
    apb_read(13'h000, data, error);
    if (data !== 32'h4D46_0100 + 32'(mfi_pkg::LANES) || error !== 1'b0) begin
      $display("FAIL ID reads 0x%08h pslverr %b", data, error);
      errors++;
    end
    apb_read(13'h008, data, error);
    if ($isunknown(data) || error !== 1'b0) begin
      $display("FAIL STATUS reads 0x%08h pslverr %b", data, error);
      errors++;
    end
    apb_read(13'h00C, data, error);
    if (data !== 32'h0 || error !== 1'b0) begin
      $display("FAIL BIST_FAIL reads 0x%08h pslverr %b", data, error);
      errors++;
    end

    repeat (CHECK_CYCLES) @(posedge clk);
    if (spec_ready !== 1'b1) begin
      $display("FAIL spec_ready is %b %0d cycles after reset, expected 1", spec_ready, CHECK_CYCLES);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS reset_xprop: no control output unknown after rst_n of %0d clk and presetn of %0d pclk cycles",
               core_reset_cycles, apb_reset_cycles);
    end else begin
      $display("FAIL reset_xprop: %0d misses", errors);
    end
    $finish;
  end

endmodule
