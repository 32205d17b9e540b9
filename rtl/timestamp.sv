// System time on smp, transmit strobe, RMARKERs and result assembly.
module timestamp (
  input  logic        clock,
  input  logic        reset_n,             // smp_core_rst_n

  // TIME LOAD FROM REF
  input  logic        time_load_toggle,
  input  logic [39:0] time_load_value,
  output logic        time_valid,
  output logic [39:0] word_stamp,

  // FRAMER
  output logic [39:0] fr_time,
  output logic        fr_rmarker,
  output logic [2:0]  fr_chip,

  // TRANSMIT
  input  logic        tx_valid,
  input  logic [39:0] tx_time,
  input  logic [15:0] tx_antenna_delay,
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

  assign time_valid = 1'b0;
  assign word_stamp = '0;
  assign fr_time = '0;
  assign fr_rmarker = 1'b0;
  assign fr_chip = '0;
  assign tx_done = 1'b0;
  assign fp_ready = 1'b0;
  assign rx_done = 1'b0;
  assign status_done = 1'b0;
  assign fail_rx_done = 1'b0;
  assign fail_tx_done = 1'b0;
  assign result_valid = 1'b0;
  assign result_data = '0;
  assign result_partial = 1'b0;

endmodule
