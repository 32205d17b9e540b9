// Command decode, configuration registers and working set on smp.
module config_regs (
  input  logic         clock,
  input  logic         reset_n,             // smp_cfg_rst_n
  input  logic         core_reset_n,        // smp_core_rst_n

  // CONFIGURATION FIFO, READ SIDE
  input  logic [32:0]  command_data,        // bit 32 marks the header
  input  logic         command_empty,
  input  logic         command_open,
  output logic         command_pop,
  output logic         command_partial,

  // RECEPTION
  output logic         arm_valid,
  output logic [39:0]  arm_time,
  output logic         arm_new,             // arm_time holds a new ARM from this cycle
  input  logic         arm_taken,
  input  logic         rx_open,             // word 0 taken, no delimiter yet
  input  logic         rx_busy,             // word 0 taken, reception not yet ended
  input  logic         rx_end,
  input  logic         clear_busy,          // bank clear running
  input  logic         pass_busy,           // window pass running
  input  logic         delim_dropped,       // delimiter counted in ERR

  // WORKING SET
  output logic [253:0] work_code,
  output logic [8:0]   work_code_phase,
  output logic [4:0]   work_kp_shift,
  output logic [4:0]   work_ki_shift,
  output logic [15:0]  work_dll_threshold,
  output logic [23:0]  work_nco_freq,
  output logic         work_carrier_en,
  output logic         work_code_en,
  output logic [3:0]   work_tap_shift,
  output logic [7:0]   work_fp_fraction,
  output logic [15:0]  work_antenna_delay,

  // TRANSMIT
  output logic         tx_valid,
  output logic [39:0]  tx_time,
  output logic [15:0]  tx_antenna_delay,

  // RESULTS
  input  logic         time_valid,
  input  logic         rx_done,
  input  logic         tx_compared,
  input  logic         tx_done,
  output logic         status_valid,
  output logic [7:0]   status_err,
  output logic [4:0]   status_state,
  input  logic         status_done,
  output logic         fail_rx_valid,
  input  logic         fail_rx_done,
  output logic         fail_tx_valid,
  input  logic         fail_tx_done
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_ARM = 8'h02;
  localparam logic [7:0] OP_TX = 8'h03;
  localparam logic [7:0] OP_STATUS = 8'h04;
  localparam logic [7:0] OP_CODE = 8'h05;
  localparam logic [8:0] PHASES = 9'd508;

  // REGISTERS
  logic [1:0]   reg_ctrl;
  logic [8:0]   reg_code_phase;
  logic [4:0]   reg_kp_shift;
  logic [4:0]   reg_ki_shift;
  logic [15:0]  reg_dll_threshold;
  logic [3:0]   reg_tap_shift;
  logic [7:0]   reg_fp_fraction;
  logic [15:0]  reg_antenna_delay;
  logic [23:0]  reg_nco_freq;
  logic [253:0] reg_code;

  // A WRITE collects into a copy of the registers and lands whole at its
  // last word, so a packet cut by a reset of sys changes nothing.
  logic [1:0]   shadow_ctrl;
  logic [8:0]   shadow_code_phase;
  logic [4:0]   shadow_kp_shift;
  logic [4:0]   shadow_ki_shift;
  logic [15:0]  shadow_dll_threshold;
  logic [3:0]   shadow_tap_shift;
  logic [7:0]   shadow_fp_fraction;
  logic [15:0]  shadow_antenna_delay;
  logic [23:0]  shadow_nco_freq;

  logic [1:0]   next_ctrl;
  logic [8:0]   next_code_phase;
  logic [4:0]   next_kp_shift;
  logic [4:0]   next_ki_shift;
  logic [15:0]  next_dll_threshold;
  logic [3:0]   next_tap_shift;
  logic [7:0]   next_fp_fraction;
  logic [15:0]  next_antenna_delay;
  logic [23:0]  next_nco_freq;

  // PARSER STATE
  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    EXECUTE,
    SKIP
  } parse_state_t;

  parse_state_t state;
  logic [7:0]   opcode;
  logic [7:0]   remaining;        // payload words still to read
  logic [8:0]   write_address;
  logic [4:0]   bad_writes;
  logic [223:0] staging;          // CODE words 0 to 6, or the first word of a time

  // EXCHANGE STATE
  logic         rx_closing;       // delimiter or abandon seen, reception not yet ended
  logic         rx_abandoned;
  logic         pass_pending;     // rx_end seen, bank clear not yet started
  logic [1:0]   rx_exchanges;     // receptions from word 0 until their result is written
  logic [2:0]   rx_failed;        // failed receive results to write
  logic         tx_pending;       // TX in the compare
  logic [1:0]   tx_open;          // TX taken, result not yet written
  logic [1:0]   tx_failed;        // failed transmit results to write
  logic [2:0]   rx_ahead_first;   // failed receive results formed before the first failed transmit result
  logic [2:0]   rx_ahead_second;  // and before the second
  logic         transmit_first;
  logic         core_running;
  logic [7:0]   err;

  // COMMAND WORD
  logic         word_first;
  logic [7:0]   word_opcode;
  logic [7:0]   word_length;
  logic [31:0]  word;
  logic         length_ok;
  logic         arm_ready;
  logic         tx_ready;
  logic         hold_header;
  logic         last_word;
  logic         write_bad;
  logic         bad_header;
  logic         commit_write;
  logic         execute_arm;
  logic         execute_tx;
  logic [4:0]   err_add;
  logic [8:0]   err_sum;

  assign word_first = command_data[32];
  assign word_opcode = command_data[31:24];
  assign word_length = command_data[23:16];
  assign word = command_data[31:0];

  always_comb begin
    case (word_opcode)
      OP_WRITE: length_ok = word_length != '0 && word_length <= 8'd16;
      OP_ARM: length_ok = word_length == 8'd2;
      OP_TX: length_ok = word_length == 8'd2;
      OP_STATUS: length_ok = word_length == '0;
      OP_CODE: length_ok = word_length == 8'd8;
      default: length_ok = 1'b0;
    endcase
  end

  // ARM and TX wait in the FIFO, behind their header, until they can act.
  // An ARM after the delimiter waits until the window pass has started the clear.
  assign rx_closing = rx_busy && !rx_open;
  // While four failed receive results wait, an ARM waits for one of them to
  // be written. A restart adds at most three, and an ARM executed before it
  // at most one more, so the count stays below eight.
  assign arm_ready = time_valid && !rx_closing && !pass_pending && !rx_failed[2];
  // Two transmit results, failed ones included, may wait for room. A third
  // TX waits for one of them to be written.
  assign tx_ready = time_valid && !tx_pending && 3'(tx_open) + 3'(tx_failed) < 3'd2;
  assign hold_header = (word_opcode == OP_ARM && !arm_ready) || (word_opcode == OP_TX && !tx_ready);

  always_comb begin
    command_pop = 1'b0;
    case (state)
      HEADER: command_pop = !command_empty && !(word_first && length_ok && hold_header);
      PAYLOAD: command_pop = !command_empty && !word_first;
      SKIP: command_pop = !command_empty && !word_first;
      default: command_pop = 1'b0;
    endcase
  end

  assign last_word = remaining == 8'd1;
  assign bad_header = state == HEADER && command_pop && word_first && !length_ok;
  assign commit_write = state == PAYLOAD && command_pop && last_word && opcode == OP_WRITE;
  assign execute_arm = opcode == OP_ARM && arm_ready
                       && ((state == PAYLOAD && command_pop && last_word) || state == EXECUTE);
  assign execute_tx = opcode == OP_TX && tx_ready
                      && ((state == PAYLOAD && command_pop && last_word) || state == EXECUTE);
  assign command_partial = state == PAYLOAD;

  // WRITE DATA
  assign write_bad = write_address > 9'd8;

  always_comb begin
    next_ctrl = shadow_ctrl;
    next_code_phase = shadow_code_phase;
    next_kp_shift = shadow_kp_shift;
    next_ki_shift = shadow_ki_shift;
    next_dll_threshold = shadow_dll_threshold;
    next_tap_shift = shadow_tap_shift;
    next_fp_fraction = shadow_fp_fraction;
    next_antenna_delay = shadow_antenna_delay;
    next_nco_freq = shadow_nco_freq;
    case (write_address)
      9'd0: next_ctrl = word[1:0];
      9'd1: next_code_phase = word[8:0] >= PHASES ? word[8:0] - PHASES : word[8:0];
      9'd2: next_kp_shift = word[4:0];
      9'd3: next_ki_shift = word[4:0];
      9'd4: next_dll_threshold = word[15:0];
      9'd5: next_tap_shift = word[3:0];
      9'd6: next_fp_fraction = word[7:0];
      9'd7: next_antenna_delay = word[15:0];
      9'd8: next_nco_freq = word[23:0];
      default: next_ctrl = shadow_ctrl;
    endcase
  end

  // PARSER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= HEADER;
      opcode <= '0;
      remaining <= '0;
      write_address <= '0;
      bad_writes <= '0;
    end else begin
      case (state)
        HEADER: begin
          if (command_pop && word_first) begin
            opcode <= word_opcode;
            remaining <= word_length;
            write_address <= {1'b0, word[7:0]};
            bad_writes <= '0;
            if (!length_ok) begin
              state <= word_length == '0 ? HEADER : SKIP;
            end else if (word_length == '0) begin
              state <= EXECUTE;
            end else begin
              state <= PAYLOAD;
            end
          end
        end

        PAYLOAD: begin
          if (!command_open || (!command_empty && word_first)) begin
            state <= HEADER;
          end else if (command_pop) begin
            remaining <= remaining - 1'b1;
            write_address <= write_address + 1'b1;
            if (write_bad) begin
              bad_writes <= bad_writes + 1'b1;
            end
            if (last_word) begin
              state <= (opcode == OP_ARM && !arm_ready) || (opcode == OP_TX && !tx_ready) ? EXECUTE : HEADER;
            end
          end
        end

        EXECUTE: begin
          if (execute_arm || execute_tx || (opcode == OP_STATUS && status_done)) begin
            state <= HEADER;
          end
        end

        default: begin
          if (!command_open || (!command_empty && word_first)) begin
            state <= HEADER;
          end else if (command_pop) begin
            remaining <= remaining - 1'b1;
            if (last_word) begin
              state <= HEADER;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (state == PAYLOAD && command_pop) begin
      staging <= {word, staging[223:32]};
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shadow_ctrl <= '0;
      shadow_code_phase <= '0;
      shadow_kp_shift <= 5'd8;
      shadow_ki_shift <= 5'd16;
      shadow_dll_threshold <= 16'd4096;
      shadow_tap_shift <= 4'd4;
      shadow_fp_fraction <= 8'd64;
      shadow_antenna_delay <= '0;
      shadow_nco_freq <= '0;
    end else if (state == HEADER) begin
      shadow_ctrl <= reg_ctrl;
      shadow_code_phase <= reg_code_phase;
      shadow_kp_shift <= reg_kp_shift;
      shadow_ki_shift <= reg_ki_shift;
      shadow_dll_threshold <= reg_dll_threshold;
      shadow_tap_shift <= reg_tap_shift;
      shadow_fp_fraction <= reg_fp_fraction;
      shadow_antenna_delay <= reg_antenna_delay;
      shadow_nco_freq <= reg_nco_freq;
    end else if (state == PAYLOAD && command_pop) begin
      shadow_ctrl <= next_ctrl;
      shadow_code_phase <= next_code_phase;
      shadow_kp_shift <= next_kp_shift;
      shadow_ki_shift <= next_ki_shift;
      shadow_dll_threshold <= next_dll_threshold;
      shadow_tap_shift <= next_tap_shift;
      shadow_fp_fraction <= next_fp_fraction;
      shadow_antenna_delay <= next_antenna_delay;
      shadow_nco_freq <= next_nco_freq;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ctrl <= '0;
      reg_code_phase <= '0;
      reg_kp_shift <= 5'd8;
      reg_ki_shift <= 5'd16;
      reg_dll_threshold <= 16'd4096;
      reg_tap_shift <= 4'd4;
      reg_fp_fraction <= 8'd64;
      reg_antenna_delay <= '0;
      reg_nco_freq <= '0;
    end else if (commit_write) begin
      reg_ctrl <= next_ctrl;
      reg_code_phase <= next_code_phase;
      reg_kp_shift <= next_kp_shift;
      reg_ki_shift <= next_ki_shift;
      reg_dll_threshold <= next_dll_threshold;
      reg_tap_shift <= next_tap_shift;
      reg_fp_fraction <= next_fp_fraction;
      reg_antenna_delay <= next_antenna_delay;
      reg_nco_freq <= next_nco_freq;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_code <= '0;
    end else if (state == PAYLOAD && command_pop && last_word && opcode == OP_CODE) begin
      reg_code <= {word[29:0], staging};
    end
  end

  // WORKING SET
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      work_code <= '0;
      work_code_phase <= '0;
      work_kp_shift <= 5'd8;
      work_ki_shift <= 5'd16;
      work_dll_threshold <= 16'd4096;
      work_nco_freq <= '0;
      work_carrier_en <= 1'b0;
      work_code_en <= 1'b0;
      work_tap_shift <= 4'd4;
      work_fp_fraction <= 8'd64;
      work_antenna_delay <= '0;
    end else if (arm_taken) begin
      work_code <= reg_code;
      work_code_phase <= reg_code_phase;
      work_kp_shift <= reg_kp_shift;
      work_ki_shift <= reg_ki_shift;
      work_dll_threshold <= reg_dll_threshold;
      work_nco_freq <= reg_nco_freq;
      work_carrier_en <= reg_ctrl[0];
      work_code_en <= reg_ctrl[1];
      work_tap_shift <= reg_tap_shift;
      work_fp_fraction <= reg_fp_fraction;
      work_antenna_delay <= reg_antenna_delay;
    end
  end

  // ARM AND TX
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arm_valid <= 1'b0;
      arm_time <= '0;
      arm_new <= 1'b0;
      tx_valid <= 1'b0;
      tx_time <= '0;
      tx_antenna_delay <= '0;
    end else begin
      // A waiting ARM keeps its time until the next one executes, so an ARM
      // held in EXECUTE takes its time from the staging words.
      if (execute_arm) begin
        arm_time <= state == EXECUTE ? {staging[199:192], staging[191:160]} : {word[7:0], staging[223:192]};
      end
      arm_new <= execute_arm;
      if (execute_arm) begin
        arm_valid <= 1'b1;
      end else if (arm_taken) begin
        arm_valid <= 1'b0;
      end

      if (state == PAYLOAD && command_pop && last_word && opcode == OP_TX) begin
        tx_time <= {word[7:0], staging[223:192]};
      end
      tx_valid <= execute_tx;
      if (execute_tx) begin
        tx_antenna_delay <= reg_antenna_delay;
      end
    end
  end

  // OPEN EXCHANGES
  // This flop follows the core reset, so a loss of lock that resets the core
  // alone ends the open exchanges here with a failed result after the restart.
  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // The sample path abandons the reception that is open when a new ARM arrives.
  assign rx_abandoned = arm_new && rx_open;

  // A restart turns every open exchange into a failed result. Those of one
  // restart go after those of earlier restarts, receive results first, so
  // each failed transmit result records the receive results ahead of it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pass_pending <= 1'b0;
      rx_exchanges <= '0;
      rx_failed <= '0;
      tx_pending <= 1'b0;
      tx_open <= '0;
      tx_failed <= '0;
      rx_ahead_first <= '0;
      rx_ahead_second <= '0;
    end else if (!core_running) begin
      pass_pending <= 1'b0;
      rx_exchanges <= '0;
      rx_failed <= rx_failed + 3'(rx_exchanges);
      tx_pending <= 1'b0;
      tx_open <= '0;
      tx_failed <= tx_failed + tx_open;
      if (tx_failed == '0) begin
        rx_ahead_first <= rx_failed + 3'(rx_exchanges);
      end
      if (tx_failed != 2'd2) begin
        rx_ahead_second <= rx_failed + 3'(rx_exchanges);
      end
    end else begin
      if (rx_end) begin
        pass_pending <= 1'b1;
      end else if (clear_busy) begin
        pass_pending <= 1'b0;
      end

      rx_exchanges <= rx_exchanges + 2'(arm_taken) - 2'(rx_done) - 2'(rx_abandoned);

      if (execute_tx) begin
        tx_pending <= 1'b1;
      end else if (tx_compared) begin
        tx_pending <= 1'b0;
      end
      tx_open <= tx_open + 2'(execute_tx) - 2'(tx_done);

      rx_failed <= rx_failed - 3'(fail_rx_done);
      tx_failed <= tx_failed - 2'(fail_tx_done);
      if (fail_tx_done) begin
        rx_ahead_first <= rx_ahead_second;
      end else if (fail_rx_done) begin
        rx_ahead_first <= rx_ahead_first - 1'b1;
        rx_ahead_second <= rx_ahead_second - 1'b1;
      end
    end
  end

  // One reception can wait in the writer, one in first_path and one be open.
  assert property (@(posedge clock) disable iff (!reset_n)
                   !(rx_exchanges == 2'd3 && arm_taken && !rx_done && !rx_abandoned));
  assert property (@(posedge clock) disable iff (!reset_n) 3'(tx_open) + 3'(tx_failed) <= 3'd2);
  assert property (@(posedge clock) disable iff (!reset_n)
                   tx_failed != '0 |-> rx_ahead_first <= rx_failed
                   && (tx_failed == 2'd1 || (rx_ahead_first <= rx_ahead_second && rx_ahead_second <= rx_failed)));

  // FAILED RESULTS
  // The writer is offered the oldest failed result only.
  assign transmit_first = tx_failed != '0 && rx_ahead_first == '0;
  assign fail_tx_valid = transmit_first;
  assign fail_rx_valid = rx_failed != '0 && !transmit_first;

  // ERR AND STATUS
  assign err_add = 5'(bad_header) + (commit_write ? bad_writes + 5'(write_bad) : 5'd0) + 5'(delim_dropped)
                   + 5'(rx_abandoned);
  assign err_sum = {1'b0, err} + 9'(err_add);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      err <= '0;
    end else begin
      err <= err_sum[8] ? 8'hff : err_sum[7:0];
    end
  end

  assign status_valid = state == EXECUTE && opcode == OP_STATUS;
  assign status_err = err;
  assign status_state = {time_valid, tx_open != '0, pass_busy, clear_busy, rx_open};

endmodule
