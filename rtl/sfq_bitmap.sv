// Non-empty bitmap of the 1,024 calendar buckets, with the circular search for the next bucket after the current one.
// The bits sit in 32 clock-gated groups of 32, and a group is clocked only when a set or clear targets it, or in reset and the sweep, which clear it.
// The search runs in two stages: the first sums up each group and the halves of cur's own group above and below cur, the second takes the first group after cur's, with wrap-around, and registers the candidate.
// A candidate thus reflects the bitmap and cur of two cycles before, and the pointer is decoded per group and per lane, so no net of the search fans out to all 1,024 bits.
module sfq_bitmap (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       sweep,
  input  logic [9:0] cur,
  input  logic       set_valid,
  input  logic [9:0] set_bucket,
  input  logic       clear_valid,
  input  logic [9:0] look_bucket,
  output logic       look_set,
  output logic       cand_valid,
  output logic [9:0] cand
);

  function automatic logic [4:0] lowest_set(input logic [31:0] word);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (word[i]) index = 5'(i);
    end
    return index;
  endfunction

  logic [31:0][31:0] bits;
  logic              init;

  logic [31:0] cur_group_hit;
  logic [31:0] cur_lane_hit;
  logic [31:0] set_group_hit;
  logic [31:0] set_lane_hit;
  logic [31:0] lane_above;
  logic [31:0] lane_below;

  assign init = !rst_n || sweep;

  // pointer decode
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      cur_group_hit[i] = cur[9:5] == 5'(i);
      cur_lane_hit[i]  = cur[4:0] == 5'(i);
      set_group_hit[i] = set_bucket[9:5] == 5'(i);
      set_lane_hit[i]  = set_bucket[4:0] == 5'(i);
      lane_above[i]    = 5'(i) > cur[4:0];
      lane_below[i]    = 5'(i) < cur[4:0];
    end
  end

  // bit groups
  for (genvar g = 0; g < 32; g++) begin : g_group
    logic        group_set;
    logic        group_clear;
    logic        gated_clk;
    logic [31:0] word;
    logic [31:0] next_bits;

    assign group_set   = set_valid && set_group_hit[g];
    assign group_clear = clear_valid && cur_group_hit[g];

    sfq_icg u_icg (
      .clk         (clk),
      .enable      (init || group_set || group_clear),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_comb begin
      next_bits = word;
      if (group_set) next_bits = next_bits | set_lane_hit;
      if (group_clear) next_bits = next_bits & ~cur_lane_hit;
    end

    always_ff @(posedge gated_clk) begin
      if (init) word <= '0;
      else word <= next_bits;
    end

    assign bits[g] = word;
  end

  // lookup for the append
  always_ff @(posedge clk) begin
    look_set <= bits[look_bucket[9:5]][look_bucket[4:0]];
  end

  // circular search, first stage: per-group summaries and the current group's halves
  logic [31:0]      group_any;
  logic [31:0][4:0] group_first;
  logic [31:0]      cur_word;
  logic [31:0]      upper_word;
  logic [31:0]      lower_word;

  always_comb begin
    cur_word = '0;
    for (int g = 0; g < 32; g++) begin
      group_any[g]   = |bits[g];
      group_first[g] = lowest_set(bits[g]);
      cur_word       = cur_word | (bits[g] & {32{cur_group_hit[g]}});
    end
    upper_word = cur_word & lane_above;
    lower_word = cur_word & lane_below;
  end

  logic [31:0]      group_any_q;
  logic [31:0][4:0] group_first_q;
  logic             upper_any_q;
  logic [4:0]       upper_first_q;
  logic             lower_any_q;
  logic [4:0]       lower_first_q;
  logic [4:0]       cur_group_q;

  always_ff @(posedge clk) begin
    group_any_q   <= group_any;
    upper_any_q   <= |upper_word;
    lower_any_q   <= |lower_word;
    group_first_q <= group_first;
    upper_first_q <= lowest_set(upper_word);
    lower_first_q <= lowest_set(lower_word);
    cur_group_q   <= cur[9:5];
  end

  // second stage: first group after the current one, with wrap-around
  logic [31:0] group_above_q;
  logic [31:0] group_below_q;
  logic [31:0] after_groups;
  logic [31:0] before_groups;
  logic [4:0]  pick;
  logic        next_valid;
  logic [9:0]  next_cand;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      group_above_q[i] = 5'(i) > cur_group_q;
      group_below_q[i] = 5'(i) < cur_group_q;
    end
    after_groups  = group_any_q & group_above_q;
    before_groups = group_any_q & group_below_q;
    next_valid    = upper_any_q || (|after_groups) || (|before_groups) || lower_any_q;
    pick          = '0;
    if (upper_any_q) begin
      next_cand = {cur_group_q, upper_first_q};
    end else if (|after_groups) begin
      pick      = lowest_set(after_groups);
      next_cand = {pick, group_first_q[pick]};
    end else if (|before_groups) begin
      pick      = lowest_set(before_groups);
      next_cand = {pick, group_first_q[pick]};
    end else begin
      next_cand = {cur_group_q, lower_first_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) cand_valid <= 1'b0;
    else cand_valid <= next_valid;
    cand <= next_cand;
  end

  // a bucket is never set and cleared in one cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(set_valid && clear_valid && set_bucket == cur));
    end
  end

endmodule
