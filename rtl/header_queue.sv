// Two-entry skid buffer of block headers in front of the sequencer.
module header_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,  // the reset synchronizer's output, one cycle ahead of reset
  input  logic        scan_en,

  // HEADER PORT
  input  logic        hdr_valid,
  output logic        hdr_ready,
  input  logic [63:0] hdr_data,

  // HEAD ENTRY
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_taken
);

  logic        skid_valid;
  logic [63:0] skid_data;

  logic ready_held;

  logic push;
  logic head_load;
  logic skid_load;
  logic skid_valid_next;
  logic head_clk;
  logic skid_clk;

  // TRANSFERS
  // The ready port is low in every cycle in which the reset is asserted, and in the cycle before it.
  assign hdr_ready = ready_held & ~port_reset;
  assign push = hdr_valid & hdr_ready;
  assign head_load = (~head_valid | head_taken) & (skid_valid | push);
  assign skid_load = push & head_valid & ~head_taken;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_taken) begin
      skid_valid_next = 1'b0;
    end else if (skid_load) begin
      skid_valid_next = 1'b1;
    end
  end

  // CONTROL
  // The ready flop looks at the next fill, so a header can arrive in every
  // cycle in which the sequencer takes one.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_held <= 1'b0;
    end else begin
      if (~head_valid | head_taken) begin
        head_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid_next;
      ready_held <= ~skid_valid_next;
    end
  end

  // ENTRIES
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : hdr_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= hdr_data;
  end

endmodule
