// Lockstep sequencer and hypothesis broadcast
//
// A loaded window starts once the previous window's results have drained.
// Counting from the start cycle, the sequencer reads the table for record h
// so that it reaches the partition pins four cycles later, in cycle
// 4 * floor(8h / LANES) - 2 of the partition schedule (cycle 0 for h = 0).
// Every four cycles it steps one lane group and sends the next record when
// the group that follows holds that hypothesis's first item. The record
// passes the capture register and one hub register per partition, and the
// same count tells the distributor when the banks are free and the merge when
// the peaks are final.
module mfi_top_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         flush,

  input  logic         window_loaded,
  input  logic         window_drained,
  output logic         integrating,

  output logic         seq_read,
  output logic [7:0]   seq_addr,
  input  logic [127:0] capture,

  output logic [3:0]   hyp_valid,
  output logic [3:0]   hyp_first,
  output logic [3:0]   hyp_last,
  output logic [7:0]   hyp_index [4],
  output logic [127:0] hyp_entry [4],

  output logic         bank_free,
  output logic         peaks_ready
);

  localparam int LANES = mfi_pkg::LANES;

  // Cycles after the start cycle: the record at the partition pins in cycle
  // s of the partition schedule is read in cycle s + 4 of this count
  localparam int LEAD = 4;
  localparam int FREE_CYCLE = 2 + 4 * (mfi_pkg::GROUPS - 1) + 3 + LEAD;
  localparam int READY_CYCLE = mfi_pkg::PEAK_READY - 1 + LEAD;
  localparam int COUNT_WIDTH = $clog2(READY_CYCLE + 1);
  localparam int ITEM_WIDTH = $clog2(mfi_pkg::ITEMS + 2 * LANES + 1);

  logic                   loaded_q;
  logic                   drained_q;
  logic                   active_q;
  logic [COUNT_WIDTH-1:0] cycle_q;
  logic [8:0]             hyp_q;
  logic [ITEM_WIDTH-1:0]  next_item_q;
  logic [ITEM_WIDTH-1:0]  group_end_q;
  logic                   start;
  logic                   group_step;
  logic                   send;

  logic [2:0]             side_valid_q;
  logic [2:0]             side_first_q;
  logic [2:0]             side_last_q;
  logic [7:0]             side_index_q [3];

  logic [3:0]             hub_clk;
  logic [3:0]             hub_valid_q;
  logic [3:0]             hub_first_q;
  logic [3:0]             hub_last_q;

  // Start and record schedule
  assign start = !active_q && loaded_q && drained_q && !flush;
  assign group_step = active_q && (cycle_q[1:0] == 2'd2);
  assign send = group_step && !hyp_q[8] && (next_item_q < group_end_q) && !flush;
  assign seq_read = start || send;
  assign seq_addr = hyp_q[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
      drained_q <= 1'b1;
      active_q <= 1'b0;
      cycle_q <= '0;
      hyp_q <= '0;
      next_item_q <= '0;
      group_end_q <= '0;
    end else if (flush) begin
      loaded_q <= 1'b0;
      drained_q <= 1'b1;
      active_q <= 1'b0;
      cycle_q <= '0;
      hyp_q <= '0;
    end else begin
      if (window_loaded) begin
        loaded_q <= 1'b1;
      end else if (start) begin
        loaded_q <= 1'b0;
      end

      if (window_drained) begin
        drained_q <= 1'b1;
      end else if (start) begin
        drained_q <= 1'b0;
      end

      if (start) begin
        active_q <= 1'b1;
        cycle_q <= COUNT_WIDTH'(1);
        hyp_q <= 9'd1;
        next_item_q <= ITEM_WIDTH'(mfi_pkg::CELLS);
        group_end_q <= ITEM_WIDTH'(2 * LANES);
      end else if (active_q) begin
        cycle_q <= cycle_q + 1'b1;
        if (cycle_q == COUNT_WIDTH'(READY_CYCLE)) begin
          active_q <= 1'b0;
          cycle_q <= '0;
          hyp_q <= '0;
        end
        if (group_step) begin
          group_end_q <= group_end_q + ITEM_WIDTH'(LANES);
        end
        if (send) begin
          hyp_q <= hyp_q + 1'b1;
          next_item_q <= next_item_q + ITEM_WIDTH'(mfi_pkg::CELLS);
        end
      end
    end
  end

  assign integrating = active_q;
  assign bank_free = active_q && (cycle_q == COUNT_WIDTH'(FREE_CYCLE));
  assign peaks_ready = active_q && (cycle_q == COUNT_WIDTH'(READY_CYCLE));

  // Record sideband, level with the table port, the macro output and the
  // capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid_q <= '0;
      side_first_q <= '0;
      side_last_q <= '0;
      side_index_q[0] <= '0;
      side_index_q[1] <= '0;
      side_index_q[2] <= '0;
    end else begin
      side_valid_q <= {side_valid_q[1:0], seq_read} & {3{!flush}};
      side_first_q <= {side_first_q[1:0], start};
      side_last_q <= {side_last_q[1:0], send && (hyp_q[7:0] == 8'd255)};
      side_index_q[0] <= hyp_q[7:0];
      side_index_q[1] <= side_index_q[0];
      side_index_q[2] <= side_index_q[1];
    end
  end

  // Hub registers, one set at each partition's port corner
  for (genvar p = 0; p < 4; p++) begin : g_hub
    mfi_clock_gate u_hub_gate (
      .clk(clk),
      .enable(side_valid_q[2]),
      .test_enable(test_scan_en),
      .gated_clk(hub_clk[p])
    );

    logic [7:0]   index_q;
    logic [127:0] entry_q;

    always_ff @(posedge hub_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        index_q <= '0;
        entry_q <= '0;
      end else begin
        index_q <= side_index_q[2];
        entry_q <= capture;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hub_valid_q[p] <= 1'b0;
        hub_first_q[p] <= 1'b0;
        hub_last_q[p] <= 1'b0;
      end else begin
        hub_valid_q[p] <= side_valid_q[2] && !flush;
        hub_first_q[p] <= side_first_q[2];
        hub_last_q[p] <= side_last_q[2];
      end
    end

    assign hyp_index[p] = index_q;
    assign hyp_entry[p] = entry_q;
  end

  assign hyp_valid = hub_valid_q;
  assign hyp_first = hub_first_q;
  assign hyp_last = hub_last_q;

endmodule
