// AHB-Lite slave of the slice, in the fabric domain.
// It samples every address phase that HSEL, HREADY and HTRANS select, serves word transfers only, answers the fabric registers ID and STATUS without wait states, and passes every other access to the register crossing, holding HREADYOUT low until the core answers.
// Wrong sizes, misaligned addresses, writes to ID and core accesses while the core is busy end in the two-cycle ERROR response, as does every access that the core answers with an error.
// All response outputs come from registers, and the fabric reset forces the bus to ready and OKAY at once, then holds HREADYOUT low from the pin's release until the slave leaves reset; outside its own data phases HREADYOUT is 1.
module sfq_ahb #(
  parameter int ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // HTRANS[0] only tells SEQ from NONSEQ, and BUSY from IDLE, which this slave treats alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_error,
  input  logic [31:0] cfg_rdata,
  input  logic        core_busy
);

  // ID[7:4] is the revision, 0 for revision A
  localparam logic [3:0]  REVISION = 4'd2;
  localparam logic [31:0] ID_VALUE = {24'h53_4651, REVISION, 4'(ENGINES)};

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND,
    BUS_ISSUE,
    BUS_WAIT,
    BUS_SETTLE
  } bus_state_t;

  bus_state_t  state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        status_write;
  logic        core_reset_seen;

  // settling after reset
  // The core's busy flag and reset reach this domain through two-flop synchronizers that restart with this reset,
  // so for three edges they do not yet carry values taken after the reset. The fabric registers are answered at
  // once meanwhile, and only a core access's own data phase is stretched until then.
  logic [1:0] settle_count;
  logic       settled;

  assign settled = settle_count == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // address phase decode
  logic        accept;
  logic        word_transfer;
  logic        slice_block;
  logic        is_id;
  logic        is_status;
  logic        access_error;
  logic        format_error;
  logic        core_access;
  logic [31:0] fabric_rdata;

  // HREADY is the bus's: while this slave stretches its own data phase it is low, so no address phase is taken then.
  assign accept        = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_transfer = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
  assign slice_block   = ahb_haddr[15:12] == 4'd0;
  assign is_id         = slice_block && ahb_haddr[11:0] == 12'h000;
  assign is_status     = slice_block && ahb_haddr[11:0] == 12'h004;

  // The core decodes its own offsets, so only what the fabric can judge alone is refused here. The busy flag is
  // judged only once it carries a value taken after the reset; until then a core access waits (BUS_SETTLE).
  assign format_error = !word_transfer || (is_id && ahb_hwrite);
  assign core_access  = !format_error && !is_id && !is_status;
  assign access_error = format_error || (core_access && settled && core_busy);

  always_comb begin
    if (is_id) begin
      fabric_rdata = ID_VALUE;
    end else begin
      fabric_rdata = {30'd0, core_reset_seen, core_busy};
    end
  end

  // transfer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BUS_IDLE;
    end else begin
      case (state)
        BUS_ERROR_FIRST: begin
          state <= BUS_ERROR_SECOND;
        end
        BUS_ISSUE: begin
          state <= BUS_WAIT;
        end
        BUS_WAIT: begin
          if (cfg_ack && cfg_error) begin
            state <= BUS_ERROR_FIRST;
          end else if (cfg_ack) begin
            state <= BUS_IDLE;
          end
        end
        BUS_SETTLE: begin
          if (settled && core_busy) begin
            state <= BUS_ERROR_FIRST;
          end else if (settled) begin
            state <= BUS_ISSUE;
          end
        end
        default: begin
          if (accept && access_error) begin
            state <= BUS_ERROR_FIRST;
          end else if (accept && core_access && !settled) begin
            state <= BUS_SETTLE;
          end else if (accept && core_access) begin
            state <= BUS_ISSUE;
          end else begin
            state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      ahb_hrdata  <= '0;
    end else begin
      case (state)
        BUS_ERROR_FIRST: begin
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b1;
          ahb_hrdata  <= '0;
        end
        BUS_ISSUE: begin
          hreadyout_q <= 1'b0;
          hresp_q     <= 1'b0;
          ahb_hrdata  <= '0;
        end
        BUS_SETTLE: begin
          hreadyout_q <= 1'b0;
          hresp_q     <= settled && core_busy;
          ahb_hrdata  <= '0;
        end
        BUS_WAIT: begin
          hreadyout_q <= cfg_ack && !cfg_error;
          hresp_q     <= cfg_ack && cfg_error;
          ahb_hrdata  <= cfg_ack && !cfg_error && !cfg_write ? cfg_rdata : 32'd0;
        end
        default: begin
          hreadyout_q <= !accept || (!access_error && !core_access);
          hresp_q     <= accept && access_error;
          ahb_hrdata  <= accept && !access_error && !core_access && !ahb_hwrite ? fabric_rdata : 32'd0;
        end
      endcase
    end
  end

  // In reset the bus sees ready and OKAY. Once the pin is released, HREADYOUT stays low until the synchronized
  // reset follows; from then on it is 1 outside the slave's own data phases.
  assign ahb_hreadyout = rst_n ? hreadyout_q : !rst_n_pin;
  assign ahb_hresp     = hresp_q && rst_n;

  // crossing request, sent with the data phase's HWDATA
  always_ff @(posedge clk) begin
    if (accept) begin
      cfg_write <= ahb_hwrite;
      cfg_addr  <= ahb_haddr;
    end
  end

  assign cfg_req   = state == BUS_ISSUE;
  assign cfg_wdata = ahb_hwdata;

  // STATUS write, applied at the end of its data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_write <= 1'b0;
    end else begin
      status_write <= accept && !format_error && is_status && ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (core_busy && settled) begin
      core_reset_seen <= 1'b1;
    end else if (status_write && ahb_hwdata[1]) begin
      core_reset_seen <= 1'b0;
    end
  end

endmodule
