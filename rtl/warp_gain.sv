// Numerator and reciprocal scaling of the fitted model for one motion component.
module warp_gain (
  input  logic               product_clk,
  input  logic               numerator_clk,
  input  logic               scale_clk,
  input  logic [16:0]        coefficient_x,
  input  logic [16:0]        coefficient_y,
  input  logic [21:0]        coefficient_sum,
  input  logic signed [21:0] moment_x,
  input  logic signed [21:0] moment_y,
  input  logic signed [17:0] sum,
  input  logic               scale_numerator,   // low to scale the sum into the mean
  input  logic [10:0]        mean_factor,
  input  logic [14:0]        reciprocal,
  input  logic [4:0]         exponent,
  output logic signed [15:0] scaled,
  output logic signed [27:0] total_low,   // the unshifted sum, for the mean
  output logic               in_range
);

  logic signed [27:0] x_high;
  logic [27:0]        x_low;
  logic signed [27:0] y_high;
  logic [27:0]        y_low;
  logic signed [28:0] sum_high;
  logic [32:0]        sum_low;
  logic signed [41:0] numerator_full;
  logic signed [32:0] numerator;
  logic               numerator_fits;
  logic signed [32:0] operand;
  logic [14:0]        factor;
  logic [4:0]         round_position;
  logic signed [39:0] scale_high;
  logic signed [41:0] scale_low;
  logic [5:0]         shift;
  logic               operand_fits;
  logic signed [48:0] total;
  logic signed [48:0] shifted;

  // NUMERATOR PRODUCTS
  // Each product is split at bit 11 of the moment so that no stage holds more than one 17x11 multiplier per term.
  always_ff @(posedge product_clk) begin
    x_high <= $signed({1'b0, coefficient_x}) * $signed(moment_x[21:11]);
    x_low <= coefficient_x * moment_x[10:0];
    y_high <= $signed({1'b0, coefficient_y}) * $signed(moment_y[21:11]);
    y_low <= coefficient_y * moment_y[10:0];
    sum_high <= $signed({1'b0, coefficient_sum}) * $signed(sum[17:11]);
    sum_low <= coefficient_sum * sum[10:0];
  end

  // NUMERATOR
  // A numerator outside 33 bits always gives a gain out of range, so only a flag is kept.
  assign numerator_full = ((42'(x_high) + 42'(y_high) - 42'(sum_high)) <<< 11)
                          + $signed({14'b0, x_low}) + $signed({14'b0, y_low}) - $signed({9'b0, sum_low});

  always_ff @(posedge numerator_clk) begin
    numerator <= numerator_full[32:0];
    numerator_fits <= (numerator_full[41:32] == '0) || (numerator_full[41:32] == '1);
  end

  // SCALE STAGE 1
  always_comb begin
    if (scale_numerator) begin
      operand = numerator;
      factor = reciprocal;
      round_position = exponent + 5'd5;
    end else begin
      operand = 33'(sum);
      factor = {4'b0, mean_factor};
      round_position = 5'd11;
    end
  end

  always_ff @(posedge scale_clk) begin
    scale_high <= operand * $signed({1'b0, factor[14:8]});
    scale_low <= operand * $signed({1'b0, factor[7:0]}) + (42'sd1 <<< round_position);
    shift <= 6'(round_position) + 6'd1;
    operand_fits <= !scale_numerator || numerator_fits;
  end

  // SCALE STAGE 2
  assign total = (49'(scale_high) <<< 8) + 49'(scale_low);
  assign shifted = total >>> shift;
  assign scaled = shifted[15:0];
  assign total_low = total[27:0];
  assign in_range = operand_fits && ((shifted[48:12] == '0) || (shifted[48:12] == '1));

endmodule
