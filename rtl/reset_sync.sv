// Reset synchronizer: asserts at once and releases on the second edge of its own clock.
module reset_sync (
  input  logic clock,
  input  logic reset_n,      // asynchronous, active low
  input  logic test_mode,
  output logic reset_out_n
);

  logic clear_n;
  logic stage_1;
  logic stage_2;

  // Shift mode holds the flops out of reset so that they shift like any other
  assign clear_n = reset_n | test_mode;

  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign reset_out_n = stage_2 | test_mode;

endmodule
