// Front-end input registers and the reception sequencer of the sample path.
module fe_capture (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        fe_valid,
    input  logic [35:0] fe_i,
    input  logic [35:0] fe_q,
    input  logic        fr_delim,
    input  logic [39:0] word_stamp,
    input  logic        arm_valid,
    input  logic [39:0] arm_time,
    input  logic        arm_new,          // arm_time holds a new ARM from this cycle
    input  logic        bank_idle,
    input  logic        rx_end,
    output logic        arm_taken,
    output logic        rx_open,          // after word 0, before the delimiter
    output logic        rx_busy,          // after word 0, until rx_end or the drain
    output logic        word_valid,       // word t < t_d of an open reception
    output logic        word_first,       // slot of word 0, processed or not
    output logic        word_accumulate,
    output logic        word_end,         // slot of the delimiter
    output logic [35:0] word_i,
    output logic [35:0] word_q,
    output logic [39:0] rx_stamp_start,
    output logic [39:0] rx_stamp_delim,
    output logic [17:0] rx_samples,
    output logic        rx_waited,
    output logic        delim_dropped
);

  // Samples are counted in pairs, because every count is even.
  localparam logic [15:0] PairLimit = 16'd65024;
  localparam logic [15:0] LastFullWord = 16'd65022;

  // The last word of an abandoned reception reaches the banks and both loops
  // within 12 cycles. The sequencer stays busy for 16 cycles after the abandon,
  // so no late sum or loop update lands after the next word 0.
  localparam logic [3:0] DrainCycles = 4'd15;

  // INPUT REGISTERS
  logic        input_valid;
  logic        input_delim;
  logic [35:0] input_i;
  logic [35:0] input_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_delim <= 1'b0;
    end else begin
      input_valid <= fe_valid;
      input_delim <= fr_delim;
    end
  end

  always_ff @(posedge clock) begin
    input_i <= fe_i;
    input_q <= fe_q;
  end

  // RECEPTION SEQUENCER
  logic        reception_busy;    // word 0 to rx_end
  logic        reception_open;    // word 0 to the delimiter
  logic        start_reached;
  logic [39:0] start_behind;
  logic        start_waiting;
  logic        abandon;
  logic [3:0]  drain_count;
  logic        open_now;
  logic        delimiter_now;
  logic        process_word;
  logic [15:0] pair_count;
  logic [15:0] pair_base;

  // The start is reached once word_stamp - arm_time, taken modulo 2^40, is
  // below 2^39: a start time up to 2^39 steps ahead is waited for, across the
  // wrap of system time too.
  assign start_behind = word_stamp - arm_time;
  assign start_reached = arm_valid & ~reception_busy & ~start_behind[39];
  assign arm_taken = start_reached & bank_idle & input_valid;

  // A new ARM abandons a reception that has not seen its delimiter. It wins
  // over a delimiter in the same cycle, so the reception gets no rx_end.
  assign abandon = arm_new & reception_open;
  assign open_now = (reception_open & ~abandon) | arm_taken;
  assign delimiter_now = open_now & input_delim;
  assign process_word = open_now & input_valid & ~input_delim;
  assign pair_base = arm_taken ? 16'd0 : pair_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reception_busy <= 1'b0;
    end else if (arm_taken) begin
      reception_busy <= 1'b1;
    end else if (rx_end || drain_count == 4'd1) begin
      reception_busy <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_count <= 4'd0;
    end else if (abandon) begin
      drain_count <= DrainCycles;
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  assign rx_open = reception_open;
  assign rx_busy = reception_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reception_open <= 1'b0;
    end else begin
      reception_open <= open_now & ~input_delim;
    end
  end

  // Sample count, held at the 256-symbol limit
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_count <= 16'd0;
    end else if (process_word) begin
      pair_count <= (pair_base >= LastFullWord) ? PairLimit : pair_base + 16'd3;
    end else if (arm_taken) begin
      pair_count <= 16'd0;
    end
  end

  // Delimiter outside a reception
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delim_dropped <= 1'b0;
    end else begin
      delim_dropped <= input_delim & ~open_now;
    end
  end

  // A start time that passes while the banks are busy makes the start wait.
  // A replacing ARM starts clean unless its own time has passed already.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_waiting <= 1'b0;
    end else if (arm_taken | ~arm_valid) begin
      start_waiting <= 1'b0;
    end else if (start_reached & ~bank_idle) begin
      start_waiting <= 1'b1;
    end else if (arm_new) begin
      start_waiting <= 1'b0;
    end
  end

  // RECEPTION REPORT
  logic [15:0] delimiter_pairs;

  assign rx_samples = {1'b0, delimiter_pairs, 1'b0};

  always_ff @(posedge clock) begin
    if (arm_taken) begin
      rx_stamp_start <= word_stamp;
      rx_waited <= start_waiting;
    end
    if (delimiter_now) begin
      rx_stamp_delim <= word_stamp;
      delimiter_pairs <= pair_base;
    end
  end

  // WORD PIPELINE
  // Word 0 reaches the NCO two cycles after arm_taken, when the working set is loaded
  // whether config_regs copies it at the end of the arm_taken cycle or one cycle later.
  logic        stage_valid;
  logic        stage_first;
  logic        stage_accumulate;
  logic        stage_end;
  logic [35:0] stage_i;
  logic [35:0] stage_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_accumulate <= 1'b0;
      stage_end <= 1'b0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_accumulate <= 1'b0;
      word_end <= 1'b0;
    end else begin
      stage_valid <= process_word;
      stage_first <= arm_taken;
      stage_accumulate <= process_word & (pair_base < PairLimit);
      stage_end <= delimiter_now;
      word_valid <= stage_valid;
      word_first <= stage_first;
      word_accumulate <= stage_accumulate;
      word_end <= stage_end;
    end
  end

  always_ff @(posedge clock) begin
    stage_i <= input_i;
    stage_q <= input_q;
    word_i <= stage_i;
    word_q <= stage_q;
  end

endmodule
