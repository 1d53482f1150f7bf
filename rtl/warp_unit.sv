// Warp candidates of one block: neighbour models extended, one least-squares fit, bank models, rank.
module warp_unit #(
  parameter int WARP_LANES = 2
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // ACTIVE CONFIGURATION
  input  logic [10:0]         frame_wmax,
  input  logic [10:0]         frame_hmax,

  // BLOCK START
  input  logic                block_start,
  input  logic [10:0]         block_col,
  input  logic [10:0]         block_row,
  input  logic [2:0]          block_wcode,
  input  logic [2:0]          block_hcode,
  input  logic [4:0]          block_ref,
  input  logic                block_warp,
  input  logic                above_available,
  input  logic                left_available,

  // SPATIAL SAMPLES
  input  logic                samples_valid,
  input  logic [16:0][63:0]   sample_record,
  input  logic [16:0]         sample_candidate,

  // UPDATE OF THE PREVIOUS BLOCK
  input  logic                update_valid,
  input  logic [10:0]         update_col,
  input  logic [10:0]         update_row,
  input  logic [2:0]          update_wcode,
  input  logic [2:0]          update_hcode,
  input  logic [63:0]         update_motion,
  input  logic [127:0]        update_model,

  // BANK CLEAR
  input  logic                bank_clear,

  // RESULT
  output logic                result_valid,
  output logic [511:0]        result_models,
  input  logic                result_taken
);

endmodule
