`timescale 1ns/1ps
module fourstate_tb;

  localparam real REF_PERIOD_NS = 26.042;
  localparam real SMP_PERIOD_NS = 12.019;
  localparam real SYS_PERIOD_NS = 20.0;
  localparam int RESULT_TIMEOUT = 2000;       // sys cycles for the status result
  localparam logic [31:0] STATUS_HEADER = 32'h0400_0000;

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

  // CHECKS
  // From two ref cycles after the resets are asserted, every control output and
  // fr_time must be 0 or 1 at each sample. res_data counts only while res_valid is high.
  bit checking = 1'b0;
  int failures = 0;
  int samples = 0;

  function automatic string bits(input logic [63:0] value, input int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, value[i] === 1'b0 ? "0" : value[i] === 1'b1 ? "1" : value[i] === 1'bz ? "z" : "x"};
    return text;
  endfunction

  task automatic expect_known(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      failures++;
      if (failures <= 10)
        $display("FOURSTATE ERROR at %0.1f ns: %s is %s", $realtime, name, bits(value, width));
    end
  endtask

  always @(negedge ref_clk) begin
    if (checking) begin
      samples++;
      expect_known("pm_stop_ack", 64'(pm_stop_ack), 1);
      expect_known("cfg_ready", 64'(cfg_ready), 1);
      expect_known("res_valid", 64'(res_valid), 1);
      expect_known("fr_rmarker", 64'(fr_rmarker), 1);
      expect_known("fr_chip", 64'(fr_chip), 3);
      expect_known("fr_time", 64'(fr_time), 40);
      expect_known("scan_out", 64'(scan_out), 16);
      if (res_valid === 1'b1)
        expect_known("res_data", 64'(res_data), 32);
    end
  end

  // SEQUENCE
  int words;
  int waited;

  initial begin
    // Resets fall after time 0, so that every asynchronous clear sees an edge.
    #1.0;
    por_n = 1'b0;
    smp_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    repeat (2) @(posedge ref_clk);
    checking = 1'b1;
    repeat (2) @(posedge ref_clk);

    // RELEASE
    // ref leaves reset first, the synthesizer locks, then smp and sys are released.
    por_n = 1'b1;
    repeat (2) @(posedge ref_clk);
    pm_lock = 1'b1;
    repeat (4) @(posedge ref_clk);
    sys_rst_n = 1'b1;
    smp_rst_n = 1'b1;

    // The restart takes at most 64 ref cycles; the bank clear and the time load follow.
    repeat (120) @(posedge ref_clk);

    // STATUS REQUEST
    @(posedge sys_clk);
    cfg_valid <= 1'b1;
    cfg_data <= STATUS_HEADER;
    waited = 0;
    do begin
      @(posedge sys_clk);
      waited++;
    end while (cfg_ready !== 1'b1 && waited < RESULT_TIMEOUT);
    cfg_valid <= 1'b0;
    cfg_data <= '0;

    words = 0;
    waited = 0;
    while (words < 4 && waited < RESULT_TIMEOUT) begin
      @(posedge sys_clk);
      waited++;
      if (res_valid === 1'b1)
        words++;
    end
    if (words < 4) begin
      failures++;
      $display("FOURSTATE ERROR: %0d of 4 status words within %0d sys cycles", words, RESULT_TIMEOUT);
    end

    repeat (20) @(posedge ref_clk);
    $display("FOURSTATE %0d samples, %0d status words, %0d unknown outputs", samples, words, failures);
    if (failures > 0) begin
      $display("FOURSTATE FAIL");
      $error("unknown outputs after reset");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
