// Functional model of the stop gate cell for the proofs: a latch open while the clock is low, and an AND.
module clock_gate #(
  parameter real HALF_PERIOD_NS = 6.0095
) (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic open;

  always_latch begin
    if (!clock)
      open = enable | test_enable;
  end

  assign gated_clock = clock & open;

endmodule
