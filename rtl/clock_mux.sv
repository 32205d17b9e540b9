// Clock multiplexer that hands every register to the test clock in shift mode.
module clock_mux (
  input  logic clock,
  input  logic test_clock,
  input  logic test_mode,    // static
  output logic muxed_clock
);

  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (clock),
    .A1 (test_clock),
    .S  (test_mode),
    .X  (muxed_clock)
  );

endmodule
