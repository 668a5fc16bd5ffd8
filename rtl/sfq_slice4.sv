// Four-engine derivative of the slice
module sfq_slice4 (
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
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  sfq_slice #(
    .ENGINES (4)
  ) u_slice (
    .*
  );

endmodule
