// Two-flop synchronizer of an active-low reset port into a synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Both edges are synchronous, because no scan flop of the kit has an asynchronous pin
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
