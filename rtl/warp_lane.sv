// One lane of the least-squares sums, taking one fit sample a cycle.
module warp_lane (
  input  logic                     clk,
  input  logic [16:0]              select,
  input  logic [16:0][13:0]        sample_u,
  input  logic [16:0][13:0]        sample_v,
  input  logic [16:0][5:0]         sample_position,
  output logic signed [13:0]       u,
  output logic signed [13:0]       v,
  output logic signed [19:0]       moment_xu,
  output logic signed [19:0]       moment_yu,
  output logic signed [19:0]       moment_xv,
  output logic signed [19:0]       moment_yv
);

  logic [13:0] chosen_u;
  logic [13:0] chosen_v;
  logic [5:0]  chosen_position;
  logic [5:0]  position;         // offset from the corner in units, 0 for the corner
  logic        from_above;
  logic        from_left;
  logic signed [19:0] product_u;
  logic signed [19:0] product_v;

  // SAMPLE SELECT
  always_comb begin
    chosen_u = '0;
    chosen_v = '0;
    chosen_position = '0;
    for (int k = 0; k < 17; k++) begin
      chosen_u = chosen_u | (sample_u[k] & {14{select[k]}});
      chosen_v = chosen_v | (sample_v[k] & {14{select[k]}});
      chosen_position = chosen_position | (sample_position[k] & {6{select[k]}});
    end
  end

  // An empty select loads zero motion, so an idle lane adds nothing to the sums.
  always_ff @(posedge clk) begin
    u <= chosen_u;
    v <= chosen_v;
    position <= chosen_position;
    from_above <= |select[7:0];
    from_left <= |select[15:8];
  end

  // PRODUCTS
  assign product_u = $signed({1'b0, position}) * u;
  assign product_v = $signed({1'b0, position}) * v;

  assign moment_xu = from_above ? product_u : '0;
  assign moment_yu = from_left ? product_u : '0;
  assign moment_xv = from_above ? product_v : '0;
  assign moment_yv = from_left ? product_v : '0;

endmodule
