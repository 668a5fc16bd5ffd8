// Reset synchronizer: asserts at once, releases after two clock edges
module sfq_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // The only asynchronous reset of the design; these flops stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_n_out = sync_stage2;

endmodule
