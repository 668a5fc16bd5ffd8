// One start-time fair queuing engine: the tag unit, the queue-state banks, the bucket lists, the bitmap search and the pop side, with the engine's registers and counters.
// Events are taken at least 4 cycles apart and filed five cycles after they are taken, and a pop strobe gives its decision exactly three cycles later.
// Local registers answer two cycles after a request, and the queue-state registers once the banks have served them in a free cycle.
module sfq_engine #(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enq_valid,
  input  logic [7:0]  enq_queue,
  input  logic [13:0] enq_length,
  input  logic        enq_new,
  output logic        enq_take,

  output logic        pop_ready,
  input  logic        pop,
  output logic        dec_valid,
  output logic [7:0]  dec_queue,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  output logic        busy
);

  localparam logic [1:0] FIELD_WEIGHT = 2'd1;

  logic [3:0]  granularity;
  logic        granularity_write;
  logic        parity_inject;

  // tag unit
  logic        take_blocked;
  logic        forward_valid;
  logic [15:0] forward_weight;
  logic        read_valid;
  logic [7:0]  read_queue;
  logic [23:0] read_finish;
  logic [15:0] read_weight;
  logic        read_parity_error;
  logic        drop_zero;
  logic        drop_duplicate;
  logic        parity_event;
  logic        write_next;
  logic        tag_valid;
  logic [7:0]  tag_queue;
  logic [13:0] tag_length;
  logic [15:0] tag_weight;
  logic [23:0] tag_finish;
  logic [9:0]  tag_bucket;
  logic [9:0]  tag_distance;
  logic        backlog_any;
  logic [23:0] virtual_time;
  logic [9:0]  cur;
  logic        cur_nonempty;
  logic        backlog_clear;
  logic [7:0]  link_queue;

  assign enq_take = enq_valid && !busy && !take_blocked;

  sfq_tag u_tag (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .enq_take            (enq_take),
    .enq_queue           (enq_queue),
    .enq_length          (enq_length),
    .enq_new             (enq_new),
    .state_finish        (read_finish),
    .state_weight        (read_weight),
    .state_parity_error  (read_parity_error),
    .forward_valid       (forward_valid),
    .forward_weight      (forward_weight),
    .virtual_time        (virtual_time),
    .cur                 (cur),
    .granularity         (granularity),
    .backlog_clear       (backlog_clear),
    .backlog_clear_queue (link_queue),
    .take_blocked        (take_blocked),
    .read_valid          (read_valid),
    .read_queue          (read_queue),
    .drop_zero           (drop_zero),
    .drop_duplicate      (drop_duplicate),
    .parity_event        (parity_event),
    .write_next          (write_next),
    .tag_valid           (tag_valid),
    .tag_queue           (tag_queue),
    .tag_length          (tag_length),
    .tag_weight          (tag_weight),
    .tag_finish          (tag_finish),
    .tag_bucket          (tag_bucket),
    .tag_distance        (tag_distance),
    .backlog_any         (backlog_any)
  );

  // queue state
  logic        sweep;
  logic        access_req;
  logic        access_done;
  logic        access_error;
  logic [23:0] access_data;
  logic        access_parity_event;
  logic        held_write;
  logic [11:0] held_addr;
  logic [15:0] held_wdata;

  sfq_qstate u_qstate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .busy                (busy),
    .sweep               (sweep),
    .enq_take            (enq_take),
    .enq_queue           (enq_queue),
    .read_finish         (read_finish),
    .read_weight         (read_weight),
    .read_parity_error   (read_parity_error),
    .forward_valid       (forward_valid),
    .forward_weight      (forward_weight),
    .read_valid          (read_valid),
    .read_queue          (read_queue),
    .write_next          (write_next),
    .write_valid         (tag_valid),
    .write_queue         (tag_queue),
    .write_finish        (tag_finish),
    .write_weight        (tag_weight),
    .write_length        (tag_length),
    .write_inject        (parity_inject),
    .access_req          (access_req),
    .access_write        (held_write),
    .access_field        (held_addr[11:10]),
    .access_queue        (held_addr[9:2]),
    .access_weight       (held_wdata),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_data         (access_data),
    .access_parity_event (access_parity_event)
  );

  // bucket lists
  logic       cand_valid;
  logic [9:0] cand;
  logic [9:0] cand_distance;
  logic [7:0] cand_head;
  logic [1:0] move_history;
  logic [9:0] move_distance;
  logic [9:0] look_bucket;
  logic       look_set;
  logic       append_valid;
  logic [7:0] append_queue;
  logic [9:0] append_bucket;
  logic       append_fill;
  logic       append_to_cur;
  logic [9:0] append_distance;
  logic       choose_to_cur;
  logic       choose_fill;
  logic [9:0] choose_distance;
  logic       link_valid;
  logic [7:0] link_next;

  sfq_blist u_blist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tag_valid       (tag_valid),
    .tag_queue       (tag_queue),
    .tag_bucket      (tag_bucket),
    .tag_distance    (tag_distance),
    .cur             (cur),
    .cur_nonempty    (cur_nonempty),
    .cand_valid      (cand_valid),
    .cand            (cand),
    .cand_distance   (cand_distance),
    .move_history    (move_history),
    .move_distance   (move_distance),
    .look_bucket     (look_bucket),
    .look_set        (look_set),
    .append_valid    (append_valid),
    .append_queue    (append_queue),
    .append_bucket   (append_bucket),
    .append_fill     (append_fill),
    .append_to_cur   (append_to_cur),
    .append_distance (append_distance),
    .choose_to_cur   (choose_to_cur),
    .choose_fill     (choose_fill),
    .choose_distance (choose_distance),
    .cand_head       (cand_head),
    .link_queue      (link_queue),
    .link_valid      (link_valid),
    .link_next       (link_next)
  );

  // bitmap and search
  logic bitmap_clear;

  sfq_bitmap u_bitmap (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sweep         (sweep),
    .cur           (cur),
    .set_valid     (append_valid && append_fill),
    .set_bucket    (append_bucket),
    .clear_valid   (bitmap_clear),
    .look_bucket   (look_bucket),
    .look_set      (look_set),
    .cand_valid    (cand_valid),
    .cand          (cand)
  );

  // pop side
  sfq_dequeue u_dequeue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pop               (pop),
    .pop_ready         (pop_ready),
    .cand_valid        (cand_valid),
    .cand              (cand),
    .cand_head         (cand_head),
    .cand_distance     (cand_distance),
    .append_valid      (append_valid),
    .append_queue      (append_queue),
    .append_bucket     (append_bucket),
    .append_fill       (append_fill),
    .append_to_cur     (append_to_cur),
    .append_distance   (append_distance),
    .choose_to_cur     (choose_to_cur),
    .choose_fill       (choose_fill),
    .choose_distance   (choose_distance),
    .link_queue        (link_queue),
    .link_valid        (link_valid),
    .link_next         (link_next),
    .granularity       (granularity),
    .granularity_write (granularity_write),
    .granularity_next  (held_wdata[3:0]),
    .virtual_time      (virtual_time),
    .cur               (cur),
    .cur_nonempty      (cur_nonempty),
    .move_history      (move_history),
    .move_distance     (move_distance),
    .bitmap_clear      (bitmap_clear),
    .backlog_clear     (backlog_clear),
    .dec_valid         (dec_valid),
    .dec_queue         (dec_queue)
  );

  // register request, held until it is answered
  logic reg_clk;
  logic reg_pending;

  sfq_icg u_reg_icg (
    .clk         (clk),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

  always_ff @(posedge reg_clk) begin
    held_write <= reg_write;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) reg_pending <= 1'b0;
    else reg_pending <= reg_req;
  end

  // counters
  logic [15:0] zero_drops;
  logic [15:0] duplicate_drops;
  logic [15:0] parity_errors;
  logic [7:0]  parity_queue;
  logic        parity_flag;
  logic        calendar_empty;

  // An event of length 0 is dropped in its read cycle and leaves the calendar empty. Any other event keeps
  // it busy there, a duplicate too: the backlog lookup that tells one apart is too slow for this path.
  assign calendar_empty = !backlog_any && !(read_valid && !drop_zero);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_drops      <= '0;
      duplicate_drops <= '0;
      parity_errors   <= '0;
      parity_queue    <= '0;
    end else begin
      if (drop_zero && zero_drops != '1) zero_drops <= zero_drops + 16'd1;
      if (drop_duplicate && duplicate_drops != '1) duplicate_drops <= duplicate_drops + 16'd1;
      if ((parity_event || access_parity_event) && parity_errors != '1) parity_errors <= parity_errors + 16'd1;
      if (parity_event) parity_queue <= read_queue;
      else if (access_parity_event) parity_queue <= held_addr[9:2];
    end
  end

  // register decode, the cycle after the request
  logic        local_block;
  logic [7:0]  local_index;
  logic        decode_error;
  logic [23:0] decode_rdata;
  logic        status_clear;
  logic        inject_write;

  assign local_block = held_addr[11:10] == 2'd0;
  assign local_index = held_addr[9:2];

  always_comb begin
    decode_error      = 1'b0;
    decode_rdata      = '0;
    granularity_write = 1'b0;
    status_clear      = 1'b0;
    inject_write      = 1'b0;
    access_req        = 1'b0;
    if (busy || held_addr[1:0] != 2'd0) begin
      decode_error = 1'b1;
    end else if (!local_block) begin
      if (held_write && (held_addr[11:10] != FIELD_WEIGHT || held_wdata == '0)) decode_error = 1'b1;
      else access_req = reg_pending;
    end else begin
      case (local_index)
        8'd0: begin
          decode_rdata = {20'd0, granularity};
          if (held_write && (held_wdata[3:0] > 4'd12 || !calendar_empty)) decode_error = 1'b1;
          else granularity_write = reg_pending && held_write;
        end
        8'd1: begin
          decode_rdata = {22'd0, parity_flag, calendar_empty};
          status_clear = reg_pending && held_write && held_wdata[1];
        end
        8'd2: begin
          decode_rdata = virtual_time;
          decode_error = held_write;
        end
        8'd3: begin
          decode_rdata = {8'd0, zero_drops};
          decode_error = held_write;
        end
        8'd4: begin
          decode_rdata = {8'd0, duplicate_drops};
          decode_error = held_write;
        end
        8'd5: begin
          decode_rdata = {parity_queue, parity_errors};
          decode_error = held_write;
        end
        8'd6: begin
          decode_rdata = {23'd0, parity_inject};
          inject_write = reg_pending && held_write;
        end
        default: begin
          decode_error = 1'b1;
        end
      endcase
    end
  end

  // engine registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granularity   <= '0;
      parity_flag   <= 1'b0;
      parity_inject <= 1'b0;
    end else begin
      if (granularity_write) granularity <= held_wdata[3:0];
      if (parity_event || access_parity_event) parity_flag <= 1'b1;
      else if (status_clear) parity_flag <= 1'b0;
      if (inject_write) parity_inject <= held_wdata[0];
      else if (tag_valid) parity_inject <= 1'b0;
    end
  end

  // answers
  logic        local_ack;
  logic        local_error;
  logic [23:0] local_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) local_ack <= 1'b0;
    else local_ack <= reg_pending && !access_req;
    local_error <= decode_error;
    local_rdata <= decode_error ? 24'd0 : decode_rdata;
  end

  assign reg_ack   = local_ack || access_done;
  assign reg_error = local_ack ? local_error : access_error;
  assign reg_rdata = {8'd0, local_ack ? local_rdata : (access_error ? 24'd0 : access_data)};

  // one parity event a cycle, one register request at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(parity_event && access_parity_event));
      assert (!(reg_req && reg_pending));
    end
  end

endmodule
