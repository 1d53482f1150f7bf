// Recent warp models of each single reference, eight a reference in one macro.
module warp_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         insert,
  input  logic [2:0]   insert_reference,
  input  logic [127:0] insert_model,       // held from the cycle after insert
  input  logic         clear,
  input  logic         read_newest,
  input  logic         read_older,
  input  logic [2:0]   read_reference,
  output logic [1:0]   stored,             // 1 for one model or more, 2 for two or more
  output logic [127:0] newest_model,
  output logic [127:0] older_model
);

  logic [6:0][2:0] pointer;
  logic [6:0][3:0] count;
  logic            write_pending;
  logic [5:0]      write_address;
  logic [2:0]      read_pointer;
  logic            macro_enable;
  logic [5:0]      macro_address;
  // Bits 255:128 of the bank word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]    read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            newest_pending;
  logic            older_pending;
  logic            newest_clk;
  logic            older_clk;

  // POINTERS AND COUNTS
  // A clear in the same cycle as an insert wins, because it comes after the update.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      pointer <= '0;
      count <= '0;
    end else if (insert) begin
      pointer[insert_reference] <= pointer[insert_reference] + 3'd1;
      if (count[insert_reference] != 4'd8) begin
        count[insert_reference] <= count[insert_reference] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      write_address <= {insert_reference, pointer[insert_reference]};
    end
  end

  always_ff @(posedge clk) begin
    if (read_newest) begin
      stored <= {count[read_reference] > 4'd1, count[read_reference] != 4'd0};
    end
  end

  // MACRO
  // The insert writes in the cycle after the update, which is always before the block reads.
  assign read_pointer = pointer[read_reference] - (read_older ? 3'd2 : 3'd1);
  assign macro_enable = write_pending || read_newest || read_older;
  assign macro_address = write_pending ? write_address : {read_reference, read_pointer};

  sram_64x256 u_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_pending),
    .address    (macro_address),
    .write_data ({128'b0, insert_model}),
    .read_data  (read_data)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (reset) begin
      newest_pending <= 1'b0;
      older_pending <= 1'b0;
    end else begin
      newest_pending <= read_newest;
      older_pending <= read_older;
    end
  end

  clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (newest_pending),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (older_pending),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest_model <= read_data[127:0];
  end

  always_ff @(posedge older_clk) begin
    older_model <= read_data[127:0];
  end

endmodule
