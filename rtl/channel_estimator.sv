// Accumulator banks, window correlator and first path of the receive channel estimate.
module channel_estimator #(
  parameter int LAGS = 16
) (
  input  logic         clock,
  input  logic         reset_n,

  // SAMPLE PATH
  input  logic         acc_valid,
  input  logic [10:0]  acc_pos,
  input  logic [47:0]  acc_i,
  input  logic [47:0]  acc_q,
  input  logic         rx_end,
  output logic         bank_idle,
  output logic         clear_busy,
  output logic         pass_busy,

  // WORKING SET
  input  logic         arm_valid,
  input  logic [253:0] work_code,
  input  logic [8:0]   work_code_phase,
  input  logic [3:0]   work_tap_shift,
  input  logic [7:0]   work_fp_fraction,

  // RESULT
  output logic         fp_valid,
  input  logic         fp_ready,
  output logic [15:0]  fp_pos,
  output logic [6:0]   fp_tap,
  output logic [6:0]   fp_frac,
  output logic [6:0]   peak_tap,
  output logic [16:0]  peak_mag,

  // ACCUMULATOR BANKS, BANK K IN BITS K*WIDTH UPWARDS
  output logic [5:0]   bank_csb0,
  output logic [5:0]   bank_web0,
  output logic [47:0]  bank_addr0,
  output logic [191:0] bank_din0,
  input  logic [191:0] bank_dout0,
  output logic [5:0]   bank_csb1,
  output logic [47:0]  bank_addr1,
  input  logic [191:0] bank_dout1,

  // TAP BUFFER
  output logic         tap_csb0,
  output logic         tap_web0,
  output logic [7:0]   tap_addr0,
  output logic [31:0]  tap_din0,
  input  logic [31:0]  tap_dout0,
  output logic         tap_csb1,
  output logic [7:0]   tap_addr1,
  input  logic [31:0]  tap_dout1
);

  logic         window_start;
  logic         window_done;
  logic         window_read;
  logic [47:0]  window_addr0;
  logic [47:0]  window_addr1;
  logic [8:0]   window_origin;
  logic [191:0] bank_read0;
  logic [191:0] bank_read1;
  logic         tap_write;
  logic [6:0]   tap_write_addr;
  logic [31:0]  tap_write_data;
  logic         result_busy;

  bank_writer u_bank_writer (
    .clock         (clock),
    .reset_n       (reset_n),
    .acc_valid     (acc_valid),
    .acc_pos       (acc_pos),
    .acc_i         (acc_i),
    .acc_q         (acc_q),
    .rx_end        (rx_end),
    .arm_valid     (arm_valid),
    .bank_idle     (bank_idle),
    .clear_busy    (clear_busy),
    .pass_busy     (pass_busy),
    .window_start  (window_start),
    .window_done   (window_done),
    .window_read   (window_read),
    .window_addr0  (window_addr0),
    .window_addr1  (window_addr1),
    .bank_read0    (bank_read0),
    .bank_read1    (bank_read1),
    .result_busy   (result_busy),
    .bank_csb0     (bank_csb0),
    .bank_web0     (bank_web0),
    .bank_addr0    (bank_addr0),
    .bank_din0     (bank_din0),
    .bank_dout0    (bank_dout0),
    .bank_csb1     (bank_csb1),
    .bank_addr1    (bank_addr1),
    .bank_dout1    (bank_dout1)
  );

  window_correlator #(
    .LAGS (LAGS)
  ) u_window_correlator (
    .clock           (clock),
    .reset_n         (reset_n),
    .window_start    (window_start),
    .window_done     (window_done),
    .work_code       (work_code),
    .work_code_phase (work_code_phase),
    .work_tap_shift  (work_tap_shift),
    .window_origin   (window_origin),
    .window_read     (window_read),
    .window_addr0    (window_addr0),
    .window_addr1    (window_addr1),
    .bank_read0      (bank_read0),
    .bank_read1      (bank_read1),
    .tap_write       (tap_write),
    .tap_write_addr  (tap_write_addr),
    .tap_write_data  (tap_write_data),
    .peak_tap        (peak_tap),
    .peak_mag        (peak_mag)
  );

  first_path u_first_path (
    .clock            (clock),
    .reset_n          (reset_n),
    .window_done      (window_done),
    .peak_pair        (peak_tap[6:1]),
    .peak_mag         (peak_mag),
    .window_origin    (window_origin),
    .work_fp_fraction (work_fp_fraction),
    .tap_write        (tap_write),
    .tap_write_addr   (tap_write_addr),
    .tap_write_data   (tap_write_data),
    .result_busy      (result_busy),
    .fp_valid         (fp_valid),
    .fp_ready         (fp_ready),
    .fp_pos           (fp_pos),
    .fp_tap           (fp_tap),
    .fp_frac          (fp_frac),
    .tap_csb0         (tap_csb0),
    .tap_web0         (tap_web0),
    .tap_addr0        (tap_addr0),
    .tap_din0         (tap_din0),
    .tap_dout0        (tap_dout0),
    .tap_csb1         (tap_csb1),
    .tap_addr1        (tap_addr1),
    .tap_dout1        (tap_dout1)
  );

endmodule
