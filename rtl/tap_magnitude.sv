// Magnitude |I| + |Q| of one tap, I in bits 15:0 and Q in bits 31:16.
module tap_magnitude (
  input  logic [31:0] tap,
  output logic [16:0] magnitude
);

  logic [15:0] size_i;
  logic [15:0] size_q;

  // The absolute value of -32768 is 32768, which still fits 16 unsigned bits.
  assign size_i = tap[15] ? 16'(-tap[15:0]) : tap[15:0];
  assign size_q = tap[31] ? 16'(-tap[31:16]) : tap[31:16];
  assign magnitude = {1'b0, size_i} + {1'b0, size_q};

endmodule
