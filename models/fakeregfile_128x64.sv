// Behavioural model of the fakeregfile_128x64 two-port macro with a bit write mask, from its Liberty and LEF pins
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Bits outside the mask keep their old value, X included.
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read at the edge of a write to the same word returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
