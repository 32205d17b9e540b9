// Commands in, results out: packet units, both FIFOs, registers and timestamp, with stand-ins for the sample path and ref time.
module control_path_tb;

  localparam realtime SMP_HALF = 6.0095ns;
  localparam realtime SYS_HALF = 10.0ns;
  localparam realtime REF_HALF = 13.021ns;
  localparam logic [39:0] REF_STEP = 40'd1664;

  // CLOCKS AND RESETS
  logic smp_clock = 1'b0;
  logic sys_clock = 1'b0;
  logic ref_clock = 1'b0;
  logic smp_cfg_rst_n = 1'b0;
  logic smp_core_rst_n = 1'b0;
  logic sys_rst_n = 1'b0;
  bit   sys_stopped = 1'b0;

  always #(SMP_HALF) smp_clock = ~smp_clock;
  always #(REF_HALF) ref_clock = ~ref_clock;
  always begin
    #(SYS_HALF);
    if (!sys_stopped) begin
      sys_clock = ~sys_clock;
    end
  end

  // UNIT SIGNALS
  logic         cfg_valid = 1'b0;
  logic [31:0]  cfg_data = '0;
  logic         cfg_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic         res_ready = 1'b1;

  logic         command_valid;
  logic [32:0]  command_write_data;
  logic         command_write_partial;
  logic         command_full;
  logic         command_write_open;
  logic         command_write_lost;
  logic [32:0]  command_read_data;
  logic         command_empty;
  logic         command_read_open;
  logic         command_pop;
  logic         command_read_partial;
  logic [7:0]   lost_cfg;

  logic         result_valid;
  logic [32:0]  result_write_data;
  logic         result_write_partial;
  logic [4:0]   result_free;
  logic         result_write_open;
  logic [32:0]  result_read_data;
  logic         result_empty;
  logic         result_read_open;
  logic         result_read_lost;
  logic         result_pop;
  logic         result_read_partial;

  logic         arm_valid;
  logic [39:0]  arm_time;
  logic         arm_new;
  logic         arm_taken = 1'b0;
  logic         rx_open = 1'b0;
  logic         rx_busy = 1'b0;
  logic         rx_end = 1'b0;
  logic         clear_busy = 1'b0;
  logic         pass_busy = 1'b0;
  logic         delim_dropped = 1'b0;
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
  logic         tx_valid;
  logic [39:0]  tx_time;
  logic [15:0]  tx_antenna_delay;
  logic         time_valid;
  logic         rx_done;
  logic         tx_compared;
  logic         tx_done;
  logic         status_valid;
  logic [7:0]   status_err;
  logic [4:0]   status_state;
  logic         status_done;
  logic         fail_rx_valid;
  logic         fail_rx_done;
  logic         fail_tx_valid;
  logic         fail_tx_done;

  logic         time_load_toggle = 1'b0;
  logic [39:0]  time_load_value = '0;
  logic [39:0]  word_stamp;
  logic [39:0]  fr_time;
  logic         fr_rmarker;
  logic [2:0]   fr_chip;
  logic [39:0]  rx_stamp_start = '0;
  logic [39:0]  rx_stamp_delim = '0;
  logic [8:0]   rx_q_delim = '0;
  logic [15:0]  rx_slips = '0;
  logic [23:0]  rx_freq = '0;
  logic [17:0]  rx_samples = '0;
  logic         rx_waited = 1'b0;
  logic         fp_valid = 1'b0;
  logic         fp_ready;
  logic [15:0]  fp_pos = '0;
  logic [6:0]   fp_tap = '0;
  logic [6:0]   fp_frac = '0;
  logic [6:0]   peak_tap = '0;
  logic [16:0]  peak_mag = '0;

  packet_rx u_packet_rx (
    .clock           (sys_clock),
    .reset_n         (sys_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .command_valid   (command_valid),
    .command_data    (command_write_data),
    .command_partial (command_write_partial),
    .command_full    (command_full),
    .command_open    (command_write_open),
    .command_lost    (command_write_lost),
    .lost_cfg        (lost_cfg)
  );

  async_fifo u_command_fifo (
    .wr_clock   (sys_clock),
    .wr_reset_n (sys_rst_n),
    .wr_valid   (command_valid),
    .wr_data    (command_write_data),
    .wr_partial (command_write_partial),
    .wr_full    (command_full),
    .wr_free    (),
    .wr_open    (command_write_open),
    .wr_lost    (command_write_lost),
    .rd_clock   (smp_clock),
    .rd_reset_n (smp_cfg_rst_n),
    .rd_ready   (command_pop),
    .rd_partial (command_read_partial),
    .rd_data    (command_read_data),
    .rd_empty   (command_empty),
    .rd_count   (),
    .rd_open    (command_read_open),
    .rd_lost    ()
  );

  config_regs u_config_regs (
    .clock              (smp_clock),
    .reset_n            (smp_cfg_rst_n),
    .core_reset_n       (smp_core_rst_n),
    .command_data       (command_read_data),
    .command_empty      (command_empty),
    .command_open       (command_read_open),
    .command_pop        (command_pop),
    .command_partial    (command_read_partial),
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

  timestamp u_timestamp (
    .clock              (smp_clock),
    .reset_n            (smp_core_rst_n),
    .stop_clear_n       (smp_core_rst_n),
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

  async_fifo u_result_fifo (
    .wr_clock   (smp_clock),
    .wr_reset_n (smp_core_rst_n),
    .wr_valid   (result_valid),
    .wr_data    (result_write_data),
    .wr_partial (result_write_partial),
    .wr_full    (),
    .wr_free    (result_free),
    .wr_open    (result_write_open),
    .wr_lost    (),
    .rd_clock   (sys_clock),
    .rd_reset_n (sys_rst_n),
    .rd_ready   (result_pop),
    .rd_partial (result_read_partial),
    .rd_data    (result_read_data),
    .rd_empty   (result_empty),
    .rd_count   (),
    .rd_open    (result_read_open),
    .rd_lost    (result_read_lost)
  );

  packet_tx u_packet_tx (
    .clock          (sys_clock),
    .reset_n        (sys_rst_n),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .result_data    (result_read_data),
    .result_empty   (result_empty),
    .result_open    (result_read_open),
    .result_lost    (result_read_lost),
    .result_pop     (result_pop),
    .result_partial (result_read_partial),
    .lost_cfg       (lost_cfg)
  );

  // CHECKING
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // NO UNKNOWN CONTROL OUTPUT
  always @(posedge smp_clock) begin
    if (smp_cfg_rst_n && smp_core_rst_n) begin
      check(!$isunknown({arm_valid, arm_time, tx_valid, time_valid, fp_ready, fr_time, fr_rmarker, fr_chip}),
            "unknown smp output");
      check(!$isunknown({work_code, work_code_phase, work_nco_freq, work_antenna_delay}), "unknown working set");
    end
  end

  always @(posedge sys_clock) begin
    if (sys_rst_n) begin
      check(!$isunknown({cfg_ready, res_valid}), "unknown sys output");
    end
  end

  // REF TIME STAND-IN
  // Offers a load a few ref cycles after each release of the smp core reset.
  logic [39:0] ref_time = '0;
  logic [3:0]  core_seen = '0;

  always @(posedge ref_clock) begin
    ref_time <= ref_time + REF_STEP;
    core_seen <= {core_seen[2:0], smp_core_rst_n};
    if (core_seen[1] && !core_seen[2]) begin
      time_load_value <= ref_time + REF_STEP;
    end
    if (core_seen[2] && !core_seen[3]) begin
      time_load_toggle <= ~time_load_toggle;
    end
  end

  // RESULT MONITOR
  logic [31:0] results [$];
  int          result_words = 0;

  always @(posedge sys_clock) begin
    if (res_valid && res_ready) begin
      results.push_back(res_data);
      result_words++;
    end
  end

  task automatic next_result(output logic [31:0] packet [8], input int wait_ns = 20000);
    int length;
    for (int waited = 0; results.size() == 0; waited += 10) begin
      if (waited > wait_ns) begin
        check(1'b0, "no result arrived");
        packet[0] = '0;
        return;
      end
      #10ns;
    end
    packet[0] = results.pop_front();
    length = int'(packet[0][23:16]);
    for (int i = 1; i <= length && i < 8; i++) begin
      while (results.size() == 0) begin
        #10ns;
      end
      packet[i] = results.pop_front();
    end
  endtask

  // COMMAND DRIVER
  // Inputs change 1 ns after a rising edge, and ready is read at the falling
  // edge, where it holds the value that the next rising edge samples.
  task automatic send(input logic [31:0] words [$]);
    bit ready_now;
    @(posedge sys_clock);
    #1ns;
    foreach (words[i]) begin
      cfg_valid = 1'b1;
      cfg_data = words[i];
      do begin
        @(negedge sys_clock);
        ready_now = cfg_ready;
        @(posedge sys_clock);
        #1ns;
      end while (!ready_now);
    end
    cfg_valid = 1'b0;
  endtask

  function automatic logic [31:0] header(input logic [7:0] opcode, input logic [7:0] length, input logic [15:0] argument);
    return {opcode, length, argument};
  endfunction

  task automatic release_resets();
    fork
      begin
        @(posedge smp_clock);
        @(posedge smp_clock);
        smp_cfg_rst_n = 1'b1;
        smp_core_rst_n = 1'b1;
      end
      begin
        @(posedge sys_clock);
        @(posedge sys_clock);
        sys_rst_n = 1'b1;
      end
    join
  endtask

  task automatic request_status(output logic [31:0] packet [8]);
    send('{header(8'h04, 8'd0, 16'd0)});
    next_result(packet);
    check(packet[0][31:16] == 16'h8303, $sformatf("status header %h", packet[0]));
  endtask

  // SAMPLE PATH STAND-IN
  // Takes word 0 at the first stamp at or after the start time. A reception stays open until the
  // bench gives its delimiter, and busy until rx_end or 16 cycles after a new ARM abandons it.
  logic stand_in_takes = 1'b1;
  logic delimiter = 1'b0;
  int   abandons = 0;
  int   drain = 0;

  always @(posedge smp_clock or negedge smp_core_rst_n) begin
    if (!smp_core_rst_n) begin
      arm_taken <= 1'b0;
      rx_open <= 1'b0;
      rx_busy <= 1'b0;
      drain <= 0;
    end else begin
      arm_taken <= stand_in_takes && arm_valid && !arm_taken && !rx_busy && !clear_busy && time_valid
                   && word_stamp + 40'd768 >= arm_time;
      if (arm_taken) begin
        rx_open <= 1'b1;
        rx_busy <= 1'b1;
      end else if (arm_new && rx_open) begin
        rx_open <= 1'b0;
        drain <= 16;
        abandons++;
      end else if (delimiter) begin
        rx_open <= 1'b0;
      end
      if (rx_end || drain == 1) begin
        rx_busy <= 1'b0;
      end
      if (drain > 0) begin
        drain <= drain - 1;
      end
    end
  end

  task automatic hand_over_first_path();
    bit ready_now;
    @(posedge smp_clock);
    #1ns;
    fp_valid = 1'b1;
    do begin
      @(negedge smp_clock);
      ready_now = fp_ready;
      @(posedge smp_clock);
      #1ns;
    end while (!ready_now);
    fp_valid = 1'b0;
  endtask

  task automatic give_delimiter();
    @(posedge smp_clock);
    delimiter <= 1'b1;
    @(posedge smp_clock);
    delimiter <= 1'b0;
  endtask

  // CHANNEL ESTIMATOR STAND-IN
  // Drives pass_busy, clear_busy and fp_valid while estimator_on is set. The
  // window pass starts after rx_end once the clear has ended and first_path
  // is free, its end starts the bank clear and the first-path search, and
  // first_path holds its result until fp_ready. The core reset ends all of
  // it and clears the banks again.
  localparam int PASS_CYCLES = 2000;
  localparam int CLEAR_CYCLES = 256;
  localparam int SEARCH_CYCLES = 120;

  bit estimator_on = 1'b0;
  bit pass_waiting = 1'b0;
  int pass_left = 0;
  int clear_left = 0;
  int search_left = 0;

  always @(posedge smp_clock or negedge smp_core_rst_n) begin
    if (estimator_on && !smp_core_rst_n) begin
      pass_waiting = 1'b0;
      pass_left = 0;
      search_left = 0;
      clear_left = CLEAR_CYCLES;
      pass_busy <= 1'b0;
      clear_busy <= 1'b1;
      fp_valid <= 1'b0;
    end else if (estimator_on) begin
      if (fp_valid && fp_ready) begin
        fp_valid <= 1'b0;
      end
      if (search_left > 0) begin
        search_left--;
        if (search_left == 0) begin
          fp_valid <= 1'b1;
        end
      end

      if (clear_left > 0) begin
        clear_left--;
        if (clear_left == 0) begin
          clear_busy <= 1'b0;
        end
      end

      if (rx_end) begin
        pass_waiting = 1'b1;
      end
      if (pass_left > 0) begin
        pass_left--;
        if (pass_left == 0) begin
          clear_busy <= 1'b1;
          clear_left = CLEAR_CYCLES;
          search_left = SEARCH_CYCLES;
        end
      end else if (pass_waiting && !clear_busy && search_left == 0 && !fp_valid) begin
        pass_waiting = 1'b0;
        pass_left = PASS_CYCLES;
      end
      pass_busy <= pass_waiting || pass_left > 0;
    end
  end

  function automatic bit estimator_idle();
    return !pass_waiting && pass_left == 0 && clear_left == 0 && search_left == 0 && !fp_valid;
  endfunction

  // TRANSMIT STROBE MONITOR
  logic [39:0] strobe_time;
  logic [2:0]  strobe_chip;
  int          strobes = 0;

  always @(posedge smp_clock) begin
    if (fr_rmarker) begin
      strobe_time = fr_time;
      strobe_chip = fr_chip;
      strobes++;
    end
  end

  // CASE SELECTION
  // A run with +case=NAME runs that case alone after the first reset.
  string case_name = "";

  // TRANSMIT TAKES AND STROBES
  // Every strobe, every take of a TX by timestamp and every transmit result
  // written, with its stamp and smp cycle.
  int          smp_cycle = 0;
  logic [39:0] strobe_stamps [$];
  logic [2:0]  strobe_chips [$];
  int          strobe_cycles [$];
  logic [39:0] take_stamps [$];
  int          take_cycles [$];
  logic [39:0] done_stamps [$];
  int          done_cycles [$];
  int          failed_cycles [$];
  int          failed_receive_cycles [$];
  int          open_cycles [$];
  int          status_commands = 0;
  logic        status_seen = 1'b0;
  logic        open_seen = 1'b0;
  int          arm_cycles [$];        // arm_new, one cycle after the execution
  logic [39:0] word0_stamps [$];
  int          word0_cycles [$];
  int          handover_cycles [$];
  int          pass_end_cycles [$];
  logic        pass_seen = 1'b0;

  always @(posedge smp_clock) begin
    smp_cycle++;
    if (fr_rmarker) begin
      strobe_stamps.push_back(fr_time);
      strobe_chips.push_back(fr_chip);
      strobe_cycles.push_back(smp_cycle);
    end
    if (tx_valid) begin
      take_stamps.push_back(word_stamp);
      take_cycles.push_back(smp_cycle);
    end
    if (tx_done) begin
      done_stamps.push_back(word_stamp);
      done_cycles.push_back(smp_cycle);
    end
    if (fail_tx_done) begin
      failed_cycles.push_back(smp_cycle);
    end
    if (fail_rx_done) begin
      failed_receive_cycles.push_back(smp_cycle);
    end
    if (status_valid && !status_seen) begin
      status_commands++;
    end
    status_seen = status_valid;
    if (result_write_open && !open_seen) begin
      open_cycles.push_back(smp_cycle);
    end
    open_seen = result_write_open;
    if (arm_new) begin
      arm_cycles.push_back(smp_cycle);
    end
    if (arm_taken) begin
      word0_stamps.push_back(word_stamp);
      word0_cycles.push_back(smp_cycle);
    end
    if (fp_valid && fp_ready) begin
      handover_cycles.push_back(smp_cycle);
    end
    if (pass_seen && !pass_busy) begin
      pass_end_cycles.push_back(smp_cycle);
    end
    pass_seen = pass_busy;
  end

  // SYS EDGES
  int sys_edges = 0;
  int sys_edge_cycle = 0;   // smp cycle count at the last sys edge

  always @(posedge sys_clock) begin
    sys_edges++;
    sys_edge_cycle = smp_cycle;
  end

  // RESET AFTER A RESULT'S LAST WORD
  // When armed, the smp core reset is asserted cut_delay after the edge that
  // pushes the last word of a result into the FIFO.
  int      result_index = 0;
  int      result_last = 0;
  bit      cut_armed = 1'b0;
  realtime cut_delay = 3.1ns;

  always @(posedge smp_clock) begin
    if (result_valid && result_free != '0) begin
      if (result_write_data[32]) begin
        result_index = 0;
        result_last = int'(result_write_data[23:16]);
      end else begin
        result_index++;
      end
      if (cut_armed && result_index == result_last) begin
        cut_armed = 1'b0;
        fork
          begin
            #(cut_delay);
            smp_core_rst_n = 1'b0;
          end
        join_none
      end
    end
  end

  // SEQUENCE NUMBERS
  int expected_sequence = 0;

  task automatic check_sequence(input logic [31:0] head);
    check(int'(head[7:0]) == expected_sequence % 256,
          $sformatf("sequence %0d, expected %0d", head[7:0], expected_sequence % 256));
    expected_sequence = int'(head[7:0]) + 1;
  endtask

  // TESTS
  logic [31:0] packet [8];
  logic [31:0] words [$];
  logic [253:0] code;
  logic [39:0] start;
  logic [39:0] target;
  logic [39:0] rounded;
  logic [39:0] expected;
  logic [39:0] first_start;
  int          offset;
  int          errors_before;

  initial begin
    #(100ns);
    release_resets();
    wait (time_valid);
    repeat (4) @(posedge smp_clock);

    if ($value$plusargs("case=%s", case_name)) begin
      run_case();
    end else begin
      // Registers and code reach the working set at word 0.
      $display("step: Registers and code reach the working set at word 0.");
      send('{header(8'h01, 8'd9, 16'h0000), 32'h3, 32'd510, 32'd7, 32'd12, 32'h1234, 32'd5, 32'd99, 32'd300, 32'habcdef});
      for (int w = 0; w < 8; w++) begin
        words.push_back($urandom());
      end
      code = {words[7][29:0], words[6], words[5], words[4], words[3], words[2], words[1], words[0]};
      send('{header(8'h05, 8'd8, 16'd0), words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7]});
      words.delete();
      start = word_stamp + 40'd200000;
      send('{header(8'h02, 8'd2, 16'd0), start[31:0], {24'd0, start[39:32]}});
      wait (arm_taken);
      @(posedge smp_clock);
      #1ns;
      check(work_carrier_en && work_code_en, "CTRL");
      check(work_code_phase == 9'd2, $sformatf("code phase %0d", work_code_phase));
      check(work_kp_shift == 5'd7 && work_ki_shift == 5'd12, "loop shifts");
      check(work_dll_threshold == 16'h1234 && work_tap_shift == 4'd5, "threshold and tap shift");
      check(work_fp_fraction == 8'd99 && work_antenna_delay == 16'd300, "fraction and antenna delay");
      check(work_nco_freq == 24'habcdef, "NCO frequency");
      check(work_code == code, "code");
      check(word_stamp >= start && word_stamp < start + 40'd2304, "word 0 stamp");

      // Receive result from the reception report and first path.
      $display("step: Receive result from the reception report and first path.");
      give_delimiter();
      rx_stamp_start <= start;
      rx_stamp_delim <= start + 40'd5000000;
      rx_q_delim <= 9'd37;
      rx_slips <= 16'hfffe;
      rx_freq <= 24'h800123;
      rx_samples <= 18'd130048;
      rx_waited <= 1'b1;
      rx_end <= 1'b1;
      @(posedge smp_clock);
      rx_end <= 1'b0;
      repeat (5) @(posedge smp_clock);
      pass_busy <= 1'b1;
      repeat (20) @(posedge smp_clock);
      pass_busy <= 1'b0;
      clear_busy <= 1'b1;
      fp_pos <= 16'd60000;
      fp_tap <= 7'd40;
      fp_frac <= 7'd99;
      peak_tap <= 7'd48;
      peak_mag <= 17'h1abcd;
      hand_over_first_path();
      fp_pos <= '0;
      next_result(packet);
      offset = (128 * 37 - 60000) % 65024;
      if (offset < 0) begin
        offset += 65024;
      end
      expected = start + 40'd5000000 - 40'(offset) - 40'd300;
      check(packet[0][31:8] == 24'h81070c, $sformatf("receive header %h", packet[0]));
      check_sequence(packet[0]);
      check(packet[1] == expected[31:0], $sformatf("RX RMARKER %h, expected %h", packet[1], expected[31:0]));
      check(packet[2] == {16'd60000, 8'd0, expected[39:32]}, $sformatf("word 2 %h", packet[2]));
      check(packet[3] == {8'd40, 8'd48, 1'b0, 7'd99, 8'd0}, $sformatf("word 3 %h", packet[3]));
      check(packet[4] == 32'h1abcd, "peak magnitude");
      check(packet[5] == 32'hff800123, "carrier integrator");
      check(packet[6] == {16'hfffe, 16'd256}, $sformatf("word 6 %h", packet[6]));
      check(packet[7] == start[31:0], "stamp of word 0");
      rx_waited <= 1'b0;
      repeat (10) @(posedge smp_clock);
      clear_busy <= 1'b0;

      // Transmit off the chip grid: strobe in the right cycle and chip.
      $display("step: Transmit off the chip grid: strobe in the right cycle and chip.");
      target = fr_time + 40'd100000 + 40'd77;
      rounded = (target + 40'd64) & ~40'd127;
      send('{header(8'h03, 8'd2, 16'd0), target[31:0], {24'd0, target[39:32]}});
      next_result(packet);
      check(strobes == 1, "one strobe");
      check(strobe_time <= rounded && rounded < strobe_time + 40'd768, $sformatf("strobe at %0d for %0d", strobe_time, rounded));
      check(40'(strobe_chip) * 40'd128 == rounded - strobe_time, $sformatf("chip %0d", strobe_chip));
      check(packet[0][31:8] == 24'h820200, $sformatf("transmit header %h", packet[0]));
      check_sequence(packet[0]);
      expected = rounded + 40'd300;
      check(packet[1] == expected[31:0] && packet[2] == {24'd0, expected[39:32]}, "TX RMARKER");

      // A transmit time already passed is late and gives no strobe.
      $display("step: A transmit time already passed is late and gives no strobe.");
      target = fr_time - 40'd1000;
      send('{header(8'h03, 8'd2, 16'd0), target[31:0], {24'd0, target[39:32]}});
      next_result(packet);
      check(strobes == 1, "no strobe for a late transmit");
      check(packet[0][31:8] == 24'h820201, $sformatf("late transmit header %h", packet[0]));
      check_sequence(packet[0]);

      // Bad packets and writes to other addresses are counted in ERR.
      $display("step: Bad packets and writes to other addresses are counted in ERR.");
      send('{header(8'h09, 8'd2, 16'd0), 32'd1, 32'd2});
      send('{header(8'h01, 8'd0, 16'd0)});
      send('{header(8'h02, 8'd3, 16'd0), 32'd1, 32'd2, 32'd3});
      send('{header(8'h01, 8'd4, 16'h0007), 32'd11, 32'd22, 32'd33, 32'd44});
      @(posedge smp_clock);
      delim_dropped <= 1'b1;
      @(posedge smp_clock);
      delim_dropped <= 1'b0;
      request_status(packet);
      check_sequence(packet[0]);
      check(packet[1] == 32'h00060000, $sformatf("status word 1 %h", packet[1]));
      check(packet[2][4] == 1'b1 && packet[2][3:0] == 4'd0, $sformatf("status word 2 %h", packet[2]));

      // A reset of smp with results waiting is counted in LOST_RES, and the sequence restarts.
      $display("step: A reset of smp with results waiting is counted in LOST_RES, and the sequence restarts.");
      res_ready <= 1'b0;
      request_status_no_wait();
      request_status_no_wait();
      repeat (100) @(posedge smp_clock);
      smp_cfg_rst_n = 1'b0;
      smp_core_rst_n = 1'b0;
      #(200ns);
      @(posedge smp_clock);
      @(posedge smp_clock);
      smp_cfg_rst_n = 1'b1;
      smp_core_rst_n = 1'b1;
      results.delete();
      res_ready <= 1'b1;
      wait (time_valid);
      repeat (20) @(posedge sys_clock);
      results.delete();
      expected_sequence = 0;
      request_status(packet);
      check_sequence(packet[0]);
      check(packet[1][15:8] >= 8'd1, $sformatf("LOST_RES %0d", packet[1][15:8]));
      check(packet[1][23:16] == 8'd0, "ERR cleared by the smp reset");

      // A loss of lock during a reception ends it with a failed result.
      $display("step: A loss of lock during a reception ends it with a failed result.");
      start = word_stamp + 40'd20000;
      send('{header(8'h02, 8'd2, 16'd0), start[31:0], {24'd0, start[39:32]}});
      wait (arm_taken);
      repeat (50) @(posedge smp_clock);
      smp_core_rst_n = 1'b0;
      #(500ns);
      @(posedge smp_clock);
      @(posedge smp_clock);
      smp_core_rst_n = 1'b1;
      next_result(packet);
      check(packet[0][31:8] == 24'h810702, $sformatf("failed receive header %h", packet[0]));
      for (int i = 1; i < 8; i++) begin
        check(packet[i] == '0, "failed result word");
      end

      // A reset of sys in mid-packet.
      $display("step: A reset of sys in mid-packet.");
      send('{header(8'h01, 8'd3, 16'h0002), 32'd1, 32'd2});
      repeat (20) @(posedge sys_clock);
      #3ns;
      sys_rst_n = 1'b0;
      #(100ns);
      @(posedge sys_clock);
      @(posedge sys_clock);
      sys_rst_n = 1'b1;
      results.delete();
      request_status(packet);
      check(packet[1][7:0] == 8'd0 && packet[1][15:8] == 8'd0, "sys reset clears the lost counters");

      // The cut WRITE changed nothing: KP_SHIFT keeps its reset value.
      $display("step: The cut WRITE changed nothing: KP_SHIFT keeps its reset value.");
      start = word_stamp + 40'd20000;
      send('{header(8'h02, 8'd2, 16'd0), start[31:0], {24'd0, start[39:32]}});
      wait (arm_taken);
      @(posedge smp_clock);
      #1ns;
      check(work_kp_shift == 5'd8, $sformatf("KP_SHIFT %0d after a cut WRITE", work_kp_shift));

      // An ARM while a reception is open abandons it, counted once in ERR and with no result.
      $display("step: An ARM while a reception is open abandons it, counted once in ERR and with no result.");
      request_status(packet);
      check(packet[2][0] == 1'b1, $sformatf("status word 2 %h with a reception open", packet[2]));
      errors_before = int'(packet[1][23:16]);
      stand_in_takes = 1'b0;
      first_start = word_stamp + 40'd40000;
      send('{header(8'h02, 8'd2, 16'd0), first_start[31:0], {24'd0, first_start[39:32]}});
      repeat (30) @(posedge smp_clock);
      check(!rx_open && abandons == 1, "the open reception was not abandoned");
      check(arm_valid && arm_time == first_start, "the abandoning ARM does not wait for its start");
      request_status(packet);
      check(packet[0][31:24] == 8'h83, $sformatf("result %h after an abandon, where a status was asked for", packet[0]));
      check(int'(packet[1][23:16]) == errors_before + 1, $sformatf("ERR %0d after an abandon, expected %0d",
                                                                   packet[1][23:16], errors_before + 1));
      check(packet[2][0] == 1'b0, $sformatf("status word 2 %h after an abandon", packet[2]));

      // A second ARM while the first waits replaces it, with nothing counted.
      $display("step: A second ARM while the first waits replaces it, with nothing counted.");
      start = first_start + 40'd60000;
      send('{header(8'h02, 8'd2, 16'd0), start[31:0], {24'd0, start[39:32]}});
      repeat (10) @(posedge smp_clock);
      check(arm_valid && arm_time == start, $sformatf("waiting ARM for %0d, expected %0d", arm_time, start));
      stand_in_takes = 1'b1;
      wait (arm_taken);
      check(word_stamp >= start && word_stamp < start + 40'd2304,
            $sformatf("word 0 at %0d for a replacing ARM at %0d", word_stamp, start));
      request_status(packet);
      check(int'(packet[1][23:16]) == errors_before + 1, $sformatf("ERR %0d after a replaced ARM", packet[1][23:16]));
      check(abandons == 1, "a replaced ARM abandoned a reception");

      // An ARM after the delimiter waits in the FIFO until the window pass has started the clear.
      $display("step: An ARM after the delimiter waits in the FIFO until the window pass has started the clear.");
      give_delimiter();
      start = word_stamp + 40'd20000;
      send('{header(8'h02, 8'd2, 16'd0), start[31:0], {24'd0, start[39:32]}});
      repeat (20) @(posedge smp_clock);
      check(!arm_valid, "an ARM after the delimiter acted before rx_end");
      rx_end <= 1'b1;
      @(posedge smp_clock);
      rx_end <= 1'b0;
      pass_busy <= 1'b1;
      repeat (20) @(posedge smp_clock);
      check(!arm_valid, "an ARM after the delimiter acted during the window pass");
      pass_busy <= 1'b0;
      clear_busy <= 1'b1;
      for (int cycle = 0; cycle < 16 && !arm_valid; cycle++) begin
        @(posedge smp_clock);
      end
      check(arm_valid && arm_time == start, "the held ARM did not act when the clear started");
      check(abandons == 1, "a held ARM abandoned a reception");
      hand_over_first_path();
      next_result(packet);
      check(packet[0][31:24] == 8'h81, $sformatf("result %h at the end of the window pass", packet[0]));
      repeat (10) @(posedge smp_clock);
      clear_busy <= 1'b0;
      wait (arm_taken);
      repeat (2) @(posedge smp_clock);

      // A reset of smp counts the packets held behind a waiting ARM in LOST_CFG.
      $display("step: A reset of smp counts the packets held behind a waiting ARM in LOST_CFG.");
      give_delimiter();
      send('{header(8'h02, 8'd2, 16'd0), 32'd0, 32'd0});
      send('{header(8'h01, 8'd3, 16'h0002), 32'd1, 32'd2, 32'd3});
      repeat (10) @(posedge sys_clock);
      check(!arm_valid, "an ARM after the delimiter acted before rx_end");
      smp_cfg_rst_n = 1'b0;
      smp_core_rst_n = 1'b0;
      #(200ns);
      @(posedge smp_clock);
      @(posedge smp_clock);
      smp_cfg_rst_n = 1'b1;
      smp_core_rst_n = 1'b1;
      wait (time_valid);
      results.delete();
      request_status(packet);
      check(packet[1][7:0] == 8'd2, $sformatf("LOST_CFG %0d, expected 2", packet[1][7:0]));
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  task automatic request_status_no_wait();
    send('{header(8'h04, 8'd0, 16'd0)});
  endtask

  // NAMED CASES
  logic [39:0] antenna_delay = 40'd300;

  task automatic run_case();
    int      spacings [4] = '{150, 400, 800, 1200};
    int      aheads [3] = '{300, 700, 1200};
    realtime smp_delays [3] = '{3.1ns, 4.5ns, 5.9ns};
    realtime sys_delays [3] = '{5.05ns, 7.5ns, 9.5ns};
    int      passes = 40;
    bit      met;
    int      meets = 0;
    int      first_error;

    case (case_name)
      "transmit_wait": begin
        foreach (spacings[i]) begin
          transmit_behind_full_fifo(5, spacings[i]);
        end
        transmit_behind_full_fifo(4, 150);
      end
      "late_transmit_wait": begin
        foreach (aheads[i]) begin
          late_transmit_behind_full_fifo(aheads[i]);
        end
      end
      "result_cut": begin
        foreach (smp_delays[i]) begin
          result_cut_at_last_word(smp_delays[i]);
        end
      end
      "command_cut": begin
        foreach (sys_delays[i]) begin
          command_cut_at_last_word(1'b0, sys_delays[i]);
          command_cut_at_last_word(1'b1, sys_delays[i]);
        end
      end
      "third_transmit": begin
        third_transmit_behind_full_fifo(300, 1300, 1'b1);
        third_transmit_behind_full_fifo(1500, 800, 1'b0);
      end
      "transmit_lock_loss": begin
        transmit_lock_loss(2, 1'b1);
        transmit_lock_loss(1, 1'b0);
        transmit_lock_loss(0, 1'b0);
      end
      "transmit_pending_bit": begin
        transmit_pending_bit();
      end
      "lock_loss_order": begin
        lock_loss_order_transmit(.second_ahead(3000), .sys_stop(1'b1), .stop_level(1'b1));
        lock_loss_order_transmit(.second_ahead(3500), .sys_stop(1'b1), .stop_level(1'b0));
        lock_loss_order_transmit(.second_ahead(3200), .sys_stop(1'b0), .stop_level(1'b0));
        lock_loss_order_receive(.ahead(1000), .late(1'b0), .early(1'b1), .sys_stop(1'b1), .stop_level(1'b1));
        lock_loss_order_receive(.ahead(1000), .late(1'b0), .early(1'b1), .sys_stop(1'b1), .stop_level(1'b0));
        lock_loss_order_receive(.ahead(1000), .late(1'b0), .early(1'b0), .sys_stop(1'b0), .stop_level(1'b0));
        lock_loss_order_receive(.ahead(68), .late(1'b0), .early(1'b1), .sys_stop(1'b0), .stop_level(1'b0));
        lock_loss_order_receive(.ahead(20), .late(1'b1), .early(1'b1), .sys_stop(1'b0), .stop_level(1'b0));
        lock_loss_order_receive_two_transmits(.ahead(400), .spacing(300), .stop_level(1'b1));
        lock_loss_order_receive_two_transmits(.ahead(400), .spacing(150), .stop_level(1'b0));
        lock_loss_order_receive_transmit(.first_ahead(1000), .second_ahead(1400), .stop_level(1'b0));
        lock_loss_order_receive_transmit(.first_ahead(1000), .second_ahead(1400), .stop_level(1'b1));
        lock_loss_order_failed_transmits(.formed(1), .third_ahead(1300), .stop_level(1'b1));
        lock_loss_order_failed_transmits(.formed(2), .third_ahead(1600), .stop_level(1'b0));
      end
      "lock_loss_receptions": begin
        lock_loss_receptions_pair(.first_written(1'b0), .transmit(1'b0), .sys_stop(1'b0), .stop_level(1'b0));
        lock_loss_receptions_pair(.first_written(1'b1), .transmit(1'b0), .sys_stop(1'b0), .stop_level(1'b0));
        lock_loss_receptions_pair(.first_written(1'b0), .transmit(1'b0), .sys_stop(1'b1), .stop_level(1'b1));
        lock_loss_receptions_pair(.first_written(1'b0), .transmit(1'b0), .sys_stop(1'b1), .stop_level(1'b0));
        lock_loss_receptions_pair(.first_written(1'b0), .transmit(1'b1), .sys_stop(1'b0), .stop_level(1'b0));
        lock_loss_receptions_pair(.first_written(1'b0), .transmit(1'b1), .sys_stop(1'b1), .stop_level(1'b1));
        lock_loss_receptions_arm_hold(.stop_level(1'b0));
        lock_loss_receptions_arm_hold(.stop_level(1'b1));
      end
      "lock_loss_restarts": begin
        lock_loss_restarts_waiting_arm(.stop_level(1'b1));
        lock_loss_restarts_waiting_arm(.stop_level(1'b0));
        lock_loss_restarts_control(.stop_level(1'b1));
        lock_loss_restarts_three(.transmit_first(1'b0), .stop_level(1'b0));
        lock_loss_restarts_three(.transmit_first(1'b1), .stop_level(1'b1));
        lock_loss_restarts_two_transmits(.stop_level(1'b0));
      end
      "status_meets_transmit": begin
        for (int pass = 0; pass < passes; pass++) begin
          status_meets_transmit(20 + pass, 24, met);
          meets += int'(met);
        end
        first_error = errors;
        check(meets > 0, "no pass held a STATUS back on the transmit result alone");
        report($sformatf("status_meets_transmit, %0d of %0d passes met", meets, passes), first_error);
      end
      default: begin
        check(1'b0, $sformatf("unknown case %s", case_name));
      end
    endcase
  endtask

  task automatic report(input string name, input int first_error);
    if (errors == first_error) begin
      $display("case %s: pass", name);
    end else begin
      $display("case %s: FAIL, %0d errors", name, errors - first_error);
    end
  endtask

  task automatic send_transmit(input logic [39:0] time_value);
    send('{header(8'h03, 8'd2, 16'd0), time_value[31:0], {24'd0, time_value[39:32]}});
  endtask

  task automatic set_antenna_delay();
    send('{header(8'h01, 8'd1, 16'h0007), 32'(antenna_delay)});
  endtask

  task automatic clear_transmit_log();
    strobe_stamps.delete();
    strobe_chips.delete();
    strobe_cycles.delete();
    take_stamps.delete();
    take_cycles.delete();
    done_stamps.delete();
    done_cycles.delete();
    failed_cycles.delete();
    failed_receive_cycles.delete();
    open_cycles.delete();
  endtask

  task automatic check_strobe(input int index, input logic [39:0] rounded_time, input string which);
    if (index >= strobe_stamps.size()) begin
      check(1'b0, $sformatf("no strobe for %s at %0d", which, rounded_time));
      return;
    end
    check(strobe_stamps[index] <= rounded_time && rounded_time < strobe_stamps[index] + 40'd768,
          $sformatf("strobe for %s at %0d, T_r %0d", which, strobe_stamps[index], rounded_time));
    check(40'(strobe_chips[index]) * 40'd128 == rounded_time - strobe_stamps[index],
          $sformatf("chip %0d for %s", strobe_chips[index], which));
  endtask

  task automatic check_transmit_result(input logic [31:0] result [8], input logic [39:0] rounded_time, input bit late,
                                       input string which);
    logic [39:0] report_time;
    report_time = rounded_time + antenna_delay;
    check(result[0][31:16] == 16'h8202, $sformatf("header %h where the transmit result of %s was due", result[0], which));
    if (late) begin
      check(result[0][8], $sformatf("%s not reported late", which));
    end else begin
      check(!result[0][8], $sformatf("%s reported late", which));
    end
    check_sequence(result[0]);
    if (!late) begin
      check(result[1] == report_time[31:0] && result[2] == {24'd0, report_time[39:32]},
            $sformatf("TX RMARKER of %s %h %h, expected %h", which, result[2], result[1], report_time));
    end
  endtask

  task automatic fill_results(input int statuses);
    res_ready <= 1'b0;
    repeat (statuses) begin
      request_status_no_wait();
    end
    repeat (200) @(posedge smp_clock);
    if (statuses >= 5) begin
      check(result_free == '0, $sformatf("result FIFO has %0d free words behind %0d statuses", result_free, statuses));
    end
  endtask

  task automatic drain_statuses(input int statuses);
    logic [31:0] result [8];
    repeat (statuses) begin
      next_result(result);
      check(result[0][31:16] == 16'h8303, $sformatf("header %h where a status result was due", result[0]));
      check_sequence(result[0]);
    end
  endtask

  // TX BEHIND A TRANSMIT RESULT THAT WAITS FOR ROOM
  // TX1 strobes while the result FIFO is full, so its result waits. TX2 must
  // still be taken after that strobe and strobe at its own time.
  task automatic transmit_behind_full_fifo(input int statuses, input int spacing);
    string       name;
    int          first_error;
    logic [39:0] rounded_times [2];
    logic [31:0] result [8];

    name = $sformatf("transmit_wait statuses %0d spacing %0d", statuses, spacing);
    first_error = errors;
    res_ready <= 1'b1;
    set_antenna_delay();
    clear_transmit_log();
    fill_results(statuses);

    rounded_times[0] = (fr_time + 40'd364 * 40'd768 + 40'd64) & ~40'd127;
    rounded_times[1] = (rounded_times[0] + 40'(spacing) * 40'd768 + 40'd64) & ~40'd127;
    send_transmit(rounded_times[0]);
    send_transmit(rounded_times[1]);
    repeat (2000) @(posedge smp_clock);
    res_ready <= 1'b1;

    drain_statuses(statuses);
    next_result(result);
    check_transmit_result(result, rounded_times[0], 1'b0, "TX1");
    next_result(result);
    check_transmit_result(result, rounded_times[1], 1'b0, "TX2");
    check(strobe_stamps.size() == 2, $sformatf("%0d strobes for two TXs", strobe_stamps.size()));
    check_strobe(0, rounded_times[0], "TX1");
    check_strobe(1, rounded_times[1], "TX2");
    if (take_cycles.size() == 2 && strobe_cycles.size() >= 1) begin
      $display("MEASURE %s: TX2 taken %0d smp cycles after the strobe of TX1", name, take_cycles[1] - strobe_cycles[0]);
    end else begin
      check(1'b0, $sformatf("%0d TX takes seen, expected 2", take_cycles.size()));
    end
    report(name, first_error);
  endtask

  // TX BEHIND A LATE RESULT THAT WAITS FOR ROOM
  // TX1 is late, so it leaves nothing pending once the late result is formed.
  // TX2 must be taken at once, whatever the room in the result FIFO.
  task automatic late_transmit_behind_full_fifo(input int ahead);
    string       name;
    int          first_error;
    logic [39:0] rounded_times [2];
    logic [31:0] result [8];

    name = $sformatf("late_transmit_wait ahead %0d", ahead);
    first_error = errors;
    res_ready <= 1'b1;
    set_antenna_delay();
    clear_transmit_log();
    fill_results(5);

    rounded_times[0] = (fr_time - 40'd1000 + 40'd64) & ~40'd127;
    rounded_times[1] = (fr_time + 40'(ahead) * 40'd768 + 40'd64) & ~40'd127;
    send_transmit(rounded_times[0]);
    send_transmit(rounded_times[1]);
    repeat (2000) @(posedge smp_clock);
    res_ready <= 1'b1;

    drain_statuses(5);
    next_result(result);
    check_transmit_result(result, rounded_times[0], 1'b1, "TX1");
    next_result(result);
    check_transmit_result(result, rounded_times[1], 1'b0, "TX2");
    check(strobe_stamps.size() == 1, $sformatf("%0d strobes for one late and one timely TX", strobe_stamps.size()));
    check_strobe(0, rounded_times[1], "TX2");
    if (take_cycles.size() == 2) begin
      $display("MEASURE %s: TX2 taken %0d smp cycles after the word of T_e of the late TX1 (%0d after its take)",
               name, take_cycles[1] - take_cycles[0] - 3, take_cycles[1] - take_cycles[0]);
    end else begin
      check(1'b0, $sformatf("%0d TX takes seen, expected 2", take_cycles.size()));
    end
    report(name, first_error);
  endtask

  // SMP CORE RESET RIGHT AFTER A RESULT'S LAST WORD
  // The result must be dropped and counted in LOST_RES, never sent.
  task automatic result_cut_at_last_word(input realtime delay);
    string       name;
    int          first_error;
    logic [31:0] result [8];
    int          lost_before;

    name = $sformatf("result_cut delay %0.2f ns", delay / 1.0ns);
    first_error = errors;
    res_ready <= 1'b1;
    request_status(result);
    lost_before = int'(result[1][15:8]);
    repeat (20) @(posedge sys_clock);
    results.delete();

    cut_delay = delay;
    cut_armed = 1'b1;
    request_status_no_wait();
    for (int cycle = 0; cycle < 200 && smp_core_rst_n; cycle++) begin
      @(posedge smp_clock);
    end
    check(!smp_core_rst_n, "the status result was never written");
    #(200ns);
    @(posedge smp_clock);
    @(posedge smp_clock);
    smp_core_rst_n = 1'b1;
    wait (time_valid);
    repeat (200) @(posedge sys_clock);
    check(results.size() == 0, $sformatf("%0d words of a result cut by the smp core reset reached res_", results.size()));

    results.delete();
    expected_sequence = 0;
    request_status(result);
    check_sequence(result[0]);
    check(int'(result[1][15:8]) == lost_before + 1,
          $sformatf("LOST_RES %0d after a cut result, expected %0d", result[1][15:8], lost_before + 1));
    report(name, first_error);
  endtask

  // SYS RESET RIGHT AFTER A COMMAND'S LAST WORD
  // The command must never be executed: a STATUS gives no result, a TX no
  // take, strobe or result. The next command after the reset acts normally.
  task automatic command_cut_at_last_word(input bit transmit, input realtime delay);
    string       name;
    int          first_error;
    logic [31:0] result [8];
    logic [39:0] rounded_time;
    int          statuses_before;
    int          takes_before;
    int          strobes_before;

    if (transmit) begin
      name = $sformatf("command_cut TX delay %0.2f ns", delay / 1.0ns);
    end else begin
      name = $sformatf("command_cut STATUS delay %0.2f ns", delay / 1.0ns);
    end
    first_error = errors;
    res_ready <= 1'b1;
    repeat (20) @(posedge sys_clock);
    results.delete();
    statuses_before = status_commands;
    takes_before = take_stamps.size();
    strobes_before = strobe_stamps.size();

    rounded_time = (fr_time + 40'd300 * 40'd768 + 40'd64) & ~40'd127;
    if (transmit) begin
      send_transmit(rounded_time);
    end else begin
      send('{header(8'h04, 8'd0, 16'd0)});
    end
    #(delay - 1ns);
    sys_rst_n = 1'b0;
    #(100ns);
    @(posedge sys_clock);
    @(posedge sys_clock);
    sys_rst_n = 1'b1;
    repeat (400) @(posedge smp_clock);

    check(status_commands == statuses_before, "a STATUS cut by the sys reset was executed");
    check(take_stamps.size() == takes_before, "a TX cut by the sys reset was taken");
    check(strobe_stamps.size() == strobes_before, "a TX cut by the sys reset gave a strobe");
    check(results.size() == 0, $sformatf("%0d result words after a command cut by the sys reset", results.size()));

    results.delete();
    request_status(result);
    check_sequence(result[0]);
    check(status_commands == statuses_before + 1, "the first STATUS after the sys reset was not executed once");
    report(name, first_error);
  endtask

  function automatic logic [39:0] rounded_ahead(input logic [39:0] from, input int cycles);
    return (from + 40'(cycles) * 40'd768 + 40'd64) & ~40'd127;
  endfunction

  task automatic wait_smp_cycle(input int cycle);
    while (smp_cycle < cycle) begin
      @(posedge smp_clock);
    end
  endtask

  // QUIET START
  // A case starts with the result stream quiet. Words that still arrive from
  // an earlier failure are dropped, and the sequence is taken from a status.
  task automatic settle(output logic [31:0] result [8]);
    res_ready <= 1'b1;
    repeat (400) @(posedge smp_clock);
    results.delete();
    request_status(result);
    expected_sequence = int'(result[0][7:0]) + 1;
  endtask

  // LOSS OF LOCK
  // The smp core reset alone, asserted and released 1 ns after an smp edge.
  task automatic lose_lock();
    @(posedge smp_clock);
    #1ns;
    smp_core_rst_n = 1'b0;
    #(500ns);
    repeat (2) @(posedge smp_clock);
    #1ns;
    smp_core_rst_n = 1'b1;
  endtask

  task automatic check_failed_transmit(input logic [31:0] result [8], input string which);
    check(result[0][31:16] == 16'h8202, $sformatf("header %h where the failed transmit result of %s was due", result[0], which));
    check(result[0][15:8] == 8'h02, $sformatf("status %h in the failed transmit result of %s", result[0][15:8], which));
    check(result[1] == '0 && result[2] == '0, $sformatf("words %h %h in the failed transmit result of %s",
                                                       result[1], result[2], which));
    check_sequence(result[0]);
  endtask

  // THIRD TX BEHIND TWO TRANSMIT RESULTS THAT WAIT FOR ROOM
  // TX1 and TX2 strobe while the result FIFO is full. TX3 may be taken only
  // once the result of TX1 has been written, after res_ready rises at
  // ready_cycle, so it is late when its T_r has passed by then.
  task automatic third_transmit_behind_full_fifo(input int third_spacing, input int ready_cycle, input bit third_late);
    string       name;
    int          first_error;
    int          start_cycle;
    logic [39:0] rounded_times [3];
    logic [31:0] result [8];

    name = $sformatf("third_transmit spacing %0d ready at %0d", third_spacing, ready_cycle);
    first_error = errors;
    settle(result);
    set_antenna_delay();
    clear_transmit_log();
    fill_results(5);

    start_cycle = smp_cycle;
    rounded_times[0] = rounded_ahead(fr_time, 364);
    rounded_times[1] = rounded_ahead(rounded_times[0], 300);
    rounded_times[2] = rounded_ahead(rounded_times[1], third_spacing);
    send_transmit(rounded_times[0]);
    send_transmit(rounded_times[1]);
    send_transmit(rounded_times[2]);
    wait_smp_cycle(start_cycle + ready_cycle);
    check(take_cycles.size() == 2, $sformatf("%0d TXs taken while two transmit results wait for room", take_cycles.size()));
    check(strobe_stamps.size() == 2, $sformatf("%0d strobes before res_ready rose, expected 2", strobe_stamps.size()));
    check(done_cycles.size() == 0, "a transmit result was written into a full result FIFO");
    res_ready <= 1'b1;

    drain_statuses(5);
    next_result(result);
    check_transmit_result(result, rounded_times[0], 1'b0, "TX1");
    next_result(result);
    check_transmit_result(result, rounded_times[1], 1'b0, "TX2");
    next_result(result, 40000);
    check_transmit_result(result, rounded_times[2], third_late, "TX3");
    check(strobe_stamps.size() == (third_late ? 2 : 3), $sformatf("%0d strobes for three TXs", strobe_stamps.size()));
    check_strobe(0, rounded_times[0], "TX1");
    check_strobe(1, rounded_times[1], "TX2");
    if (!third_late) begin
      check_strobe(2, rounded_times[2], "TX3");
    end
    if (take_cycles.size() == 3 && done_cycles.size() >= 1) begin
      check(take_cycles[2] > done_cycles[0], "TX3 taken before the result of TX1 was written");
      $display("MEASURE %s: TX3 taken %0d smp cycles after the result of TX1 was written",
               name, take_cycles[2] - done_cycles[0]);
    end else begin
      check(1'b0, $sformatf("%0d TX takes and %0d transmit results written, expected 3 and at least 1",
                            take_cycles.size(), done_cycles.size()));
    end
    report(name, first_error);
  endtask

  // TRANSMITS OPEN AT A LOSS OF LOCK
  // As many TXs as formed strobe while the result FIFO is full, and unless two
  // are formed, one more TX is taken and waits for its strobe. Every TX taken
  // before the loss must end with one failed result after the restart, and
  // the results held in the FIFO are counted in LOST_RES. A third TX held in
  // config_regs is executed normally after the restart, but only once the
  // first failed result has been written, since failed results count among
  // the two transmit results that may wait.
  task automatic transmit_lock_loss(input int formed, input bit third);
    string       name;
    int          first_error;
    int          lost_before;
    int          taken;
    int          start_cycle;
    int          strobes_before;
    int          spacing;
    logic [39:0] rounded_times [3];
    logic [31:0] result [8];

    name = $sformatf("transmit_lock_loss formed %0d", formed);
    if (third) begin
      name = {name, " third waiting"};
    end
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    clear_transmit_log();
    if (formed > 0) begin
      fill_results(5);
    end

    taken = formed == 2 ? 2 : formed + 1;
    spacing = formed == 2 ? 300 : 2000;
    start_cycle = smp_cycle;
    rounded_times[0] = rounded_ahead(fr_time, formed > 0 ? 364 : 2000);
    rounded_times[1] = rounded_ahead(rounded_times[0], spacing);
    rounded_times[2] = rounded_ahead(rounded_times[1], 2000);
    for (int i = 0; i < taken; i++) begin
      send_transmit(rounded_times[i]);
    end
    if (third) begin
      send_transmit(rounded_times[2]);
    end
    wait_smp_cycle(start_cycle + (formed == 2 ? 750 : 450));
    check(take_cycles.size() == taken, $sformatf("%0d TXs taken before the loss of lock, expected %0d",
                                                 take_cycles.size(), taken));
    check(strobe_stamps.size() == formed, $sformatf("%0d strobes before the loss of lock, expected %0d",
                                                    strobe_stamps.size(), formed));
    check(done_cycles.size() == 0, "a transmit result was written before the loss of lock");

    lose_lock();
    strobes_before = strobe_stamps.size();
    repeat (100) @(posedge smp_clock);
    res_ready <= 1'b1;

    // packet_tx holds a whole status from before the loss, which still leaves
    if (formed > 0) begin
      next_result(result);
      check(result[0][31:16] == 16'h8303, $sformatf("header %h where the status held by packet_tx was due", result[0]));
      check_sequence(result[0]);
    end
    expected_sequence = 0;
    for (int i = 0; i < taken; i++) begin
      next_result(result);
      check_failed_transmit(result, $sformatf("TX%0d", i + 1));
    end
    if (third) begin
      next_result(result, 40000);
      check_transmit_result(result, rounded_times[2], 1'b0, "TX3");
      check_strobe(strobes_before, rounded_times[2], "TX3");
      if (take_cycles.size() == 3 && failed_cycles.size() >= 1) begin
        check(take_cycles[2] > failed_cycles[0], "TX3 taken while two failed transmit results waited");
        $display("MEASURE %s: TX3 taken %0d smp cycles after the first failed result was written",
                 name, take_cycles[2] - failed_cycles[0]);
      end else begin
        check(1'b0, $sformatf("%0d TX takes and %0d failed results written, expected 3 and at least 1",
                              take_cycles.size(), failed_cycles.size()));
      end
    end

    wait_smp_cycle(start_cycle + (formed > 0 ? 364 : 2000) + (taken - 1) * spacing + 100);
    check(strobe_stamps.size() == strobes_before + int'(third),
          $sformatf("%0d strobes after the loss of lock, expected %0d", strobe_stamps.size() - strobes_before, int'(third)));
    check(results.size() == 0, $sformatf("%0d result words beyond those expected", results.size()));
    request_status(result);
    check_sequence(result[0]);
    check(int'(result[1][15:8]) == lost_before + (formed > 0 ? 4 : 0),
          $sformatf("LOST_RES %0d after the loss of lock, expected %0d", result[1][15:8], lost_before + (formed > 0 ? 4 : 0)));
    report(name, first_error);
  endtask

  // TRANSMIT PENDING BIT
  // Status bit 3 reads 1 from the take of a TX until its result has been
  // written. The five statuses sent behind TX1 are formed while it waits for
  // its strobe. A STATUS sent while the formed result of TX1 waits for room is
  // formed only once that result has been written, because a transmit result
  // goes first, so it reads 0.
  task automatic transmit_pending_bit();
    string       name;
    int          first_error;
    logic [39:0] rounded_time;
    logic [31:0] result [8];

    name = "transmit_pending_bit";
    first_error = errors;
    settle(result);
    set_antenna_delay();
    clear_transmit_log();
    check(result[2][3] == 1'b0, $sformatf("status word 2 %h with no TX open", result[2]));

    res_ready <= 1'b0;
    rounded_time = rounded_ahead(fr_time, 1000);
    send_transmit(rounded_time);
    repeat (5) begin
      request_status_no_wait();
    end
    for (int cycle = 0; cycle < 2000 && strobe_stamps.size() == 0; cycle++) begin
      @(posedge smp_clock);
    end
    repeat (20) @(posedge smp_clock);
    check(take_cycles.size() == 1 && strobe_stamps.size() == 1, "TX1 not taken and strobed");
    check(result_free == '0 && done_cycles.size() == 0, "the transmit result of TX1 does not wait for room");
    request_status_no_wait();
    repeat (200) @(posedge smp_clock);
    res_ready <= 1'b1;

    repeat (5) begin
      next_result(result);
      check(result[0][31:16] == 16'h8303, $sformatf("header %h where a status result was due", result[0]));
      check_sequence(result[0]);
      check(result[2][3] == 1'b1, $sformatf("status word 2 %h between the take and the strobe of TX1", result[2]));
      if (take_stamps.size() == 1 && strobe_stamps.size() == 1) begin
        check(result[3] > take_stamps[0][31:0] && result[3] < strobe_stamps[0][31:0],
              $sformatf("status formed at %0d, outside the take at %0d and the strobe at %0d of TX1",
                        result[3], take_stamps[0][31:0], strobe_stamps[0][31:0]));
      end
    end
    next_result(result);
    check_transmit_result(result, rounded_time, 1'b0, "TX1");
    next_result(result);
    check(result[0][31:16] == 16'h8303, $sformatf("header %h where the status behind TX1 was due", result[0]));
    check_sequence(result[0]);
    check(result[2][3] == 1'b0, $sformatf("status word 2 %h after the result of TX1 was written", result[2]));
    if (done_stamps.size() == 1) begin
      check(result[3] > done_stamps[0][31:0], $sformatf("status formed at %0d, before the result of TX1 was written at %0d",
                                                        result[3], done_stamps[0][31:0]));
    end else begin
      check(1'b0, $sformatf("%0d transmit results written, expected 1", done_stamps.size()));
    end
    report(name, first_error);
  endtask

  // STATUS RUN AROUND A TRANSMIT STROBE
  // A TX is followed at once by a run of STATUS packets, which outpace the
  // result stream, so a STATUS often waits for the writer or for room. In a
  // pass that meets, a STATUS waits while the writer is free, the FIFO has
  // room for it and the transmit result is formed or held, so only the
  // transmit result holds it back. It must then take the number after the
  // transmit result and leave after it. A low result_valid stands for a free
  // writer, because the writer puts out a word in every busy cycle while the
  // FIFO is open.
  bit meet_watch = 1'b0;
  bit transmit_waits = 1'b0;
  int meet_cycles = 0;

  always @(posedge smp_clock) begin
    if (meet_watch && (fr_rmarker || transmit_waits) && status_valid && !result_valid && result_free >= 5'd4) begin
      meet_cycles++;
    end
    if (fr_rmarker) begin
      transmit_waits = 1'b1;
    end else if (tx_done) begin
      transmit_waits = 1'b0;
    end
  end

  task automatic status_meets_transmit(input int ahead, input int statuses, output bit met);
    string       name;
    int          first_error;
    int          total_words;
    int          statuses_seen;
    bit          transmit_seen;
    logic [39:0] rounded_time;
    logic [31:0] result [8];
    logic [31:0] commands [$];

    name = $sformatf("status_meets_transmit ahead %0d", ahead);
    first_error = errors;
    settle(result);
    set_antenna_delay();
    clear_transmit_log();
    repeat (20) @(posedge sys_clock);
    transmit_waits = 1'b0;
    meet_cycles = 0;
    meet_watch = 1'b1;

    // TX then the STATUS run, back to back
    rounded_time = rounded_ahead(fr_time, ahead);
    commands = '{header(8'h03, 8'd2, 16'd0), rounded_time[31:0], {24'd0, rounded_time[39:32]}};
    repeat (statuses) begin
      commands.push_back(header(8'h04, 8'd0, 16'd0));
    end
    send(commands);

    // Every result is in hand before any is checked, since the statuses
    // ahead of the strobe arrive before it.
    total_words = 4 * statuses + 3;
    for (int waited = 0; results.size() < total_words && waited < 40000; waited += 10) begin
      #10ns;
    end
    repeat (100) @(posedge sys_clock);
    meet_watch = 1'b0;
    check(strobe_stamps.size() == 1 && done_stamps.size() == 1,
          $sformatf("%0d strobes and %0d transmit results written, expected 1 and 1", strobe_stamps.size(), done_stamps.size()));
    if (results.size() != total_words) begin
      check(1'b0, $sformatf("%0d result words for %0d statuses and a TX, expected %0d", results.size(), statuses, total_words));
      results.delete();
    end

    statuses_seen = 0;
    transmit_seen = 1'b0;
    while (results.size() > 0) begin
      next_result(result);
      if (result[0][31:16] == 16'h8202 && !transmit_seen) begin
        transmit_seen = 1'b1;
        check_transmit_result(result, rounded_time, 1'b0, "TX");
      end else if (result[0][31:16] == 16'h8303) begin
        statuses_seen++;
        check_sequence(result[0]);
        if (!transmit_seen) begin
          check(result[2][3] == 1'b1, $sformatf("status word 2 %h ahead of the transmit result", result[2]));
          if (strobe_stamps.size() > 0) begin
            check(result[3] < strobe_stamps[0][31:0], $sformatf("status formed at %0d leaves ahead of the transmit result formed at %0d",
                                                                result[3], strobe_stamps[0][31:0]));
          end
        end else begin
          check(result[2][3] == 1'b0, $sformatf("status word 2 %h behind the transmit result", result[2]));
          if (done_stamps.size() > 0) begin
            check(result[3] > done_stamps[0][31:0], $sformatf("status formed at %0d, before the transmit result was written at %0d",
                                                              result[3], done_stamps[0][31:0]));
          end
        end
      end else begin
        check(1'b0, $sformatf("header %h in a run of statuses behind one TX", result[0]));
      end
    end
    check(transmit_seen, "no transmit result");
    check(statuses_seen == statuses, $sformatf("%0d status results for %0d STATUS packets", statuses_seen, statuses));
    check_strobe(0, rounded_time, "TX");

    met = meet_cycles > 0;
    if (met && strobe_cycles.size() == 1 && done_cycles.size() == 1) begin
      $display("MEASURE %s: a STATUS held back by the transmit result alone in %0d cycles, result written %0d cycles after the strobe",
               name, meet_cycles, done_cycles[0] - strobe_cycles[0]);
    end
    report(name, first_error);
  endtask

  // FAILED RESULTS AHEAD OF A TX AFTER A LOSS OF LOCK
  // A failed result is formed at the restart, so it must leave first and be
  // numbered 0, ahead of the result of a TX that runs after the restart. The
  // result FIFO opens again only after the sys side has seen the reset, so a
  // TX that strobes or is found late before then has its result wait with
  // the failed one. With sys stopped that wait lasts until sys runs again.
  function automatic string variant_name(input string base, input bit sys_stop, input logic stop_level);
    if (!sys_stop) begin
      return {base, " sys running"};
    end
    if (stop_level) begin
      return {base, " sys stopped high"};
    end
    return {base, " sys stopped low"};
  endfunction

  // sys_clock holds the level that it has when it stops.
  task automatic stop_sys_clock(input logic level);
    if (level) begin
      @(posedge sys_clock);
    end else begin
      @(negedge sys_clock);
    end
    #1ns;
    sys_stopped = 1'b1;
  endtask

  function automatic string result_name(input logic [31:0] result [8], input logic [39:0] rounded_time,
                                        input string which);
    logic [39:0] report_time;
    report_time = rounded_time + antenna_delay;
    if (result[0][31:16] == 16'h8202 && result[0][15:8] == 8'h02) begin
      return "a failed transmit result";
    end
    if (result[0][31:16] == 16'h8107 && result[0][15:8] == 8'h02) begin
      return "a failed receive result";
    end
    if (result[0][31:16] == 16'h8202 && result[0][15:8] == 8'h01) begin
      return $sformatf("the late transmit result of %s", which);
    end
    if (result[0][31:16] == 16'h8202 && result[0][15:8] == 8'h00 && {result[2][7:0], result[1]} == report_time) begin
      return $sformatf("the transmit result of %s", which);
    end
    return $sformatf("a result with header %h", result[0]);
  endfunction

  task automatic check_failed_receive(input logic [31:0] result [8]);
    check(result[0][31:16] == 16'h8107, $sformatf("header %h where the failed receive result was due", result[0]));
    check(result[0][15:8] == 8'h02, $sformatf("status %h in the failed receive result", result[0][15:8]));
    for (int i = 1; i < 8; i++) begin
      check(result[i] == '0, $sformatf("word %0d %h in the failed receive result", i, result[i]));
    end
    check_sequence(result[0]);
  endtask

  task automatic check_transmit_after_failed(input logic [31:0] result [8], input logic [39:0] rounded_time,
                                             input bit late, input string which);
    if (result[0][31:16] == 16'h8202 && result[0][15:8] != 8'h02) begin
      check_transmit_result(result, rounded_time, late, which);
    end else begin
      check(1'b0, $sformatf("result with sequence %0d is %s where the transmit result of %s was due",
                            result[0][7:0], result_name(result, rounded_time, which), which));
      check_sequence(result[0]);
    end
  endtask

  // The order is at stake only when the TX result is formed before the
  // result FIFO opens again, so each variant checks on which side it fell.
  task automatic check_formed_before_open(input int formed_cycle, input bit early, input string which);
    if (open_cycles.size() == 0) begin
      check(1'b0, "the result FIFO did not open again after the restart");
    end else if (early) begin
      check(formed_cycle < open_cycles[0], $sformatf("the result of %s formed %0d smp cycles after the result FIFO opened again",
                                                     which, formed_cycle - open_cycles[0]));
    end else begin
      check(formed_cycle > open_cycles[0], $sformatf("the result of %s formed %0d smp cycles before the result FIFO opened again",
                                                     which, open_cycles[0] - formed_cycle));
    end
  endtask

  // TX WAITING AT THE LOSS, TX BEHIND IT
  // TX1 is taken and waits for its time at the loss, and TX2 waits behind it
  // in the configuration FIFO. TX2 runs after the restart.
  task automatic lock_loss_order_transmit(input int second_ahead, input bit sys_stop, input logic stop_level);
    string       name;
    int          first_error;
    int          lost_before;
    int          start_cycle;
    int          restart_cycle;
    int          sys_start_cycle;
    logic [39:0] rounded_times [2];
    logic [31:0] result [8];

    name = variant_name($sformatf("lock_loss_order transmit ahead %0d", second_ahead), sys_stop, stop_level);
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    clear_transmit_log();

    start_cycle = smp_cycle;
    rounded_times[0] = rounded_ahead(fr_time, 2000);
    rounded_times[1] = rounded_ahead(fr_time, second_ahead);
    send_transmit(rounded_times[0]);
    send_transmit(rounded_times[1]);
    wait_smp_cycle(start_cycle + 200);
    check(take_cycles.size() == 1, $sformatf("%0d TXs taken before the loss of lock, expected 1", take_cycles.size()));
    check(!command_empty, "TX2 does not wait in the configuration FIFO behind TX1");

    if (sys_stop) begin
      stop_sys_clock(stop_level);
    end
    repeat (50) @(posedge smp_clock);
    lose_lock();
    restart_cycle = smp_cycle;
    expected_sequence = 0;

    wait_smp_cycle(start_cycle + second_ahead + 100);
    check(take_cycles.size() == 2, $sformatf("%0d TXs taken, expected TX1 before the loss of lock and TX2 after it",
                                             take_cycles.size()));
    check(strobe_stamps.size() == 1, $sformatf("%0d strobes, expected one for TX2 alone", strobe_stamps.size()));
    check_strobe(0, rounded_times[1], "TX2");
    sys_start_cycle = smp_cycle;
    if (sys_stop) begin
      check(failed_cycles.size() == 0 && done_cycles.size() == 0, "a transmit result was written while sys was stopped");
      sys_stopped = 1'b0;
    end

    next_result(result);
    if (result[0][31:16] == 16'h8202 && result[0][15:8] == 8'h02) begin
      check_failed_transmit(result, "TX1");
    end else begin
      check(1'b0, $sformatf("result with sequence %0d is %s where the failed transmit result of TX1 was due",
                            result[0][7:0], result_name(result, rounded_times[1], "TX2")));
      check_sequence(result[0]);
    end
    next_result(result);
    check_transmit_after_failed(result, rounded_times[1], 1'b0, "TX2");

    if (take_cycles.size() == 2 && strobe_cycles.size() == 1 && failed_cycles.size() == 1 && done_cycles.size() == 1) begin
      check_formed_before_open(strobe_cycles[0], sys_stop, "TX2");
      $display("MEASURE %s: TX2 taken %0d and strobed %0d smp cycles after the restart, result FIFO open again after %0d",
               name, take_cycles[1] - restart_cycle, strobe_cycles[0] - restart_cycle,
               open_cycles.size() > 0 ? open_cycles[0] - restart_cycle : -1);
      if (sys_stop) begin
        $display("MEASURE %s: sys started %0d smp cycles after the strobe, failed result of TX1 written %0d and result of TX2 %0d cycles after that",
                 name, sys_start_cycle - strobe_cycles[0], failed_cycles[0] - sys_start_cycle, done_cycles[0] - sys_start_cycle);
      end else begin
        $display("MEASURE %s: failed result of TX1 written %0d and result of TX2 %0d smp cycles after the restart",
                 name, failed_cycles[0] - restart_cycle, done_cycles[0] - restart_cycle);
      end
    end else begin
      check(1'b0, $sformatf("%0d TX takes, %0d strobes, %0d failed and %0d transmit results written, expected 2, 1, 1 and 1",
                            take_cycles.size(), strobe_cycles.size(), failed_cycles.size(), done_cycles.size()));
    end

    repeat (100) @(posedge sys_clock);
    check(results.size() == 0, $sformatf("%0d result words beyond those expected", results.size()));
    request_status(result);
    check_sequence(result[0]);
    check(int'(result[1][15:8]) == lost_before, $sformatf("LOST_RES %0d after the loss of lock, expected %0d",
                                                          result[1][15:8], lost_before));
    report(name, first_error);
  endtask

  // RECEPTION OPEN AT THE LOSS, TX SENT IN RESET
  // The TX is sent while the core is held in reset, so it waits for time
  // valid and runs after the restart. With early set, its result is formed
  // before the result FIFO opens again even with sys running.
  task automatic lock_loss_order_receive(input int ahead, input bit late, input bit early, input bit sys_stop,
                                         input logic stop_level);
    string       name;
    int          first_error;
    int          lost_before;
    int          send_cycle;
    int          restart_cycle;
    int          sys_start_cycle;
    int          formed_cycle;
    bit          accepted_in_reset;
    bit          stopped_in_reset;
    logic [39:0] start_time;
    logic [39:0] rounded_time;
    logic [31:0] result [8];

    name = variant_name($sformatf("lock_loss_order receive ahead %0d", ahead), sys_stop, stop_level);
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    clear_transmit_log();

    start_time = word_stamp + 40'd20000;
    send('{header(8'h02, 8'd2, 16'd0), start_time[31:0], {24'd0, start_time[39:32]}});
    wait (arm_taken);
    repeat (20) @(posedge smp_clock);
    check(rx_open, "no reception open before the loss of lock");

    // TX sent and sys stopped during the core reset
    send_cycle = smp_cycle;
    rounded_time = rounded_ahead(fr_time, ahead);
    accepted_in_reset = 1'b0;
    stopped_in_reset = 1'b1;
    fork
      lose_lock();
      begin
        #50ns;
        send_transmit(rounded_time);
        accepted_in_reset = !smp_core_rst_n;
        if (sys_stop) begin
          stop_sys_clock(stop_level);
          stopped_in_reset = !smp_core_rst_n;
        end
      end
    join
    restart_cycle = smp_cycle;
    expected_sequence = 0;
    check(accepted_in_reset, "the TX was accepted after the core reset ended");
    check(stopped_in_reset, "sys stopped after the core reset ended");
    check(take_cycles.size() == 0, "the TX was taken while the core was held in reset");

    wait_smp_cycle(send_cycle + ahead + 100);
    check(take_cycles.size() == 1, $sformatf("%0d TXs taken after the restart, expected 1", take_cycles.size()));
    check(strobe_stamps.size() == int'(!late), $sformatf("%0d strobes after the restart, expected %0d",
                                                         strobe_stamps.size(), int'(!late)));
    if (!late) begin
      check_strobe(0, rounded_time, "the TX");
    end
    sys_start_cycle = smp_cycle;
    if (sys_stop) begin
      check(failed_receive_cycles.size() == 0 && done_cycles.size() == 0, "a result was written while sys was stopped");
      sys_stopped = 1'b0;
    end

    next_result(result);
    if (result[0][31:16] == 16'h8107 && result[0][15:8] == 8'h02) begin
      check_failed_receive(result);
    end else begin
      check(1'b0, $sformatf("result with sequence %0d is %s where the failed receive result was due",
                            result[0][7:0], result_name(result, rounded_time, "the TX")));
      check_sequence(result[0]);
    end
    next_result(result);
    check_transmit_after_failed(result, rounded_time, late, "the TX");

    // A late TX is found within 4 cycles of its take.
    if (take_cycles.size() == 1 && strobe_cycles.size() == int'(!late) && failed_receive_cycles.size() == 1
        && done_cycles.size() == 1) begin
      formed_cycle = late ? take_cycles[0] + 4 : strobe_cycles[0];
      check_formed_before_open(formed_cycle, early, "the TX");
      $display("MEASURE %s: TX taken %0d and its result formed %0d smp cycles after the restart, result FIFO open again after %0d",
               name, take_cycles[0] - restart_cycle, formed_cycle - restart_cycle,
               open_cycles.size() > 0 ? open_cycles[0] - restart_cycle : -1);
      if (sys_stop) begin
        $display("MEASURE %s: sys started %0d smp cycles after the strobe, failed receive result written %0d and result of the TX %0d cycles after that",
                 name, sys_start_cycle - formed_cycle, failed_receive_cycles[0] - sys_start_cycle,
                 done_cycles[0] - sys_start_cycle);
      end else begin
        $display("MEASURE %s: failed receive result written %0d and result of the TX %0d smp cycles after the restart",
                 name, failed_receive_cycles[0] - restart_cycle, done_cycles[0] - restart_cycle);
      end
    end else begin
      check(1'b0, $sformatf("%0d TX takes, %0d strobes, %0d failed receive and %0d transmit results written, expected 1, %0d, 1 and 1",
                            take_cycles.size(), strobe_cycles.size(), failed_receive_cycles.size(), done_cycles.size(),
                            int'(!late)));
    end

    repeat (100) @(posedge sys_clock);
    check(results.size() == 0, $sformatf("%0d result words beyond those expected", results.size()));
    request_status(result);
    check_sequence(result[0]);
    check(int'(result[1][15:8]) == lost_before, $sformatf("LOST_RES %0d after the loss of lock, expected %0d",
                                                          result[1][15:8], lost_before));
    report(name, first_error);
  endtask

  // RECEPTION OPEN AT THE LOSS, TWO TXS SENT IN RESET
  // Both TXs run after the restart while sys is stopped, so the failed
  // receive result and the result of TX1 wait for the result FIFO. TX2 must
  // still be taken 4 smp cycles after the strobe of TX1 and strobe at its
  // own time.
  task automatic lock_loss_order_receive_two_transmits(input int ahead, input int spacing, input logic stop_level);
    string       name;
    int          first_error;
    int          lost_before;
    int          send_cycle;
    int          restart_cycle;
    int          sys_start_cycle;
    bit          accepted_in_reset;
    bit          stopped_in_reset;
    logic [39:0] start_time;
    logic [39:0] rounded_times [2];
    logic [39:0] report_time;
    logic [31:0] result [8];

    name = variant_name($sformatf("lock_loss_order receive then two TXs spacing %0d", spacing), 1'b1, stop_level);
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    clear_transmit_log();

    start_time = word_stamp + 40'd20000;
    send('{header(8'h02, 8'd2, 16'd0), start_time[31:0], {24'd0, start_time[39:32]}});
    wait (arm_taken);
    repeat (20) @(posedge smp_clock);
    check(rx_open, "no reception open before the loss of lock");

    // TXs sent and sys stopped during the core reset
    send_cycle = smp_cycle;
    rounded_times[0] = rounded_ahead(fr_time, ahead);
    rounded_times[1] = rounded_ahead(rounded_times[0], spacing);
    accepted_in_reset = 1'b0;
    stopped_in_reset = 1'b1;
    fork
      lose_lock();
      begin
        #50ns;
        send_transmit(rounded_times[0]);
        send_transmit(rounded_times[1]);
        accepted_in_reset = !smp_core_rst_n;
        stop_sys_clock(stop_level);
        stopped_in_reset = !smp_core_rst_n;
      end
    join
    restart_cycle = smp_cycle;
    expected_sequence = 0;
    check(accepted_in_reset, "the TXs were accepted after the core reset ended");
    check(stopped_in_reset, "sys stopped after the core reset ended");
    check(take_cycles.size() == 0, "a TX was taken while the core was held in reset");

    // Both strobes with sys stopped
    wait_smp_cycle(send_cycle + ahead + spacing + 100);
    check(take_cycles.size() == 2, $sformatf("%0d TXs taken after the restart, expected 2", take_cycles.size()));
    check(strobe_stamps.size() == 2, $sformatf("%0d strobes after the restart, expected 2", strobe_stamps.size()));
    check_strobe(0, rounded_times[0], "TX1");
    check_strobe(1, rounded_times[1], "TX2");
    check(failed_receive_cycles.size() == 0 && done_cycles.size() == 0, "a result was written while sys was stopped");
    check(open_cycles.size() == 0, "the result FIFO opened again while sys was stopped");
    if (take_cycles.size() == 2 && strobe_cycles.size() >= 1) begin
      check(take_cycles[1] - strobe_cycles[0] == 4,
            $sformatf("TX2 taken %0d smp cycles after the strobe of TX1, expected 4", take_cycles[1] - strobe_cycles[0]));
      $display("MEASURE %s: TX2 taken %0d smp cycles after the strobe of TX1, with the failed receive result and the result of TX1 waiting",
               name, take_cycles[1] - strobe_cycles[0]);
    end
    sys_start_cycle = smp_cycle;
    sys_stopped = 1'b0;

    next_result(result);
    if (result[0][31:16] == 16'h8107 && result[0][15:8] == 8'h02) begin
      check_failed_receive(result);
    end else begin
      check(1'b0, $sformatf("result with sequence %0d is %s where the failed receive result was due",
                            result[0][7:0], result_name(result, rounded_times[0], "TX1")));
      check_sequence(result[0]);
    end
    for (int i = 0; i < 2; i++) begin
      next_result(result);
      report_time = rounded_times[i] + antenna_delay;
      if (result[0][31:16] == 16'h8202 && result[0][15:8] == 8'h00 && {result[2][7:0], result[1]} != report_time) begin
        check(1'b0, $sformatf("result with sequence %0d is %s where the transmit result of TX%0d was due",
                              result[0][7:0], result_name(result, rounded_times[1 - i], $sformatf("TX%0d", 2 - i)), i + 1));
        check_sequence(result[0]);
      end else begin
        check_transmit_after_failed(result, rounded_times[i], 1'b0, $sformatf("TX%0d", i + 1));
      end
    end

    if (strobe_cycles.size() == 2 && failed_receive_cycles.size() == 1 && done_cycles.size() == 2) begin
      $display("MEASURE %s: TX1 strobed %0d and TX2 %0d smp cycles after the restart, sys started %0d cycles after the strobe of TX2",
               name, strobe_cycles[0] - restart_cycle, strobe_cycles[1] - restart_cycle, sys_start_cycle - strobe_cycles[1]);
      $display("MEASURE %s: failed receive result written %0d, TX1 %0d and TX2 %0d smp cycles after sys started",
               name, failed_receive_cycles[0] - sys_start_cycle, done_cycles[0] - sys_start_cycle,
               done_cycles[1] - sys_start_cycle);
    end else begin
      check(1'b0, $sformatf("%0d strobes, %0d failed receive and %0d transmit results written, expected 2, 1 and 2",
                            strobe_cycles.size(), failed_receive_cycles.size(), done_cycles.size()));
    end

    repeat (100) @(posedge sys_clock);
    check(results.size() == 0, $sformatf("%0d result words beyond those expected", results.size()));
    request_status(result);
    check_sequence(result[0]);
    check(int'(result[1][15:8]) == lost_before, $sformatf("LOST_RES %0d after the loss of lock, expected %0d",
                                                          result[1][15:8], lost_before));
    report(name, first_error);
  endtask

  // RECEPTION AND TX OPEN AT THE LOSS, TX BEHIND THEM
  // A reception is open and TX1 waits for its time at the loss, with TX2
  // behind TX1 in the configuration FIFO. TX2 runs after the restart and
  // strobes while sys is stopped, so all three results wait for the FIFO.
  task automatic lock_loss_order_receive_transmit(input int first_ahead, input int second_ahead, input logic stop_level);
    string       name;
    int          first_error;
    int          lost_before;
    int          start_cycle;
    int          restart_cycle;
    int          sys_start_cycle;
    logic [39:0] start_time;
    logic [39:0] rounded_times [2];
    logic [31:0] result [8];

    name = variant_name($sformatf("lock_loss_order receive and transmit ahead %0d", second_ahead), 1'b1, stop_level);
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    clear_transmit_log();

    start_time = word_stamp + 40'd20000;
    send('{header(8'h02, 8'd2, 16'd0), start_time[31:0], {24'd0, start_time[39:32]}});
    wait (arm_taken);
    repeat (20) @(posedge smp_clock);

    start_cycle = smp_cycle;
    rounded_times[0] = rounded_ahead(fr_time, first_ahead);
    rounded_times[1] = rounded_ahead(fr_time, second_ahead);
    send_transmit(rounded_times[0]);
    send_transmit(rounded_times[1]);
    wait_smp_cycle(start_cycle + 200);
    check(rx_open, "no reception open before the loss of lock");
    check(take_cycles.size() == 1, $sformatf("%0d TXs taken before the loss of lock, expected 1", take_cycles.size()));
    check(!command_empty, "TX2 does not wait in the configuration FIFO behind TX1");

    stop_sys_clock(stop_level);
    repeat (50) @(posedge smp_clock);
    check(strobe_stamps.size() == 0, "TX1 strobed before the loss of lock");
    lose_lock();
    restart_cycle = smp_cycle;
    expected_sequence = 0;

    // TX2 strobes with sys stopped
    wait_smp_cycle(start_cycle + second_ahead + 100);
    check(take_cycles.size() == 2, $sformatf("%0d TXs taken, expected TX1 before the loss of lock and TX2 after it",
                                             take_cycles.size()));
    check(strobe_stamps.size() == 1, $sformatf("%0d strobes, expected one for TX2 alone", strobe_stamps.size()));
    check_strobe(0, rounded_times[1], "TX2");
    check(failed_receive_cycles.size() == 0 && failed_cycles.size() == 0 && done_cycles.size() == 0,
          "a result was written while sys was stopped");
    check(open_cycles.size() == 0, "the result FIFO opened again while sys was stopped");
    sys_start_cycle = smp_cycle;
    sys_stopped = 1'b0;

    next_result(result);
    if (result[0][31:16] == 16'h8107 && result[0][15:8] == 8'h02) begin
      check_failed_receive(result);
    end else begin
      check(1'b0, $sformatf("result with sequence %0d is %s where the failed receive result was due",
                            result[0][7:0], result_name(result, rounded_times[1], "TX2")));
      check_sequence(result[0]);
    end
    next_result(result);
    if (result[0][31:16] == 16'h8202 && result[0][15:8] == 8'h02) begin
      check_failed_transmit(result, "TX1");
    end else begin
      check(1'b0, $sformatf("result with sequence %0d is %s where the failed transmit result of TX1 was due",
                            result[0][7:0], result_name(result, rounded_times[1], "TX2")));
      check_sequence(result[0]);
    end
    next_result(result);
    check_transmit_after_failed(result, rounded_times[1], 1'b0, "TX2");

    if (take_cycles.size() == 2 && strobe_cycles.size() == 1 && failed_receive_cycles.size() == 1
        && failed_cycles.size() == 1 && done_cycles.size() == 1) begin
      $display("MEASURE %s: TX2 taken %0d and strobed %0d smp cycles after the restart, sys started %0d cycles after the strobe",
               name, take_cycles[1] - restart_cycle, strobe_cycles[0] - restart_cycle, sys_start_cycle - strobe_cycles[0]);
      $display("MEASURE %s: failed receive result written %0d, failed result of TX1 %0d and result of TX2 %0d smp cycles after sys started",
               name, failed_receive_cycles[0] - sys_start_cycle, failed_cycles[0] - sys_start_cycle,
               done_cycles[0] - sys_start_cycle);
    end else begin
      check(1'b0, $sformatf("%0d TX takes, %0d strobes, %0d failed receive, %0d failed transmit and %0d transmit results written, expected 2, 1, 1, 1 and 1",
                            take_cycles.size(), strobe_cycles.size(), failed_receive_cycles.size(), failed_cycles.size(),
                            done_cycles.size()));
    end

    repeat (100) @(posedge sys_clock);
    check(results.size() == 0, $sformatf("%0d result words beyond those expected", results.size()));
    request_status(result);
    check_sequence(result[0]);
    check(int'(result[1][15:8]) == lost_before, $sformatf("LOST_RES %0d after the loss of lock, expected %0d",
                                                          result[1][15:8], lost_before));
    report(name, first_error);
  endtask

  // TWO TXS OPEN AT THE LOSS, TX3 BEHIND THEM
  // TX1, and TX2 as well when formed is 2, strobe while the result FIFO is
  // full, and otherwise TX2 waits for its time at the loss. Their failed
  // results count among the two transmit results that may wait, so TX3 stays
  // in the configuration FIFO while sys is stopped and is taken only once
  // the first failed result has been written.
  task automatic lock_loss_order_failed_transmits(input int formed, input int third_ahead, input logic stop_level);
    string       name;
    int          first_error;
    int          lost_before;
    int          start_cycle;
    int          loss_cycle;
    int          restart_cycle;
    int          sys_start_cycle;
    int          spacing;
    logic [39:0] rounded_times [3];
    logic [31:0] result [8];

    name = variant_name($sformatf("lock_loss_order two failed TXs formed %0d then TX3", formed), 1'b1, stop_level);
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    clear_transmit_log();
    fill_results(5);

    spacing = formed == 2 ? 300 : 600;
    loss_cycle = formed == 2 ? 750 : 450;
    start_cycle = smp_cycle;
    rounded_times[0] = rounded_ahead(fr_time, 364);
    rounded_times[1] = rounded_ahead(rounded_times[0], spacing);
    rounded_times[2] = rounded_ahead(fr_time, third_ahead);
    send_transmit(rounded_times[0]);
    send_transmit(rounded_times[1]);
    send_transmit(rounded_times[2]);
    wait_smp_cycle(start_cycle + loss_cycle);
    check(take_cycles.size() == 2, $sformatf("%0d TXs taken before the loss of lock, expected 2", take_cycles.size()));
    check(strobe_stamps.size() == formed, $sformatf("%0d strobes before the loss of lock, expected %0d",
                                                    strobe_stamps.size(), formed));
    check(done_cycles.size() == 0, "a transmit result was written before the loss of lock");
    check(!command_empty, "TX3 does not wait in the configuration FIFO");

    stop_sys_clock(stop_level);
    lose_lock();
    restart_cycle = smp_cycle;
    res_ready <= 1'b1;

    // TX3 held while sys is stopped
    repeat (200) @(posedge smp_clock);
    check(take_cycles.size() == 2, "TX3 taken while sys was stopped and both failed results waited");
    check(failed_cycles.size() == 0, "a failed result was written while sys was stopped");
    check(open_cycles.size() == 0, "the result FIFO opened again while sys was stopped");
    sys_start_cycle = smp_cycle;
    sys_stopped = 1'b0;

    // packet_tx holds a whole status from before the loss, which still leaves
    next_result(result);
    check(result[0][31:16] == 16'h8303, $sformatf("header %h where the status held by packet_tx was due", result[0]));
    check_sequence(result[0]);
    expected_sequence = 0;
    for (int i = 0; i < 2; i++) begin
      next_result(result);
      if (result[0][31:16] == 16'h8202 && result[0][15:8] == 8'h02) begin
        check_failed_transmit(result, $sformatf("TX%0d", i + 1));
      end else begin
        check(1'b0, $sformatf("result with sequence %0d is %s where the failed transmit result of TX%0d was due",
                              result[0][7:0], result_name(result, rounded_times[2], "TX3"), i + 1));
        check_sequence(result[0]);
      end
    end
    next_result(result, 40000);
    check_transmit_after_failed(result, rounded_times[2], 1'b0, "TX3");
    check(strobe_stamps.size() == formed + 1, $sformatf("%0d strobes, expected %0d", strobe_stamps.size(), formed + 1));
    check_strobe(formed, rounded_times[2], "TX3");

    if (take_cycles.size() == 3 && failed_cycles.size() == 2 && done_cycles.size() == 1) begin
      check(take_cycles[2] > failed_cycles[0], "TX3 taken before the first failed result was written");
      $display("MEASURE %s: sys started %0d smp cycles after the restart, first failed result written %0d cycles after that",
               name, sys_start_cycle - restart_cycle, failed_cycles[0] - sys_start_cycle);
      $display("MEASURE %s: TX3 taken %0d smp cycles after the first failed result was written",
               name, take_cycles[2] - failed_cycles[0]);
    end else begin
      check(1'b0, $sformatf("%0d TX takes, %0d failed and %0d transmit results written, expected 3, 2 and 1",
                            take_cycles.size(), failed_cycles.size(), done_cycles.size()));
    end

    repeat (100) @(posedge sys_clock);
    check(results.size() == 0, $sformatf("%0d result words beyond those expected", results.size()));
    request_status(result);
    check_sequence(result[0]);
    check(int'(result[1][15:8]) == lost_before + 4, $sformatf("LOST_RES %0d after the loss of lock, expected %0d",
                                                              result[1][15:8], lost_before + 4));
    report(name, first_error);
  endtask

  // RECEPTIONS FOR THE LOCK-LOSS CASES
  // The bench sets the report of each reception here, and its receive result
  // is checked against the same values.
  typedef struct {
    logic [39:0] start;
    logic [39:0] delimiter;
    int          words;
    logic [8:0]  q_delim;
    logic [15:0] slips;
    logic [23:0] freq;
    logic [15:0] fp_pos;
    logic [6:0]  fp_tap;
    logic [6:0]  fp_frac;
    logic [6:0]  peak_tap;
    logic [16:0] peak_mag;
  } reception_t;

  task automatic clear_reception_log();
    arm_cycles.delete();
    word0_stamps.delete();
    word0_cycles.delete();
    handover_cycles.delete();
    pass_end_cycles.delete();
  endtask

  task automatic send_arm(input logic [39:0] start_time, output int accept_cycle);
    send('{header(8'h02, 8'd2, 16'd0), start_time[31:0], {24'd0, start_time[39:32]}});
    accept_cycle = sys_edge_cycle;
  endtask

  task automatic send_transmit_timed(input logic [39:0] time_value, output int accept_cycle);
    send_transmit(time_value);
    accept_cycle = sys_edge_cycle;
  endtask

  // arm_new and tx_valid are seen one edge after the edge that executes.
  task automatic check_execution(input string name, input string which, input int seen_cycle, input int accept_cycle);
    int cycles;
    cycles = seen_cycle - 1 - accept_cycle;
    $display("MEASURE %s: %s executed %0d smp cycles after the sys edge that accepted its last word", name, which, cycles);
    check(cycles >= 1 && cycles <= 6, $sformatf("%s executed %0d smp cycles after its last word was accepted", which, cycles));
  endtask

  task automatic wait_stamp(input logic [39:0] target);
    for (int cycle = 0; cycle < 5000 && word_stamp < target; cycle++) begin
      @(posedge smp_clock);
    end
    check(word_stamp >= target, $sformatf("system time %0d never reached %0d", word_stamp, target));
  endtask

  task automatic wait_word0(input int index, input int limit, input logic [39:0] start_time, output reception_t reception,
                            input string which);
    reception.start = '0;
    reception.delimiter = '0;
    reception.words = 0;
    for (int cycle = 0; cycle < limit && word0_stamps.size() <= index; cycle++) begin
      @(posedge smp_clock);
    end
    if (word0_stamps.size() <= index) begin
      check(1'b0, $sformatf("no word 0 for %s within %0d smp cycles", which, limit));
      return;
    end
    reception.start = word0_stamps[index];
    check(reception.start >= start_time && reception.start < start_time + 40'd768,
          $sformatf("word 0 of %s at %0d for a start time of %0d", which, reception.start, start_time));
  endtask

  // Delimiter on word t_d, rx_end three cycles later, and the first path
  // that the window pass will find.
  task automatic delimit(inout reception_t reception, input int words, input int seed, input string which);
    wait_stamp(reception.start + 40'(words) * 40'd768);
    check(rx_open, $sformatf("%s is not open at its delimiter", which));
    reception.words = words;
    reception.q_delim = 9'(37 + 50 * seed);
    reception.slips = 16'hfffe - 16'(seed);
    reception.freq = 24'h800123 + 24'(seed);
    reception.fp_pos = 16'(60000 - 1000 * seed);
    reception.fp_tap = 7'(40 + seed);
    reception.fp_frac = 7'(99 - seed);
    reception.peak_tap = 7'(48 + seed);
    reception.peak_mag = 17'h1abcd + 17'(seed);

    @(posedge smp_clock);
    #1ns;
    delimiter = 1'b1;
    reception.delimiter = word_stamp;
    rx_stamp_start = reception.start;
    rx_stamp_delim = reception.delimiter;
    rx_q_delim = reception.q_delim;
    rx_slips = reception.slips;
    rx_freq = reception.freq;
    rx_samples = 18'(6 * words);
    rx_waited = 1'b0;
    @(posedge smp_clock);
    #1ns;
    delimiter = 1'b0;
    repeat (2) @(posedge smp_clock);
    #1ns;
    rx_end = 1'b1;
    fp_pos = reception.fp_pos;
    fp_tap = reception.fp_tap;
    fp_frac = reception.fp_frac;
    peak_tap = reception.peak_tap;
    peak_mag = reception.peak_mag;
    @(posedge smp_clock);
    #1ns;
    rx_end = 1'b0;
    check(!rx_open && !rx_busy, $sformatf("%s still open or busy after its rx_end", which));
  endtask

  task automatic check_receive_result(input logic [31:0] result [8], input reception_t reception, input string which);
    int          offset;
    int          symbols;
    logic [39:0] rmarker;
    offset = (128 * int'(reception.q_delim) - int'(reception.fp_pos)) % 65024;
    if (offset < 0) begin
      offset += 65024;
    end
    rmarker = reception.delimiter - 40'(offset) - antenna_delay;
    symbols = (6 * reception.words < 130048 ? 6 * reception.words : 130048) / 508;
    check(result[0][31:8] == {8'h81, 8'h07, 8'h00}, $sformatf("header %h where the receive result of %s was due", result[0], which));
    check_sequence(result[0]);
    check(result[1] == rmarker[31:0] && result[2] == {reception.fp_pos, 8'd0, rmarker[39:32]},
          $sformatf("RX RMARKER of %s %h %h, expected %h", which, result[2], result[1], rmarker));
    check(result[3] == {1'b0, reception.fp_tap, 1'b0, reception.peak_tap, 1'b0, reception.fp_frac, 8'd0},
          $sformatf("word 3 %h of %s", result[3], which));
    check(result[4] == 32'(reception.peak_mag), $sformatf("peak magnitude %h of %s", result[4], which));
    check(result[5] == {{8{reception.freq[23]}}, reception.freq}, $sformatf("carrier integrator %h of %s", result[5], which));
    check(result[6] == {reception.slips, 16'(symbols)}, $sformatf("word 6 %h of %s", result[6], which));
    check(result[7] == reception.start[31:0], $sformatf("stamp of word 0 %h of %s", result[7], which));
  endtask

  function automatic string result_kind(input logic [31:0] result [8]);
    case (result[0][31:16])
      16'h8107: return result[0][15:8] == 8'h02 ? "a failed receive result" : "a receive result";
      16'h8202: return result[0][15:8] == 8'h02 ? "a failed transmit result" : "a transmit result";
      16'h8303: return "a status result";
      default: return $sformatf("a result with header %h", result[0]);
    endcase
  endfunction

  task automatic expect_failed_receive(input string which);
    logic [31:0] result [8];
    next_result(result);
    if (result[0][31:16] == 16'h8107 && result[0][15:8] == 8'h02) begin
      check_failed_receive(result);
    end else if (result[0] != '0) begin
      check(1'b0, $sformatf("result with sequence %0d is %s where the failed receive result of %s was due",
                            result[0][7:0], result_kind(result), which));
      check_sequence(result[0]);
    end else begin
      check(1'b0, $sformatf("no failed receive result for %s", which));
    end
  endtask

  task automatic expect_failed_transmit(input string which);
    logic [31:0] result [8];
    next_result(result);
    if (result[0][31:16] == 16'h8202 && result[0][15:8] == 8'h02) begin
      check_failed_transmit(result, which);
    end else if (result[0] != '0) begin
      check(1'b0, $sformatf("result with sequence %0d is %s where the failed transmit result of %s was due",
                            result[0][7:0], result_kind(result), which));
      check_sequence(result[0]);
    end else begin
      check(1'b0, $sformatf("no failed transmit result for %s", which));
    end
  endtask

  task automatic expect_held_status();
    logic [31:0] result [8];
    next_result(result);
    check(result[0][31:16] == 16'h8303, $sformatf("header %h where the status held by packet_tx was due", result[0]));
    check_sequence(result[0]);
  endtask

  task automatic start_estimator();
    clear_transmit_log();
    clear_reception_log();
    estimator_on = 1'b1;
  endtask

  task automatic stop_estimator();
    for (int cycle = 0; cycle < 3000 && !estimator_idle(); cycle++) begin
      @(posedge smp_clock);
    end
    check(estimator_idle(), "window pass, clear or first_path still busy at the end of the case");
    estimator_on = 1'b0;
    pass_busy <= 1'b0;
    clear_busy <= 1'b0;
    fp_valid <= 1'b0;
  endtask

  // The result FIFO stays closed while sys is stopped, so nothing is written.
  task automatic check_stopped(input int sys_mark, input string when);
    check(sys_stopped && sys_edges == sys_mark, $sformatf("sys ran %s", when));
    check(failed_receive_cycles.size() == 0 && failed_cycles.size() == 0 && done_cycles.size() == 0
          && handover_cycles.size() == 0, $sformatf("a result was written %s", when));
    check(open_cycles.size() == 0, $sformatf("the result FIFO opened again %s", when));
  endtask

  task automatic check_quiet_end(input int lost_expected);
    logic [31:0] result [8];
    repeat (100) @(posedge sys_clock);
    check(results.size() == 0, $sformatf("%0d result words beyond those expected", results.size()));
    results.delete();
    request_status(result);
    check_sequence(result[0]);
    check(int'(result[1][15:8]) == lost_expected, $sformatf("LOST_RES %0d, expected %0d", result[1][15:8], lost_expected));
    check(result[2][4:0] == 5'h10, $sformatf("status word 2 %h at the end, expected nothing open", result[2]));
  endtask

  // TWO RECEPTIONS AT A LOSS OF LOCK
  // R1 ends while four statuses fill the result FIFO, so first_path holds its
  // result, and R2 opens behind it. The loss then owes each of them a failed
  // result. With first_written, res_ready rises before the loss, R1's result
  // leaves, and only R2 is owed one. With transmit, a TX also waits for its
  // time at the loss, and its failed result follows those of the receptions.
  task automatic lock_loss_receptions_pair(input bit first_written, input bit transmit, input bit sys_stop,
                                          input logic stop_level);
    string       name;
    int          first_error;
    int          lost_before;
    int          accept_cycle;
    int          delimiter_cycle;
    int          restart_cycle;
    int          written_from;
    int          sys_mark;
    int          abandons_before;
    logic [39:0] start_times [2];
    logic [39:0] rounded_time;
    reception_t  receptions [2];
    logic [31:0] result [8];

    if (first_written) begin
      name = "lock_loss_receptions R1 written, R2 open";
    end else begin
      name = "lock_loss_receptions R1 held, R2 open";
    end
    if (transmit) begin
      name = {name, ", TX waiting"};
    end
    name = variant_name(name, sys_stop, stop_level);
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    start_estimator();
    abandons_before = abandons;
    fill_results(4);
    check(result_free < 5'd8, $sformatf("%0d free words behind four statuses, room for a receive result", result_free));

    // R1 ends and first_path holds its result
    start_times[0] = word_stamp + 40'd60 * 40'd768;
    send_arm(start_times[0], accept_cycle);
    wait_word0(0, 200, start_times[0], receptions[0], "R1");
    delimit(receptions[0], 280, 0, "R1");
    delimiter_cycle = smp_cycle;
    wait_smp_cycle(delimiter_cycle + 2300);
    check(pass_end_cycles.size() == 1 && !clear_busy, "the window pass of R1 and its clear have not ended");
    check(fp_valid && handover_cycles.size() == 0, "first_path does not hold the result of R1");

    // R2 opens behind it
    start_times[1] = word_stamp + 40'd400 * 40'd768;
    send_arm(start_times[1], accept_cycle);
    if (transmit) begin
      rounded_time = rounded_ahead(fr_time, 1500);
      send_transmit(rounded_time);
    end
    wait_word0(1, 600, start_times[1], receptions[1], "R2");
    if (arm_cycles.size() == 2) begin
      check_execution(name, "ARM R2", arm_cycles[1], accept_cycle);
    end else begin
      check(1'b0, $sformatf("%0d ARMs executed, expected 2", arm_cycles.size()));
    end
    wait_stamp(receptions[1].start + 40'd200 * 40'd768);
    check(rx_open, "R2 is not open 200 words after its word 0");
    if (transmit) begin
      check(take_cycles.size() == 1 && strobe_stamps.size() == 0, "the TX does not wait for its time at the loss of lock");
    end
    check(abandons == abandons_before, "a reception was abandoned");

    if (first_written) begin
      res_ready <= 1'b1;
      drain_statuses(4);
      next_result(result);
      check_receive_result(result, receptions[0], "R1");
      request_status(result);
      check_sequence(result[0]);
      check(result[2][4:0] == 5'h11, $sformatf("status word 2 %h with R2 open", result[2]));
      check(handover_cycles.size() == 1 && rx_open, "R1 not handed over, or R2 no longer open");
    end else begin
      check(fp_valid && handover_cycles.size() == 0 && rx_open, "first_path no longer holds R1, or R2 is not open");
    end

    // Loss of lock
    if (sys_stop) begin
      stop_sys_clock(stop_level);
      repeat (50) @(posedge smp_clock);
    end
    sys_mark = sys_edges;
    lose_lock();
    restart_cycle = smp_cycle;
    repeat (200) @(posedge smp_clock);
    written_from = restart_cycle;
    if (sys_stop) begin
      check_stopped(sys_mark, "while stopped across the restart");
      written_from = smp_cycle;
      sys_stopped = 1'b0;
    end
    res_ready <= 1'b1;

    if (!first_written) begin
      expect_held_status();
    end
    expected_sequence = 0;
    if (!first_written) begin
      expect_failed_receive("R1");
    end
    expect_failed_receive("R2");
    if (transmit) begin
      expect_failed_transmit("the TX");
    end
    check(failed_receive_cycles.size() == (first_written ? 1 : 2) && failed_cycles.size() == int'(transmit),
          $sformatf("%0d failed receive and %0d failed transmit results written, expected %0d and %0d",
                    failed_receive_cycles.size(), failed_cycles.size(), first_written ? 1 : 2, int'(transmit)));
    foreach (failed_receive_cycles[i]) begin
      $display("MEASURE %s: failed receive result %0d written %0d smp cycles after %s", name, i,
               failed_receive_cycles[i] - written_from, sys_stop ? "sys started" : "the restart");
    end
    if (transmit && failed_cycles.size() == 1) begin
      $display("MEASURE %s: failed transmit result written %0d smp cycles after %s", name,
               failed_cycles[0] - written_from, sys_stop ? "sys started" : "the restart");
    end

    check_quiet_end(lost_before + (first_written ? 0 : 3));
    stop_estimator();
    report(name, first_error);
  endtask

  // FOUR FAILED RECEIVE RESULTS HOLD AN ARM
  // Two losses of lock each cut a reception whose result first_path holds
  // and one that is open, with sys stopped across both restarts, so four
  // failed receive results wait. R3, TXa, TXb and R4 are sent in the first
  // core reset. TXb waits for the strobe of TXa, which falls after R3's
  // delimiter, so R4 reaches config_regs only once R3 has ended. R5 is sent
  // in the second core reset, with sys run for it while the result writer is
  // held in reset, and must wait until one failed result has been written.
  task automatic lock_loss_receptions_arm_hold(input logic stop_level);
    string       name;
    int          first_error;
    int          lost_before;
    int          accept_cycle;
    int          delimiter_cycle;
    int          restart_cycles [2];
    int          sys_mark;
    int          sys_start_cycle;
    int          abandons_before;
    bit          accepted_in_reset;
    bit          stopped_in_reset;
    bit          held;
    logic [39:0] base;
    logic [39:0] start_times [5];
    logic [39:0] rounded_times [2];
    reception_t  receptions [5];
    logic [31:0] result [8];

    name = variant_name("lock_loss_receptions ARM behind four failed receive results", 1'b1, stop_level);
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    start_estimator();
    abandons_before = abandons;
    fill_results(4);
    check(result_free < 5'd8, $sformatf("%0d free words behind four statuses, room for a receive result", result_free));

    // R1 held by first_path, R2 open
    start_times[0] = word_stamp + 40'd60 * 40'd768;
    send_arm(start_times[0], accept_cycle);
    wait_word0(0, 200, start_times[0], receptions[0], "R1");
    delimit(receptions[0], 280, 0, "R1");
    delimiter_cycle = smp_cycle;
    wait_smp_cycle(delimiter_cycle + 2300);
    start_times[1] = word_stamp + 40'd400 * 40'd768;
    send_arm(start_times[1], accept_cycle);
    wait_word0(1, 600, start_times[1], receptions[1], "R2");
    wait_stamp(receptions[1].start + 40'd200 * 40'd768);
    check(fp_valid && handover_cycles.size() == 0 && rx_open, "first_path does not hold R1, or R2 is not open");

    // First loss, with R3, TXa, TXb and R4 sent in the core reset
    base = word_stamp;
    start_times[2] = base + 40'd500 * 40'd768;
    rounded_times[0] = rounded_ahead(fr_time, 1200);
    rounded_times[1] = rounded_ahead(fr_time, 6000);
    start_times[3] = base + 40'd3300 * 40'd768;
    accepted_in_reset = 1'b0;
    stopped_in_reset = 1'b0;
    fork
      lose_lock();
      begin
        #50ns;
        send('{header(8'h02, 8'd2, 16'd0), start_times[2][31:0], {24'd0, start_times[2][39:32]},
               header(8'h03, 8'd2, 16'd0), rounded_times[0][31:0], {24'd0, rounded_times[0][39:32]},
               header(8'h03, 8'd2, 16'd0), rounded_times[1][31:0], {24'd0, rounded_times[1][39:32]},
               header(8'h02, 8'd2, 16'd0), start_times[3][31:0], {24'd0, start_times[3][39:32]}});
        accepted_in_reset = !smp_core_rst_n;
        stop_sys_clock(stop_level);
        stopped_in_reset = !smp_core_rst_n;
      end
    join
    restart_cycles[0] = smp_cycle;
    sys_mark = sys_edges;
    check(accepted_in_reset, "R3, TXa, TXb and R4 were accepted after the first core reset ended");
    check(stopped_in_reset, "sys stopped after the first core reset ended");
    check(arm_cycles.size() == 2 && take_cycles.size() == 0, "a command sent in the first core reset ran in it");

    // R3 ends and first_path holds its result, TXa strobes, R4 opens
    wait_word0(2, 800, start_times[2], receptions[2], "R3");
    check(arm_cycles.size() == 3 && arm_cycles[arm_cycles.size() - 1] > restart_cycles[0],
          "R3 was not executed after the first restart");
    delimit(receptions[2], 280, 2, "R3");
    for (int cycle = 0; cycle < 1500 && take_cycles.size() < 2; cycle++) begin
      @(posedge smp_clock);
    end
    if (take_cycles.size() == 2 && strobe_cycles.size() == 1) begin
      check_strobe(0, rounded_times[0], "TXa");
      check(strobe_cycles[0] > word0_cycles[2] + 280, "TXa strobed before the delimiter of R3");
      check(take_cycles[1] - strobe_cycles[0] == 4,
            $sformatf("TXb taken %0d smp cycles after the strobe of TXa, expected 4", take_cycles[1] - strobe_cycles[0]));
      $display("MEASURE %s: TXb taken %0d smp cycles after the strobe of TXa, with two failed receive results waiting and the result FIFO closed",
               name, take_cycles[1] - strobe_cycles[0]);
    end else begin
      check(1'b0, $sformatf("%0d TX takes and %0d strobes after the first restart, expected 2 and 1",
                            take_cycles.size(), strobe_cycles.size()));
    end
    wait_word0(3, 3000, start_times[3], receptions[3], "R4");
    if (arm_cycles.size() == 4 && pass_end_cycles.size() >= 1) begin
      check(arm_cycles[3] >= pass_end_cycles[pass_end_cycles.size() - 1],
            "R4 was executed before the window pass of R3 ended");
      $display("MEASURE %s: R4 executed %0d smp cycles after the window pass of R3 ended", name,
               arm_cycles[3] - pass_end_cycles[pass_end_cycles.size() - 1]);
    end else begin
      check(1'b0, $sformatf("%0d ARMs executed and %0d window passes ended, expected 4 and 1",
                            arm_cycles.size(), pass_end_cycles.size()));
    end
    wait_stamp(receptions[3].start + 40'd200 * 40'd768);
    check(fp_valid && handover_cycles.size() == 0 && rx_open, "first_path does not hold R3, or R4 is not open");
    check(abandons == abandons_before, "a reception was abandoned");
    check_stopped(sys_mark, "between the restarts");

    // Second loss, with R5 sent in the core reset
    base = word_stamp;
    start_times[4] = base + 40'd1000 * 40'd768;
    accepted_in_reset = 1'b0;
    stopped_in_reset = 1'b0;
    fork
      lose_lock();
      begin
        #50ns;
        sys_stopped = 1'b0;
        send('{header(8'h02, 8'd2, 16'd0), start_times[4][31:0], {24'd0, start_times[4][39:32]}});
        accepted_in_reset = !smp_core_rst_n;
        stop_sys_clock(stop_level);
        stopped_in_reset = !smp_core_rst_n;
      end
    join
    restart_cycles[1] = smp_cycle;
    sys_mark = sys_edges;
    check(accepted_in_reset, "R5 was accepted after the second core reset ended");
    check(stopped_in_reset, "sys stopped after the second core reset ended");

    // R5 held while four failed receive results wait
    held = 1'b1;
    repeat (200) begin
      @(posedge smp_clock);
      held &= !arm_valid && !arm_new && !arm_taken;
    end
    check(held && arm_cycles.size() == 4, "R5 was executed while four failed receive results waited");
    check(time_valid && !command_empty, "R5 does not wait in the configuration FIFO with time valid");
    check_stopped(sys_mark, "across the second restart");
    sys_start_cycle = smp_cycle;
    sys_stopped = 1'b0;
    res_ready <= 1'b1;

    // Failed results in the order of the restarts, receive results first
    expect_held_status();
    expected_sequence = 0;
    expect_failed_receive("R1");
    expect_failed_receive("R2");
    expect_failed_receive("R3");
    expect_failed_receive("R4");
    expect_failed_transmit("TXa");
    expect_failed_transmit("TXb");
    if (arm_cycles.size() == 5 && failed_receive_cycles.size() >= 2) begin
      check(arm_cycles[4] > failed_receive_cycles[0],
            $sformatf("R5 executed %0d smp cycles before the first failed receive result was written",
                      failed_receive_cycles[0] - arm_cycles[4]));
      check(arm_cycles[4] <= failed_receive_cycles[1], "R5 executed only after the second failed receive result was written");
      $display("MEASURE %s: first failed receive result written %0d smp cycles after sys started, R5 executed %0d cycles after that",
               name, failed_receive_cycles[0] - sys_start_cycle, arm_cycles[4] - failed_receive_cycles[0]);
    end else begin
      check(1'b0, $sformatf("%0d ARMs executed and %0d failed receive results written, expected 5 and 4",
                            arm_cycles.size(), failed_receive_cycles.size()));
    end

    // R5 runs to its result
    wait_word0(4, 1500, start_times[4], receptions[4], "R5");
    delimit(receptions[4], 280, 4, "R5");
    next_result(result, 40000);
    check_receive_result(result, receptions[4], "R5");
    check(failed_receive_cycles.size() == 4 && failed_cycles.size() == 2,
          $sformatf("%0d failed receive and %0d failed transmit results written, expected 4 and 2",
                    failed_receive_cycles.size(), failed_cycles.size()));
    check(strobe_stamps.size() == 1, $sformatf("%0d strobes, expected one for TXa", strobe_stamps.size()));

    check_quiet_end(lost_before + 3);
    stop_estimator();
    report(name, first_error);
  endtask

  // TX CUT AT ONE RESTART, RECEPTION AT THE NEXT
  // TX1 waits for its time and an ARM for its start at the first loss of
  // lock, with sys stopped. The ARM is kept, its reception opens after the
  // restart, and the second loss cuts it. The failed result of TX1 was formed
  // at the first restart, so it must leave first.
  task automatic lock_loss_restarts_waiting_arm(input logic stop_level);
    string       name;
    int          first_error;
    int          lost_before;
    int          start_cycle;
    int          accept_cycles [2];
    int          restart_cycles [2];
    int          sys_mark;
    int          sys_start_cycle;
    logic [39:0] rounded_time;
    logic [39:0] start_time;
    reception_t  reception;
    logic [31:0] result [8];

    name = variant_name("lock_loss_restarts TX then reception", 1'b1, stop_level);
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    start_estimator();

    start_cycle = smp_cycle;
    rounded_time = rounded_ahead(fr_time, 2000);
    start_time = word_stamp + 40'd1300 * 40'd768;
    send_transmit_timed(rounded_time, accept_cycles[0]);
    send_arm(start_time, accept_cycles[1]);
    wait_smp_cycle(start_cycle + 200);
    if (take_cycles.size() == 1 && arm_cycles.size() == 1) begin
      check_execution(name, "TX1", take_cycles[0], accept_cycles[0]);
      check_execution(name, "the ARM", arm_cycles[0], accept_cycles[1]);
    end else begin
      check(1'b0, $sformatf("%0d TXs and %0d ARMs executed before the loss of lock, expected 1 and 1",
                            take_cycles.size(), arm_cycles.size()));
    end
    check(arm_valid && word0_stamps.size() == 0, "the ARM does not wait for its start at the first loss of lock");

    // First loss
    stop_sys_clock(stop_level);
    sys_mark = sys_edges;
    repeat (50) @(posedge smp_clock);
    lose_lock();
    restart_cycles[0] = smp_cycle;
    check(arm_valid, "the waiting ARM was not kept across the first loss of lock");

    // Reception opens, second loss
    wait_word0(0, 1500, start_time, reception, "the ARM");
    check(word0_cycles.size() == 1 && word0_cycles[0] > restart_cycles[0], "word 0 was not taken after the first restart");
    wait_stamp(reception.start + 40'd150 * 40'd768);
    check(rx_open, "the reception is not open at the second loss of lock");
    check(take_cycles.size() == 1 && strobe_stamps.size() == 0, "TX1 ran after the first loss of lock");
    lose_lock();
    restart_cycles[1] = smp_cycle;
    repeat (100) @(posedge smp_clock);
    check_stopped(sys_mark, "across the restarts");
    sys_start_cycle = smp_cycle;
    sys_stopped = 1'b0;

    expected_sequence = 0;
    expect_failed_transmit("TX1");
    expect_failed_receive("the reception");
    if (failed_cycles.size() == 1 && failed_receive_cycles.size() == 1) begin
      $display("MEASURE %s: restarts %0d smp cycles apart, failed transmit result written %0d and failed receive result %0d cycles after sys started",
               name, restart_cycles[1] - restart_cycles[0], failed_cycles[0] - sys_start_cycle,
               failed_receive_cycles[0] - sys_start_cycle);
    end else begin
      check(1'b0, $sformatf("%0d failed transmit and %0d failed receive results written, expected 1 and 1",
                            failed_cycles.size(), failed_receive_cycles.size()));
    end

    check_quiet_end(lost_before);
    stop_estimator();
    report(name, first_error);
  endtask

  // RECEPTION CUT AT ONE RESTART, TX AT THE NEXT
  // The reception is open at the first loss. The TX is sent while the core
  // is held in reset, runs after the restart and is cut by the second loss.
  task automatic lock_loss_restarts_control(input logic stop_level);
    string       name;
    int          first_error;
    int          lost_before;
    int          accept_cycle;
    int          restart_cycles [2];
    int          sys_mark;
    int          sys_start_cycle;
    bit          accepted_in_reset;
    bit          stopped_in_reset;
    logic [39:0] start_time;
    logic [39:0] rounded_time;
    reception_t  reception;
    logic [31:0] result [8];

    name = variant_name("lock_loss_restarts reception then TX", 1'b1, stop_level);
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    start_estimator();

    start_time = word_stamp + 40'd60 * 40'd768;
    send_arm(start_time, accept_cycle);
    wait_word0(0, 200, start_time, reception, "the ARM");
    wait_stamp(reception.start + 40'd150 * 40'd768);
    check(rx_open, "the reception is not open at the first loss of lock");

    // First loss, TX sent and sys stopped in the core reset
    rounded_time = rounded_ahead(fr_time, 1000);
    accepted_in_reset = 1'b0;
    stopped_in_reset = 1'b0;
    fork
      lose_lock();
      begin
        #50ns;
        send_transmit(rounded_time);
        accepted_in_reset = !smp_core_rst_n;
        stop_sys_clock(stop_level);
        stopped_in_reset = !smp_core_rst_n;
      end
    join
    restart_cycles[0] = smp_cycle;
    sys_mark = sys_edges;
    check(accepted_in_reset, "the TX was accepted after the core reset ended");
    check(stopped_in_reset, "sys stopped after the core reset ended");

    // TX runs, second loss
    repeat (300) @(posedge smp_clock);
    check(take_cycles.size() == 1 && take_cycles[0] > restart_cycles[0] && strobe_stamps.size() == 0,
          "the TX was not taken after the first restart, or strobed");
    lose_lock();
    restart_cycles[1] = smp_cycle;
    repeat (100) @(posedge smp_clock);
    check_stopped(sys_mark, "across the restarts");
    sys_start_cycle = smp_cycle;
    sys_stopped = 1'b0;

    expected_sequence = 0;
    expect_failed_receive("the reception");
    expect_failed_transmit("the TX");
    if (failed_cycles.size() == 1 && failed_receive_cycles.size() == 1) begin
      $display("MEASURE %s: failed receive result written %0d and failed transmit result %0d smp cycles after sys started",
               name, failed_receive_cycles[0] - sys_start_cycle, failed_cycles[0] - sys_start_cycle);
    end else begin
      check(1'b0, $sformatf("%0d failed receive and %0d failed transmit results written, expected 1 and 1",
                            failed_receive_cycles.size(), failed_cycles.size()));
    end

    check_quiet_end(lost_before);
    stop_estimator();
    report(name, first_error);
  endtask

  // THREE RESTARTS, ONE FAILED RESULT EACH
  // Receive, transmit, receive: Ra is open at the first loss, TXb and the ARM
  // of Rc are sent in its core reset, TXb is cut by the second loss and Rc,
  // which waits for its start across it, by the third. Transmit, receive,
  // transmit: TXa waits for its time at the first loss, the ARM of Rb is
  // sent in its core reset and Rb is cut by the second. TXc and TXd are sent
  // in the second core reset, with sys run for them while the result writer
  // is held in reset. TXc is cut by the third loss, and TXd waits behind the
  // two failed transmit results until the first has been written.
  task automatic lock_loss_restarts_three(input bit transmit_first, input logic stop_level);
    string       name;
    int          first_error;
    int          lost_before;
    int          accept_cycle;
    int          restart_cycles [3];
    int          sys_mark;
    int          sys_start_cycle;
    bit          accepted_in_reset;
    bit          stopped_in_reset;
    logic [39:0] base;
    logic [39:0] start_time;
    logic [39:0] rounded_times [3];
    reception_t  reception;
    logic [31:0] result [8];

    name = variant_name(transmit_first ? "lock_loss_restarts transmit, receive, transmit"
                                       : "lock_loss_restarts receive, transmit, receive", 1'b1, stop_level);
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    start_estimator();

    // First loss
    if (transmit_first) begin
      rounded_times[0] = rounded_ahead(fr_time, 2000);
      send_transmit_timed(rounded_times[0], accept_cycle);
      repeat (100) @(posedge smp_clock);
      if (take_cycles.size() == 1) begin
        check_execution(name, "TXa", take_cycles[0], accept_cycle);
      end else begin
        check(1'b0, "TXa not taken before the first loss of lock");
      end
    end else begin
      start_time = word_stamp + 40'd60 * 40'd768;
      send_arm(start_time, accept_cycle);
      wait_word0(0, 200, start_time, reception, "Ra");
      wait_stamp(reception.start + 40'd150 * 40'd768);
      check(rx_open, "Ra is not open at the first loss of lock");
    end
    base = word_stamp;
    start_time = base + 40'(transmit_first ? 700 : 1000) * 40'd768;
    rounded_times[1] = rounded_ahead(fr_time, 1200);
    accepted_in_reset = 1'b0;
    stopped_in_reset = 1'b0;
    fork
      lose_lock();
      begin
        #50ns;
        if (transmit_first) begin
          send('{header(8'h02, 8'd2, 16'd0), start_time[31:0], {24'd0, start_time[39:32]}});
        end else begin
          send('{header(8'h03, 8'd2, 16'd0), rounded_times[1][31:0], {24'd0, rounded_times[1][39:32]},
                 header(8'h02, 8'd2, 16'd0), start_time[31:0], {24'd0, start_time[39:32]}});
        end
        accepted_in_reset = !smp_core_rst_n;
        stop_sys_clock(stop_level);
        stopped_in_reset = !smp_core_rst_n;
      end
    join
    restart_cycles[0] = smp_cycle;
    sys_mark = sys_edges;
    check(accepted_in_reset, "commands sent in the first core reset were accepted after it ended");
    check(stopped_in_reset, "sys stopped after the first core reset ended");

    // Second loss
    if (transmit_first) begin
      wait_word0(0, 1000, start_time, reception, "Rb");
      check(arm_cycles.size() == 1 && arm_cycles[0] > restart_cycles[0], "the ARM of Rb was not executed after the first restart");
      wait_stamp(reception.start + 40'd150 * 40'd768);
      check(rx_open, "Rb is not open at the second loss of lock");
      check(sys_edges == sys_mark, "sys ran between the first two restarts");
      base = word_stamp;
      rounded_times[1] = rounded_ahead(fr_time, 1500);
      rounded_times[2] = rounded_ahead(fr_time, 2500);
      accepted_in_reset = 1'b0;
      stopped_in_reset = 1'b0;
      fork
        lose_lock();
        begin
          #50ns;
          sys_stopped = 1'b0;
          send('{header(8'h03, 8'd2, 16'd0), rounded_times[1][31:0], {24'd0, rounded_times[1][39:32]},
                 header(8'h03, 8'd2, 16'd0), rounded_times[2][31:0], {24'd0, rounded_times[2][39:32]}});
          accepted_in_reset = !smp_core_rst_n;
          stop_sys_clock(stop_level);
          stopped_in_reset = !smp_core_rst_n;
        end
      join
      check(accepted_in_reset, "TXc and TXd were accepted after the second core reset ended");
      check(stopped_in_reset, "sys stopped after the second core reset ended");
    end else begin
      repeat (300) @(posedge smp_clock);
      check(take_cycles.size() == 1 && take_cycles[0] > restart_cycles[0] && strobe_stamps.size() == 0,
            "TXb was not taken after the first restart, or strobed");
      check(arm_cycles.size() == 2 && arm_valid && word0_stamps.size() == 1,
            "the ARM of Rc does not wait for its start at the second loss of lock");
      lose_lock();
    end
    restart_cycles[1] = smp_cycle;
    if (transmit_first) begin
      sys_mark = sys_edges;
    end

    // Third loss
    if (transmit_first) begin
      repeat (300) @(posedge smp_clock);
      check(take_cycles.size() == 2 && take_cycles[1] > restart_cycles[1] && strobe_stamps.size() == 0,
            "TXc was not taken after the second restart, or strobed");
    end else begin
      check(arm_valid, "the ARM of Rc was not kept across the second loss of lock");
      wait_word0(1, 1000, start_time, reception, "Rc");
      check(word0_cycles.size() == 2 && word0_cycles[1] > restart_cycles[1], "word 0 of Rc was not taken after the second restart");
      wait_stamp(reception.start + 40'd150 * 40'd768);
      check(rx_open, "Rc is not open at the third loss of lock");
    end
    lose_lock();
    restart_cycles[2] = smp_cycle;
    repeat (100) @(posedge smp_clock);
    check_stopped(sys_mark, "across the last two restarts");
    if (transmit_first) begin
      check(take_cycles.size() == 2, "TXd taken while two failed transmit results waited");
    end
    sys_start_cycle = smp_cycle;
    sys_stopped = 1'b0;

    // Results in the order of the restarts
    expected_sequence = 0;
    if (transmit_first) begin
      expect_failed_transmit("TXa");
      expect_failed_receive("Rb");
      expect_failed_transmit("TXc");
      next_result(result, 40000);
      check_transmit_after_failed(result, rounded_times[2], 1'b0, "TXd");
      check_strobe(0, rounded_times[2], "TXd");
      if (take_cycles.size() == 3 && failed_cycles.size() == 2) begin
        check(take_cycles[2] > failed_cycles[0], "TXd taken before the first failed transmit result was written");
        $display("MEASURE %s: TXd taken %0d smp cycles after the first failed transmit result was written",
                 name, take_cycles[2] - failed_cycles[0]);
      end else begin
        check(1'b0, $sformatf("%0d TX takes and %0d failed transmit results written, expected 3 and 2",
                              take_cycles.size(), failed_cycles.size()));
      end
    end else begin
      expect_failed_receive("Ra");
      expect_failed_transmit("TXb");
      expect_failed_receive("Rc");
      check(strobe_stamps.size() == 0, "TXb strobed");
    end
    $display("MEASURE %s: restarts at %0d and %0d smp cycles after the first, sys started %0d cycles after the last",
             name, restart_cycles[1] - restart_cycles[0], restart_cycles[2] - restart_cycles[0],
             sys_start_cycle - restart_cycles[2]);
    check(failed_receive_cycles.size() == (transmit_first ? 1 : 2) && failed_cycles.size() == (transmit_first ? 2 : 1),
          $sformatf("%0d failed receive and %0d failed transmit results written", failed_receive_cycles.size(),
                    failed_cycles.size()));

    check_quiet_end(lost_before);
    stop_estimator();
    report(name, first_error);
  endtask

  // TWO TXS BETWEEN TWO CUT RECEPTIONS
  // Ra is open at the first loss. TXb, TXc and the ARM of Rc are sent in its
  // core reset. TXb strobes while the failed receive result waits and the
  // result FIFO is closed, and TXc must still be taken 4 smp cycles later.
  // The second loss cuts both, and the third cuts Rc.
  task automatic lock_loss_restarts_two_transmits(input logic stop_level);
    string       name;
    int          first_error;
    int          lost_before;
    int          accept_cycle;
    int          restart_cycles [3];
    int          sys_mark;
    int          sys_start_cycle;
    bit          accepted_in_reset;
    bit          stopped_in_reset;
    logic [39:0] base;
    logic [39:0] start_time;
    logic [39:0] rounded_times [2];
    reception_t  reception;
    logic [31:0] result [8];

    name = variant_name("lock_loss_restarts receive, two TXs, receive", 1'b1, stop_level);
    first_error = errors;
    settle(result);
    lost_before = int'(result[1][15:8]);
    set_antenna_delay();
    start_estimator();

    start_time = word_stamp + 40'd60 * 40'd768;
    send_arm(start_time, accept_cycle);
    wait_word0(0, 200, start_time, reception, "Ra");
    wait_stamp(reception.start + 40'd150 * 40'd768);
    check(rx_open, "Ra is not open at the first loss of lock");

    // First loss, three commands sent in the core reset
    base = word_stamp;
    rounded_times[0] = rounded_ahead(fr_time, 250);
    rounded_times[1] = rounded_ahead(fr_time, 1500);
    start_time = base + 40'd1000 * 40'd768;
    accepted_in_reset = 1'b0;
    stopped_in_reset = 1'b0;
    fork
      lose_lock();
      begin
        #50ns;
        send('{header(8'h03, 8'd2, 16'd0), rounded_times[0][31:0], {24'd0, rounded_times[0][39:32]},
               header(8'h03, 8'd2, 16'd0), rounded_times[1][31:0], {24'd0, rounded_times[1][39:32]},
               header(8'h02, 8'd2, 16'd0), start_time[31:0], {24'd0, start_time[39:32]}});
        accepted_in_reset = !smp_core_rst_n;
        stop_sys_clock(stop_level);
        stopped_in_reset = !smp_core_rst_n;
      end
    join
    restart_cycles[0] = smp_cycle;
    sys_mark = sys_edges;
    check(accepted_in_reset, "commands sent in the first core reset were accepted after it ended");
    check(stopped_in_reset, "sys stopped after the first core reset ended");

    // TXb strobes, TXc taken behind it, second loss
    repeat (400) @(posedge smp_clock);
    if (take_cycles.size() == 2 && strobe_cycles.size() == 1) begin
      check(take_cycles[0] > restart_cycles[0], "TXb taken before the first restart");
      check_strobe(0, rounded_times[0], "TXb");
      check(take_cycles[1] - strobe_cycles[0] == 4,
            $sformatf("TXc taken %0d smp cycles after the strobe of TXb, expected 4", take_cycles[1] - strobe_cycles[0]));
      $display("MEASURE %s: TXc taken %0d smp cycles after the strobe of TXb, with a failed receive result waiting and the result FIFO closed",
               name, take_cycles[1] - strobe_cycles[0]);
    end else begin
      check(1'b0, $sformatf("%0d TX takes and %0d strobes after the first restart, expected 2 and 1",
                            take_cycles.size(), strobe_cycles.size()));
    end
    check(arm_cycles.size() == 2 && arm_valid && word0_stamps.size() == 1,
          "the ARM of Rc does not wait for its start at the second loss of lock");
    lose_lock();
    restart_cycles[1] = smp_cycle;

    // Rc opens, third loss
    wait_word0(1, 1000, start_time, reception, "Rc");
    check(word0_cycles.size() == 2 && word0_cycles[1] > restart_cycles[1], "word 0 of Rc was not taken after the second restart");
    wait_stamp(reception.start + 40'd150 * 40'd768);
    check(rx_open, "Rc is not open at the third loss of lock");
    lose_lock();
    restart_cycles[2] = smp_cycle;
    repeat (100) @(posedge smp_clock);
    check_stopped(sys_mark, "across the restarts");
    sys_start_cycle = smp_cycle;
    sys_stopped = 1'b0;

    expected_sequence = 0;
    expect_failed_receive("Ra");
    expect_failed_transmit("TXb");
    expect_failed_transmit("TXc");
    expect_failed_receive("Rc");
    check(failed_receive_cycles.size() == 2 && failed_cycles.size() == 2 && done_cycles.size() == 0,
          $sformatf("%0d failed receive, %0d failed transmit and %0d transmit results written, expected 2, 2 and 0",
                    failed_receive_cycles.size(), failed_cycles.size(), done_cycles.size()));
    $display("MEASURE %s: restarts at %0d and %0d smp cycles after the first, sys started %0d cycles after the last",
             name, restart_cycles[1] - restart_cycles[0], restart_cycles[2] - restart_cycles[0],
             sys_start_cycle - restart_cycles[2]);

    check_quiet_end(lost_before);
    stop_estimator();
    report(name, first_error);
  endtask

  initial begin
    #(2ms);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
