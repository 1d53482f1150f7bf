// Two-flop synchronizer of an active-low reset port into a synchronous reset.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n_in,
  output logic              reset,
  output logic [COPIES-1:0] reset_copy   // equal to reset, each from a second stage of its own
);

  logic              first_stage;
  logic              second_stage;
  logic [COPIES-1:0] copy_stage;

  // Both edges are synchronous, because no scan flop of the kit has an asynchronous pin. The copies take the first
  // stage on the same edge as the second stage, so each equals it in every cycle; each serves one port beside which
  // it can sit, away from the load of the whole domain.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
    copy_stage <= {COPIES{first_stage}};
  end

  assign reset = ~second_stage;
  assign reset_copy = ~copy_stage;

endmodule
