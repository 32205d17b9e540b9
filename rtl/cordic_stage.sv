// One vectoring iteration of the phase detector CORDIC.
module cordic_stage #(
    parameter int Shift = 0
) (
    input  logic [13:0] x_in,
    input  logic [13:0] y_in,
    output logic [13:0] x_out,
    output logic [13:0] y_out
);

  logic signed [13:0] x_signed;
  logic signed [13:0] y_signed;
  logic [13:0]        x_shifted;
  logic [13:0]        y_shifted;

  assign x_signed = x_in;
  assign y_signed = y_in;
  assign x_shifted = x_signed >>> Shift;
  assign y_shifted = y_signed >>> Shift;

  always_comb begin
    if (!y_in[13]) begin
      x_out = x_in + y_shifted;
      y_out = y_in - x_shifted;
    end else begin
      x_out = x_in - y_shifted;
      y_out = y_in + x_shifted;
    end
  end

endmodule
