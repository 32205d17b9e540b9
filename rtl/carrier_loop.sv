// Carrier tracking loop: CORDIC phase detector on the prompt sum and the NCO phase and frequency steps.
module carrier_loop (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        symbol_valid,
    input  logic [15:0] prompt_i,
    input  logic [15:0] prompt_q,
    input  logic        carrier_enable,
    input  logic [4:0]  kp_shift,
    input  logic [4:0]  ki_shift,
    output logic [23:0] phase_step,       // dP
    output logic [23:0] freq_step         // dF
);

  // Iteration weights in 1/1024 turn
  localparam logic [9:0] Weights [8] = '{10'd128, 10'd76, 10'd40, 10'd20, 10'd10, 10'd5, 10'd3, 10'd1};

  logic [3:0] stage_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], symbol_valid};
    end
  end

  // HALF-PLANE FOLD AND ITERATION 0
  // The angle is not carried through the iterations. Each iteration records its direction
  // (y negative), and the angle is summed from the nine direction bits at the end.
  logic [13:0] start_x;
  logic [13:0] start_y;
  logic [13:0] fold_x;
  logic [13:0] fold_y;
  logic [13:0] x1;
  logic [13:0] y1;

  assign start_x = {{2{prompt_i[15]}}, prompt_i[15:4]};
  assign start_y = {{2{prompt_q[15]}}, prompt_q[15:4]};
  assign fold_x = prompt_i[15] ? -start_x : start_x;
  assign fold_y = prompt_i[15] ? -start_y : start_y;

  cordic_stage #(.Shift(0)) u_iteration_0 (
      .x_in (fold_x),
      .y_in (fold_y),
      .x_out(x1),
      .y_out(y1)
  );

  // x stays below 4770 (the CORDIC gain on a magnitude of at most 2896), so its sign bit is not kept.
  logic [12:0] x1_reg;
  logic [13:0] y1_reg;
  logic [1:0]  direction1;          // fold, iteration 0

  always_ff @(posedge clock) begin
    x1_reg <= x1[12:0];
    y1_reg <= y1;
    direction1 <= {prompt_i[15], fold_y[13]};
  end

  // ITERATIONS 1 AND 2
  logic [13:0] x2;
  logic [13:0] y2;
  logic [13:0] x3;
  logic [13:0] y3;

  cordic_stage #(.Shift(1)) u_iteration_1 (
      .x_in ({1'b0, x1_reg}),
      .y_in (y1_reg),
      .x_out(x2),
      .y_out(y2)
  );

  cordic_stage #(.Shift(2)) u_iteration_2 (
      .x_in (x2),
      .y_in (y2),
      .x_out(x3),
      .y_out(y3)
  );

  logic [12:0] x3_reg;
  logic [13:0] y3_reg;
  logic [3:0]  direction3;

  always_ff @(posedge clock) begin
    x3_reg <= x3[12:0];
    y3_reg <= y3;
    direction3 <= {direction1, y1_reg[13], y2[13]};
  end

  // ITERATIONS 3 AND 4
  logic [13:0] x4;
  logic [13:0] y4;
  logic [13:0] x5;
  logic [13:0] y5;

  cordic_stage #(.Shift(3)) u_iteration_3 (
      .x_in ({1'b0, x3_reg}),
      .y_in (y3_reg),
      .x_out(x4),
      .y_out(y4)
  );

  cordic_stage #(.Shift(4)) u_iteration_4 (
      .x_in (x4),
      .y_in (y4),
      .x_out(x5),
      .y_out(y5)
  );

  logic [12:0] x5_reg;
  logic [13:0] y5_reg;
  logic [5:0]  direction5;

  always_ff @(posedge clock) begin
    x5_reg <= x5[12:0];
    y5_reg <= y5;
    direction5 <= {direction3, y3_reg[13], y4[13]};
  end

  // ITERATIONS 5 TO 7
  // Iteration 6 needs only the sign of its new y, and iteration 7 only its direction.
  logic [13:0]        x6;
  logic [13:0]        y6;
  logic signed [13:0] x6_signed;
  logic [13:0]        x6_shifted;
  logic [13:0]        y7;
  logic [8:0]         direction;    // fold in bit 8, iteration i in bit 7 - i

  cordic_stage #(.Shift(5)) u_iteration_5 (
      .x_in ({1'b0, x5_reg}),
      .y_in (y5_reg),
      .x_out(x6),
      .y_out(y6)
  );

  assign x6_signed = x6;
  assign x6_shifted = x6_signed >>> 6;
  assign y7 = y6[13] ? y6 + x6_shifted : y6 - x6_shifted;

  always_ff @(posedge clock) begin
    direction <= {direction5, y5_reg[13], y6[13], y7[13]};
  end

  // PHASE ERROR
  logic [9:0] angle;

  always_comb begin
    angle = direction[8] ? 10'd512 : 10'd0;
    for (int i = 0; i < 8; i++) begin
      angle = direction[7-i] ? angle - Weights[i] : angle + Weights[i];
    end
  end

  // LOOP FILTER
  logic signed [23:0] error_scaled;
  logic signed [23:0] proportional;
  logic signed [23:0] integral;

  assign error_scaled = {angle, 14'd0};
  assign proportional = error_scaled >>> kp_shift;
  assign integral = error_scaled >>> ki_shift;

  always_ff @(posedge clock) begin
    if (stage_valid[3]) begin
      phase_step <= carrier_enable ? proportional : 24'd0;
      freq_step <= carrier_enable ? integral : 24'd0;
    end
  end

endmodule
