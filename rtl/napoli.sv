// Motion vector and warp candidate list builder of one decoder core.
module napoli #(
  parameter int WARP_LANES = 2
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // BLOCK HEADER
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [63:0]  hdr_data,

  // CHOSEN MOTION AND WARP MODEL
  input  logic         sel_valid,
  output logic         sel_ready,
  input  logic [191:0] sel_data,

  // CANDIDATE LIST
  output logic [511:0] lst_data,
  output logic         lst_last,
  output logic         lst_parser_valid,
  input  logic         lst_parser_ready,
  output logic         lst_inter_valid,
  input  logic         lst_inter_ready,

  // PROJECTED MOTION FIELD
  input  logic         tmv_valid,
  output logic         tmv_ready,
  input  logic [127:0] tmv_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
