// Spatial samples of the open block: above, left and above-left records with the last update forwarded.
module spatial_scan (
  input  logic              clk,
  input  logic              prepare,          // C2

  // OPEN BLOCK
  input  logic [10:0]       block_col,
  input  logic [10:0]       block_row,
  input  logic [2:0]        block_wcode,
  input  logic [2:0]        block_hcode,
  input  logic [4:0]        block_ref,
  input  logic              above_available,
  input  logic              left_available,
  input  logic [10:0]       frame_wmax,
  input  logic [10:0]       frame_hmax,

  // LAST UPDATE
  input  logic              forward_valid,
  input  logic [63:0]       forward_record,
  input  logic [10:0]       forward_col,
  input  logic [2:0]        forward_wcode,

  // STORED RECORDS
  input  logic [7:0][63:0]  above_record,     // captured, by bank
  input  logic [7:0][63:0]  left_sample,
  input  logic [63:0]       corner_sample,

  // SAMPLES, FROM C3 UNTIL THE NEXT UPDATE
  output logic [16:0][63:0] sample_record,
  output logic [16:0]       sample_candidate,
  output logic [63:0]       corner_value
);

  logic [7:0] above_taken;
  logic [7:0] left_taken;
  logic [7:0] forward_hit;

  logic [3:0]       above_count;
  logic [3:0]       left_count;
  logic [11:0]      first_column;
  logic [11:0]      first_row;
  logic [11:0]      forward_end;
  logic [7:0][63:0] above_sample;

  // SAMPLE RANGES
  always_comb begin
    case (block_wcode)
      3'd0:    above_count = 4'd2;
      3'd1:    above_count = 4'd4;
      default: above_count = 4'd8;
    endcase
    case (block_hcode)
      3'd0:    left_count = 4'd2;
      3'd1:    left_count = 4'd4;
      default: left_count = 4'd8;
    endcase
    case (block_wcode)
      3'd3:    first_column = {1'b0, block_col} + 12'd8;
      3'd4:    first_column = {1'b0, block_col} + 12'd24;
      default: first_column = {1'b0, block_col};
    endcase
    case (block_hcode)
      3'd3:    first_row = {1'b0, block_row} + 12'd8;
      3'd4:    first_row = {1'b0, block_row} + 12'd24;
      default: first_row = {1'b0, block_row};
    endcase
  end

  assign forward_end = {1'b0, forward_col} + (12'd2 << forward_wcode);

  // MASKS, IN C2
  always_ff @(posedge clk) begin
    if (prepare) begin
      for (int i = 0; i < 8; i++) begin
        above_taken[i] <= above_available & (4'(i) < above_count) & (first_column + 12'(i) <= {1'b0, frame_wmax});
        left_taken[i] <= left_available & (4'(i) < left_count) & (first_row + 12'(i) <= {1'b0, frame_hmax});
        forward_hit[i] <= forward_valid & (first_column + 12'(i) >= {1'b0, forward_col}) & (first_column + 12'(i) < forward_end);
      end
    end
  end

  // ABOVE SAMPLES
  // Blocks are aligned to their width, so a narrow block sits inside one
  // group of eight columns at an even offset and only the first four samples
  // need a shifter.
  logic [7:0][63:0] above_raw;
  logic [1:0]       offset;

  assign offset = block_col[2:1];
  assign above_raw[0] = above_record[{offset, 1'b0}];
  assign above_raw[1] = above_record[{offset, 1'b1}];
  assign above_raw[2] = above_record[{offset[1], 2'b10}];
  assign above_raw[3] = above_record[{offset[1], 2'b11}];
  assign above_raw[7:4] = above_record[7:4];

  for (genvar i = 0; i < 8; i++) begin : g_above
    assign above_sample[i] = forward_hit[i] ? forward_record : above_raw[i];
    assign sample_record[i] = above_sample[i];
    assign sample_candidate[i] = above_taken[i] & above_sample[i][61] & (above_sample[i][60:56] == block_ref);
  end

  // LEFT SAMPLES
  for (genvar j = 0; j < 8; j++) begin : g_left
    assign sample_record[8 + j] = left_sample[j];
    assign sample_candidate[8 + j] = left_taken[j] & left_sample[j][61] & (left_sample[j][60:56] == block_ref);
  end

  // ABOVE-LEFT SAMPLE
  assign sample_record[16] = corner_sample;
  assign sample_candidate[16] = above_available & left_available & corner_sample[61] & (corner_sample[60:56] == block_ref);

  // CORNER VALUE
  // The last above sample is the old above[col + w4 - 1] that the answer of
  // this block moves into the corner store.
  assign corner_value = above_sample[3'(above_count - 4'd1)];

endmodule
