// Two-flop synchronizer of an active-low reset port into a synchronous reset.
module reset_sync #(
  parameter bit PORT_STAGE = 1'b0
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset,        // the domain's logic
  output logic port_reset    // the ready ports' gate, the synchronizer's output
);

  logic first_stage;
  logic second_stage;

  // Both edges are synchronous, because no scan flop of the kit has an asynchronous pin
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign port_reset = ~second_stage;

  // With PORT_STAGE the logic takes the synchronizer's output one cycle later, so that the output drives the ready
  // ports' gates and one register, and can sit beside the ports, while that register drives the whole domain.
  if (PORT_STAGE) begin : g_port_stage
    logic logic_stage;

    always_ff @(posedge clk) begin
      logic_stage <= second_stage;
    end

    assign reset = ~logic_stage;
  end else begin : g_no_port_stage
    assign reset = ~second_stage;
  end

endmodule
