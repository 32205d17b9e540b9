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
  input  logic         arm_taken,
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

  assign command_pop = 1'b0;
  assign command_partial = 1'b0;
  assign arm_valid = 1'b0;
  assign arm_time = '0;
  assign work_code = '0;
  assign work_code_phase = '0;
  assign work_kp_shift = 5'd8;
  assign work_ki_shift = 5'd16;
  assign work_dll_threshold = 16'd4096;
  assign work_nco_freq = '0;
  assign work_carrier_en = 1'b0;
  assign work_code_en = 1'b0;
  assign work_tap_shift = 4'd4;
  assign work_fp_fraction = 8'd64;
  assign work_antenna_delay = '0;
  assign tx_valid = 1'b0;
  assign tx_time = '0;
  assign tx_antenna_delay = '0;
  assign status_valid = 1'b0;
  assign status_err = '0;
  assign status_state = '0;
  assign fail_rx_valid = 1'b0;
  assign fail_tx_valid = 1'b0;

endmodule
