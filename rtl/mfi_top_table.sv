// Hypothesis table: two 256x64 macros with their port registers and collar
//
// Macro 0 holds frames 0 and 1 and macro 1 frames 2 and 3 at word h, even
// frame in the low half. The sequencer reads both macros at once and has
// priority. An APB access waits in a one-entry slot for the next cycle
// without a sequencer read and writes its half of the word with a byte mask.
// The BIST collar drives the macros' own BIST ports from the broadcast
// command and checks read data in the capture register, which is shared
// with the functional reads and takes A_DOUT with no logic in between.
//
// The macros keep their contents through a core reset, so every register
// that drives a macro pin changes only on a clk edge: the enables, the read
// address and the collar's command registers take the core reset on an
// edge, and the write's address, data and mask take no reset. A write is
// issued in two steps. Its fields are loaded first, and the write enable
// rises on a later edge. A core reset that falls while the fields load has
// reached the write enable's reset by then, and one that falls later finds
// the fields held, so a write reaches the macro whole or not at all.
module mfi_top_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         flush,

  input  logic         seq_read,
  input  logic [7:0]   seq_addr,
  output logic [127:0] capture,

  input  logic         access_start,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [1:0]   access_frame,
  input  logic [31:0]  access_wdata,
  input  logic [3:0]   access_strb,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata,

  input  logic         bist_en,
  input  logic [1:0]   bist_op,
  input  logic [9:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  logic        pending_q;
  logic        waiting;
  logic        issue;
  logic        commit;
  logic [1:0]  read_men_q;
  logic        ren_q;
  logic [7:0]  read_addr_q;
  logic        write_ready_q;
  logic        wen_q;
  logic [1:0]  write_men_q;
  logic [7:0]  write_addr_q;
  logic [31:0] din_q;
  logic [7:0]  mask_q;
  logic [1:0]  men;
  logic [7:0]  addr;
  logic [63:0] din;
  logic [63:0] mask;
  logic        access_clk;
  logic        write_done_q;
  logic [2:0]  read_q;

  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic        bist_even_q;
  logic        bist_odd_q;
  logic [63:0] bist_din;
  logic [1:0]  check_q;
  logic [1:0]  check_even_q;
  logic [1:0]  check_odd_q;
  logic [63:0] expect_word;
  logic [1:0]  fail_q;

  logic [1:0]  capture_en_q;
  logic [1:0]  capture_clk;
  logic [63:0] dout [2];
  logic [63:0] captured [2];

  // Access slot
  assign waiting = access_start || pending_q;
  assign issue = waiting && !seq_read && !flush;
  assign access_error = (waiting || write_ready_q) && flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= waiting && seq_read && !flush;
    end
  end

  // Read port registers: sequencer reads and APB reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_men_q <= '0;
      ren_q <= 1'b0;
      read_addr_q <= '0;
    end else if (seq_read) begin
      read_men_q <= 2'b11;
      ren_q <= 1'b1;
      read_addr_q <= seq_addr;
    end else if (issue && !access_write) begin
      read_men_q <= {access_frame[1], !access_frame[1]};
      ren_q <= 1'b1;
      read_addr_q <= access_addr;
    end else begin
      read_men_q <= '0;
      ren_q <= 1'b0;
    end
  end

  // Write enable. An issued write waits in write_ready_q for the first cycle
  // without a sequencer read, at the earliest the next one.
  assign commit = write_ready_q && !seq_read && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      wen_q <= commit;
      if (issue && access_write) begin
        write_ready_q <= 1'b1;
      end else if (commit || flush) begin
        write_ready_q <= 1'b0;
      end
    end
  end

  // Write fields
  // They are clocked only while an access waits, and take its fields on
  // every such edge, so they hold from the write's issue to its end. An
  // access that waits behind a sequencer read loads them early, and a read
  // loads them without use.
  mfi_clock_gate u_access_gate (
    .clk(clk),
    .enable(waiting),
    .test_enable(test_scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    write_men_q <= {access_frame[1], !access_frame[1]};
    write_addr_q <= access_addr;
    din_q <= access_wdata;
    mask_q <= access_frame[0] ? {access_strb, 4'b0000} : {4'b0000, access_strb};
  end

  assign men = wen_q ? write_men_q : read_men_q;
  assign addr = wen_q ? write_addr_q : read_addr_q;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      din[i] = din_q[i % 32];
      mask[i] = mask_q[i / 8];
    end
  end

  // Access completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done_q <= 1'b0;
      read_q <= '0;
    end else begin
      write_done_q <= commit;
      read_q <= {read_q[1:0], issue && !access_write};
    end
  end

  assign access_done = write_done_q || read_q[2];
  // The access fields are held until the access completes
  assign access_rdata = captured[access_frame[1]][32 * access_frame[0] +: 32];

  // Collar command registers, driving the macros' BIST pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_even_q <= 1'b0;
      bist_odd_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= (bist_op[0] ^ bist_op[1]) && (bist_addr[9:8] == 2'b00);
      bist_wen_q <= bist_op == 2'd1;
      bist_ren_q <= bist_op == 2'd2;
      bist_addr_q <= bist_addr[7:0];
      bist_even_q <= (bist_pattern[1] && !bist_addr[0]) ^ bist_pattern[0];
      bist_odd_q <= (bist_pattern[1] && bist_addr[0]) ^ bist_pattern[0];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      bist_din[i] = (i % 2 == 1) ? bist_odd_q : bist_even_q;
    end
  end

  // Macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    mfi_sram_256x64 u_macro (
      .clk(clk),
      .men(men[m]),
      .wen(wen_q),
      .ren(ren_q && !wen_q),
      .addr(addr),
      .din(din),
      .bm(mask),
      .dout(dout[m]),
      .bist_en(bist_en_q),
      .bist_men(bist_men_q),
      .bist_wen(bist_wen_q),
      .bist_ren(bist_ren_q),
      .bist_addr(bist_addr_q),
      .bist_din(bist_din)
    );

    // The capture register is clocked only after a read of its macro
    mfi_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture_en_q[m]),
      .test_enable(test_scan_en),
      .gated_clk(capture_clk[m])
    );

    logic [63:0] capture_q;

    always_ff @(posedge capture_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        capture_q <= '0;
      end else begin
        capture_q <= dout[m];
      end
    end

    assign captured[m] = capture_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en_q <= '0;
    end else begin
      capture_en_q[0] <= (read_men_q[0] && ren_q && !wen_q) || (bist_men_q && bist_ren_q);
      capture_en_q[1] <= (read_men_q[1] && ren_q && !wen_q) || (bist_men_q && bist_ren_q);
    end
  end

  assign capture = {captured[1], captured[0]};

  // Read check, aligned with the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= '0;
      check_even_q <= '0;
      check_odd_q <= '0;
    end else begin
      check_q <= {check_q[0], bist_men_q && bist_ren_q};
      check_even_q <= {check_even_q[0], bist_even_q};
      check_odd_q <= {check_odd_q[0], bist_odd_q};
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      expect_word[i] = (i % 2 == 1) ? check_odd_q[1] : check_even_q[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else if (bist_clear) begin
      fail_q <= '0;
    end else if (check_q[1]) begin
      fail_q[0] <= fail_q[0] || (captured[0] != expect_word);
      fail_q[1] <= fail_q[1] || (captured[1] != expect_word);
    end
  end

  assign bist_fail = fail_q;

endmodule
