// Peak tracking and readout of the eight cells.
// The lanes finish their items in the same cycle and always on different
// cells, so each lane compares against its own cell's peak and at most one
// lane writes a cell. Hypothesis 0 writes unconditionally, which clears the
// previous window's peaks without a separate pass.
module mfi_part_peak
  import mfi_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   finish,
  input  logic [11:0]            finish_item,
  input  logic [LANES-1:0][26:0] lane_mag,
  input  logic                   pk_req,
  input  logic [2:0]             pk_cell,
  output logic                   pk_valid,
  output logic [7:0]             pk_hyp,
  output logic [26:0]            pk_mag
);

  logic [CELLS-1:0][7:0]  peak_hyp;
  logic [CELLS-1:0][26:0] peak_mag;

  // Compare per lane, with lane l's item at bit 12l
  logic [12*LANES-1:0] lane_item;
  logic [LANES-1:0]    lane_update;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_item[12*l +: 12] = finish_item + 12'(l);
    assign lane_update[l] = finish && !lane_item[12*l + 11]
                            && (lane_item[12*l + 3 +: 8] == 8'd0 || lane_mag[l] > peak_mag[lane_item[12*l +: 3]]);
  end

  // Write per cell
  logic [CELLS-1:0]       cell_write;
  logic [CELLS-1:0][7:0]  cell_hyp;
  logic [CELLS-1:0][26:0] cell_mag;
  logic [CELLS-1:0]       cell_clk;

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      cell_write[c] = 1'b0;
      cell_hyp[c] = lane_item[10:3];
      cell_mag[c] = lane_mag[0];
      for (int l = 1; l < LANES; l++) begin
        if (lane_item[12*l +: 3] == 3'(c)) begin
          cell_hyp[c] = lane_item[12*l + 3 +: 8];
          cell_mag[c] = lane_mag[l];
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_item[12*l +: 3] == 3'(c) && lane_update[l]) begin
          cell_write[c] = 1'b1;
        end
      end
    end
  end

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    mfi_clock_gate u_gate (
      .clk(clk),
      .enable(cell_write[c]),
      .test_enable(scan_en),
      .gated_clk(cell_clk[c])
    );

    logic [7:0]  hyp;
    logic [26:0] mag;

    always_ff @(posedge cell_clk[c]) begin
      hyp <= cell_hyp[c];
      mag <= cell_mag[c];
    end

    assign peak_hyp[c] = hyp;
    assign peak_mag[c] = mag;
  end

  // Readout
  logic       read_request;
  logic [2:0] read_cell;
  logic       read_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= 1'b0;
      pk_valid <= 1'b0;
    end else begin
      read_request <= pk_req;
      pk_valid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    read_cell <= pk_cell;
  end

  mfi_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_request),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    pk_hyp <= peak_hyp[read_cell];
    pk_mag <= peak_mag[read_cell];
  end

endmodule
