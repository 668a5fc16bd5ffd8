// Bucket lists of one engine: heads and tails of the 1,024 buckets in two-port macros, and each queue's successor in a 256-entry flip-flop array.
// An event is filed over three cycles after its tag registers load: the tail of its own bucket is read, then the tail of the current bucket (or of the candidate, where a pop may move there), and then it is linked behind the tail or becomes the head of an empty bucket.
// It goes to the current bucket instead when virtual time has passed its bucket's start since the tag was taken, which is exactly when the move since then (there is at most one) was longer than the event's distance from cur.
// The heads macro is read at the candidate every cycle, so a pop that moves finds its head one cycle later, and a popped head's link is read with the same cycle's link write forwarded.
module sfq_blist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       tag_valid,
  input  logic [7:0] tag_queue,
  input  logic [9:0] tag_bucket,
  input  logic [9:0] tag_distance,

  input  logic [9:0] cur,
  input  logic       cur_nonempty,
  input  logic       cand_valid,
  input  logic [9:0] cand,
  input  logic [9:0] cand_distance,
  input  logic [1:0] move_history,
  input  logic [9:0] move_distance,

  output logic [9:0] look_bucket,
  input  logic       look_set,

  output logic       append_valid,
  output logic [7:0] append_queue,
  output logic [9:0] append_bucket,
  output logic       append_fill,
  output logic       append_to_cur,
  output logic [9:0] append_distance,
  output logic       choose_to_cur,
  output logic       choose_fill,
  output logic [9:0] choose_distance,

  output logic [7:0] cand_head,

  input  logic [7:0] link_queue,
  output logic       link_valid,
  output logic [7:0] link_next
);

  function automatic logic [7:0] lane(input logic [63:0] word, input logic [2:0] index);
    return word[8 * index +: 8];
  endfunction

  // stage valids after the tag, k + 4 and k + 5
  logic tail_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid   <= 1'b0;
      append_valid <= 1'b0;
    end else begin
      tail_valid   <= tag_valid;
      append_valid <= tail_valid;
    end
  end

  assign look_bucket = tag_bucket;

  // tails reads: own bucket in k + 3, current or candidate bucket in k + 4
  logic [63:0] tails_rdata;
  logic [9:0]  cur_side;
  logic [2:0]  cur_side_lane;
  logic        tail_clk;
  logic [7:0]  own_tail;
  logic [7:0]  cur_tail;

  assign cur_side = cur_nonempty ? cur : cand;

  sfq_icg u_tail_icg (
    .clk         (clk),
    .enable      (tail_valid),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // The list write's distance is prepared in k + 4 for both cases of that cycle: no move, or a move, which can only go to the candidate.
  // A pop in k + 5 meets the list write only when no pop moved in k + 4, so it takes the first case straight from its register.
  logic       early_behind;
  logic [9:0] early_distance;
  logic       moved_behind;
  logic [9:0] moved_distance;
  logic       moved_to_cur;
  logic [9:0] moved_distance_q;

  assign {early_behind, early_distance} = {1'b0, tag_distance} - {1'b0, move_history != 2'b00 ? move_distance : 10'd0};
  assign {moved_behind, moved_distance} = {1'b0, tag_distance} - {1'b0, cand_distance};

  always_ff @(posedge tail_clk) begin
    own_tail         <= lane(tails_rdata, tag_bucket[2:0]);
    cur_side_lane    <= cur_side[2:0];
    choose_to_cur    <= early_behind || early_distance == '0;
    choose_distance  <= early_distance;
    moved_to_cur     <= moved_behind || moved_distance == '0;
    moved_distance_q <= moved_distance;
  end

  assign cur_tail    = lane(tails_rdata, cur_side_lane);
  assign choose_fill = !(choose_to_cur ? cur_nonempty : look_set);

  // list write, k + 5
  logic       nonempty;
  logic [7:0] tail;
  logic       link_write;
  logic [7:0] lane_mask;

  assign append_to_cur   = move_history[0] ? moved_to_cur : choose_to_cur;
  assign append_distance = move_history[0] ? moved_distance_q : choose_distance;
  assign append_bucket   = append_to_cur ? cur : tag_bucket;
  assign nonempty        = append_to_cur ? cur_nonempty : look_set;
  assign tail            = append_to_cur ? cur_tail : own_tail;
  assign append_fill     = !nonempty;
  assign append_queue    = tag_queue;
  assign link_write      = append_valid && nonempty;
  assign lane_mask       = 8'h01 << append_bucket[2:0];

  logic [63:0] write_mask;
  logic [63:0] heads_rdata;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      write_mask[i] = lane_mask[i / 8];
    end
  end

  sfq_sram_tp u_heads (
    .clk     (clk),
    .rd_en   (cand_valid && !cur_nonempty),
    .rd_addr (cand[9:3]),
    .rd_data (heads_rdata),
    .wr_en   (append_valid && append_fill),
    .wr_addr (append_bucket[9:3]),
    .wr_data ({8{tag_queue}}),
    .wr_mask (write_mask)
  );

  sfq_sram_tp u_tails (
    .clk     (clk),
    .rd_en   (tag_valid || tail_valid),
    .rd_addr (tag_valid ? tag_bucket[9:3] : cur_side[9:3]),
    .rd_data (tails_rdata),
    .wr_en   (append_valid),
    .wr_addr (append_bucket[9:3]),
    .wr_data ({8{tag_queue}}),
    .wr_mask (write_mask)
  );

  // head of the candidate bucket, one cycle after its read
  logic [2:0] cand_lane;

  always_ff @(posedge clk) begin
    cand_lane <= cand[2:0];
  end

  assign cand_head = lane(heads_rdata, cand_lane);

  // links: an entry's successor is clocked only when a queue is linked behind it
  logic [255:0]      link_set;
  logic [255:0][7:0] successor;

  for (genvar e = 0; e < 256; e++) begin : g_link
    logic       link_clk;
    logic [7:0] entry;
    logic       entry_set;

    sfq_icg u_icg (
      .clk         (clk),
      .enable      (link_write && tail == 8'(e)),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      entry <= tag_queue;
    end

    assign successor[e] = entry;

    // a filed queue has no successor yet
    always_ff @(posedge clk) begin
      if (link_write && tail == 8'(e)) entry_set <= 1'b1;
      else if (append_valid && tag_queue == 8'(e)) entry_set <= 1'b0;
    end

    assign link_set[e] = entry_set;
  end

  // The popped head is the tail of cur exactly when it has no successor, so an append to cur in the same cycle links behind it.
  logic link_forward;

  assign link_forward = append_valid && append_to_cur && cur_nonempty && !link_set[link_queue];
  assign link_valid   = link_set[link_queue] || link_forward;
  assign link_next    = link_forward ? tag_queue : successor[link_queue];

  // a move in k + 4 went to the candidate of that cycle
  always_ff @(posedge clk) begin
    if (rst_n && append_valid && move_history[0]) begin
      assert (move_distance == tag_distance - moved_distance_q);
    end
  end

endmodule
