// Two-stage synchronizer for single-bit or independent level signals.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= '0;
      q <= '0;
    end else begin
      stage_1 <= d;
      q <= stage_1;
    end
  end

endmodule
