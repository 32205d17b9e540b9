`timescale 1ns/1ps
module powerup_tb;

  localparam real REF_PERIOD_NS = 26.042;
  localparam real SMP_PERIOD_NS = 12.019;
  localparam real SYS_PERIOD_NS = 20.0;
  localparam real LOCK_DELAY_NS = 5000.0;     // smp and sys out of reset, synthesizer not yet locked
  localparam int READY_LIMIT = 128;           // ref cycles from pm_lock to cfg_ready
  localparam int SETTLE_CYCLES = 300;         // sys cycles for the bank clear and the time load
  localparam int ACCEPT_LIMIT = 100;          // sys cycles for a header to be taken
  localparam int RESULT_LIMIT = 500;          // sys cycles from a request to its last result word
  localparam int QUIET_CYCLES = 1000;         // sys cycles without a word after the last result
  localparam logic [31:0] STATUS_REQUEST = 32'h0400_0000;
  localparam logic [31:0] STATUS_HEADER = 32'h8303_0000;
  localparam logic [31:0] STATE_IDLE = 32'h0000_0010;     // time valid, nothing open or busy

  // CLOCKS
  logic ref_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic sys_clk = 1'b0;

  always #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;
  always #(SMP_PERIOD_NS / 2.0) smp_clk = ~smp_clk;
  always #(SYS_PERIOD_NS / 2.0) sys_clk = ~sys_clk;

  // PORTS
  logic        smp_rst_n = 1'b1;
  logic        sys_rst_n = 1'b1;
  logic        por_n = 1'b1;
  logic        pm_lock = 1'b0;
  logic        pm_stop_req = 1'b0;
  logic        pm_stop_ack;
  logic        fe_valid = 1'b0;
  logic [35:0] fe_i = '0;
  logic [35:0] fe_q = '0;
  logic        fr_delim = 1'b0;
  logic [39:0] fr_time;
  logic        fr_rmarker;
  logic [2:0]  fr_chip;
  logic        cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  logic        cfg_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_ready = 1'b1;
  logic        test_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ptu dut (.*);

  // ERRORS
  int failures = 0;

  function automatic void error(input string text);
    failures++;
    if (failures <= 20)
      $display("POWERUP ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // OUTPUT MONITOR
  // Every word on res_ is kept. Before the first request none may come, and while smp has not run
  // cfg_ready must stay low, because the smp side of the configuration FIFO is still in reset.
  bit checking = 1'b0;
  bit requested = 1'b0;
  logic [31:0] words [$];

  always @(posedge sys_clk) begin
    if (checking) begin
      if ($isunknown({cfg_ready, res_valid, pm_stop_ack, fr_rmarker, fr_chip, fr_time}))
        error($sformatf("unknown output: cfg_ready %b res_valid %b pm_stop_ack %b fr_rmarker %b fr_chip %b",
                        cfg_ready, res_valid, pm_stop_ack, fr_rmarker, fr_chip));
      if (!pm_lock && cfg_ready !== 1'b0)
        error("cfg_ready is high before smp has run");
      if (!requested && res_valid !== 1'b0)
        error($sformatf("res_valid is high before any request, res_data %08x", res_data));
      if (res_valid === 1'b1 && res_ready) begin
        if ($isunknown(res_data))
          error($sformatf("res_data is %b", res_data));
        words.push_back(res_data);
      end
    end
  end

  // REQUESTS
  task automatic send_word(input logic [31:0] word);
    int waited;
    @(posedge sys_clk);
    cfg_valid <= 1'b1;
    cfg_data <= word;
    waited = 0;
    do begin
      @(posedge sys_clk);
      waited++;
    end while (cfg_ready !== 1'b1 && waited < ACCEPT_LIMIT);
    if (cfg_ready !== 1'b1)
      error($sformatf("word %08x not taken within %0d sys cycles", word, ACCEPT_LIMIT));
    requested = 1'b1;
    cfg_valid <= 1'b0;
    cfg_data <= '0;
  endtask

  // One STATUS, and exactly its four words in reply.
  task automatic status(input int sequence_number, inout logic [31:0] last_time);
    int first;
    int waited;
    first = words.size();
    send_word(STATUS_REQUEST);
    waited = 0;
    while (words.size() < first + 4 && waited < RESULT_LIMIT) begin
      @(posedge sys_clk);
      waited++;
    end
    if (words.size() < first + 4) begin
      error($sformatf("status %0d: %0d of 4 words within %0d sys cycles", sequence_number, words.size() - first,
                      RESULT_LIMIT));
      return;
    end
    $display("POWERUP status %0d: %08x %08x %08x %08x", sequence_number, words[first], words[first + 1],
             words[first + 2], words[first + 3]);
    if (words[first] !== (STATUS_HEADER | 32'(sequence_number)))
      error($sformatf("status %0d: header %08x, expected %08x", sequence_number, words[first],
                      STATUS_HEADER | 32'(sequence_number)));
    if (words[first + 1] !== 32'd0)
      error($sformatf("status %0d: ERR %0d, LOST_RES %0d, LOST_CFG %0d, expected 0", sequence_number,
                      words[first + 1][23:16], words[first + 1][15:8], words[first + 1][7:0]));
    if (words[first + 2] !== STATE_IDLE)
      error($sformatf("status %0d: state %05b, expected %05b", sequence_number, words[first + 2][4:0],
                      STATE_IDLE[4:0]));
    if (sequence_number > 0 && words[first + 3] - last_time == 0)
      error($sformatf("status %0d: smp time %0d did not advance", sequence_number, words[first + 3]));
    last_time = words[first + 3];
  endtask

  // SEQUENCE
  realtime lock_ns;
  realtime ready_ns;
  logic [31:0] status_time;

  initial begin
    // Resets fall after time 0, so that every asynchronous clear sees an edge.
    #1.0;
    por_n = 1'b0;
    smp_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    repeat (2) @(posedge ref_clk);
    checking = 1'b1;
    repeat (2) @(posedge ref_clk);

    // RELEASE BEFORE LOCK
    // sys runs out of reset against an smp side that has had no clock edge since power-up.
    por_n = 1'b1;
    repeat (4) @(posedge ref_clk);
    sys_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    #(LOCK_DELAY_NS);

    // LOCK AND RESTART
    pm_lock = 1'b1;
    lock_ns = $realtime;
    fork
      wait (cfg_ready === 1'b1);
      repeat (READY_LIMIT) @(posedge ref_clk);
    join_any
    disable fork;
    ready_ns = $realtime;
    if (cfg_ready !== 1'b1)
      error($sformatf("cfg_ready not high within %0d ref cycles of pm_lock", READY_LIMIT));
    $display("POWERUP cfg_ready %0.1f ns after pm_lock", ready_ns - lock_ns);

    // STATUS REQUESTS
    repeat (SETTLE_CYCLES) @(posedge sys_clk);
    status_time = '0;
    if (cfg_ready === 1'b1) begin
      status(0, status_time);
      status(1, status_time);
    end

    repeat (QUIET_CYCLES) @(posedge sys_clk);
    if (words.size() != 8)
      error($sformatf("%0d result words in all, expected 8", words.size()));

    $display("POWERUP %0d result words, %0d errors", words.size(), failures);
    if (failures > 0) begin
      $display("POWERUP FAIL");
      $error("power-up sequence failed");
    end else begin
      $display("POWERUP PASS");
    end
    $finish;
  end

endmodule
