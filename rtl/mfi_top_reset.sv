// Reset tree of the top: partition reset register and matched core release
module mfi_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  output logic part_rst_n,
  output logic core_rst_n,
  output logic apb_rst_n
);

  // The partitions release one register plus their own synchronizer after
  // the top's synchronizer, so the top's chain is that long as well.
  localparam int CHAIN = mfi_pkg::RESET_STAGES + 1;

  logic             sync_rst_n;
  logic             part_reset_q;
  logic [CHAIN-1:0] core_chain_q;

  mfi_reset_sync #(
    .STAGES(mfi_pkg::RESET_STAGES)
  ) u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(sync_rst_n)
  );

  // Partition reset register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_reset_q <= 1'b0;
    end else begin
      part_reset_q <= sync_rst_n;
    end
  end

  // Core release chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_chain_q <= '0;
    end else begin
      core_chain_q <= {core_chain_q[CHAIN-2:0], sync_rst_n};
    end
  end

  // Scan bypass
  assign part_rst_n = test_mode ? rst_n : part_reset_q;
  assign core_rst_n = test_mode ? rst_n : core_chain_q[CHAIN-1];

  mfi_reset_sync #(
    .STAGES(mfi_pkg::RESET_STAGES)
  ) u_apb_sync (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst_n_sync(apb_rst_n)
  );

endmodule
