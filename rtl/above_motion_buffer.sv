// Above-row motion store: eight banks of 256 records, column c in bank c mod 8.
module above_motion_buffer (
  input  logic             clk,
  input  logic             scan_en,

  // READ, IN THE LAUNCH CYCLE
  input  logic             read,
  input  logic [7:0]       read_group,      // col / 8
  input  logic [2:0]       read_wcode,
  input  logic             capture,

  // WRITE
  input  logic             write,
  input  logic [7:0]       write_mask,
  input  logic [7:0]       write_address,
  input  logic [63:0]      write_data,

  // CAPTURED RECORDS, BY BANK
  output logic [7:0][63:0] above_record
);

  logic [7:0]       read_address;
  logic [7:0][63:0] read_data;
  logic             capture_clk;

  // READ ADDRESS
  // The eight samples of a block never cross a group of eight columns, so
  // every bank reads the same address.
  always_comb begin
    case (read_wcode)
      3'd3:    read_address = read_group + 8'd1;
      3'd4:    read_address = read_group + 8'd3;
      default: read_address = read_group;
    endcase
  end

  // BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (read | (write & write_mask[bank])),
      .write      (write & write_mask[bank]),
      .address    (write ? write_address : read_address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );
  end

  // CAPTURE
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    above_record <= read_data;
  end

endmodule
