// Gangkhar-PTU top: preamble tracking, channel estimate and RMARKER timestamps.
module ptu (
  // SAMPLE CLOCK, FRONT END AND FRAMER
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        fe_valid,
  input  logic [35:0] fe_i,
  input  logic [35:0] fe_q,
  input  logic        fr_delim,
  output logic [39:0] fr_time,
  output logic        fr_rmarker,
  output logic [2:0]  fr_chip,

  // MAC CLOCK AND PACKET STREAMS
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  output logic        cfg_ready,
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,

  // CRYSTAL CLOCK AND POWER MANAGER
  input  logic        ref_clk,
  input  logic        por_n,
  input  logic        pm_lock,
  input  logic        pm_stop_req,
  output logic        pm_stop_ack,

  // TEST
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic smp_clock;                 // before the stop gate
  logic smp_gated_clock;
  logic sys_clock;
  logic ref_clock;
  logic smp_running;
  logic stop_clear_n;
  logic lock_fail;
  logic load_allowed;
  logic ref_core_rst_n;
  logic smp_cfg_rst_n;
  logic smp_core_rst_n;
  logic sys_core_rst_n;

  // TIME LOAD
  logic        time_load_busy;
  logic        time_load_toggle;
  logic [39:0] time_load_value;
  logic        time_valid;
  logic [39:0] word_stamp;

  // RECEPTION
  logic         arm_valid;
  logic [39:0]  arm_time;
  logic         arm_new;
  logic         arm_taken;
  logic         rx_open;
  logic         rx_busy;
  logic         clear_request;
  logic         bank_idle;
  logic         clear_busy;
  logic         pass_busy;
  logic         acc_valid;
  logic [10:0]  acc_pos;
  logic [47:0]  acc_i;
  logic [47:0]  acc_q;
  logic         rx_end;
  logic [39:0]  rx_stamp_start;
  logic [39:0]  rx_stamp_delim;
  logic [8:0]   rx_q_delim;
  logic [15:0]  rx_slips;
  logic [23:0]  rx_freq;
  logic [17:0]  rx_samples;
  logic         rx_waited;
  logic         delim_dropped;

  // WORKING SET
  logic [253:0] work_code;
  logic [8:0]   work_code_phase;
  logic [4:0]   work_kp_shift;
  logic [4:0]   work_ki_shift;
  logic [15:0]  work_dll_threshold;
  logic [23:0]  work_nco_freq;
  logic         work_carrier_en;
  logic         work_code_en;
  logic [3:0]   work_tap_shift;
  logic [7:0]   work_fp_fraction;
  logic [15:0]  work_antenna_delay;

  // FIRST PATH
  logic        fp_valid;
  logic        fp_ready;
  logic [15:0] fp_pos;
  logic [6:0]  fp_tap;
  logic [6:0]  fp_frac;
  logic [6:0]  peak_tap;
  logic [16:0] peak_mag;

  // TRANSMIT, STATUS AND FAILED RESULTS
  logic        tx_valid;
  logic [39:0] tx_time;
  logic [15:0] tx_antenna_delay;
  logic        tx_compared;
  logic        tx_done;
  logic        rx_done;
  logic        status_valid;
  logic [7:0]  status_err;
  logic [4:0]  status_state;
  logic        status_done;
  logic        fail_rx_valid;
  logic        fail_rx_done;
  logic        fail_tx_valid;
  logic        fail_tx_done;

  // CONFIGURATION FIFO
  logic        command_valid;
  logic [32:0] command_write_data;
  logic        command_write_partial;
  logic        command_full;
  logic        command_write_open;
  logic        command_lost;
  logic [32:0] command_data;
  logic        command_empty;
  logic        command_open;
  logic        command_pop;
  logic        command_partial;
  logic [7:0]  lost_cfg;

  // RESULT FIFO
  logic        result_valid;
  logic [32:0] result_write_data;
  logic        result_write_partial;
  logic [4:0]  result_free;
  logic        result_write_open;
  logic [32:0] result_data;
  logic        result_empty;
  logic        result_open;
  logic        result_lost;
  logic        result_pop;
  logic        result_partial;

  // SRAM PORTS, BANK K IN BITS K*WIDTH UPWARDS
  logic [5:0]   bank_csb0;
  logic [5:0]   bank_web0;
  logic [47:0]  bank_addr0;
  logic [191:0] bank_din0;
  logic [191:0] bank_dout0;
  logic [5:0]   bank_csb1;
  logic [47:0]  bank_addr1;
  logic [191:0] bank_dout1;
  logic         tap_csb0;
  logic         tap_web0;
  logic [7:0]   tap_addr0;
  logic [31:0]  tap_din0;
  logic [31:0]  tap_dout0;
  logic         tap_csb1;
  logic [7:0]   tap_addr1;
  logic [31:0]  tap_dout1;

  // CLOCK MULTIPLEXERS
  clock_mux u_smp_clock_mux (
    .clock       (smp_clk),
    .test_clock  (test_clk),
    .test_mode   (test_mode),
    .muxed_clock (smp_clock)
  );

  clock_mux u_sys_clock_mux (
    .clock       (sys_clk),
    .test_clock  (test_clk),
    .test_mode   (test_mode),
    .muxed_clock (sys_clock)
  );

  clock_mux u_ref_clock_mux (
    .clock       (ref_clk),
    .test_clock  (test_clk),
    .test_mode   (test_mode),
    .muxed_clock (ref_clock)
  );

  // REF DOMAIN
  clock_control u_clock_control (
    .ref_clock       (ref_clock),
    .ref_rst_n       (ref_core_rst_n),
    .smp_clock       (smp_clock),
    .test_mode       (test_mode),
    .pm_lock         (pm_lock),
    .pm_stop_req     (pm_stop_req),
    .pm_stop_ack     (pm_stop_ack),
    .smp_gated_clock (smp_gated_clock),
    .smp_running     (smp_running),
    .lock_fail       (lock_fail),
    .load_allowed    (load_allowed),
    .stop_clear_n    (stop_clear_n),
    .time_load_busy  (time_load_busy)
  );

  reset_control u_reset_control (
    .ref_clock      (ref_clock),
    .smp_clock      (smp_gated_clock),
    .sys_clock      (sys_clock),
    .test_mode      (test_mode),
    .por_n          (por_n),
    .smp_rst_n      (smp_rst_n),
    .sys_rst_n      (sys_rst_n),
    .lock_fail      (lock_fail),
    .ref_core_rst_n (ref_core_rst_n),
    .smp_cfg_rst_n  (smp_cfg_rst_n),
    .smp_core_rst_n (smp_core_rst_n),
    .sys_core_rst_n (sys_core_rst_n)
  );

  ref_time u_ref_time (
    .ref_clock        (ref_clock),
    .ref_rst_n        (ref_core_rst_n),
    .test_mode        (test_mode),
    .smp_core_rst_n   (smp_core_rst_n),
    .smp_running      (smp_running),
    .load_allowed     (load_allowed),
    .time_load_busy   (time_load_busy),
    .time_load_toggle (time_load_toggle),
    .time_load_value  (time_load_value)
  );

  // SAMPLE PATH
  sample_path u_sample_path (
    .clock              (smp_gated_clock),
    .reset_n            (smp_core_rst_n),
    .fe_valid           (fe_valid),
    .fe_i               (fe_i),
    .fe_q               (fe_q),
    .fr_delim           (fr_delim),
    .word_stamp         (word_stamp),
    .arm_valid          (arm_valid),
    .arm_time           (arm_time),
    .arm_new            (arm_new),
    .arm_taken          (arm_taken),
    .rx_open            (rx_open),
    .rx_busy            (rx_busy),
    .bank_idle          (bank_idle),
    .work_code          (work_code),
    .work_code_phase    (work_code_phase),
    .work_kp_shift      (work_kp_shift),
    .work_ki_shift      (work_ki_shift),
    .work_dll_threshold (work_dll_threshold),
    .work_nco_freq      (work_nco_freq),
    .work_carrier_en    (work_carrier_en),
    .work_code_en       (work_code_en),
    .acc_valid          (acc_valid),
    .acc_pos            (acc_pos),
    .acc_i              (acc_i),
    .acc_q              (acc_q),
    .rx_end             (rx_end),
    .rx_stamp_start     (rx_stamp_start),
    .rx_stamp_delim     (rx_stamp_delim),
    .rx_q_delim         (rx_q_delim),
    .rx_slips           (rx_slips),
    .rx_freq            (rx_freq),
    .rx_samples         (rx_samples),
    .rx_waited          (rx_waited),
    .delim_dropped      (delim_dropped)
  );

  // CHANNEL ESTIMATOR
  // A waiting ARM may clear used banks only once the sample path has ended its
  // reception. Until then the last sums are still on their way, or the window
  // pass has not yet been requested.
  assign clear_request = arm_valid && !rx_busy;

  channel_estimator #(
    .LAGS (12)
  ) u_channel_estimator (
    .clock            (smp_gated_clock),
    .reset_n          (smp_core_rst_n),
    .acc_valid        (acc_valid),
    .acc_pos          (acc_pos),
    .acc_i            (acc_i),
    .acc_q            (acc_q),
    .rx_end           (rx_end),
    .bank_idle        (bank_idle),
    .clear_busy       (clear_busy),
    .pass_busy        (pass_busy),
    .arm_valid        (clear_request),
    .work_code        (work_code),
    .work_code_phase  (work_code_phase),
    .work_tap_shift   (work_tap_shift),
    .work_fp_fraction (work_fp_fraction),
    .fp_valid         (fp_valid),
    .fp_ready         (fp_ready),
    .fp_pos           (fp_pos),
    .fp_tap           (fp_tap),
    .fp_frac          (fp_frac),
    .peak_tap         (peak_tap),
    .peak_mag         (peak_mag),
    .bank_csb0        (bank_csb0),
    .bank_web0        (bank_web0),
    .bank_addr0       (bank_addr0),
    .bank_din0        (bank_din0),
    .bank_dout0       (bank_dout0),
    .bank_csb1        (bank_csb1),
    .bank_addr1       (bank_addr1),
    .bank_dout1       (bank_dout1),
    .tap_csb0         (tap_csb0),
    .tap_web0         (tap_web0),
    .tap_addr0        (tap_addr0),
    .tap_din0         (tap_din0),
    .tap_dout0        (tap_dout0),
    .tap_csb1         (tap_csb1),
    .tap_addr1        (tap_addr1),
    .tap_dout1        (tap_dout1)
  );

  // ACCUMULATOR BANKS
  sram_256x32 u_bank_0 (
    .clock (smp_gated_clock),
    .csb0  (bank_csb0[0]),
    .web0  (bank_web0[0]),
    .addr0 (bank_addr0[7:0]),
    .din0  (bank_din0[31:0]),
    .dout0 (bank_dout0[31:0]),
    .csb1  (bank_csb1[0]),
    .addr1 (bank_addr1[7:0]),
    .dout1 (bank_dout1[31:0])
  );

  sram_256x32 u_bank_1 (
    .clock (smp_gated_clock),
    .csb0  (bank_csb0[1]),
    .web0  (bank_web0[1]),
    .addr0 (bank_addr0[15:8]),
    .din0  (bank_din0[63:32]),
    .dout0 (bank_dout0[63:32]),
    .csb1  (bank_csb1[1]),
    .addr1 (bank_addr1[15:8]),
    .dout1 (bank_dout1[63:32])
  );

  sram_256x32 u_bank_2 (
    .clock (smp_gated_clock),
    .csb0  (bank_csb0[2]),
    .web0  (bank_web0[2]),
    .addr0 (bank_addr0[23:16]),
    .din0  (bank_din0[95:64]),
    .dout0 (bank_dout0[95:64]),
    .csb1  (bank_csb1[2]),
    .addr1 (bank_addr1[23:16]),
    .dout1 (bank_dout1[95:64])
  );

  sram_256x32 u_bank_3 (
    .clock (smp_gated_clock),
    .csb0  (bank_csb0[3]),
    .web0  (bank_web0[3]),
    .addr0 (bank_addr0[31:24]),
    .din0  (bank_din0[127:96]),
    .dout0 (bank_dout0[127:96]),
    .csb1  (bank_csb1[3]),
    .addr1 (bank_addr1[31:24]),
    .dout1 (bank_dout1[127:96])
  );

  sram_256x32 u_bank_4 (
    .clock (smp_gated_clock),
    .csb0  (bank_csb0[4]),
    .web0  (bank_web0[4]),
    .addr0 (bank_addr0[39:32]),
    .din0  (bank_din0[159:128]),
    .dout0 (bank_dout0[159:128]),
    .csb1  (bank_csb1[4]),
    .addr1 (bank_addr1[39:32]),
    .dout1 (bank_dout1[159:128])
  );

  sram_256x32 u_bank_5 (
    .clock (smp_gated_clock),
    .csb0  (bank_csb0[5]),
    .web0  (bank_web0[5]),
    .addr0 (bank_addr0[47:40]),
    .din0  (bank_din0[191:160]),
    .dout0 (bank_dout0[191:160]),
    .csb1  (bank_csb1[5]),
    .addr1 (bank_addr1[47:40]),
    .dout1 (bank_dout1[191:160])
  );

  // TAP BUFFER
  sram_256x32 u_tap_buffer (
    .clock (smp_gated_clock),
    .csb0  (tap_csb0),
    .web0  (tap_web0),
    .addr0 (tap_addr0),
    .din0  (tap_din0),
    .dout0 (tap_dout0),
    .csb1  (tap_csb1),
    .addr1 (tap_addr1),
    .dout1 (tap_dout1)
  );

  // TIMESTAMP AND RESULTS
  timestamp u_timestamp (
    .clock              (smp_gated_clock),
    .reset_n            (smp_core_rst_n),
    .stop_clear_n       (stop_clear_n),
    .time_load_toggle   (time_load_toggle),
    .time_load_value    (time_load_value),
    .time_current       (time_valid),
    .word_stamp         (word_stamp),
    .fr_time            (fr_time),
    .fr_rmarker         (fr_rmarker),
    .fr_chip            (fr_chip),
    .tx_valid           (tx_valid),
    .tx_time            (tx_time),
    .tx_antenna_delay   (tx_antenna_delay),
    .tx_compared        (tx_compared),
    .tx_done            (tx_done),
    .rx_end             (rx_end),
    .rx_stamp_start     (rx_stamp_start),
    .rx_stamp_delim     (rx_stamp_delim),
    .rx_q_delim         (rx_q_delim),
    .rx_slips           (rx_slips),
    .rx_freq            (rx_freq),
    .rx_samples         (rx_samples),
    .rx_waited          (rx_waited),
    .work_antenna_delay (work_antenna_delay),
    .fp_valid           (fp_valid),
    .fp_ready           (fp_ready),
    .fp_pos             (fp_pos),
    .fp_tap             (fp_tap),
    .fp_frac            (fp_frac),
    .peak_tap           (peak_tap),
    .peak_mag           (peak_mag),
    .rx_done            (rx_done),
    .status_valid       (status_valid),
    .status_err         (status_err),
    .status_state       (status_state),
    .status_done        (status_done),
    .fail_rx_valid      (fail_rx_valid),
    .fail_rx_done       (fail_rx_done),
    .fail_tx_valid      (fail_tx_valid),
    .fail_tx_done       (fail_tx_done),
    .result_valid       (result_valid),
    .result_data        (result_write_data),
    .result_partial     (result_write_partial),
    .result_free        (result_free),
    .result_open        (result_write_open)
  );

  // CONFIGURATION REGISTERS
  config_regs u_config_regs (
    .clock              (smp_gated_clock),
    .reset_n            (smp_cfg_rst_n),
    .core_reset_n       (smp_core_rst_n),
    .command_data       (command_data),
    .command_empty      (command_empty),
    .command_open       (command_open),
    .command_pop        (command_pop),
    .command_partial    (command_partial),
    .arm_valid          (arm_valid),
    .arm_time           (arm_time),
    .arm_new            (arm_new),
    .arm_taken          (arm_taken),
    .rx_open            (rx_open),
    .rx_busy            (rx_busy),
    .rx_end             (rx_end),
    .clear_busy         (clear_busy),
    .pass_busy          (pass_busy),
    .delim_dropped      (delim_dropped),
    .work_code          (work_code),
    .work_code_phase    (work_code_phase),
    .work_kp_shift      (work_kp_shift),
    .work_ki_shift      (work_ki_shift),
    .work_dll_threshold (work_dll_threshold),
    .work_nco_freq      (work_nco_freq),
    .work_carrier_en    (work_carrier_en),
    .work_code_en       (work_code_en),
    .work_tap_shift     (work_tap_shift),
    .work_fp_fraction   (work_fp_fraction),
    .work_antenna_delay (work_antenna_delay),
    .tx_valid           (tx_valid),
    .tx_time            (tx_time),
    .tx_antenna_delay   (tx_antenna_delay),
    .time_valid         (time_valid),
    .rx_done            (rx_done),
    .tx_compared        (tx_compared),
    .tx_done            (tx_done),
    .status_valid       (status_valid),
    .status_err         (status_err),
    .status_state       (status_state),
    .status_done        (status_done),
    .fail_rx_valid      (fail_rx_valid),
    .fail_rx_done       (fail_rx_done),
    .fail_tx_valid      (fail_tx_valid),
    .fail_tx_done       (fail_tx_done)
  );

  // PACKET FIFOS
  async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_config_fifo (
    .wr_clock   (sys_clock),
    .wr_reset_n (sys_core_rst_n),
    .wr_valid   (command_valid),
    .wr_data    (command_write_data),
    .wr_partial (command_write_partial),
    .wr_full    (command_full),
    .wr_free    (),
    .wr_open    (command_write_open),
    .wr_lost    (command_lost),
    .rd_clock   (smp_gated_clock),
    .rd_reset_n (smp_cfg_rst_n),
    .rd_ready   (command_pop),
    .rd_partial (command_partial),
    .rd_data    (command_data),
    .rd_empty   (command_empty),
    .rd_count   (),
    .rd_open    (command_open),
    .rd_lost    ()
  );

  async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_result_fifo (
    .wr_clock   (smp_gated_clock),
    .wr_reset_n (smp_core_rst_n),
    .wr_valid   (result_valid),
    .wr_data    (result_write_data),
    .wr_partial (result_write_partial),
    .wr_full    (),
    .wr_free    (result_free),
    .wr_open    (result_write_open),
    .wr_lost    (),
    .rd_clock   (sys_clock),
    .rd_reset_n (sys_core_rst_n),
    .rd_ready   (result_pop),
    .rd_partial (result_partial),
    .rd_data    (result_data),
    .rd_empty   (result_empty),
    .rd_count   (),
    .rd_open    (result_open),
    .rd_lost    (result_lost)
  );

  // SYS DOMAIN
  packet_rx u_packet_rx (
    .clock           (sys_clock),
    .reset_n         (sys_core_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .command_valid   (command_valid),
    .command_data    (command_write_data),
    .command_partial (command_write_partial),
    .command_full    (command_full),
    .command_open    (command_write_open),
    .command_lost    (command_lost),
    .lost_cfg        (lost_cfg)
  );

  packet_tx u_packet_tx (
    .clock          (sys_clock),
    .reset_n        (sys_core_rst_n),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .result_data    (result_data),
    .result_empty   (result_empty),
    .result_open    (result_open),
    .result_lost    (result_lost),
    .result_pop     (result_pop),
    .result_partial (result_partial),
    .lost_cfg       (lost_cfg)
  );

  // SCAN
  // The chains are stitched by the flow, which drives these outputs.
  assign scan_out = '0;

endmodule
