// Latch-based clock gate with a test enable that holds it open in shift mode.
module clock_gate #(
  parameter real HALF_PERIOD_NS = 6.0095   // half period of the clock, for the pulse check
) (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

  // PULSE WIDTH CHECK
  // Every high and low phase of the gated clock must last at least 95% of the
  // half period, so that a runt on the source never reaches the registers.
  // The time of the last edge is kept only by the assertion, because readers
  // for synthesis drop assertions and would not accept a time variable.
  localparam longint SHORTEST_PULSE_PS = longint'(HALF_PERIOD_NS * 950.0);

  longint last_edge_ps = -1;

  always @(gated_clock)
    assert (last_edge_ps < 0 || longint'($realtime / 1ps) - last_edge_ps >= SHORTEST_PULSE_PS) last_edge_ps = longint'($realtime / 1ps);
    else $error("gated clock pulse shorter than %0d ps", SHORTEST_PULSE_PS);

endmodule
