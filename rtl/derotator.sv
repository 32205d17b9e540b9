// Carrier NCO and derotation of the six lanes of each word.
module derotator (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        word_valid,
    input  logic        word_first,
    input  logic [35:0] word_i,
    input  logic [35:0] word_q,
    input  logic [23:0] nco_freq,
    input  logic        update_now,       // word_valid at t_u
    input  logic [23:0] phase_step,       // dP
    input  logic [23:0] freq_step,        // dF
    output logic [47:0] derotated_i,
    output logic [47:0] derotated_q,
    output logic [23:0] frequency
);

  localparam logic [23:0] IndexRounding = 24'h010000;

  // NCO
  // Each lane keeps its own phase with the rounding of the table index already added,
  // so that the table is read straight from a register.
  logic [23:0] phase_advance;        // 6 f
  logic [23:0] lane_phase [6];
  logic [23:0] six_freq_step;

  assign six_freq_step = (freq_step << 2) + (freq_step << 1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frequency <= 24'd0;
      phase_advance <= 24'd0;
    end else if (word_first) begin
      frequency <= nco_freq;
      phase_advance <= (nco_freq << 2) + (nco_freq << 1);
    end else if (update_now) begin
      frequency <= frequency + freq_step;
      phase_advance <= phase_advance + six_freq_step;
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_nco
    logic [23:0] start_phase;
    logic [23:0] update_phase;
    logic [23:0] next_phase;

    assign start_phase = 24'(lane) * nco_freq + IndexRounding;
    assign update_phase = update_now ? phase_step + 24'(lane) * freq_step : 24'd0;
    assign next_phase = lane_phase[lane] + phase_advance + update_phase;

    always_ff @(posedge clock) begin
      if (word_first) begin
        lane_phase[lane] <= start_phase;
      end else if (word_valid) begin
        lane_phase[lane] <= next_phase;
      end
    end
  end

  // SAMPLE DELAY
  logic [35:0] lookup_i;
  logic [35:0] lookup_q;
  logic [35:0] product_i;
  logic [35:0] product_q;

  always_ff @(posedge clock) begin
    lookup_i <= word_i;
    lookup_q <= word_q;
    product_i <= lookup_i;
    product_q <= lookup_q;
  end

  // TABLE LOOKUP AND COMPLEX MULTIPLY
  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    logic [6:0]         table_cos;
    logic [6:0]         table_sin;
    logic signed [6:0]  cosine;
    logic signed [6:0]  sine;
    logic signed [5:0]  sample_i;
    logic signed [5:0]  sample_q;
    logic signed [12:0] sum_i;
    logic signed [12:0] sum_q;

    nco_table u_table (
        .index (lane_phase[lane][23:17]),
        .cosine(table_cos),
        .sine  (table_sin)
    );

    always_ff @(posedge clock) begin
      cosine <= table_cos;
      sine <= table_sin;
    end

    assign sample_i = product_i[6*lane+:6];
    assign sample_q = product_q[6*lane+:6];
    assign sum_i = sample_i * cosine + sample_q * sine + 13'sd16;
    assign sum_q = sample_q * cosine - sample_i * sine + 13'sd16;

    always_ff @(posedge clock) begin
      derotated_i[8*lane+:8] <= sum_i[12:5];
      derotated_q[8*lane+:8] <= sum_q[12:5];
    end
  end

endmodule
