// Accumulation, bank clears, window pass and first path of the channel estimator against the reference model.
module channel_estimator_tb;

  parameter int LAGS = 16;

  localparam real HALF_PERIOD = 6.0095;
  localparam int FRAME = 1524;
  localparam int TAPS = 96;
  localparam int MOST_WORDS = 21675;
  localparam int HOLD_CYCLES = 7;

  // DUT PORTS
  logic         clock = 1'b0;
  logic         reset_n = 1'b0;
  logic         acc_valid = 1'b0;
  logic [10:0]  acc_pos = '0;
  logic [47:0]  acc_i = '0;
  logic [47:0]  acc_q = '0;
  logic         rx_end = 1'b0;
  logic         bank_idle;
  logic         clear_busy;
  logic         pass_busy;
  logic         arm_valid = 1'b0;
  logic [253:0] work_code = '0;
  logic [8:0]   work_code_phase = '0;
  logic [3:0]   work_tap_shift = '0;
  logic [7:0]   work_fp_fraction = '0;
  logic         fp_valid;
  logic         fp_ready = 1'b0;
  logic [15:0]  fp_pos;
  logic [6:0]   fp_tap;
  logic [6:0]   fp_frac;
  logic [6:0]   peak_tap;
  logic [16:0]  peak_mag;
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

  always #(HALF_PERIOD * 1ns) clock = ~clock;

  channel_estimator #(
    .LAGS (LAGS)
  ) dut (
    .*
  );

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    sram_256x32 u_bank (
      .clock (clock),
      .csb0  (bank_csb0[bank]),
      .web0  (bank_web0[bank]),
      .addr0 (bank_addr0[8*bank +: 8]),
      .din0  (bank_din0[32*bank +: 32]),
      .dout0 (bank_dout0[32*bank +: 32]),
      .csb1  (bank_csb1[bank]),
      .addr1 (bank_addr1[8*bank +: 8]),
      .dout1 (bank_dout1[32*bank +: 32])
    );
  end

  sram_256x32 u_tap_buffer (
    .clock (clock),
    .csb0  (tap_csb0),
    .web0  (tap_web0),
    .addr0 (tap_addr0),
    .din0  (tap_din0),
    .dout0 (tap_dout0),
    .csb1  (tap_csb1),
    .addr1 (tap_addr1),
    .dout1 (tap_dout1)
  );

  // CASE FILES
  // config.hex: code, code phase, tap shift, fraction, words, then fp, f,
  // frac, peak tap and peak magnitude, then 1 for an ARM over used banks.
  logic [255:0] settings [11];
  logic [106:0] words [MOST_WORDS];
  logic [31:0]  expected_banks [FRAME];
  logic [31:0]  expected_taps [TAPS];
  string        folder;
  int           errors = 0;
  int           cycle = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // A read and a write of one bank address on the same edge would race in the SRAM.
  always @(posedge clock) begin
    for (int bank = 0; bank < 6; bank++) begin
      if (!bank_csb0[bank] && !bank_web0[bank] && !bank_csb1[bank] && bank_addr0[8*bank +: 8] == bank_addr1[8*bank +: 8]) begin
        $display("ERROR bank %0d reads and writes address %0d on one edge", bank, bank_addr0[8*bank +: 8]);
        errors++;
      end
    end
  end

  function automatic logic [31:0] bank_word(int position);
    case (position % 6)
      0: return g_bank[0].u_bank.u_macro.mem[position / 6];
      1: return g_bank[1].u_bank.u_macro.mem[position / 6];
      2: return g_bank[2].u_bank.u_macro.mem[position / 6];
      3: return g_bank[3].u_bank.u_macro.mem[position / 6];
      4: return g_bank[4].u_bank.u_macro.mem[position / 6];
      default: return g_bank[5].u_bank.u_macro.mem[position / 6];
    endcase
  endfunction

  task automatic check_controls_known(string when);
    if ($isunknown({bank_idle, clear_busy, pass_busy, fp_valid, bank_csb0, bank_web0, bank_csb1, tap_csb0, tap_web0, tap_csb1})) begin
      $display("ERROR a control output is unknown %s", when);
      errors++;
    end
  endtask

  task automatic check_banks_clear(string when);
    int dirty = 0;
    for (int position = 0; position < FRAME; position++) begin
      if (bank_word(position) !== 32'd0) begin
        dirty++;
      end
    end
    if (dirty != 0) begin
      $display("ERROR %0d bank words not zero %s", dirty, when);
      errors++;
    end
  endtask

  task automatic send_words(int count);
    for (int t = 0; t < count; t++) begin
      @(posedge clock);
      #1;
      acc_valid = 1'b1;
      {acc_pos, acc_q, acc_i} = words[t];
    end
    @(posedge clock);
    #1;
    acc_valid = 1'b0;
  endtask

  // RECEPTION
  // rx_end follows the last word by one cycle, the earliest that is allowed.
  task automatic reception(int count, int hold);
    int start;
    int wrong;
    wait (bank_idle);
    @(posedge clock);
    #1;
    send_words(count);
    rx_end = 1'b1;
    start = cycle;
    @(posedge clock);
    #1;
    rx_end = 1'b0;

    wait (dut.window_read);
    @(posedge clock);
    @(negedge clock);
    wrong = 0;
    for (int position = 0; position < FRAME; position++) begin
      if (bank_word(position) !== expected_banks[position]) begin
        if (wrong < 5) begin
          $display("ERROR bank position %0d holds %08x, expected %08x", position, bank_word(position), expected_banks[position]);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      errors++;
    end

    wait (fp_valid);
    $display("cycles from rx_end to fp_valid: %0d", cycle - start);
    if (fp_pos !== settings[5][15:0] || fp_tap !== settings[6][6:0] || fp_frac !== settings[7][6:0]
        || peak_tap !== settings[8][6:0] || peak_mag !== settings[9][16:0]) begin
      $display("ERROR fp %0d, tap %0d, frac %0d, peak %0d, magnitude %0d; expected %0d, %0d, %0d, %0d, %0d",
               fp_pos, fp_tap, fp_frac, peak_tap, peak_mag,
               settings[5], settings[6], settings[7], settings[8], settings[9]);
      errors++;
    end
    wrong = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (u_tap_buffer.u_macro.mem[tap] !== expected_taps[tap]) begin
        if (wrong < 5) begin
          $display("ERROR tap %0d is %08x, expected %08x", tap, u_tap_buffer.u_macro.mem[tap], expected_taps[tap]);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      errors++;
    end

    repeat (hold) begin
      @(posedge clock);
      #1;
      if (!fp_valid || bank_idle) begin
        $display("ERROR the result was not held for fp_ready");
        errors++;
      end
    end
    fp_ready = 1'b1;
    @(posedge clock);
    #1;
    fp_ready = 1'b0;
    wait (bank_idle);
    check_banks_clear("after the window pass");
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    $readmemh({folder, "/config.hex"}, settings);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/banks.hex"}, expected_banks);
    $readmemh({folder, "/taps.hex"}, expected_taps);
    work_code = settings[0][253:0];
    work_code_phase = settings[1][8:0];
    work_tap_shift = settings[2][3:0];
    work_fp_fraction = settings[3][7:0];

    repeat (3) @(posedge clock);
    #1;
    check_controls_known("in reset");
    reset_n = 1'b1;
    @(posedge clock);
    #1;
    if (bank_idle || !clear_busy) begin
      $display("ERROR no bank clear after reset");
      errors++;
    end
    wait (bank_idle);
    check_controls_known("after reset");
    check_banks_clear("after reset");

    // An ARM over used banks, left by a reception without rx_end, clears them first.
    if (settings[10][0]) begin
      send_words(settings[4] / 2);
      repeat (5) @(posedge clock);
      if (bank_idle) begin
        $display("ERROR idle with used banks");
        errors++;
      end
      #1;
      arm_valid = 1'b1;
      wait (bank_idle);
      #1;
      arm_valid = 1'b0;
      check_banks_clear("after the clear at ARM");
    end

    reception(settings[4], HOLD_CYCLES);
    reception(settings[4], 0);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
