module wbp #(
  parameter int LANES = 2,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [39:0]            in_addr,
  input  logic [511:0]           in_data,

  output logic                   rq_valid,
  input  logic                   rq_ready,
  output logic [31:0]            rq_page,

  input  logic                   rb_valid,
  output logic                   rb_ready,
  input  logic [3:0]             rb_cw,
  input  logic [255:0]           rb_data,

  output logic                   cw_valid,
  input  logic                   cw_ready,
  output logic [3:0]             cw_die,
  output logic                   cw_last,
  output logic [127:0]           cw_data,

  input  logic                   cr_valid,
  output logic                   cr_ready,
  input  logic [3:0]             cr_die,
  input  logic [7:0]             cr_beats,

  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
