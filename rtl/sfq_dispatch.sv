// Dispatcher between the three core links and the engines.
// Enqueue events pass an input register into a skid buffer per engine, whose head the engine takes, and credits pass an input register into a held-credit counter per engine, which strobes the engine's pop whenever the engine can choose and its decision buffer has room.
// Each engine's decisions queue in their own small buffer, and a merge moves one a cycle to the output register: a credit reserves its engine's turn four cycles after its own input register, when its decision is due, turns that no credit reserved go round robin, and a spare register takes the merged decision while the shaper holds dec_ready low.
// For four cycles after the shaper last held a decision every turn goes round robin, so that no engine's reserved turns can all fall on cycles in which the merge is closed, whatever dec_ready does.
// Both readies come from registers that look at every engine's buffer, never at the engine field on offer, and are forced low by the reset pin and while any engine is busy.
module sfq_dispatch #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_n_pin,

  input  logic                     enq_valid,
  output logic                     enq_ready,
  input  logic [25:0]              enq_data,

  input  logic                     crd_valid,
  output logic                     crd_ready,
  input  logic [2:0]               crd_engine,

  output logic                     dec_valid,
  input  logic                     dec_ready,
  output logic [2:0]               dec_engine,
  output logic [7:0]               dec_queue,

  output logic [ENGINES-1:0]       engine_enq_valid,
  output logic [ENGINES-1:0][7:0]  engine_enq_queue,
  output logic [ENGINES-1:0][13:0] engine_enq_length,
  output logic [ENGINES-1:0]       engine_enq_new,
  input  logic [ENGINES-1:0]       engine_enq_take,
  input  logic [ENGINES-1:0]       engine_pop_ready,
  output logic [ENGINES-1:0]       engine_pop,
  input  logic [ENGINES-1:0]       engine_dec_valid,
  input  logic [ENGINES-1:0][7:0]  engine_dec_queue,
  input  logic [ENGINES-1:0]       engine_busy,

  output logic [15:0]              enq_bad_engine,
  output logic [15:0]              crd_bad_engine
);

  localparam int SKID_DEPTH = 3;
  localparam int CREDIT_MAX = 63;
  localparam int DEC_DEPTH  = 4;

  logic any_busy;

  assign any_busy = |engine_busy;

  // enqueue input register
  logic        enq_ready_q;
  logic        enq_accept;
  logic        enq_in_valid;
  logic [25:0] enq_in_data;
  logic [2:0]  enq_in_engine;
  logic        enq_in_bad;

  assign enq_accept    = enq_valid && enq_ready_q;
  assign enq_in_engine = enq_in_data[25:23];
  assign enq_in_bad    = enq_in_engine >= 3'(ENGINES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_in_valid <= 1'b0;
    end else begin
      enq_in_valid <= enq_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_accept) begin
      enq_in_data <= enq_data;
    end
  end

  // bad enqueue engines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_bad_engine <= '0;
    end else if (enq_in_valid && enq_in_bad && enq_bad_engine != 16'hFFFF) begin
      enq_bad_engine <= enq_bad_engine + 16'd1;
    end
  end

  // skid buffers
  logic [ENGINES-1:0] skid_room;

  for (genvar e = 0; e < ENGINES; e++) begin : g_skid
    logic                       push;
    logic                       take;
    logic [1:0]                 count;
    logic [SKID_DEPTH-1:0][22:0] entry;

    assign push = enq_in_valid && enq_in_engine == 3'(e);
    assign take = engine_enq_take[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 2'(push) - 2'(take);
      end
    end

    // Entry 0 is the head, so the engine reads its event straight from flops.
    always_ff @(posedge clk) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (take) begin
          if (push && 2'(i + 1) == count) begin
            entry[i] <= enq_in_data[22:0];
          end else if (i < SKID_DEPTH - 1) begin
            entry[i] <= entry[(i + 1) % SKID_DEPTH];
          end
        end else if (push && 2'(i) == count) begin
          entry[i] <= enq_in_data[22:0];
        end
      end
    end

    // The next two accepted events may both come here, and the one in the input register too.
    assign skid_room[e] = 3'(count) + 3'(push) <= 3'(SKID_DEPTH - 2);

    assign engine_enq_valid[e]  = count != 2'd0;
    assign engine_enq_queue[e]  = entry[0][22:15];
    assign engine_enq_length[e] = entry[0][14:1];
    assign engine_enq_new[e]    = entry[0][0];

    // skid bounds
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(push && !take && count == 2'(SKID_DEPTH)));
        assert (!(take && count == 2'd0));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_ready_q <= 1'b0;
    end else begin
      enq_ready_q <= !any_busy && &skid_room;
    end
  end

  // The pin term covers the part of a cycle before the reset synchronizer's output falls through.
  assign enq_ready = enq_ready_q && rst_n && rst_n_pin;

  // credit input register
  logic       crd_ready_q;
  logic       crd_accept;
  logic       crd_in_valid;
  logic [2:0] crd_in_engine;
  logic       crd_in_bad;

  assign crd_accept = crd_valid && crd_ready_q;
  assign crd_in_bad = crd_in_engine >= 3'(ENGINES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_in_valid <= 1'b0;
    end else begin
      crd_in_valid <= crd_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (crd_accept) begin
      crd_in_engine <= crd_engine;
    end
  end

  // bad credit engines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_bad_engine <= '0;
    end else if (crd_in_valid && crd_in_bad && crd_bad_engine != 16'hFFFF) begin
      crd_bad_engine <= crd_bad_engine + 16'd1;
    end
  end

  // output slot reservations
  logic       reserve_valid [3];
  logic [2:0] reserve_engine [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid[0] <= 1'b0;
      reserve_valid[1] <= 1'b0;
      reserve_valid[2] <= 1'b0;
    end else begin
      reserve_valid[0] <= crd_in_valid && !crd_in_bad;
      reserve_valid[1] <= reserve_valid[0];
      reserve_valid[2] <= reserve_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    reserve_engine[0] <= crd_in_engine;
    reserve_engine[1] <= reserve_engine[0];
    reserve_engine[2] <= reserve_engine[1];
  end

  // held credits, pops and decision buffers
  logic [ENGINES-1:0]      credit_room;
  logic [ENGINES-1:0]      dec_pending;
  logic [ENGINES-1:0][7:0] dec_head;
  logic [ENGINES-1:0]      grant;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_credit
    logic                       credit_new;
    logic [5:0]                 credit_count;
    logic                       has_credit;
    logic [2:0]                 pop_history;
    logic [2:0]                 fifo_count;
    logic [DEC_DEPTH-1:0][7:0]  fifo_entry;
    logic                       fifo_room;
    logic [2:0]                 count_waiting;
    logic [2:0]                 count_taken;
    logic [DEC_DEPTH-1:0][7:0]  entry_waiting;
    logic [DEC_DEPTH-1:0][7:0]  entry_taken;

    assign credit_new = crd_in_valid && crd_in_engine == 3'(e);
    assign has_credit = credit_count != 6'd0 || credit_new;

    // Decisions already owed by the last three pops need their places in the buffer.
    assign fifo_room     = fifo_count + 3'(pop_history[0]) + 3'(pop_history[1]) + 3'(pop_history[2]) < 3'(DEC_DEPTH);
    assign engine_pop[e] = has_credit && engine_pop_ready[e] && fifo_room;

    // The pop arrives late from the engine, so it only selects between counts prepared from the flops.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count <= '0;
      end else if (credit_new && !engine_pop[e]) begin
        credit_count <= credit_count + 6'd1;
      end else if (!credit_new && engine_pop[e]) begin
        credit_count <= credit_count - 6'd1;
      end
    end

    // Three more credits can land before this counter is seen again.
    assign credit_room[e] = credit_count <= 6'(CREDIT_MAX - 3);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pop_history <= '0;
      end else begin
        pop_history <= {pop_history[1:0], engine_pop[e]};
      end
    end

    // A decision goes straight to the output register when the buffer is empty and the engine wins the turn.
    assign dec_pending[e] = fifo_count != 3'd0 || engine_dec_valid[e];
    assign dec_head[e]    = fifo_count != 3'd0 ? fifo_entry[0] : engine_dec_queue[e];

    // buffer update
    always_comb begin
      count_waiting = fifo_count + 3'(engine_dec_valid[e]);
      if (fifo_count == 3'd0) begin
        count_taken = 3'd0;
      end else begin
        count_taken = fifo_count - 3'd1 + 3'(engine_dec_valid[e]);
      end
      for (int i = 0; i < DEC_DEPTH; i++) begin
        if (engine_dec_valid[e] && 3'(i) == fifo_count) begin
          entry_waiting[i] = engine_dec_queue[e];
        end else begin
          entry_waiting[i] = fifo_entry[i];
        end
        if (engine_dec_valid[e] && 3'(i + 1) == fifo_count) begin
          entry_taken[i] = engine_dec_queue[e];
        end else begin
          entry_taken[i] = fifo_entry[(i + 1) % DEC_DEPTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_count <= '0;
      end else if (grant[e]) begin
        fifo_count <= count_taken;
      end else begin
        fifo_count <= count_waiting;
      end
    end

    always_ff @(posedge clk) begin
      if (grant[e]) begin
        fifo_entry <= entry_taken;
      end else if (engine_dec_valid[e]) begin
        fifo_entry <= entry_waiting;
      end
    end

    // The engine answers exactly three cycles after each pop, and the buffer never overfills.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (engine_dec_valid[e] == pop_history[2]);
        assert (!(engine_dec_valid[e] && !grant[e] && fifo_count == 3'(DEC_DEPTH)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_ready_q <= 1'b0;
    end else begin
      crd_ready_q <= !any_busy && &credit_room;
    end
  end

  assign crd_ready = crd_ready_q && rst_n && rst_n_pin;

  // decision merge
  logic               dec_valid_q;
  logic               out_free;
  logic               spare_valid;
  logic [2:0]         spare_engine;
  logic [7:0]         spare_queue;
  logic               merge_open;
  logic               merge_any;
  logic [ENGINES-1:0] reserved;
  logic               reserved_hit;
  logic [ENGINES-1:0] round_robin_next;
  logic [ENGINES-1:0] round_robin_mask;
  logic [ENGINES-1:0] round_robin_pick;
  logic [ENGINES-1:0] round_robin_grant;
  logic [ENGINES-1:0] slot_grant;
  logic               reserved_wins;
  logic               link_held;
  logic [2:0]         calm_cycles;
  logic               congested;
  logic [2:0]         grant_engine;
  logic [7:0]         grant_queue;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      reserved[e] = reserve_valid[2] && reserve_engine[2] == 3'(e);
    end
  end

  assign reserved_hit = |(reserved & dec_pending);

  // Lowest pending engine at or above the pointer, else the lowest pending one.
  assign round_robin_mask  = dec_pending & ~(round_robin_next - ENGINES'(1));
  assign round_robin_pick  = round_robin_mask != '0 ? round_robin_mask : dec_pending;
  assign round_robin_grant = round_robin_pick & (~round_robin_pick + ENGINES'(1));

  // congestion
  // A reservation that falls on a cycle in which the merge is closed is lost, and under a periodic dec_ready the
  // other engines' reservations can take every open cycle. The merge is closed only right after cycles in which the
  // shaper held a decision, so for four cycles after such a hold the reservations give way to the round robin. A fresh
  // credit sent once dec_ready has risen is due later than that, so its reserved turn still holds.
  assign link_held = dec_valid_q && !dec_ready;
  assign congested = calm_cycles != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calm_cycles <= 3'd4;
    end else if (link_held) begin
      calm_cycles <= '0;
    end else if (congested) begin
      calm_cycles <= calm_cycles + 3'd1;
    end
  end

  // The merge runs while the spare register is empty, so dec_ready never reaches the buffers.
  assign merge_open    = !spare_valid;
  assign reserved_wins = reserved_hit && !congested;
  assign slot_grant    = reserved_wins ? reserved : round_robin_grant;
  assign grant      = merge_open ? slot_grant : '0;
  assign merge_any  = merge_open && dec_pending != '0;

  always_comb begin
    grant_engine = '0;
    grant_queue  = '0;
    for (int e = 0; e < ENGINES; e++) begin
      grant_engine = grant_engine | (slot_grant[e] ? 3'(e) : 3'd0);
      grant_queue  = grant_queue | (slot_grant[e] ? dec_head[e] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_next <= ENGINES'(1);
    end else if (merge_any && !reserved_wins) begin
      round_robin_next <= {round_robin_grant[ENGINES-2:0], round_robin_grant[ENGINES-1]};
    end
  end

  // While an engine has a decision waiting, at most ENGINES - 1 others are merged by the round robin before it.
  for (genvar e = 0; e < ENGINES; e++) begin : g_merge_bound
    logic [2:0] passed;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        passed <= '0;
      end else if (!dec_pending[e] || grant[e]) begin
        passed <= '0;
      end else if (merge_any && !reserved_wins) begin
        passed <= passed + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(merge_any && !reserved_wins && dec_pending[e] && !grant[e] && passed >= 3'(ENGINES - 1)));
      end
    end
  end

  // output register and its spare
  assign out_free = !dec_valid_q || dec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid_q <= 1'b0;
    end else if (out_free) begin
      dec_valid_q <= spare_valid || merge_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_engine <= '0;
      dec_queue  <= '0;
    end else if (out_free && spare_valid) begin
      dec_engine <= spare_engine;
      dec_queue  <= spare_queue;
    end else if (out_free && merge_any) begin
      dec_engine <= grant_engine;
      dec_queue  <= grant_queue;
    end
  end

  // A decision merged while the shaper holds the output waits in the spare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (out_free) begin
      spare_valid <= 1'b0;
    end else if (merge_any) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && merge_any) begin
      spare_engine <= grant_engine;
      spare_queue  <= grant_queue;
    end
  end

  assign dec_valid = dec_valid_q && rst_n && rst_n_pin;

endmodule
