// Warp models of the left context, one for each pair of rows of a superblock.
module left_warp_context (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write,
  input  logic [10:0]  write_row,
  input  logic [2:0]   write_hcode,
  input  logic [127:0] write_model,
  input  logic         read,
  input  logic [3:0]   read_index,
  output logic [127:0] read_model
);

  logic [10:0] write_end;
  logic [4:0]  write_count;    // pairs of rows written, 1 to 16
  logic [15:0] entry_write;
  logic [15:0] entry_clk;
  logic [15:0][127:0] entry;
  logic        read_clk;

  // WRITE
  assign write_end = 11'(({1'b0, write_row} + (12'd2 << write_hcode)) >> 1);
  assign write_count = 5'(write_end - 11'(write_row[10:1]));

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      entry_write[e] = write && ({1'b0, 4'(4'(e) - write_row[4:1])} < write_count);
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [127:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= write_model;
    end

    assign entry[e] = value;
  end

  // READ
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_model <= entry[read_index];
  end

endmodule
