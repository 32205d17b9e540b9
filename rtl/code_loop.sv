// Code tracking loop: early-minus-late detector, slip decision, slip count and frame position.
module code_loop (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        word_valid,
    input  logic        word_first,
    input  logic [8:0]  code_phase,
    input  logic        code_enable,
    input  logic [15:0] dll_threshold,
    input  logic        symbol_valid,
    input  logic [15:0] early_i,
    input  logic [15:0] early_q,
    input  logic [15:0] late_i,
    input  logic [15:0] late_q,
    output logic        update_now,
    output logic [10:0] frame_position,   // p of lane 0
    output logic [8:0]  symbol_position,  // q of lane 0
    output logic [8:0]  code_offset,      // d of lane 0
    output logic [15:0] slip_count,
    output logic [8:0]  rx_q_delim
);

  // DETECTOR
  logic        magnitude_valid;
  logic [15:0] early_abs_i;
  logic [15:0] early_abs_q;
  logic [15:0] late_abs_i;
  logic [15:0] late_abs_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clock) begin
    early_abs_i <= early_i[15] ? -early_i : early_i;
    early_abs_q <= early_q[15] ? -early_q : early_q;
    late_abs_i <= late_i[15] ? -late_i : late_i;
    late_abs_q <= late_q[15] ? -late_q : late_q;
  end

  // Larger and smaller component
  logic        order_valid;
  logic [15:0] early_max;
  logic [15:0] early_min;
  logic [15:0] late_max;
  logic [15:0] late_min;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clock) begin
    early_max <= (early_abs_i >= early_abs_q) ? early_abs_i : early_abs_q;
    early_min <= (early_abs_i >= early_abs_q) ? early_abs_q : early_abs_i;
    late_max <= (late_abs_i >= late_abs_q) ? late_abs_i : late_abs_q;
    late_min <= (late_abs_i >= late_abs_q) ? late_abs_q : late_abs_i;
  end

  // Magnitudes
  logic        sum_valid;
  logic [16:0] early_magnitude;
  logic [16:0] late_magnitude;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= order_valid;
    end
  end

  always_ff @(posedge clock) begin
    early_magnitude <= {1'b0, early_max} + {2'b00, early_min[15:1]};
    late_magnitude <= {1'b0, late_max} + {2'b00, late_min[15:1]};
  end

  // Accumulator sum
  logic               decision_valid;
  logic [23:0]        accumulator;
  logic signed [23:0] detector_sum;  // A + D

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= sum_valid;
    end
  end

  always_ff @(posedge clock) begin
    detector_sum <= accumulator + {7'd0, early_magnitude} - {7'd0, late_magnitude};
  end

  // Slip decision
  logic signed [23:0] threshold;
  logic               early_slip;
  logic               late_slip;
  logic               reach_early;
  logic               reach_late;

  assign threshold = (dll_threshold == 16'd0) ? 24'd1 : {8'd0, dll_threshold};
  assign reach_early = code_enable & (detector_sum >= threshold);
  assign reach_late = code_enable & (detector_sum <= -threshold);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= 24'd0;
      early_slip <= 1'b0;
      late_slip <= 1'b0;
    end else if (word_first) begin
      accumulator <= 24'd0;
      early_slip <= 1'b0;
      late_slip <= 1'b0;
    end else if (decision_valid) begin
      accumulator <= (~code_enable | reach_early | reach_late) ? 24'd0 : detector_sum;
      early_slip <= reach_early;
      late_slip <= reach_late;
    end
  end

  // UPDATE TIMING
  // The update of the symbol that ends in word t_e acts from word t_e + 9, counted in valid words.
  logic [3:0] update_countdown;
  logic       symbol_ends;

  assign update_now = word_valid & ~word_first & (update_countdown == 4'd1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_countdown <= 4'd0;
    end else if (word_first) begin
      update_countdown <= 4'd0;
    end else if (word_valid) begin
      if (symbol_ends) begin
        update_countdown <= 4'd9;
      end else if (update_countdown != 4'd0) begin
        update_countdown <= update_countdown - 4'd1;
      end
    end
  end

  // FRAME POSITION
  // Word 0 starts from the position of a word before it, so that every word advances alike.
  logic [8:0]  phase_reduced;
  logic [8:0]  offset_start;
  logic [10:0] position_base;
  logic [8:0]  symbol_base;
  logic [8:0]  offset_base;
  logic [2:0]  position_step;
  logic [11:0] position_sum;
  logic [9:0]  symbol_sum;
  logic [9:0]  offset_sum;
  logic [10:0] position_next;
  logic [8:0]  symbol_next;
  logic [8:0]  offset_next;
  logic        slip_early_now;
  logic        slip_late_now;

  assign phase_reduced = (code_phase >= 9'd508) ? code_phase - 9'd508 : code_phase;
  assign offset_start = (phase_reduced <= 9'd502) ? 9'd502 - phase_reduced : 9'(10'd1010 - {1'b0, phase_reduced});

  assign slip_early_now = update_now & early_slip;
  assign slip_late_now = update_now & late_slip;
  assign position_step = 3'd6 + {2'b00, slip_early_now} - {2'b00, slip_late_now};

  assign position_base = word_first ? 11'd1518 : frame_position;
  assign symbol_base = word_first ? 9'd502 : symbol_position;
  assign offset_base = word_first ? offset_start : code_offset;

  assign position_sum = {1'b0, position_base} + {9'd0, position_step};
  assign symbol_sum = {1'b0, symbol_base} + {7'd0, position_step};
  assign offset_sum = {1'b0, offset_base} + {7'd0, position_step};
  assign position_next = (position_sum >= 12'd1524) ? 11'(position_sum - 12'd1524) : position_sum[10:0];
  assign symbol_next = (symbol_sum >= 10'd508) ? 9'(symbol_sum - 10'd508) : symbol_sum[8:0];
  assign offset_next = (offset_sum >= 10'd508) ? 9'(offset_sum - 10'd508) : offset_sum[8:0];
  assign symbol_ends = symbol_next >= 9'd502;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_position <= 11'd0;
      symbol_position <= 9'd0;
      code_offset <= 9'd0;
    end else if (word_valid) begin
      frame_position <= position_next;
      symbol_position <= symbol_next;
      code_offset <= offset_next;
    end else if (word_first) begin
      frame_position <= position_base;
      symbol_position <= symbol_base;
      code_offset <= offset_base;
    end
  end

  // SLIP COUNT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slip_count <= 16'd0;
    end else if (word_first) begin
      slip_count <= 16'd0;
    end else if (slip_late_now) begin
      slip_count <= slip_count + 16'd1;
    end else if (slip_early_now) begin
      slip_count <= slip_count - 16'd1;
    end
  end

  // RECEPTION REPORT
  logic [9:0] delimiter_sum;

  assign delimiter_sum = {1'b0, symbol_position} + 10'd6;
  assign rx_q_delim = (delimiter_sum >= 10'd508) ? 9'(delimiter_sum - 10'd508) : delimiter_sum[8:0];

endmodule
