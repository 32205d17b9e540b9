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

  initial begin
    #(2ms);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
