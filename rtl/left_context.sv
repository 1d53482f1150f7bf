// Left context and corner store of one superblock height, in flops.
module left_context (
  input  logic             clk,
  input  logic             scan_en,

  // UPDATE
  input  logic             update,
  input  logic [4:0]       update_row,      // row mod 32
  input  logic [2:0]       update_hcode,
  input  logic [63:0]      update_record,
  input  logic [63:0]      corner_value,

  // READ BY THE OPEN BLOCK
  input  logic             prepare,         // C2
  input  logic [4:1]       block_row,       // row mod 32, even for every block
  input  logic [2:0]       block_hcode,
  output logic [7:0][63:0] left_sample,
  output logic [63:0]      corner_sample
);

  logic [31:0][63:0] left;
  logic [15:0][63:0] corner_saved;   // even rows only
  logic [15:0]       corner_is_left; // the corner of this row equals its left record

  logic [4:0]  block_mask;
  logic [31:0] in_block;
  logic [4:1]  first_row;
  logic [1:0]  group;            // group of eight rows that holds the samples
  logic [1:0]  offset;           // first sample, in row pairs inside the group
  logic [7:0][63:0] group_record;
  logic [3:0]  corner_index;

  // UPDATED ROWS
  always_comb begin
    case (update_hcode)
      3'd0:    block_mask = 5'b11110;
      3'd1:    block_mask = 5'b11100;
      3'd2:    block_mask = 5'b11000;
      3'd3:    block_mask = 5'b10000;
      default: block_mask = 5'b00000;
    endcase
  end

  for (genvar row = 0; row < 32; row++) begin : g_row
    assign in_block[row] = ((5'(row) ^ update_row) & block_mask) == 5'd0;
  end

  // LEFT RECORDS
  // Two gates on one enable: bits 27:0 and 63:56, and bits 55:28. The two
  // motion vectors are read in different places, and one gate for the whole
  // record spread its branch of the clock tree over up to 200 um.
  for (genvar row = 0; row < 32; row++) begin : g_left
    logic low_clk;
    logic high_clk;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (update & in_block[row]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (update & in_block[row]),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    logic [63:0] record;

    always_ff @(posedge low_clk) begin
      record[27:0]  <= update_record[27:0];
      record[63:56] <= update_record[63:56];
    end

    always_ff @(posedge high_clk) begin
      record[55:28] <= update_record[55:28];
    end

    assign left[row] = record;
  end

  // CORNER STORE
  // Blocks start on even rows, so only even rows are ever read as a corner.
  // An inside row takes the block's motion, which its left record holds
  // too, so only a block's top row keeps a value of its own.
  // Gated in two parts, as the left records are.
  for (genvar pair = 0; pair < 16; pair++) begin : g_corner
    logic low_clk;
    logic high_clk;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (update & (update_row == 5'(2 * pair))),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (update & (update_row == 5'(2 * pair))),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    logic [63:0] saved;

    always_ff @(posedge low_clk) begin
      saved[27:0]  <= corner_value[27:0];
      saved[63:56] <= corner_value[63:56];
    end

    always_ff @(posedge high_clk) begin
      saved[55:28] <= corner_value[55:28];
    end

    assign corner_saved[pair] = saved;

    always_ff @(posedge clk) begin
      if (update & in_block[2 * pair]) begin
        corner_is_left[pair] <= update_row != 5'(2 * pair);
      end
    end
  end

  // READ
  always_comb begin
    case (block_hcode)
      3'd3:    first_row = block_row + 4'd4;
      3'd4:    first_row = block_row + 4'd12;
      default: first_row = block_row;
    endcase
  end

  // The position of the samples is registered in C2, so that the wide read
  // multiplexers start from flops in C3. Blocks are aligned to their height,
  // so a narrow block sits inside one group of eight rows at an even offset
  // and only the first four samples need a shifter.
  always_ff @(posedge clk) begin
    if (prepare) begin
      group <= first_row[4:3];
      offset <= first_row[2:1];
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_group
    assign group_record[row] = left[{group, 3'(row)}];
  end

  assign left_sample[0] = group_record[{offset, 1'b0}];
  assign left_sample[1] = group_record[{offset, 1'b1}];
  assign left_sample[2] = group_record[{offset[1], 2'b10}];
  assign left_sample[3] = group_record[{offset[1], 2'b11}];
  assign left_sample[7:4] = group_record[7:4];

  assign corner_index = block_row;
  assign corner_sample = corner_is_left[corner_index] ? left[{corner_index, 1'b0}] : corner_saved[corner_index];

endmodule
