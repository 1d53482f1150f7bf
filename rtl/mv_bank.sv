// MV bank: sixteen recent records per reference type, with pointers, counts and the write register.
module mv_bank (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // UPDATE, IN THE CYCLE AFTER THE ANSWER
  input  logic             update,
  input  logic [63:0]      update_record,   // reference type already mapped
  input  logic             bank_clear,

  // READ BY THE OPEN BLOCK
  input  logic [5:2]       stage,
  input  logic [4:0]       block_ref,
  output logic [7:0][55:0] bank_key,        // entry k is index pointer - 1 - k
  output logic [3:0]       bank_count       // min(count, 8)
);

  logic [27:0][3:0] pointer;
  logic [27:0][4:0] count;

  logic        insert;
  logic [63:0] write_register;
  logic [3:0]  write_index;
  logic        write_enable;

  logic [3:0]  read_pointer;
  logic [4:0]  read_type;

  logic [4:0]  insert_type;

  // INSERT
  // One net drives the pointer and count advance, the write register load
  // and the delayed macro write, so a later change can gate all of them.
  assign insert = update & update_record[61];
  assign insert_type = update_record[60:56];

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      count <= '0;
      write_enable <= 1'b0;
    end else begin
      for (int t = 0; t < 28; t++) begin
        if (bank_clear) begin
          pointer[t] <= 4'd0;
          count[t] <= 5'd0;
        end else if (insert & (insert_type == 5'(t))) begin
          pointer[t] <= pointer[t] + 4'd1;
          count[t] <= (count[t] == 5'd16) ? 5'd16 : count[t] + 5'd1;
        end
      end
      write_enable <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      write_register <= update_record;
      write_index <= pointer[insert_type];
    end
  end

  // READ POINTER, IN C2
  always_ff @(posedge clk) begin
    if (stage[2]) begin
      read_pointer <= pointer[block_ref];
      bank_count <= (count[block_ref] > 5'd8) ? 4'd8 : count[block_ref][3:0];
      read_type <= block_ref;
    end
  end

  // MACROS
  // Two reads of four entries in C3 and C4: pointer-4 to pointer-1, then
  // pointer-8 to pointer-5. The update's write comes in C2 at the latest.
  // Only the vector keys of the read records are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][55:0] first_half;
  logic [3:0][55:0] second_half;
  logic             first_clk;
  logic             second_clk;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic [3:0] window_start;
    logic [1:0] read_row;
    logic       macro_write;

    assign window_start = read_pointer - (stage[4] ? 4'd8 : 4'd4);
    assign read_row = 2'((window_start + {2'd0, 2'(macro) - window_start[1:0]}) >> 2);
    assign macro_write = write_enable & (write_index[1:0] == 2'(macro));

    sram_128x64 u_sram (
      .clk        (clk),
      .enable     (macro_write | stage[3] | stage[4]),
      .write      (macro_write),
      .address    (macro_write ? {write_register[60:56], write_index[3:2]} : {read_type, read_row}),
      .write_data (write_register),
      .read_data  (read_data[macro])
    );
  end

  clock_gate u_first_gate (.clk(clk), .enable(stage[4]), .test_enable(scan_en), .gated_clk(first_clk));
  clock_gate u_second_gate (.clk(clk), .enable(stage[5]), .test_enable(scan_en), .gated_clk(second_clk));

  always_ff @(posedge first_clk) begin
    for (int m = 0; m < 4; m++) begin
      first_half[m] <= read_data[m][55:0];
    end
  end

  always_ff @(posedge second_clk) begin
    for (int m = 0; m < 4; m++) begin
      second_half[m] <= read_data[m][55:0];
    end
  end

  // ENTRIES BY AGE
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic [1:0] macro_of_entry;

    assign macro_of_entry = read_pointer[1:0] - 2'd1 - 2'(k);
    assign bank_key[k] = first_half[macro_of_entry];
    assign bank_key[k + 4] = second_half[macro_of_entry];
  end

endmodule
