// Start tag, finish tag and bucket of an enqueued queue, with the engine's backlog vector and its three epoch vectors.
// An event taken in cycle k meets its state word in k + 1, where zero lengths and duplicates are dropped and the backlog bit is set. In k + 2 the start tag is chosen, clamped and quantized while the increment is multiplied, and in k + 3 the finish tag is added for the state write and its epoch recorded.
// Each stage register loads once per event and then holds it, because events are taken at least 4 cycles apart, so a later stage may read an earlier stage's register.
// The three age vectors record the epoch of V in which each queue's finish tag was written.
module sfq_tag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enq_take,
  input  logic [7:0]  enq_queue,
  input  logic [13:0] enq_length,
  // An event's new flag does not change how its start tag is taken: every stored tag is judged by its age.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        enq_new,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [23:0] state_finish,
  input  logic [15:0] state_weight,
  input  logic        state_parity_error,
  input  logic        forward_valid,
  input  logic [15:0] forward_weight,

  input  logic [23:0] virtual_time,
  input  logic [9:0]  cur,
  input  logic [3:0]  granularity,

  input  logic        backlog_clear,
  input  logic [7:0]  backlog_clear_queue,

  output logic        take_blocked,
  output logic        read_valid,
  output logic [7:0]  read_queue,
  output logic        drop_zero,
  output logic        drop_duplicate,
  output logic        parity_event,
  output logic        write_next,
  output logic        tag_valid,
  output logic [7:0]  tag_queue,
  output logic [13:0] tag_length,
  output logic [15:0] tag_weight,
  output logic [23:0] tag_finish,
  output logic [9:0]  tag_bucket,
  output logic [9:0]  tag_distance,
  output logic        backlog_any
);

  // take history
  logic take_2;
  logic take_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      take_2     <= 1'b0;
      take_3     <= 1'b0;
    end else begin
      read_valid <= enq_take;
      take_2     <= read_valid;
      take_3     <= take_2;
    end
  end

  assign take_blocked = read_valid || take_2 || take_3;

  // event, held from k + 1 to k + 4
  logic        event_clk;
  logic [13:0] event_length;

  sfq_icg u_event_icg (
    .clk         (clk),
    .enable      (enq_take),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    read_queue   <= enq_queue;
    event_length <= enq_length;
  end

  // An event taken in its queue's commit cycle finds the backlog bit already cleared at k + 1, so the
  // match is kept here and the event is still dropped as a duplicate, as the interface states.
  logic take_at_commit;

  always_ff @(posedge event_clk) begin
    take_at_commit <= backlog_clear && backlog_clear_queue == enq_queue;
  end

  // drops and backlog, k + 1
  logic [255:0] backlog;
  logic         duplicate;
  logic         zero_length;
  logic         keep;

  assign duplicate      = backlog[read_queue] || take_at_commit;
  assign zero_length    = event_length == '0;
  assign keep           = read_valid && !duplicate && !zero_length;
  assign drop_zero      = read_valid && zero_length;
  assign drop_duplicate = read_valid && !zero_length && duplicate;
  assign parity_event   = keep && state_parity_error && !forward_valid;
  assign backlog_any    = |backlog;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      for (int q = 0; q < 256; q++) begin
        if (keep && read_queue == 8'(q)) backlog[q] <= 1'b1;
        else if (backlog_clear && backlog_clear_queue == 8'(q)) backlog[q] <= 1'b0;
      end
    end
  end

  // stored tag and weight, held from k + 2 to k + 5
  logic        word_clk;
  logic [23:0] stored_finish;
  logic [15:0] stored_weight;
  logic        stored_bad;

  sfq_icg u_word_icg (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // A word that fails parity is replaced by a fresh one with inverse weight 256, unless a weight write of the queue, which counts the error, is repairing it.
  always_ff @(posedge word_clk) begin
    stored_finish <= state_finish;
    if (forward_valid) stored_weight <= forward_weight;
    else if (state_parity_error) stored_weight <= 16'd256;
    else stored_weight <= state_weight;
    stored_bad <= state_parity_error && !forward_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) write_next <= 1'b0;
    else write_next <= keep;
  end

  // epoch of each queue's last written tag
  logic [255:0] age_current;
  logic [255:0] age_previous;
  logic [255:0] age_older;
  logic [1:0]   epoch_seen;
  logic         epoch_moved;
  logic         written_last;

  // The vectors shift in the cycle after V crosses an epoch boundary, which keeps the move's timing off their 768 flip-flops.
  // A tag written in the move's own cycle is written again in the shift cycle, so it stays current, and a lookup in the shift cycle reads the vectors as shifted.
  assign epoch_moved = virtual_time[23:22] != epoch_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_seen   <= '0;
      written_last <= 1'b0;
    end else begin
      epoch_seen   <= virtual_time[23:22];
      written_last <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_current  <= '0;
      age_previous <= '0;
      age_older    <= '0;
    end else begin
      for (int q = 0; q < 256; q++) begin
        if ((tag_valid || written_last) && tag_queue == 8'(q)) begin
          age_current[q]  <= 1'b1;
          age_previous[q] <= 1'b0;
          age_older[q]    <= 1'b0;
        end else if (epoch_moved) begin
          age_current[q]  <= 1'b0;
          age_previous[q] <= age_current[q];
          age_older[q]    <= age_previous[q];
        end
      end
    end
  end

  // start tag, clamp and bucket, k + 2
  logic [23:0] lead;
  logic [23:0] lead_buckets;
  logic [9:0]  finish_buckets;
  logic [23:0] clamp_start;
  logic        later;
  logic        use_stored;
  logic        clamp;
  logic [23:0] start;
  logic [9:0]  bucket;
  logic [9:0]  distance;
  logic [29:0] product;
  logic [21:0] increment;

  assign lead           = stored_finish - virtual_time;
  assign lead_buckets   = lead >> granularity;
  assign finish_buckets = 10'(stored_finish >> granularity);
  assign clamp_start    = virtual_time + (24'd1023 << granularity);
  assign later          = lead != '0 && !lead[23];

  // Every event trusts its stored tag by age, a requeue as a new event. A tag of this epoch or the last counts if it leads V, and an older one only if it leads by less than an epoch.
  // In the shift cycle the vectors are read as shifted, because a tag three epochs back can wrap round to look less than an epoch ahead.
  logic recent_epoch;
  logic older_epoch;

  always_comb begin
    if (epoch_moved) begin
      recent_epoch = age_current[read_queue];
      older_epoch  = age_previous[read_queue];
    end else begin
      recent_epoch = age_current[read_queue] || age_previous[read_queue];
      older_epoch  = age_older[read_queue];
    end
    if (stored_bad) use_stored = 1'b0;
    else if (recent_epoch) use_stored = later;
    else if (older_epoch) use_stored = lead[23:22] == 2'b00;
    else use_stored = 1'b0;
  end

  assign clamp = use_stored && lead_buckets[23:10] != '0;

  always_comb begin
    if (clamp) begin
      start    = clamp_start;
      bucket   = cur - 10'd1;
      distance = 10'd1023;
    end else if (use_stored) begin
      start    = stored_finish;
      bucket   = finish_buckets;
      distance = lead_buckets[9:0];
    end else begin
      start    = virtual_time;
      bucket   = cur;
      distance = '0;
    end
  end

  // increment, rounded up so that it is never zero
  assign product   = event_length * stored_weight;
  assign increment = 22'((32'(product) + 32'd255) >> 8);

  // tag registers, held from k + 3 to k + 6
  logic        tag_clk;
  logic [23:0] tag_start;
  logic [21:0] tag_increment;

  sfq_icg u_tag_icg (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_queue     <= read_queue;
    tag_start     <= start;
    tag_increment <= increment;
    tag_bucket    <= bucket;
    tag_distance  <= distance;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) tag_valid <= 1'b0;
    else tag_valid <= write_next;
  end

  // finish tag, k + 3
  assign tag_finish = tag_start + 24'(tag_increment);
  assign tag_length = event_length;
  assign tag_weight = stored_weight;

endmodule
