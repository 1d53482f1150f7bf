// List output register and the handshake with its two consumers.
module list_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // BEATS FROM THE BUILDERS
  input  logic         beat0_valid,
  input  logic [511:0] beat0_data,
  output logic         beat0_taken,
  input  logic         beat1_valid,
  input  logic [511:0] beat1_data,
  output logic         beat1_taken,

  // LIST EVENTS
  output logic         parser_took_last,
  output logic         list_done,

  // LIST PORT
  output logic [511:0] lst_data,
  output logic         lst_last,
  output logic         lst_parser_valid,
  input  logic         lst_parser_ready,
  output logic         lst_inter_valid,
  input  logic         lst_inter_ready
);

  logic busy; // a list is on the bus or waits for beat 1

  logic parser_take;
  logic inter_take;
  logic beat_complete;
  logic load_beat0;
  logic load_beat1;
  logic select_beat1;

  // ADVANCE
  // The port readies go straight into the advance enable, so the next beat
  // can follow in the cycle after the last consumer took the current one.
  assign parser_take = lst_parser_valid & lst_parser_ready;
  assign inter_take = lst_inter_valid & lst_inter_ready;
  assign beat_complete = busy & (~lst_parser_valid | lst_parser_ready) & (~lst_inter_valid | lst_inter_ready);
  assign load_beat0 = beat0_valid & (~busy | (beat_complete & lst_last));
  assign load_beat1 = beat1_valid & beat_complete & ~lst_last;
  assign select_beat1 = busy & ~lst_last;

  // EVENTS
  assign beat0_taken = load_beat0;
  assign beat1_taken = load_beat1;
  assign parser_took_last = parser_take & lst_last;
  assign list_done = beat_complete & lst_last;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      lst_last <= 1'b0;
      lst_parser_valid <= 1'b0;
      lst_inter_valid <= 1'b0;
    end else begin
      if (load_beat0) begin
        busy <= 1'b1;
      end else if (list_done) begin
        busy <= 1'b0;
      end

      if (load_beat0 | load_beat1) begin
        lst_last <= load_beat1;
      end

      if (load_beat0 | load_beat1) begin
        lst_parser_valid <= 1'b1;
      end else if (parser_take) begin
        lst_parser_valid <= 1'b0;
      end

      if (load_beat0 | load_beat1) begin
        lst_inter_valid <= 1'b1;
      end else if (inter_take) begin
        lst_inter_valid <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  // The data select comes from flops alone, so only the clock gates' enable
  // waits for the readies. Each quarter has a gate of its own beside its
  // pins, because one gate for the whole bus put a branch of the clock tree
  // along the west edge that made the tree 45 ps later.
  for (genvar q = 0; q < 4; q++) begin : g_data
    logic data_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_beat0 | load_beat1),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      lst_data[128 * q +: 128] <= select_beat1 ? beat1_data[128 * q +: 128] : beat0_data[128 * q +: 128];
    end
  end

endmodule
