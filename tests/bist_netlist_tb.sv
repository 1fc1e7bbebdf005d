// Memory BIST run on the assembled mfi_top netlist
`timescale 1ns/1ps

module bist_netlist_tb;

  localparam int BIST_LIMIT = 20000;
  localparam int MACROS = 18;

  // Offsets and STATUS fields of the register window
  localparam logic [12:0] ADDR_CTRL = 13'h004;
  localparam logic [12:0] ADDR_STATUS = 13'h008;
  localparam logic [12:0] ADDR_BIST_FAIL = 13'h00C;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_PASS = 32'h4;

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
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic [12:0] paddr = '0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_bist_start = 1'b0;
  logic        test_bist_done;
  logic        test_bist_pass;

  mfi_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .spec_valid(1'b0),
    .spec_first(1'b0),
    .spec_data(64'b0),
    .spec_ready(),
    .res_valid(),
    .res_ready(1'b1),
    .res_data(),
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
    .test_scan_out(),
    .test_bist_start(test_bist_start),
    .test_bist_done(test_bist_done),
    .test_bist_pass(test_bist_pass)
  );

  // BIST operations at each macro's pins, in BIST_FAIL bit order. The
  // instance names are those of the placed netlists.
  int writes [MACROS];
  int reads [MACROS];

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      writes[m] = 0;
      reads[m] = 0;
    end
  end

  // The space before each pin name ends the escaped instance name, which
  // the preprocessor passes without its trailing space.
`define COUNT_OPERATIONS(index, macro) \
  always @(posedge clk) begin \
    if (macro .A_BIST_EN === 1'b1 && macro .A_BIST_MEN === 1'b1) begin \
      if (macro .A_BIST_WEN === 1'b1) writes[index]++; \
      else if (macro .A_BIST_REN === 1'b1) reads[index]++; \
    end \
  end

  `COUNT_OPERATIONS(0, dut.u_part0.\u_banks.g_bank[0].u_bank.u_macro )
  `COUNT_OPERATIONS(1, dut.u_part0.\u_banks.g_bank[1].u_bank.u_macro )
  `COUNT_OPERATIONS(2, dut.u_part0.\u_banks.g_bank[2].u_bank.u_macro )
  `COUNT_OPERATIONS(3, dut.u_part0.\u_banks.g_bank[3].u_bank.u_macro )
  `COUNT_OPERATIONS(4, dut.u_part1.\u_banks.g_bank[0].u_bank.u_macro )
  `COUNT_OPERATIONS(5, dut.u_part1.\u_banks.g_bank[1].u_bank.u_macro )
  `COUNT_OPERATIONS(6, dut.u_part1.\u_banks.g_bank[2].u_bank.u_macro )
  `COUNT_OPERATIONS(7, dut.u_part1.\u_banks.g_bank[3].u_bank.u_macro )
  `COUNT_OPERATIONS(8, dut.u_part2.\u_banks.g_bank[0].u_bank.u_macro )
  `COUNT_OPERATIONS(9, dut.u_part2.\u_banks.g_bank[1].u_bank.u_macro )
  `COUNT_OPERATIONS(10, dut.u_part2.\u_banks.g_bank[2].u_bank.u_macro )
  `COUNT_OPERATIONS(11, dut.u_part2.\u_banks.g_bank[3].u_bank.u_macro )
  `COUNT_OPERATIONS(12, dut.u_part3.\u_banks.g_bank[0].u_bank.u_macro )
  `COUNT_OPERATIONS(13, dut.u_part3.\u_banks.g_bank[1].u_bank.u_macro )
  `COUNT_OPERATIONS(14, dut.u_part3.\u_banks.g_bank[2].u_bank.u_macro )
  `COUNT_OPERATIONS(15, dut.u_part3.\u_banks.g_bank[3].u_bank.u_macro )
  `COUNT_OPERATIONS(16, dut.\u_table.g_macro[0].u_macro.u_macro )
  `COUNT_OPERATIONS(17, dut.\u_table.g_macro[1].u_macro.u_macro )

  int errors = 0;

  task automatic miss(input string text);
    $display("FAIL %s", text);
    errors++;
  endtask

  // One APB access of a whole word, driven on the falling edge
  task automatic apb_access(input logic write, input logic [12:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    string kind;
    kind = write ? "write" : "read";
    @(negedge pclk);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (pready !== 1'b1 && wait_cycles < 50);
    rdata = prdata;
    if (pready !== 1'b1) miss($sformatf("%s of 0x%03h: no pready in 50 pclk cycles", kind, address));
    if (pslverr !== 1'b0) miss($sformatf("%s of 0x%03h ended with pslverr %b", kind, address, pslverr));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pstrb = 4'h0;
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [12:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  // Expected outcome: no failing macro, or only the one given by
  // +expect_fail=<BIST_FAIL bit>
  int expect_fail = -1;
  logic [31:0] fail_map_expected;
  logic pass_expected;
  int cycles;
  logic [31:0] status;
  logic [31:0] status_expected;
  logic [31:0] fail_map;
  int words;

  // One BIST run, started from the pin or over APB. It counts clk cycles
  // from the start to test_bist_done, then checks the pins, STATUS and
  // BIST_FAIL, and that every macro took the whole march in this run.
  int writes_before [MACROS];
  int reads_before [MACROS];

  task automatic run_bist(input string how);
    logic [31:0] polled;
    for (int m = 0; m < MACROS; m++) begin
      writes_before[m] = writes[m];
      reads_before[m] = reads[m];
    end
    cycles = 0;
    if (how == "pin") begin
      // Start from the pin, held high for 8 cycles
      @(negedge clk);
      test_bist_start = 1'b1;
      while (test_bist_done !== 1'b1 && cycles <= BIST_LIMIT) begin
        @(negedge clk);
        cycles++;
        if (cycles == 8) test_bist_start = 1'b0;
      end
    end else begin
      // Start by a write of CTRL.BIST_START; the count begins once the
      // write's access phase ends, and test_bist_done falls when a run starts
      fork
        apb_write(ADDR_CTRL, 32'h1);
        begin
          wait (penable === 1'b1 && pwrite === 1'b1);
          wait (penable === 1'b0);
          while (test_bist_done !== 1'b0 && cycles <= BIST_LIMIT) begin
            @(negedge clk);
            cycles++;
          end
          while (test_bist_done !== 1'b1 && cycles <= BIST_LIMIT) begin
            @(negedge clk);
            cycles++;
          end
        end
      join
      // STATUS polled over APB shows the end as well
      apb_read(ADDR_STATUS, polled);
      if ((polled & STATUS_DONE) !== STATUS_DONE) miss($sformatf("%s: STATUS 0x%08h without BIST_DONE after test_bist_done", how, polled));
    end
    $display("FIGURE bist_%s_cycles %0d", how, cycles);
    if (test_bist_done !== 1'b1) miss($sformatf("%s: test_bist_done not set within %0d cycles", how, BIST_LIMIT));
    else if (cycles > BIST_LIMIT) miss($sformatf("%s: BIST took %0d cycles, limit %0d", how, cycles, BIST_LIMIT));

    // Pins and registers
    repeat (10) @(posedge clk);
    if (test_bist_pass !== pass_expected) miss($sformatf("%s: test_bist_pass is %b, expected %b", how, test_bist_pass, pass_expected));
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_BIST_FAIL, fail_map);
    $display("%s: test_bist_done %b test_bist_pass %b STATUS 0x%08h BIST_FAIL 0x%08h", how, test_bist_done, test_bist_pass, status, fail_map);
    status_expected = pass_expected ? STATUS_DONE | STATUS_PASS : STATUS_DONE;
    if ((status & (STATUS_RUNNING | STATUS_DONE | STATUS_PASS)) !== status_expected) begin
      miss($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h in bits 2:0", how, status, status_expected));
    end
    if (fail_map !== fail_map_expected) miss($sformatf("%s: BIST_FAIL reads 0x%08h, expected 0x%08h", how, fail_map, fail_map_expected));

    // Every macro took the whole march: 8 writes and 7 reads per address,
    // over 1,024 addresses in a bank and 256 in a table macro
    for (int m = 0; m < MACROS; m++) begin
      words = m < 16 ? 1024 : 256;
      if (writes[m] - writes_before[m] != 8 * words || reads[m] - reads_before[m] != 7 * words) begin
        miss($sformatf("%s: macro %0d took %0d writes and %0d reads, expected %0d and %0d", how,
                       m, writes[m] - writes_before[m], reads[m] - reads_before[m], 8 * words, 7 * words));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("expect_fail=%d", expect_fail));
    fail_map_expected = expect_fail >= 0 ? 32'h1 << expect_fail : 32'h0;
    pass_expected = expect_fail < 0;

    // Both resets at their minimum lengths
    repeat (3) @(posedge clk);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        #1 presetn = 1'b1;
      end
    join
    repeat (20) @(posedge clk);

    run_bist("pin");
    repeat (50) @(posedge clk);
    run_bist("apb");

    if (errors == 0) begin
      $display("PASS bist_netlist: %0d macros, started from the pin and over APB, BIST_FAIL 0x%08h as expected in both", MACROS, fail_map);
    end else begin
      $display("FAIL bist_netlist: %0d misses", errors);
    end
    $finish;
  end

  // Optional VCD window for power analysis. With +vcd=<file> the design is
  // dumped from +vcd_from=<n> clk cycles after the start pin rises, for
  // +vcd_cycles=<n> cycles, and the run ends there. Every macro's BIST
  // operations inside the window are printed so that the window can be
  // checked for a fully busy stretch.
  string vcd_file;
  int vcd_from = 16;
  int vcd_cycles = 240;
  int window_writes [MACROS];
  int window_reads [MACROS];

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("vcd_from=%d", vcd_from));
      void'($value$plusargs("vcd_cycles=%d", vcd_cycles));
      wait (test_bist_start === 1'b1);
      repeat (vcd_from) @(negedge clk);
      for (int m = 0; m < MACROS; m++) begin
        window_writes[m] = writes[m];
        window_reads[m] = reads[m];
      end
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
      $display("WINDOW start %0t", $time);
      repeat (vcd_cycles) @(negedge clk);
      $display("WINDOW end %0t cycles %0d", $time, vcd_cycles);
      for (int m = 0; m < MACROS; m++) begin
        $display("WINDOW macro %0d writes %0d reads %0d", m,
                 writes[m] - window_writes[m], reads[m] - window_reads[m]);
      end
      $finish;
    end
  end

endmodule
