// Pop side of one engine: the choice between staying on the current bucket and moving on, virtual time, the current bucket's head, and the decision.
// A pop strobe in cycle p makes the choice, the head is taken in p + 1 (from the heads macro after a move), and in p + 2 its link is read and the pop commits, so the successor becomes the head or the bucket is marked empty. The decision leaves in p + 3.
// A move takes the nearest of the registered candidate and the buckets filled in this cycle or the two before, which the search has not yet seen.
// Virtual time and cur advance together by the target's distance.
module sfq_dequeue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pop,
  output logic        pop_ready,

  input  logic        cand_valid,
  input  logic [9:0]  cand,
  input  logic [7:0]  cand_head,
  output logic [9:0]  cand_distance,

  input  logic        append_valid,
  input  logic [7:0]  append_queue,
  input  logic [9:0]  append_bucket,
  input  logic        append_fill,
  input  logic        append_to_cur,
  input  logic [9:0]  append_distance,
  input  logic        choose_to_cur,
  input  logic        choose_fill,
  input  logic [9:0]  choose_distance,

  output logic [7:0]  link_queue,
  input  logic        link_valid,
  input  logic [7:0]  link_next,

  input  logic [3:0]  granularity,
  input  logic        granularity_write,
  input  logic [3:0]  granularity_next,

  output logic [23:0] virtual_time,
  output logic [9:0]  cur,
  output logic        cur_nonempty,
  output logic [1:0]  move_history,
  output logic [9:0]  move_distance,
  output logic        bitmap_clear,
  output logic        backlog_clear,

  output logic        dec_valid,
  output logic [7:0]  dec_queue
);

  // buckets filled where the search has not looked yet
  logic        fill_new;
  logic        fill_record;
  logic        fill_1_clk;
  logic        fill_1_valid;
  logic [7:0]  fill_1_queue;
  logic [9:0]  fill_1_bucket;
  logic [9:0]  fill_1_distance;
  logic [23:0] fill_1_time;
  logic        fill_2_clk;
  logic        fill_2_valid;
  logic [7:0]  fill_2_queue;
  logic [9:0]  fill_2_bucket;
  logic [9:0]  fill_2_distance;
  logic [23:0] fill_2_time;

  assign fill_new    = append_valid && choose_fill && !choose_to_cur;
  assign fill_record = append_valid && append_fill && !append_to_cur;

  // A record is used only while virtual time stays where it was filed, so its bucket's start is taken along.
  logic [23:0] append_time;

  assign append_time = virtual_time + (24'(append_distance) << granularity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_1_valid <= 1'b0;
      fill_2_valid <= 1'b0;
    end else begin
      fill_1_valid <= fill_record;
      fill_2_valid <= fill_1_valid;
    end
  end

  sfq_icg u_fill_1_icg (
    .clk         (clk),
    .enable      (fill_record),
    .test_enable (scan_en),
    .gated_clk   (fill_1_clk)
  );

  always_ff @(posedge fill_1_clk) begin
    fill_1_queue    <= append_queue;
    fill_1_bucket   <= append_bucket;
    fill_1_distance <= append_distance;
    fill_1_time     <= append_time;
  end

  sfq_icg u_fill_2_icg (
    .clk         (clk),
    .enable      (fill_1_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_2_clk)
  );

  always_ff @(posedge fill_2_clk) begin
    fill_2_queue    <= fill_1_queue;
    fill_2_bucket   <= fill_1_bucket;
    fill_2_distance <= fill_1_distance;
    fill_2_time     <= fill_1_time;
  end

  // at most one of them, because events are filed at least 4 cycles apart
  logic        fresh_valid;
  logic [7:0]  fresh_queue;
  logic [9:0]  fresh_bucket;
  logic [9:0]  fresh_distance;
  logic [23:0] fresh_time;
  logic [23:0] time_at_live;

  assign time_at_live = virtual_time + (24'(choose_distance) << granularity);

  always_comb begin
    fresh_valid = fill_new || fill_1_valid || fill_2_valid;
    if (fill_new) begin
      fresh_queue    = append_queue;
      fresh_bucket   = append_bucket;
      fresh_distance = choose_distance;
      fresh_time     = time_at_live;
    end else if (fill_1_valid) begin
      fresh_queue    = fill_1_queue;
      fresh_bucket   = fill_1_bucket;
      fresh_distance = fill_1_distance;
      fresh_time     = fill_1_time;
    end else begin
      fresh_queue    = fill_2_queue;
      fresh_bucket   = fill_2_bucket;
      fresh_distance = fill_2_distance;
      fresh_time     = fill_2_time;
    end
  end

  // choice, cycle p
  logic [7:0]  cur_head;
  logic        stay;
  logic [7:0]  stay_head;
  logic        take_fresh;
  logic [9:0]  target;
  logic [9:0]  target_distance;
  logic [23:0] time_at_cand;
  logic [23:0] target_time;
  logic        move;

  assign cand_distance   = cand - cur;
  assign stay            = cur_nonempty || (append_valid && choose_to_cur);
  assign stay_head       = cur_nonempty ? cur_head : append_queue;
  assign take_fresh      = fresh_valid && (!cand_valid || fresh_distance < cand_distance);
  assign target          = take_fresh ? fresh_bucket : cand;
  assign target_distance = take_fresh ? fresh_distance : cand_distance;
  assign time_at_cand    = virtual_time + (24'(cand_distance) << granularity);
  assign target_time     = take_fresh ? fresh_time : time_at_cand;
  assign move            = pop && !stay;

  // head, cycle p + 1
  logic       head_valid;
  logic       head_from_macro;
  logic [7:0] head_queue;

  always_ff @(posedge clk) begin
    if (pop) begin
      head_from_macro <= !stay && !take_fresh;
      head_queue      <= stay ? stay_head : fresh_queue;
    end
  end

  // link and commit, cycle p + 2
  logic commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      commit     <= 1'b0;
      dec_valid  <= 1'b0;
    end else begin
      head_valid <= pop;
      commit     <= head_valid;
      dec_valid  <= commit;
    end
    if (head_valid) link_queue <= head_from_macro ? cand_head : head_queue;
  end

  assign bitmap_clear  = commit && !link_valid;
  assign backlog_clear = commit;

  // The link register holds the popped queue through p + 3, so it drives the decision.
  assign dec_queue = link_queue;

  // current bucket and virtual time
  logic       fill_cur;

  assign fill_cur = append_valid && append_fill && append_to_cur;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      virtual_time <= '0;
      cur          <= '0;
      cur_nonempty <= 1'b0;
      move_history <= '0;
    end else begin
      if (granularity_write) begin
        virtual_time <= virtual_time & ~((24'd1 << granularity_next) - 24'd1);
        cur          <= 10'(virtual_time >> granularity_next);
      end else if (move) begin
        virtual_time <= target_time;
        cur          <= target;
      end
      if (move || fill_cur) cur_nonempty <= 1'b1;
      else if (bitmap_clear) cur_nonempty <= 1'b0;
      move_history <= {move_history[0], move};
    end
    if (move) move_distance <= target_distance;
    if (fill_cur) cur_head <= append_queue;
    else if (commit && link_valid) cur_head <= link_next;
  end

  // A pop strobe finds a listed queue and a free loop. Nothing is listed in reset or during the sweep, because no event is taken then.
  logic [8:0] listed;

  always_ff @(posedge clk) begin
    if (!rst_n) listed <= '0;
    else listed <= listed + 9'(append_valid) - 9'(commit);
  end

  assign pop_ready = rst_n && !head_valid && !commit && listed != '0;

  // pops only while ready, a target for every move, at most one unseen fill
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || pop_ready);
      assert (!move || cand_valid || fresh_valid);
      assert (2'(fill_record) + 2'(fill_1_valid) + 2'(fill_2_valid) <= 2'd1);
      assert (2'(move) + 2'(move_history[0]) + 2'(move_history[1]) <= 2'd1);
      assert (!(fill_cur && commit));
    end
  end

endmodule
