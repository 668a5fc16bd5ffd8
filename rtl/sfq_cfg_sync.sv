// Register access crossing between the fabric and core domains.
// The fabric half holds the address, data and direction of one access and flips a request toggle, and the core half, seeing the toggle through a synchronizer, copies the held fields, routes the access by block to an engine or to the slice's global registers, holds the answer and flips its acknowledge toggle back.
// Each half runs only while both resets are released, taking the other domain's reset through a synchronizer in its own clock, so both halves are always reset together, and an access in flight when the fabric half stops completes with ERROR.
// The core half decodes every block and offset that it serves, and an engine access once issued is tracked on the core reset alone, so no second one is issued before it is answered.
module sfq_cfg_sync #(
  parameter int ENGINES = 4
) (
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,
  input  logic                     fab_req,
  input  logic                     fab_write,
  input  logic [15:0]              fab_addr,
  input  logic [31:0]              fab_wdata,
  output logic                     fab_ack,
  output logic                     fab_error,
  output logic [31:0]              fab_rdata,
  output logic                     fab_core_busy,

  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic [ENGINES-1:0]       engine_busy,
  output logic [ENGINES-1:0]       reg_req,
  output logic                     reg_write,
  output logic [11:0]              reg_addr,
  output logic [31:0]              reg_wdata,
  input  logic [ENGINES-1:0]       reg_ack,
  input  logic [ENGINES-1:0]       reg_error,
  input  logic [ENGINES-1:0][31:0] reg_rdata,
  input  logic [15:0]              enq_bad_engine,
  input  logic [15:0]              crd_bad_engine
);

  logic        req_toggle;
  logic        ack_toggle;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        core_busy;

  // fabric half reset
  logic core_running_fab;
  logic fab_half_rst_n;

  sfq_sync u_core_reset_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_rst_n),
    .q     (core_running_fab)
  );

  assign fab_half_rst_n = fab_rst_n && core_running_fab;

  // fabric request
  always_ff @(posedge fab_clk) begin
    if (!fab_half_rst_n) begin
      req_toggle <= 1'b0;
    end else if (fab_req) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_req) begin
      held_write <= fab_write;
      held_addr  <= fab_addr;
      held_wdata <= fab_wdata;
    end
  end

  // fabric answer
  logic        ack_sync;
  logic        ack_late;
  logic        waiting;
  logic        answer_seen;
  logic        answer_arrived;
  logic        access_dropped;
  logic        fab_error_q;
  logic [31:0] fab_rdata_q;

  sfq_sync u_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // A core reset can return the acknowledge toggle to 0 while the reset itself is still on its way through u_core_reset_sync.
  // The extra stage delays every answer by one edge, so the stopping fabric half wins even when the two synchronizers resolve an edge apart.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ack_late <= 1'b0;
    end else begin
      ack_late <= ack_sync;
    end
  end

  assign answer_seen    = waiting && ack_sync == req_toggle;
  assign answer_arrived = waiting && fab_half_rst_n && ack_late == req_toggle;
  assign access_dropped = waiting && !fab_half_rst_n;

  // Waiting is kept on the fabric reset alone, so a core reset still ends the access, with ERROR.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      waiting <= 1'b0;
    end else if (fab_req) begin
      waiting <= 1'b1;
    end else if (answer_arrived || access_dropped) begin
      waiting <= 1'b0;
    end
  end

  // The answer is copied as soon as the toggle is through its synchronizer, and handed over one edge later.
  always_ff @(posedge fab_clk) begin
    if (answer_seen) begin
      fab_error_q <= answer_error;
      fab_rdata_q <= answer_rdata;
    end
  end

  // The acknowledge is combinational, so an access in flight ends by the third fabric edge after a core reset asserts.
  assign fab_ack   = answer_arrived || access_dropped;
  assign fab_error = access_dropped || fab_error_q;
  assign fab_rdata = fab_rdata_q;

  // core busy, seen from the fabric
  sfq_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_busy),
    .q     (fab_core_busy)
  );

  // core half reset
  logic fab_running_core;
  logic core_half_rst_n;

  sfq_sync u_fab_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fab_rst_n),
    .q     (fab_running_core)
  );

  assign core_half_rst_n = core_rst_n && fab_running_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= |engine_busy;
    end
  end

  // core request
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ROUTE,
    CORE_ENGINE
  } core_state_t;

  core_state_t core_state;
  logic        req_sync;
  logic        outstanding;
  logic        request_seen;
  logic        core_write;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic [3:0]  core_block;
  logic        block_engine;
  logic        global_read;
  logic        route_engine;
  logic        route_direct;
  logic        engine_answer;
  logic        engine_error;
  logic [31:0] engine_rdata;
  logic        direct_error;
  logic [31:0] direct_rdata;
  logic        answer_now;

  sfq_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign request_seen = core_state == CORE_IDLE && req_sync != ack_toggle && !outstanding;

  always_ff @(posedge core_clk) begin
    if (request_seen) begin
      core_write <= held_write;
      core_addr  <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  assign reg_write = core_write;
  assign reg_addr  = core_addr[11:0];
  assign reg_wdata = core_wdata;

  // routing by block
  assign core_block   = core_addr[15:12];
  assign block_engine = core_block != 4'd0 && core_block <= 4'(ENGINES);
  assign global_read  = core_block == 4'd0 && !core_write && (core_addr[11:0] == 12'h008 || core_addr[11:0] == 12'h00C);
  assign route_engine = core_state == CORE_ROUTE && block_engine && !core_busy;
  assign route_direct = core_state == CORE_ROUTE && !route_engine;

  always_ff @(posedge core_clk) begin
    if (!core_half_rst_n) begin
      reg_req <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        reg_req[e] <= route_engine && core_block == 4'(e + 1);
      end
    end
  end

  // An issued access is answered whatever the fabric does meanwhile.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding <= 1'b0;
    end else if (route_engine && core_half_rst_n) begin
      outstanding <= 1'b1;
    end else if (|reg_ack) begin
      outstanding <= 1'b0;
    end
  end

  // core answer
  always_comb begin
    engine_error = 1'b0;
    engine_rdata = '0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_error = engine_error | (reg_ack[e] && reg_error[e]);
      engine_rdata = engine_rdata | (reg_ack[e] ? reg_rdata[e] : 32'd0);
    end
  end

  assign direct_error = core_busy || !global_read;

  always_comb begin
    if (direct_error) begin
      direct_rdata = '0;
    end else if (core_addr[2]) begin
      direct_rdata = {16'd0, crd_bad_engine};
    end else begin
      direct_rdata = {16'd0, enq_bad_engine};
    end
  end

  assign engine_answer = core_state == CORE_ENGINE && |reg_ack;
  assign answer_now    = route_direct || engine_answer;

  always_ff @(posedge core_clk) begin
    if (route_direct) begin
      answer_error <= direct_error;
      answer_rdata <= direct_rdata;
    end else if (engine_answer) begin
      answer_error <= engine_error;
      answer_rdata <= engine_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_half_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (answer_now) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_half_rst_n) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_ROUTE;
          end
        end
        CORE_ROUTE: begin
          if (route_direct) begin
            core_state <= CORE_IDLE;
          end else begin
            core_state <= CORE_ENGINE;
          end
        end
        default: begin
          if (engine_answer) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
