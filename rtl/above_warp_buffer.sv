// Above-row warp models, one for each 8-pixel column, in four interleaved macros.
module above_warp_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_start,
  input  logic [7:0]   write_start_address,
  input  logic [9:0]   write_first,        // held from the cycle after write_start
  input  logic [10:0]  write_end,
  input  logic [127:0] write_model,
  input  logic         read,
  input  logic [9:0]   read_column,
  output logic [127:0] read_model
);

  logic       write_active;
  logic [7:0] write_address;
  logic [7:0] write_last_address;
  logic [3:0] bank_write;
  logic       write_step;
  logic       read_pending;
  logic [1:0] read_bank;
  logic [3:0][127:0] read_data;
  logic       read_clk;

  // WRITE SEQUENCE
  // A read takes the macros for its cycle and the writes wait, so reads never see a conflict.
  assign write_last_address = 8'((11'(write_end) - 11'd1) >> 2);
  assign write_step = write_active && !read;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_step
                      && {write_address, 2'(b)} >= write_first
                      && {1'b0, write_address, 2'(b)} < write_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
    end else if (write_start) begin
      write_active <= 1'b1;
    end else if (write_step && write_address == write_last_address) begin
      write_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_address <= write_start_address;
    end else if (write_step) begin
      write_address <= write_address + 8'd1;
    end
  end

  // MACROS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_macro (
      .clk        (clk),
      .enable     (bank_write[b] || (read && read_column[1:0] == 2'(b))),
      .write      (bank_write[b]),
      .address    (read ? read_column[9:2] : write_address),
      .write_data (write_model),
      .read_data  (read_data[b])
    );
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= read_column[1:0];
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_model <= read_data[read_bank];
  end

endmodule
