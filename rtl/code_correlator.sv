// Early, prompt and late correlators over each preamble symbol.
module code_correlator (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         word_valid,
    input  logic         word_first,
    input  logic         word_accumulate,
    input  logic         word_end,
    input  logic [10:0]  frame_position,
    input  logic [8:0]   symbol_position,
    input  logic [8:0]   code_offset,
    input  logic [253:0] code,
    input  logic [47:0]  derotated_i,
    input  logic [47:0]  derotated_q,
    output logic         acc_valid,
    output logic [10:0]  acc_pos,
    output logic         rx_end,
    output logic         symbol_valid,
    output logic [15:0]  early_i,
    output logic [15:0]  early_q,
    output logic [15:0]  prompt_i,
    output logic [15:0]  prompt_q,
    output logic [15:0]  late_i,
    output logic [15:0]  late_q
);

  // Categories 0, 1 and 2 are early, prompt and late, taken at d mod 4 = 3, 0 and 1.
  localparam logic [1:0] CategoryResidue [3] = '{2'd3, 2'd0, 2'd1};

  function automatic logic [15:0] weighted(input logic [7:0] value, input logic [1:0] weight);
    logic [15:0] extended;
    extended = {{8{value[7]}}, value};
    if (!weight[0]) begin
      weighted = 16'd0;
    end else if (weight[1]) begin
      weighted = -extended;
    end else begin
      weighted = extended;
    end
  endfunction

  // CHIP LOOKUP
  logic       chip_valid;
  logic       chip_first;
  logic       chip_accumulate;
  logic       chip_end;
  logic [6:0]   chip_index;
  logic [6:0]   chip_index_next;
  logic [8:0]   chip_sum;
  logic [255:0] code_table;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_valid <= 1'b0;
      chip_first <= 1'b0;
      chip_accumulate <= 1'b0;
      chip_end <= 1'b0;
    end else begin
      chip_valid <= word_valid;
      chip_first <= word_first;
      chip_accumulate <= word_accumulate;
      chip_end <= word_end;
    end
  end

  // The lanes of a word that count use at most two chips, floor((d + 2) / 4) and the one after.
  assign code_table = {2'b00, code};
  assign chip_sum = code_offset + 9'd2;
  assign chip_index = (chip_sum[8:2] == 7'd127) ? 7'd0 : chip_sum[8:2];
  assign chip_index_next = (chip_index == 7'd126) ? 7'd0 : chip_index + 7'd1;

  logic [1:0]  lane_chip_a;
  logic [1:0]  lane_chip_b;
  logic [1:0]  lane_residue;
  logic        lane_symbol_end;
  logic [2:0]  lane_end;
  logic        lane_valid;
  logic        lane_first;
  logic        lane_accumulate;
  logic        lane_delimiter;
  logic [10:0] lane_position;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_accumulate <= 1'b0;
      lane_delimiter <= 1'b0;
    end else begin
      lane_valid <= chip_valid;
      lane_first <= chip_first;
      lane_accumulate <= chip_accumulate;
      lane_delimiter <= chip_end;
    end
  end

  always_ff @(posedge clock) begin
    lane_chip_a <= code_table[{chip_index, 1'b0}+:2];
    lane_chip_b <= code_table[{chip_index_next, 1'b0}+:2];
    lane_residue <= code_offset[1:0];
    lane_symbol_end <= symbol_position >= 9'd502;
    lane_end <= 3'(9'd507 - symbol_position);
    lane_position <= frame_position;
  end

  // LANE WEIGHTS
  // A category takes lane j0 = (residue - d) mod 4 and, when j0 < 2, lane j0 + 4 with the next chip.
  // Lanes after the symbol's last sample start the next symbol.
  logic [1:0]  select_low [3];
  logic        select_high [3];
  logic [1:0]  low_old [3];
  logic [1:0]  low_new [3];
  logic [1:0]  high_old [3];
  logic [1:0]  high_new [3];
  logic        sum_valid;
  logic        sum_first;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      acc_valid <= 1'b0;
      rx_end <= 1'b0;
    end else begin
      sum_valid <= lane_valid;
      sum_first <= lane_first;
      acc_valid <= lane_accumulate;
      rx_end <= lane_delimiter;
    end
  end

  logic sum_symbol_end;

  always_ff @(posedge clock) begin
    acc_pos <= lane_position;
    sum_symbol_end <= lane_symbol_end;
  end

  for (genvar category = 0; category < 3; category++) begin : g_weight
    logic [1:0] low_lane;
    logic [2:0] high_lane;
    logic [2:0] first_group;
    logic [2:0] low_group;
    logic [1:0] low_chip;
    logic [1:0] high_chip;
    logic       low_is_old;
    logic       high_is_old;

    assign low_lane = CategoryResidue[category] - lane_residue;
    assign high_lane = {1'b1, low_lane};
    assign first_group = 3'({1'b0, lane_residue} + 3'd2) >> 2;
    assign low_group = 3'({1'b0, lane_residue} + {1'b0, low_lane} + 3'd1) >> 2;
    assign low_chip = (low_group == first_group) ? lane_chip_a : lane_chip_b;
    assign high_chip = low_lane[1] ? 2'b00 : lane_chip_b;
    assign low_is_old = ~lane_symbol_end | ({1'b0, low_lane} <= lane_end);
    assign high_is_old = ~lane_symbol_end | (high_lane <= lane_end);

    always_ff @(posedge clock) begin
      select_low[category] <= low_lane;
      select_high[category] <= low_lane[0];
      low_old[category] <= low_is_old ? low_chip : 2'b00;
      low_new[category] <= low_is_old ? 2'b00 : low_chip;
      high_old[category] <= high_is_old ? high_chip : 2'b00;
      high_new[category] <= high_is_old ? 2'b00 : high_chip;
    end
  end

  // SYMBOL SUMS
  logic [7:0]  lane_i [6];
  logic [7:0]  lane_q [6];
  logic [15:0] result_i [3];
  logic [15:0] result_q [3];

  for (genvar lane = 0; lane < 6; lane++) begin : g_unpack
    assign lane_i[lane] = derotated_i[8*lane+:8];
    assign lane_q[lane] = derotated_q[8*lane+:8];
  end

  for (genvar category = 0; category < 3; category++) begin : g_sum
    logic [7:0]  low_i;
    logic [7:0]  low_q;
    logic [7:0]  high_i;
    logic [7:0]  high_q;
    logic [15:0] running_i;
    logic [15:0] running_q;
    logic [15:0] base_i;
    logic [15:0] base_q;
    logic [15:0] closing_i;
    logic [15:0] closing_q;
    logic [15:0] opening_i;
    logic [15:0] opening_q;

    assign low_i = lane_i[{1'b0, select_low[category]}];
    assign low_q = lane_q[{1'b0, select_low[category]}];
    assign high_i = select_high[category] ? lane_i[5] : lane_i[4];
    assign high_q = select_high[category] ? lane_q[5] : lane_q[4];
    assign base_i = sum_first ? 16'd0 : running_i;
    assign base_q = sum_first ? 16'd0 : running_q;
    assign closing_i = base_i + weighted(low_i, low_old[category]) + weighted(high_i, high_old[category]);
    assign closing_q = base_q + weighted(low_q, low_old[category]) + weighted(high_q, high_old[category]);
    assign opening_i = weighted(low_i, low_new[category]) + weighted(high_i, high_new[category]);
    assign opening_q = weighted(low_q, low_new[category]) + weighted(high_q, high_new[category]);

    always_ff @(posedge clock) begin
      if (sum_valid) begin
        running_i <= sum_symbol_end ? opening_i : closing_i;
        running_q <= sum_symbol_end ? opening_q : closing_q;
      end
      if (sum_valid & sum_symbol_end) begin
        result_i[category] <= closing_i;
        result_q[category] <= closing_q;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= sum_valid & sum_symbol_end;
    end
  end

  assign early_i = result_i[0];
  assign early_q = result_q[0];
  assign prompt_i = result_i[1];
  assign prompt_q = result_q[1];
  assign late_i = result_i[2];
  assign late_q = result_q[2];

endmodule
