// Sample path from the front-end pins to the bank writer, with both tracking loops.
module sample_path (
    input  logic         clock,
    input  logic         reset_n,

    // Front end and framer
    input  logic         fe_valid,
    input  logic [35:0]  fe_i,
    input  logic [35:0]  fe_q,
    input  logic         fr_delim,

    // Timestamp, configuration and banks
    input  logic [39:0]  word_stamp,
    input  logic         arm_valid,
    input  logic [39:0]  arm_time,
    input  logic         arm_new,
    output logic         arm_taken,
    output logic         rx_open,
    output logic         rx_busy,
    input  logic         bank_idle,
    input  logic [253:0] work_code,
    input  logic [8:0]   work_code_phase,
    input  logic [4:0]   work_kp_shift,
    input  logic [4:0]   work_ki_shift,
    input  logic [15:0]  work_dll_threshold,
    input  logic [23:0]  work_nco_freq,
    input  logic         work_carrier_en,
    input  logic         work_code_en,

    // Bank writer
    output logic         acc_valid,
    output logic [10:0]  acc_pos,
    output logic [47:0]  acc_i,
    output logic [47:0]  acc_q,
    output logic         rx_end,

    // Reception report
    output logic [39:0]  rx_stamp_start,
    output logic [39:0]  rx_stamp_delim,
    output logic [8:0]   rx_q_delim,
    output logic [15:0]  rx_slips,
    output logic [23:0]  rx_freq,
    output logic [17:0]  rx_samples,
    output logic         rx_waited,
    output logic         delim_dropped
);

  logic        word_valid;
  logic        word_first;
  logic        word_accumulate;
  logic        word_end;
  logic [35:0] word_i;
  logic [35:0] word_q;
  logic        update_now;
  logic [23:0] phase_step;
  logic [23:0] freq_step;
  logic [10:0] frame_position;
  logic [8:0]  symbol_position;
  logic [8:0]  code_offset;
  logic        symbol_valid;
  logic [15:0] early_i;
  logic [15:0] early_q;
  logic [15:0] prompt_i;
  logic [15:0] prompt_q;
  logic [15:0] late_i;
  logic [15:0] late_q;

  fe_capture u_fe_capture (
      .clock          (clock),
      .reset_n        (reset_n),
      .fe_valid       (fe_valid),
      .fe_i           (fe_i),
      .fe_q           (fe_q),
      .fr_delim       (fr_delim),
      .word_stamp     (word_stamp),
      .arm_valid      (arm_valid),
      .arm_time       (arm_time),
      .arm_new        (arm_new),
      .bank_idle      (bank_idle),
      .rx_end         (rx_end),
      .arm_taken      (arm_taken),
      .rx_open        (rx_open),
      .rx_busy        (rx_busy),
      .word_valid     (word_valid),
      .word_first     (word_first),
      .word_accumulate(word_accumulate),
      .word_end       (word_end),
      .word_i         (word_i),
      .word_q         (word_q),
      .rx_stamp_start (rx_stamp_start),
      .rx_stamp_delim (rx_stamp_delim),
      .rx_samples     (rx_samples),
      .rx_waited      (rx_waited),
      .delim_dropped  (delim_dropped)
  );

  derotator u_derotator (
      .clock      (clock),
      .reset_n    (reset_n),
      .word_valid (word_valid),
      .word_first (word_first),
      .word_i     (word_i),
      .word_q     (word_q),
      .nco_freq   (work_nco_freq),
      .update_now (update_now),
      .phase_step (phase_step),
      .freq_step  (freq_step),
      .derotated_i(acc_i),
      .derotated_q(acc_q),
      .frequency  (rx_freq)
  );

  code_correlator u_code_correlator (
      .clock          (clock),
      .reset_n        (reset_n),
      .word_valid     (word_valid),
      .word_first     (word_first),
      .word_accumulate(word_accumulate),
      .word_end       (word_end),
      .frame_position (frame_position),
      .symbol_position(symbol_position),
      .code_offset    (code_offset),
      .code           (work_code),
      .derotated_i    (acc_i),
      .derotated_q    (acc_q),
      .acc_valid      (acc_valid),
      .acc_pos        (acc_pos),
      .rx_end         (rx_end),
      .symbol_valid   (symbol_valid),
      .early_i        (early_i),
      .early_q        (early_q),
      .prompt_i       (prompt_i),
      .prompt_q       (prompt_q),
      .late_i         (late_i),
      .late_q         (late_q)
  );

  carrier_loop u_carrier_loop (
      .clock         (clock),
      .reset_n       (reset_n),
      .symbol_valid  (symbol_valid),
      .prompt_i      (prompt_i),
      .prompt_q      (prompt_q),
      .carrier_enable(work_carrier_en),
      .kp_shift      (work_kp_shift),
      .ki_shift      (work_ki_shift),
      .phase_step    (phase_step),
      .freq_step     (freq_step)
  );

  code_loop u_code_loop (
      .clock          (clock),
      .reset_n        (reset_n),
      .word_valid     (word_valid),
      .word_first     (word_first),
      .code_phase     (work_code_phase),
      .code_enable    (work_code_en),
      .dll_threshold  (work_dll_threshold),
      .symbol_valid   (symbol_valid),
      .early_i        (early_i),
      .early_q        (early_q),
      .late_i         (late_i),
      .late_q         (late_q),
      .update_now     (update_now),
      .frame_position (frame_position),
      .symbol_position(symbol_position),
      .code_offset    (code_offset),
      .slip_count     (rx_slips),
      .rx_q_delim     (rx_q_delim)
  );

endmodule
