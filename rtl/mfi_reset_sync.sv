// Reset synchronizer: asynchronous assert, release after STAGES edges
module mfi_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan bypass so that the tester controls the reset directly
  assign rst_n_sync = test_mode ? rst_n : stage[STAGES-1];

endmodule
