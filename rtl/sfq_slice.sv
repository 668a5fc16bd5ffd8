// Williwaw-SFQ slice: dispatcher, engines, AHB-Lite slave with its crossing, and the reset synchronizers
module sfq_slice #(
  parameter int ENGINES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [25:0] enq_data,

  input  logic        crd_valid,
  output logic        crd_ready,
  input  logic [2:0]  crd_engine,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [2:0]  dec_engine,
  output logic [7:0]  dec_queue,

  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  // The chains are stitched into the netlist, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // resets
  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  sfq_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  sfq_rst_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_rst_sync_n)
  );

  // engine links
  logic [ENGINES-1:0]       engine_enq_valid;
  logic [ENGINES-1:0][7:0]  engine_enq_queue;
  logic [ENGINES-1:0][13:0] engine_enq_length;
  logic [ENGINES-1:0]       engine_enq_new;
  logic [ENGINES-1:0]       engine_enq_take;
  logic [ENGINES-1:0]       engine_pop_ready;
  logic [ENGINES-1:0]       engine_pop;
  logic [ENGINES-1:0]       engine_dec_valid;
  logic [ENGINES-1:0][7:0]  engine_dec_queue;
  logic [ENGINES-1:0]       engine_busy;
  logic [15:0]              enq_bad_engine;
  logic [15:0]              crd_bad_engine;

  sfq_dispatch #(
    .ENGINES (ENGINES)
  ) u_dispatch (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .rst_n_pin         (core_rst_n),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_data          (enq_data),
    .crd_valid         (crd_valid),
    .crd_ready         (crd_ready),
    .crd_engine        (crd_engine),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_engine        (dec_engine),
    .dec_queue         (dec_queue),
    .engine_enq_valid  (engine_enq_valid),
    .engine_enq_queue  (engine_enq_queue),
    .engine_enq_length (engine_enq_length),
    .engine_enq_new    (engine_enq_new),
    .engine_enq_take   (engine_enq_take),
    .engine_pop_ready  (engine_pop_ready),
    .engine_pop        (engine_pop),
    .engine_dec_valid  (engine_dec_valid),
    .engine_dec_queue  (engine_dec_queue),
    .engine_busy       (engine_busy),
    .enq_bad_engine    (enq_bad_engine),
    .crd_bad_engine    (crd_bad_engine)
  );

  // register access
  logic [ENGINES-1:0]       reg_req;
  logic                     reg_write;
  logic [11:0]              reg_addr;
  logic [31:0]              reg_wdata;
  logic [ENGINES-1:0]       reg_ack;
  logic [ENGINES-1:0]       reg_error;
  logic [ENGINES-1:0][31:0] reg_rdata;

  // engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    sfq_engine #(
      .ENGINE (e)
    ) u_engine (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .scan_en    (scan_en),
      .enq_valid  (engine_enq_valid[e]),
      .enq_queue  (engine_enq_queue[e]),
      .enq_length (engine_enq_length[e]),
      .enq_new    (engine_enq_new[e]),
      .enq_take   (engine_enq_take[e]),
      .pop_ready  (engine_pop_ready[e]),
      .pop        (engine_pop[e]),
      .dec_valid  (engine_dec_valid[e]),
      .dec_queue  (engine_dec_queue[e]),
      .reg_req    (reg_req[e]),
      .reg_write  (reg_write),
      .reg_addr   (reg_addr),
      .reg_wdata  (reg_wdata),
      .reg_ack    (reg_ack[e]),
      .reg_error  (reg_error[e]),
      .reg_rdata  (reg_rdata[e]),
      .busy       (engine_busy[e])
    );
  end

  // AHB slave and crossing
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic        cfg_error;
  logic [31:0] cfg_rdata;
  logic        core_busy;

  sfq_ahb #(
    .ENGINES (ENGINES)
  ) u_ahb (
    .clk           (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .rst_n_pin     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_error     (cfg_error),
    .cfg_rdata     (cfg_rdata),
    .core_busy     (core_busy)
  );

  sfq_cfg_sync #(
    .ENGINES (ENGINES)
  ) u_cfg_sync (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_sync_n),
    .fab_req        (cfg_req),
    .fab_write      (cfg_write),
    .fab_addr       (cfg_addr),
    .fab_wdata      (cfg_wdata),
    .fab_ack        (cfg_ack),
    .fab_error      (cfg_error),
    .fab_rdata      (cfg_rdata),
    .fab_core_busy  (core_busy),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .engine_busy    (engine_busy),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .enq_bad_engine (enq_bad_engine),
    .crd_bad_engine (crd_bad_engine)
  );

  // scan
  assign scan_out = '0;

endmodule
