// Queue-state bank as rebanked by the release, which the release check must pass
module sfq_qstate_rebanked (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [6:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;

  // fakeram_256x64 u_old (.clk(clk)); names in comments are not instances
  fakeram7_128x64 u_ram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );
endmodule
