// Translation of a warp model moved to the block anchor, one component per cycle.
module warp_extend (
  input  logic               clk,
  input  logic [117:0]       model,
  input  logic [10:0]        block_col,
  input  logic [10:0]        block_row,
  input  logic               vertical,
  output logic signed [15:0] translation
);

  logic signed [16:0] column_gain;
  logic signed [16:0] row_gain;
  logic signed [11:0] column_step;
  logic signed [11:0] row_step;
  logic signed [27:0] column_term;
  logic signed [27:0] row_term;
  logic signed [15:0] base;
  logic signed [28:0] total;
  logic signed [21:0] moved;

  // GAINS AND STEPS
  // The steps are in units of 4 pixels, so the shift below is 8 and not 10.
  always_comb begin
    if (vertical) begin
      column_gain = 17'(signed'(model[47:32]));
      row_gain = 17'(signed'(model[63:48])) - 17'sd8192;
    end else begin
      column_gain = 17'(signed'(model[15:0])) - 17'sd8192;
      row_gain = 17'(signed'(model[31:16]));
    end
    column_step = signed'({1'b0, block_col}) - signed'({1'b0, model[106:96]});
    row_step = signed'({1'b0, block_row}) - signed'({1'b0, model[117:107]});
  end

  // STAGE 1
  always_ff @(posedge clk) begin
    column_term <= column_gain * column_step;
    row_term <= row_gain * row_step;
    base <= vertical ? signed'(model[95:80]) : signed'(model[79:64]);
  end

  // STAGE 2
  assign total = 29'(column_term) + 29'(row_term) + 29'sd128;
  assign moved = 22'(total >>> 8) + 22'(base);

  always_comb begin
    if (moved > 22'sd32767) begin
      translation = 16'sh7fff;
    end else if (moved < -22'sd32768) begin
      translation = 16'sh8000;
    end else begin
      translation = moved[15:0];
    end
  end

endmodule
