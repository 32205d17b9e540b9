// System time on smp, transmit strobe, RMARKERs and result assembly.
module timestamp (
  input  logic        clock,
  input  logic        reset_n,             // smp_core_rst_n
  input  logic        stop_clear_n,        // ref domain, low while smp is stopped

  // TIME LOAD FROM REF
  input  logic        time_load_toggle,
  input  logic [39:0] time_load_value,
  output logic        time_current,        // time_valid, and smp has run since its last restart
  output logic [39:0] word_stamp,

  // FRAMER
  output logic [39:0] fr_time,
  output logic        fr_rmarker,
  output logic [2:0]  fr_chip,

  // TRANSMIT
  input  logic        tx_valid,
  input  logic [39:0] tx_time,
  input  logic [15:0] tx_antenna_delay,
  output logic        tx_compared,         // the compare has ended and is free
  output logic        tx_done,

  // RECEPTION
  input  logic        rx_end,
  input  logic [39:0] rx_stamp_start,
  input  logic [39:0] rx_stamp_delim,
  input  logic [8:0]  rx_q_delim,
  input  logic [15:0] rx_slips,
  input  logic [23:0] rx_freq,
  input  logic [17:0] rx_samples,
  input  logic        rx_waited,
  input  logic [15:0] work_antenna_delay,
  input  logic        fp_valid,
  output logic        fp_ready,
  input  logic [15:0] fp_pos,
  input  logic [6:0]  fp_tap,
  input  logic [6:0]  fp_frac,
  input  logic [6:0]  peak_tap,
  input  logic [16:0] peak_mag,
  output logic        rx_done,

  // STATUS AND FAILED RESULTS
  input  logic        status_valid,
  input  logic [7:0]  status_err,
  input  logic [4:0]  status_state,
  output logic        status_done,
  input  logic        fail_rx_valid,
  output logic        fail_rx_done,
  input  logic        fail_tx_valid,
  output logic        fail_tx_done,

  // RESULT FIFO, WRITE SIDE
  output logic        result_valid,
  output logic [32:0] result_data,         // bit 32 marks the header
  output logic        result_partial,
  input  logic [4:0]  result_free,
  input  logic        result_open
);

  localparam logic [7:0] TYPE_RECEIVE = 8'h81;
  localparam logic [7:0] TYPE_TRANSMIT = 8'h82;
  localparam logic [7:0] TYPE_STATUS = 8'h83;
  localparam logic [7:0] FLAG_FAILED = 8'h02;
  localparam logic [39:0] STEP = 40'd768;           // one smp cycle in 1/128 chip
  localparam logic [39:0] LOAD_LATENCY = 40'd3072;  // four smp cycles
  localparam logic [17:0] SYMBOL = 18'd508;
  localparam logic [17:0] SAMPLE_LIMIT = 18'd130048;
  localparam logic [16:0] FRAME_CHIPS = 17'd65024;

  // TIME LOAD
  // The toggle level seen in the first cycles after reset is taken as the
  // current one, because the ref side offers a new value only after it has
  // seen this reset end.
  logic        toggle_seen;
  logic        toggle_last;
  logic [1:0]  settle_count;
  logic        load_offer;
  logic        load_pending;
  logic [39:0] load_value;
  logic [39:0] time_now;
  logic [39:0] time_next;
  logic        time_valid;
  logic        run_mark;

  sync_2ff u_toggle_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (time_load_toggle),
    .q       (toggle_seen)
  );

  assign load_offer = settle_count == 2'd3 && toggle_seen != toggle_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      toggle_last <= 1'b0;
      settle_count <= '0;
      load_pending <= 1'b0;
      load_value <= '0;
    end else begin
      toggle_last <= toggle_seen;
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 1'b1;
      end
      load_pending <= load_offer;
      if (load_offer) begin
        load_value <= time_load_value;
      end
    end
  end

  // RESTART MARK
  // The stop gate's clear holds run_mark low while smp is stopped, and the
  // clock is stopped whenever the clear changes. run_mark therefore reads 0
  // on the first gated edge after every restart and 1 from the second on.
  always_ff @(posedge clock or negedge stop_clear_n) begin
    if (!stop_clear_n) begin
      run_mark <= 1'b0;
    end else begin
      run_mark <= 1'b1;
    end
  end

  // SYSTEM TIME
  // fr_time is a copy of time_now kept for the north pins. time_current reads
  // low from the first edge after a restart until the time is loaded again,
  // since run_mark is cleared while smp is stopped, so no command takes the
  // time that held through the stop.
  assign time_next = load_pending ? load_value + LOAD_LATENCY : time_now + STEP;
  assign time_current = time_valid & run_mark;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      time_now <= '0;
      fr_time <= '0;
      time_valid <= 1'b0;
    end else begin
      time_now <= time_next;
      fr_time <= time_next;
      time_valid <= load_pending | time_current;
    end
  end

  assign word_stamp = time_now;

  // TRANSMIT COMPARE
  // tx_distance holds T_r - T(k) modulo 2^40 for the stamp that fr_time shows
  // after the next edge, so the strobe and its chip come straight from a
  // register. Bit 39 is its sign: T_r lies ahead of the stamp while the
  // difference is 1 to 2^39 - 1, and a difference of 0 or 2^39 and more has
  // passed, so the compare holds across the wrap of system time.
  // TX_START forms it two stamps ahead of time_now, and the first word is
  // checked one cycle later. After a load it is formed again from the new
  // time, and a strobe that fell before that is reported late. A formed
  // result moves to the transmit result register, which frees the compare
  // for the next TX. A second formed result waits in TX_FORMED until the
  // first has been written.
  typedef enum logic [2:0] {
    TX_IDLE,
    TX_START,
    TX_FIRST,
    TX_WAIT,
    TX_FORMED
  } tx_state_t;

  tx_state_t   tx_state;
  logic [32:0] tx_chip;         // T_r in whole chips
  logic [15:0] tx_delay;
  logic [39:0] tx_distance;
  logic        tx_late;
  logic        tx_zero;
  logic        tx_hit;
  logic        tx_miss;
  logic        tx_in_cycle;
  logic        tx_formed;
  logic        tx_move;
  logic        tx_held;          // a transmit result waits for the writer
  logic [39:0] held_report;
  logic        held_late;

  assign tx_in_cycle = tx_distance[39:10] == '0 && tx_distance[9:8] != 2'b11;
  assign tx_zero = tx_distance == '0;
  assign tx_hit = !load_pending && tx_in_cycle
                  && ((tx_state == TX_FIRST && !tx_zero) || tx_state == TX_WAIT);
  assign tx_miss = !load_pending
                   && ((tx_state == TX_FIRST && (tx_distance[39] || tx_zero))
                       || (tx_state == TX_WAIT && tx_distance[39]));
  assign tx_formed = tx_hit || tx_miss;
  assign tx_move = tx_state == TX_FORMED && !tx_held;
  assign tx_compared = tx_move;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tx_state <= TX_IDLE;
      tx_chip <= '0;
      tx_delay <= '0;
      tx_distance <= '0;
      tx_late <= 1'b0;
      fr_rmarker <= 1'b0;
      fr_chip <= '0;
    end else begin
      fr_rmarker <= tx_hit;
      if (tx_hit) begin
        fr_chip <= tx_distance[9:7];
      end

      case (tx_state)
        TX_IDLE: begin
          if (tx_valid) begin
            tx_chip <= 33'((tx_time + 40'd64) >> 7);
            tx_delay <= tx_antenna_delay;
            tx_state <= TX_START;
          end
        end
        TX_START: begin
          tx_distance <= {tx_chip, 7'd0} - time_now - {STEP[38:0], 1'b0};
          if (!load_pending) begin
            tx_state <= TX_FIRST;
          end
        end
        TX_FIRST, TX_WAIT: begin
          tx_distance <= tx_distance - STEP;
          if (load_pending) begin
            tx_state <= TX_START;
          end else if (tx_formed) begin
            tx_late <= tx_miss;
            tx_state <= TX_FORMED;
          end else begin
            tx_state <= TX_WAIT;
          end
        end
        default: begin
          if (tx_move) begin
            tx_state <= TX_IDLE;
          end
        end
      endcase
    end
  end

  // TRANSMIT RESULT
  // The report is read only while tx_held is set, so it needs no reset.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tx_held <= 1'b0;
    end else if (tx_move) begin
      tx_held <= 1'b1;
    end else if (tx_done) begin
      tx_held <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (tx_move) begin
      held_report <= {tx_chip, 7'd0} + 40'(tx_delay);
      held_late <= tx_late;
    end
  end

  // RECEPTION REPORT
  logic [39:0] delim_stamp;
  logic [31:0] start_stamp;
  logic [8:0]  q_delim;
  logic [15:0] slips;
  logic [23:0] freq;
  logic [17:0] samples;
  logic        waited;
  logic [15:0] antenna_delay;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delim_stamp <= '0;
      start_stamp <= '0;
      q_delim <= '0;
      slips <= '0;
      freq <= '0;
      samples <= '0;
      waited <= 1'b0;
      antenna_delay <= '0;
    end else if (rx_end) begin
      delim_stamp <= rx_stamp_delim;
      start_stamp <= rx_stamp_start[31:0];
      q_delim <= rx_q_delim;
      slips <= rx_slips;
      freq <= rx_freq;
      samples <= rx_samples;
      waited <= rx_waited;
      antenna_delay <= work_antenna_delay;
    end
  end

  // SYMBOLS ACCUMULATED
  // samples / 508 by restoring division, one quotient bit a cycle.
  logic [3:0]  divide_steps;
  logic [17:0] divide_rest;
  logic [17:0] divide_by;
  logic [8:0]  symbols;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      divide_steps <= '0;
      divide_rest <= '0;
      divide_by <= '0;
      symbols <= '0;
    end else if (rx_end) begin
      divide_steps <= 4'd9;
      divide_rest <= rx_samples;
      divide_by <= SYMBOL << 8;
      symbols <= '0;
    end else if (divide_steps != '0) begin
      divide_steps <= divide_steps - 1'b1;
      divide_by <= divide_by >> 1;
      symbols <= {symbols[7:0], divide_rest >= divide_by};
      if (divide_rest >= divide_by) begin
        divide_rest <= divide_rest - divide_by;
      end
    end
  end

  // RECEIVE RMARKER
  // These registers follow their inputs until the result has settled, and
  // then hold it until the writer has sent it. The next reception can end
  // while a result waits for room in the FIFO, and its report must not reach
  // the held result.
  logic        rx_hold;
  logic [1:0]  fp_settle;
  logic [15:0] hold_fp_pos;
  logic [6:0]  hold_fp_tap;
  logic [6:0]  hold_fp_frac;
  logic [6:0]  hold_peak_tap;
  logic [16:0] hold_peak_mag;
  logic [16:0] hold_offset;
  logic [39:0] hold_rmarker;
  logic [31:0] hold_start;
  logic [15:0] hold_slips;
  logic [23:0] hold_freq;
  logic [8:0]  hold_symbols;
  logic [2:0]  hold_flags;       // waited for a clear, symbol limit, under three symbols
  logic [17:0] offset_raw;

  // (128 q_d - fp) mod 65024, with 128 q_d at most 64896
  assign offset_raw = {2'b00, q_delim, 7'b0} - {2'b00, hold_fp_pos};

  // Three cycles of a steady fp_valid carry fp_pos through to hold_rmarker.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fp_settle <= '0;
    end else if (!fp_valid || rx_hold) begin
      fp_settle <= '0;
    end else if (fp_settle != 2'd3) begin
      fp_settle <= (rx_end || divide_steps != '0) ? 2'd0 : fp_settle + 1'b1;
    end
  end

  // The next reception starts at the earliest 254 cycles after the window
  // pass, when the result has long settled, so its rx_end never meets a
  // result that is still settling.
  assert property (@(posedge clock) disable iff (!reset_n) rx_end |-> !fp_valid || fp_settle == 2'd3);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_fp_pos <= '0;
      hold_fp_tap <= '0;
      hold_fp_frac <= '0;
      hold_peak_tap <= '0;
      hold_peak_mag <= '0;
      hold_offset <= '0;
      hold_rmarker <= '0;
      hold_start <= '0;
      hold_slips <= '0;
      hold_freq <= '0;
      hold_symbols <= '0;
      hold_flags <= '0;
    end else if (!rx_hold && fp_settle != 2'd3) begin
      hold_fp_pos <= fp_pos;
      hold_fp_tap <= fp_tap;
      hold_fp_frac <= fp_frac;
      hold_peak_tap <= peak_tap;
      hold_peak_mag <= peak_mag;
      hold_offset <= offset_raw[17] ? offset_raw[16:0] + FRAME_CHIPS : offset_raw[16:0];
      hold_rmarker <= delim_stamp - 40'(hold_offset) - 40'(antenna_delay);
      hold_start <= start_stamp;
      hold_slips <= slips;
      hold_freq <= freq;
      hold_symbols <= symbols;
      hold_flags <= {waited, samples >= SAMPLE_LIMIT, symbols < 9'd3};
    end
  end

  // RESULT SELECTION
  // Failed results are formed at the restart and a transmit result at its
  // strobe, and both wait for the writer. The others are formed when the
  // writer takes them. So failed results go first, oldest first as
  // config_regs offers them, then a held transmit result, and every result
  // takes its sequence number as it is taken.
  typedef enum logic [2:0] {
    KIND_RECEIVE,
    KIND_TRANSMIT,
    KIND_STATUS,
    KIND_FAIL_RECEIVE,
    KIND_FAIL_TRANSMIT
  } kind_t;

  logic        writer_busy;
  logic        writer_wait;     // the FIFO closed, so the result starts again
  kind_t       writer_kind;
  logic [2:0]  writer_index;
  logic [2:0]  writer_last;
  logic [7:0]  writer_sequence;
  logic [7:0]  sequence_next;
  logic [31:0] status_time;
  logic [7:0]  held_err;
  logic [4:0]  held_state;
  logic        take_transmit;
  logic        tx_blocks;
  logic        take_fail_receive;
  logic        take_fail_transmit;
  logic        take_receive;
  logic        take_status;
  logic        take_other;
  logic        writer_step;
  logic        writer_end;
  logic [31:0] writer_word;

  assign tx_blocks = tx_held || tx_state == TX_FORMED;
  assign take_transmit = !writer_busy && tx_held && !fail_rx_valid && !fail_tx_valid && result_free >= 5'd3;
  assign take_fail_receive = !writer_busy && fail_rx_valid && result_free >= 5'd8;
  assign take_fail_transmit = !writer_busy && fail_tx_valid && result_free >= 5'd3;
  assign fp_ready = !writer_busy && !tx_blocks && !fail_rx_valid && !fail_tx_valid
                    && fp_settle == 2'd3 && result_free >= 5'd8;
  assign take_receive = fp_ready && fp_valid;
  assign take_status = !writer_busy && !tx_blocks && !fail_rx_valid && !fail_tx_valid
                       && !(fp_valid && fp_settle == 2'd3) && status_valid && result_free >= 5'd4;
  assign take_other = take_fail_receive || take_fail_transmit || take_receive || take_status;
  assign rx_hold = writer_busy && writer_kind == KIND_RECEIVE;

  assert property (@(posedge clock) disable iff (!reset_n) !(fail_rx_valid && fail_tx_valid));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sequence_next <= '0;
    end else begin
      sequence_next <= sequence_next + 8'(take_transmit || take_other);
    end
  end

  // RESULT WRITER
  assign writer_step = writer_busy && !writer_wait && result_open;
  assign writer_end = writer_step && writer_index == writer_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writer_busy <= 1'b0;
      writer_wait <= 1'b0;
      writer_kind <= KIND_RECEIVE;
      writer_index <= '0;
      writer_last <= '0;
      writer_sequence <= '0;
      status_time <= '0;
      held_err <= '0;
      held_state <= '0;
    end else begin
      if (take_transmit) begin
        writer_kind <= KIND_TRANSMIT;
        writer_last <= 3'd2;
        writer_sequence <= sequence_next;
      end else if (take_fail_receive) begin
        writer_kind <= KIND_FAIL_RECEIVE;
        writer_last <= 3'd7;
        writer_sequence <= sequence_next;
      end else if (take_fail_transmit) begin
        writer_kind <= KIND_FAIL_TRANSMIT;
        writer_last <= 3'd2;
        writer_sequence <= sequence_next;
      end else if (take_receive) begin
        writer_kind <= KIND_RECEIVE;
        writer_last <= 3'd7;
        writer_sequence <= sequence_next;
      end else if (take_status) begin
        writer_kind <= KIND_STATUS;
        writer_last <= 3'd3;
        writer_sequence <= sequence_next;
        status_time <= time_now[31:0];
        held_err <= status_err;
        held_state <= status_state;
      end

      if (take_transmit || take_other) begin
        writer_busy <= 1'b1;
        writer_index <= '0;
      end else if (writer_busy && !result_open) begin
        writer_wait <= 1'b1;
        writer_index <= '0;
      end else if (writer_wait && result_free > 5'(writer_last)) begin
        writer_wait <= 1'b0;
      end else if (writer_end) begin
        writer_busy <= 1'b0;
      end else if (writer_step) begin
        writer_index <= writer_index + 1'b1;
      end
    end
  end

  always_comb begin
    writer_word = '0;
    case (writer_kind)
      KIND_RECEIVE: begin
        case (writer_index)
          3'd0: writer_word = {TYPE_RECEIVE, 8'd7, 4'd0, hold_flags[2:1], 1'b0, hold_flags[0], writer_sequence};
          3'd1: writer_word = hold_rmarker[31:0];
          3'd2: writer_word = {hold_fp_pos, 8'd0, hold_rmarker[39:32]};
          3'd3: writer_word = {1'b0, hold_fp_tap, 1'b0, hold_peak_tap, 1'b0, hold_fp_frac, 8'd0};
          3'd4: writer_word = {15'd0, hold_peak_mag};
          3'd5: writer_word = {{8{hold_freq[23]}}, hold_freq};
          3'd6: writer_word = {hold_slips, 7'd0, hold_symbols};
          default: writer_word = hold_start;
        endcase
      end
      KIND_TRANSMIT: begin
        case (writer_index)
          3'd0: writer_word = {TYPE_TRANSMIT, 8'd2, 7'd0, held_late, writer_sequence};
          3'd1: writer_word = held_report[31:0];
          default: writer_word = {24'd0, held_report[39:32]};
        endcase
      end
      KIND_STATUS: begin
        case (writer_index)
          3'd0: writer_word = {TYPE_STATUS, 8'd3, 8'd0, writer_sequence};
          3'd1: writer_word = {8'd0, held_err, 16'd0};
          3'd2: writer_word = {27'd0, held_state};
          default: writer_word = status_time;
        endcase
      end
      KIND_FAIL_RECEIVE: begin
        if (writer_index == '0) begin
          writer_word = {TYPE_RECEIVE, 8'd7, FLAG_FAILED, writer_sequence};
        end
      end
      default: begin
        if (writer_index == '0) begin
          writer_word = {TYPE_TRANSMIT, 8'd2, FLAG_FAILED, writer_sequence};
        end
      end
    endcase
  end

  // The first-word flag reads 0 while the writer is reset, so a word that the
  // reset meets in its write never counts as a packet of its own.
  assign result_valid = writer_step;
  assign result_data = {writer_busy && writer_index == '0, writer_word};
  assign result_partial = writer_busy && writer_index != '0;

  assign rx_done = writer_end && writer_kind == KIND_RECEIVE;
  assign tx_done = writer_end && writer_kind == KIND_TRANSMIT;
  assign status_done = writer_end && writer_kind == KIND_STATUS;
  assign fail_rx_done = writer_end && writer_kind == KIND_FAIL_RECEIVE;
  assign fail_tx_done = writer_end && writer_kind == KIND_FAIL_TRANSMIT;

endmodule
