// APB slave, core registers and the crossing between pclk and clk
//
// ID and unmapped addresses answer from the pclk side in the first access
// cycle. Core registers and the table are reached by a four-phase level
// handshake: the APB side loads the held access registers and raises the
// request, the core performs the access once and raises the acknowledge with
// the response held, and both then return to low. A synchronized flag that
// the core is out of reset lets the APB side end an access with an error
// while the core is in reset, and the core acts only after it has seen the
// request low since its own reset.
module mfi_top_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  // The slave keeps its own access state, so penable carries no
  // information that it needs
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  // Word addresses only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [17:0] bist_fail,
  input  logic        integrating,
  input  logic        resync,
  output logic        bist_start,

  output logic        access_start,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [1:0]  access_frame,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h4D46, 8'h01, 8'(mfi_pkg::LANES)};

  // APB side
  logic        opening;
  logic        table_hit;
  logic        register_hit;
  logic        core_hit;
  logic        id_hit;
  logic        pending_q;
  logic        req_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        ack_sync;
  logic        alive_sync;

  // Held access, loaded only while request and acknowledge are low
  logic        hold_write_q;
  logic [12:2] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic [3:0]  hold_strb_q;

  // Core side
  logic        req_sync;
  logic        alive_q;
  logic        armed_q;
  logic        ack_q;
  logic        busy_q;
  logic        core_error_q;
  logic [31:0] core_rdata_q;
  logic        start;
  logic        hold_table;
  logic [1:0]  hold_word;
  logic        resync_q;
  logic        bist_start_q;
  logic [31:0] status;

  // Decode at the start of an access. That is normally the setup cycle, but
  // an access whose setup cycle fell in the reset release starts in its
  // access cycle instead.
  assign opening = psel && !pending_q && !ready_q;
  assign table_hit = (paddr & 13'h1000) == 13'h1000;
  assign register_hit = (paddr & 13'h1FC0) == 13'h0000;
  assign id_hit = register_hit && (paddr[5:2] == 4'd0);
  assign core_hit = table_hit || (register_hit && (paddr[5:2] != 4'd0) && (paddr[5:4] == 2'd0));

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending_q <= 1'b0;
      req_q <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;

      if (opening && !core_hit) begin
        ready_q <= 1'b1;
        if (id_hit && !pwrite) begin
          rdata_q <= ID_VALUE;
        end
      end else if (opening && !alive_sync) begin
        ready_q <= 1'b1;
        error_q <= 1'b1;
      end else if (opening) begin
        pending_q <= 1'b1;
        req_q <= !ack_sync;
      end

      if (pending_q && !alive_sync) begin
        pending_q <= 1'b0;
        req_q <= 1'b0;
        ready_q <= 1'b1;
        error_q <= 1'b1;
      end else if (pending_q && !req_q && !ack_sync) begin
        req_q <= 1'b1;
      end else if (req_q && ack_sync) begin
        pending_q <= 1'b0;
        req_q <= 1'b0;
        ready_q <= 1'b1;
        error_q <= core_error_q;
        rdata_q <= core_rdata_q;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if ((opening || pending_q) && core_hit && !req_q && !ack_sync && alive_sync) begin
      hold_write_q <= pwrite;
      hold_addr_q <= paddr[12:2];
      hold_wdata_q <= pwdata;
      hold_strb_q <= pstrb;
    end
  end

  assign prdata = rdata_q;
  assign pready = ready_q;
  assign pslverr = error_q;

  // Both synchronizers reset to 1. After an APB reset the slave then waits
  // for the real acknowledge to be low, and it reports the core as in reset
  // only once the flag has crossed.
  mfi_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(ack_q),
    .q(ack_sync)
  );

  mfi_sync #(
    .RESET_VALUE(1'b1)
  ) u_alive_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(alive_q),
    .q(alive_sync)
  );

  // Resets to 1, so a request seen after a core reset counts only once it
  // has been seen low
  mfi_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_q),
    .q(req_sync)
  );

  // Core side of the handshake
  assign hold_table = hold_addr_q[12];
  assign hold_word = hold_addr_q[3:2];
  assign start = armed_q && req_sync && !ack_q && !busy_q;
  assign access_start = start && hold_table && !flush;

  assign status = {23'd0, resync_q, 4'd0, integrating, bist_pass, bist_done, bist_running};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_q <= 1'b0;
      armed_q <= 1'b0;
      ack_q <= 1'b0;
      busy_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      alive_q <= 1'b1;
      bist_start_q <= 1'b0;

      if (!req_sync) begin
        armed_q <= 1'b1;
      end

      if (ack_q && !req_sync) begin
        ack_q <= 1'b0;
      end

      if (start && hold_table) begin
        if (flush) begin
          ack_q <= 1'b1;
        end else begin
          busy_q <= 1'b1;
        end
      end else if (start) begin
        ack_q <= 1'b1;
        if (hold_write_q && (hold_word == 2'd1) && hold_strb_q[0] && hold_wdata_q[0]) begin
          bist_start_q <= 1'b1;
        end
      end

      if (busy_q && (access_done || access_error)) begin
        busy_q <= 1'b0;
        ack_q <= 1'b1;
      end
    end
  end

  // Held response. The APB side reads it after the synchronized acknowledge,
  // which still shows a core reset's acknowledge for up to two pclk edges,
  // so the core reset leaves it as it is. It is loaded only when the core
  // performs an access, and after a reset the core performs none until it
  // has seen the request low, so an acknowledged response stays until APB
  // has taken it.
  always_ff @(posedge clk) begin
    if (start && hold_table) begin
      if (flush) begin
        core_error_q <= 1'b1;
        core_rdata_q <= '0;
      end
    end else if (start) begin
      core_error_q <= 1'b0;
      core_rdata_q <= '0;
      if (!hold_write_q && (hold_word == 2'd2)) begin
        core_rdata_q <= status;
      end
      if (!hold_write_q && (hold_word == 2'd3)) begin
        core_rdata_q <= {14'd0, bist_fail};
      end
    end

    if (busy_q && (access_done || access_error)) begin
      core_error_q <= access_error;
      core_rdata_q <= (access_error || hold_write_q) ? 32'd0 : access_rdata;
    end
  end

  // Sticky resync flag, write 1 to clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_q <= 1'b0;
    end else if (resync) begin
      resync_q <= 1'b1;
    end else if (start && !hold_table && hold_write_q && (hold_word == 2'd2) && hold_strb_q[1] && hold_wdata_q[8]) begin
      resync_q <= 1'b0;
    end
  end

  assign bist_start = bist_start_q;
  assign access_write = hold_write_q;
  assign access_addr = hold_addr_q[11:4];
  assign access_frame = hold_addr_q[3:2];
  assign access_wdata = hold_wdata_q;
  assign access_strb = hold_strb_q;

endmodule
