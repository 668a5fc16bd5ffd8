// Scan shift through every chain of a netlist, both clocks at 10 ns
`timescale 1ns/1ps

module check_scan_shift;

  `include "scan_chains.svh"

  // The pattern must be seen over at least this many cycles after a chain's length.
  localparam int WINDOW = 64;
  localparam int CYCLES = LONGEST + WINDOW;

  logic                core_clk = 1'b0;
  logic                fab_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  always #5 core_clk = ~core_clk;
  always #5 fab_clk = ~fab_clk;

  `SCAN_TOP dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .enq_valid   (1'b0),
    .enq_data    ('0),
    .enq_ready   (),
    .crd_valid   (1'b0),
    .crd_engine  ('0),
    .crd_ready   (),
    .dec_valid   (),
    .dec_ready   (1'b0),
    .dec_engine  (),
    .dec_queue   (),
    .fab_clk     (fab_clk),
    .fab_rst_n   (1'b1),
    .ahb_hsel    (1'b0),
    .ahb_hwrite  (1'b0),
    .ahb_hready  (1'b1),
    .ahb_haddr   ('0),
    .ahb_htrans  ('0),
    .ahb_hsize   ('0),
    .ahb_hwdata  ('0),
    .ahb_hreadyout (),
    .ahb_hresp   (),
    .ahb_hrdata  (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic pattern [CHAINS][CYCLES+1];
  logic seen [CHAINS][CYCLES+1];

  // Cycles after which a chain's output repeats its input, or its complement, to the last cycle
  function automatic int shift_length(int chain, logic inverted);
    for (int length = 0; length + WINDOW <= CYCLES; length++) begin
      int cycle;
      for (cycle = length; cycle <= CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (pattern[chain][cycle - length] ^ inverted)) begin
          break;
        end
      end
      if (cycle > CYCLES) begin
        return length;
      end
    end
    return -1;
  endfunction

  initial begin
    int failed;

    // Bit k of a pattern is at scan_in before clock edge k + 1, and seen[k] is read after edge k.
    foreach (pattern[chain, cycle]) begin
      pattern[chain][cycle] = 1'($urandom);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      seen[chain][0] = scan_out[chain];
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int true_length = shift_length(chain, 1'b0);
      automatic int inverted_length = shift_length(chain, 1'b1);
      automatic int length = true_length >= 0 ? true_length : inverted_length;
      automatic logic inverted = true_length < 0 && inverted_length >= 0;
      automatic logic ok = CHAIN_LENGTH[chain] > 0 && length == CHAIN_LENGTH[chain] &&
                           inverted == CHAIN_INVERTS[chain];
      automatic string traced = CHAIN_LENGTH[chain] < 0 ? "not whole in the netlist" :
                                $sformatf("%4d flops in the netlist", CHAIN_LENGTH[chain]);
      if (length < 0) begin
        $display("chain %2d: %s, pattern never seen at scan_out  FAIL", chain, traced);
      end else begin
        $display("chain %2d: %s, pattern seen %s after %4d cycles  %s", chain, traced,
                 inverted ? "inverted" : "true    ", length, ok ? "pass" : "FAIL");
      end
      failed += !ok;
    end

    $display("scan shift: %0d cycles, %0d of %0d chains failed", CYCLES, failed, CHAINS);
    if (failed) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
