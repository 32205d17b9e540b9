// Window correlator as frozen before its captures were padded, kept as the bad input of the equivalence job.
module window_correlator #(
  parameter int LAGS = 16   // lag accumulators: 8, 12, 16, 24 or 32
) (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         window_start,
  output logic         window_done,
  input  logic [253:0] work_code,
  input  logic [8:0]   work_code_phase,
  input  logic [3:0]   work_tap_shift,
  output logic [8:0]   window_origin,

  output logic         window_read,
  output logic [47:0]  window_addr0,
  output logic [47:0]  window_addr1,
  input  logic [191:0] bank_read0,
  input  logic [191:0] bank_read1,

  output logic         tap_write,
  output logic [6:0]   tap_write_addr,
  output logic [31:0]  tap_write_data,
  output logic [6:0]   peak_tap,
  output logic [16:0]  peak_mag
);

  localparam int BANKS = 6;
  localparam int TAPS = 96;
  localparam int CHIPS = 127;
  localparam int BATCH_TAPS = LAGS / 2;
  localparam int BATCHES = TAPS / BATCH_TAPS;
  localparam int WINDOW_READS = (BATCH_TAPS + 3) / 4;   // reads of four bins that fill the window
  localparam int SLOTS = 4 * WINDOW_READS;
  localparam int STEPS = CHIPS + WINDOW_READS - 1;     // reads per batch
  localparam int INDEX_BITS = (BATCH_TAPS > 8) ? 4 : (BATCH_TAPS > 4) ? 3 : 2;
  localparam int SYMBOL_ADDRESSES = 84;                 // 508 div 6
  localparam int BANK_WORDS = 254;

  // WINDOW ORIGIN
  // t0 and its quotient and remainder by 6 follow the working set through
  // registers. The working set is stable long before a window pass starts.
  logic [8:0] phase_wrapped;
  logic [6:0] origin_quotient;
  logic [2:0] origin_remainder;

  assign phase_wrapped = (work_code_phase >= 9'd508) ? work_code_phase - 9'd508 : work_code_phase;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_origin <= 9'd0;
      origin_quotient <= 7'd0;
      origin_remainder <= 3'd0;
    end else begin
      window_origin <= (phase_wrapped >= 9'd48) ? phase_wrapped - 9'd48 : phase_wrapped + 9'd460;
      origin_quotient <= 7'(window_origin / 9'd6);
      origin_remainder <= 3'(window_origin % 9'd6);
    end
  end

  // READ ADDRESSES
  // A read of bins b to b+3 fetches their twelve copies, two from each bank.
  // Port 0 of a bank takes the copy of the lower of its two bins, so the bins
  // of one bank parity always meet in the same adder. The first read of a
  // batch finds each address from b = 6 quotient + remainder.
  function automatic logic [7:0] first_address(input int bank, input int port,
                                               input logic [6:0] quotient, input logic [2:0] remainder);
    logic [4:0] offset;
    logic [8:0] address;
    logic [1:0] bin;
    bin = 2'((bank + int'(remainder)) % 2 + 2 * port);
    address = 9'd0;
    for (int copy = 0; copy < 3; copy++) begin
      offset = 5'(remainder) + 5'(bin) + 5'(4 * copy);
      if (offset % 5'd6 == 5'(bank)) begin
        address = 9'(quotient) + 9'(SYMBOL_ADDRESSES * copy) + 9'(offset / 5'd6);
      end
    end
    if (address >= 9'(BANK_WORDS)) begin
      address = address - 9'(BANK_WORDS);
    end
    return address[7:0];
  endfunction

  // Base of the next batch, b + LAGS/2 mod 508, as quotient and remainder by 6.
  function automatic logic [9:0] next_base(input logic [6:0] quotient, input logic [2:0] remainder);
    logic [7:0] sum_quotient;
    logic [3:0] sum_remainder;
    sum_quotient = 8'(quotient) + 8'(BATCH_TAPS / 6);
    sum_remainder = 4'(remainder) + 4'(BATCH_TAPS % 6);
    if (sum_remainder >= 4'd6) begin
      sum_remainder = sum_remainder - 4'd6;
      sum_quotient = sum_quotient + 8'd1;
    end
    if (sum_quotient > 8'd84 || (sum_quotient == 8'd84 && sum_remainder >= 4'd4)) begin
      if (sum_remainder >= 4'd4) begin
        sum_remainder = sum_remainder - 4'd4;
        sum_quotient = sum_quotient - 8'd84;
      end else begin
        sum_remainder = sum_remainder + 4'd2;
        sum_quotient = sum_quotient - 8'd85;
      end
    end
    return {sum_quotient[6:0], sum_remainder[2:0]};
  endfunction

  // Moving the window by four bins moves the copy in each bank by 1020 frame
  // positions modulo 1524, which is 84 addresses back.
  function automatic logic [7:0] step_address(input logic [7:0] address);
    if (address >= 8'(SYMBOL_ADDRESSES)) begin
      return address - 8'(SYMBOL_ADDRESSES);
    end
    return address + 8'(BANK_WORDS - SYMBOL_ADDRESSES);
  endfunction

  // ISSUE STAGE
  logic       issue_valid;
  logic [7:0] issue_step;
  logic [4:0] issue_batch;
  logic [6:0] base_quotient;
  logic [2:0] base_remainder;
  logic [7:0] issue_addr0 [BANKS];
  logic [7:0] issue_addr1 [BANKS];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_step <= 8'd0;
      issue_batch <= 5'd0;
      base_quotient <= 7'd0;
      base_remainder <= 3'd0;
      for (int bank = 0; bank < BANKS; bank++) begin
        issue_addr0[bank] <= 8'd0;
        issue_addr1[bank] <= 8'd0;
      end
    end else if (window_start || (issue_valid && issue_step == 8'(STEPS - 1))) begin
      issue_valid <= window_start || issue_batch != 5'(BATCHES - 1);
      issue_step <= 8'd0;
      issue_batch <= window_start ? 5'd0 : issue_batch + 5'd1;
      {base_quotient, base_remainder} <= next_base(base_quotient, base_remainder);
      for (int bank = 0; bank < BANKS; bank++) begin
        issue_addr0[bank] <= first_address(bank, 0, base_quotient, base_remainder);
        issue_addr1[bank] <= first_address(bank, 1, base_quotient, base_remainder);
      end
    end else if (issue_valid) begin
      issue_step <= issue_step + 8'd1;
      for (int bank = 0; bank < BANKS; bank++) begin
        issue_addr0[bank] <= step_address(issue_addr0[bank]);
        issue_addr1[bank] <= step_address(issue_addr1[bank]);
      end
    end else begin
      base_quotient <= origin_quotient;
      base_remainder <= origin_remainder;
    end
  end

  assign window_read = issue_valid;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      window_addr0[8*bank +: 8] = issue_addr0[bank];
      window_addr1[8*bank +: 8] = issue_addr1[bank];
    end
  end

  // STEP CONTROL
  // The flags follow a read through the banks: fetch while the banks read,
  // data while the read registers hold it, slot once the window holds it.
  logic         issue_mac;
  logic [6:0]   chip_index;
  logic [255:0] code_table;   // padded to a power of two for the chip lookup

  assign issue_mac = issue_step + 8'd1 >= 8'(WINDOW_READS);
  assign chip_index = issue_mac ? 7'(issue_step - 8'(WINDOW_READS - 1)) : 7'd0;
  assign code_table = {2'b00, work_code};

  logic       fetch_mac;
  logic       fetch_load;
  logic       fetch_last;
  logic       fetch_final;
  logic [1:0] fetch_chip;
  logic       data_mac;
  logic       data_load;
  logic       data_last;
  logic       data_final;
  logic [1:0] data_chip;
  logic       slot_mac;
  logic       slot_load;
  logic       slot_last;
  logic       slot_final;
  logic [1:0] slot_chip;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_mac <= 1'b0;
      data_mac <= 1'b0;
      slot_mac <= 1'b0;
    end else begin
      fetch_mac <= issue_valid && issue_mac;
      data_mac <= fetch_mac;
      slot_mac <= data_mac;
    end
  end

  always_ff @(posedge clock) begin
    fetch_load <= issue_step == 8'(WINDOW_READS - 1);
    fetch_last <= issue_step == 8'(STEPS - 1);
    fetch_final <= issue_batch == 5'(BATCHES - 1);
    fetch_chip <= code_table[2*chip_index +: 2];
    data_load <= fetch_load;
    data_last <= fetch_last;
    data_final <= fetch_final;
    data_chip <= fetch_chip;
    slot_load <= data_load;
    slot_last <= data_last;
    slot_final <= data_final;
    slot_chip <= data_chip;
  end

  // BIN SUMS
  // Banks 0, 2 and 4 hold bins of one parity and banks 1, 3 and 5 the other.
  // Every read of a pass starts at a bin of the parity of t0, which decides
  // whether the even banks hold bins b and b+2 or b+1 and b+3.
  logic signed [17:0] even_i [2];
  logic signed [17:0] even_q [2];
  logic signed [17:0] odd_i [2];
  logic signed [17:0] odd_q [2];
  logic signed [17:0] new_i [4];
  logic signed [17:0] new_q [4];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic [191:0] port_data;
      port_data = (port == 0) ? bank_read0 : bank_read1;
      even_i[port] = 18'(signed'(port_data[0 +: 16])) + 18'(signed'(port_data[64 +: 16])) + 18'(signed'(port_data[128 +: 16]));
      even_q[port] = 18'(signed'(port_data[16 +: 16])) + 18'(signed'(port_data[80 +: 16])) + 18'(signed'(port_data[144 +: 16]));
      odd_i[port] = 18'(signed'(port_data[32 +: 16])) + 18'(signed'(port_data[96 +: 16])) + 18'(signed'(port_data[160 +: 16]));
      odd_q[port] = 18'(signed'(port_data[48 +: 16])) + 18'(signed'(port_data[112 +: 16])) + 18'(signed'(port_data[176 +: 16]));
    end
    for (int port = 0; port < 2; port++) begin
      new_i[2*port] = window_origin[0] ? odd_i[port] : even_i[port];
      new_q[2*port] = window_origin[0] ? odd_q[port] : even_q[port];
      new_i[2*port+1] = window_origin[0] ? even_i[port] : odd_i[port];
      new_q[2*port+1] = window_origin[0] ? even_q[port] : odd_q[port];
    end
  end

  // WINDOW
  // The window shifts in every cycle, because the reads of a pass come
  // without a gap and its contents matter only in a step.
  logic signed [17:0] slot_i [SLOTS];
  logic signed [17:0] slot_q [SLOTS];

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < SLOTS - 4; slot++) begin
      slot_i[slot] <= slot_i[slot+4];
      slot_q[slot] <= slot_q[slot+4];
    end
    for (int bin = 0; bin < 4; bin++) begin
      slot_i[SLOTS-4+bin] <= new_i[bin];
      slot_q[SLOTS-4+bin] <= new_q[bin];
    end
  end

  // LAG ACCUMULATORS
  // Chips are coded 01 for +1 and 11 for -1. A subtraction adds the inverted
  // slot with a carry in. Outside a step the chip is taken as 0, so the
  // accumulators hold without an enable.
  logic               chip_add;
  logic               chip_negate;
  logic signed [24:0] acc_i [BATCH_TAPS];
  logic signed [24:0] acc_q [BATCH_TAPS];
  logic               mac_last;
  logic               mac_final;

  assign chip_add = slot_mac && slot_chip[0];
  assign chip_negate = chip_add && slot_chip[1];

  always_ff @(posedge clock) begin
    for (int lag = 0; lag < BATCH_TAPS; lag++) begin
      logic signed [24:0] base_i;
      logic signed [24:0] base_q;
      logic signed [24:0] term_i;
      logic signed [24:0] term_q;
      base_i = (slot_mac && slot_load) ? 25'sd0 : acc_i[lag];
      base_q = (slot_mac && slot_load) ? 25'sd0 : acc_q[lag];
      term_i = chip_add ? 25'(slot_i[lag]) : 25'sd0;
      term_q = chip_add ? 25'(slot_q[lag]) : 25'sd0;
      acc_i[lag] <= base_i + (term_i ^ {25{chip_negate}}) + 25'(chip_negate);
      acc_q[lag] <= base_q + (term_q ^ {25{chip_negate}}) + 25'(chip_negate);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mac_last <= 1'b0;
      mac_final <= 1'b0;
    end else begin
      mac_last <= slot_mac && slot_last;
      mac_final <= slot_final;
    end
  end

  // CAPTURE
  // A finished batch is captured one edge after its last step, at the latest
  // as the next batch loads its first, and written out while that batch runs.
  logic signed [24:0] capture_i [BATCH_TAPS];
  logic signed [24:0] capture_q [BATCH_TAPS];

  always_ff @(posedge clock) begin
    if (mac_last) begin
      capture_i <= acc_i;
      capture_q <= acc_q;
    end
  end

  // TAP WRITER
  function automatic logic [15:0] scale_tap(input logic signed [24:0] value, input logic [3:0] shift);
    logic signed [24:0] shifted;
    shifted = value >>> shift;
    if (shifted > 25'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -25'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic       write_active;
  logic [3:0] tap_shift;
  logic [INDEX_BITS-1:0] write_index;
  logic [6:0] write_tap;
  logic [6:0] write_base;
  logic       write_final;
  logic       tap_final;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_active <= 1'b0;
      write_index <= '0;
      write_tap <= 7'd0;
      write_base <= 7'd0;
      write_final <= 1'b0;
    end else if (window_start) begin
      write_base <= 7'd0;
    end else if (mac_last) begin
      write_active <= 1'b1;
      write_index <= '0;
      write_tap <= write_base;
      write_base <= write_base + 7'(BATCH_TAPS);
      write_final <= mac_final;
    end else if (write_active) begin
      write_index <= write_index + 1'b1;
      write_tap <= write_tap + 7'd1;
      if (write_index == INDEX_BITS'(BATCH_TAPS - 1)) begin
        write_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_shift <= 4'd0;
      tap_write <= 1'b0;
      tap_write_addr <= 7'd0;
      tap_write_data <= 32'd0;
      tap_final <= 1'b0;
    end else begin
      tap_shift <= work_tap_shift;
      tap_write <= write_active;
      tap_write_addr <= write_tap;
      tap_write_data <= {scale_tap(capture_q[write_index], tap_shift), scale_tap(capture_i[write_index], tap_shift)};
      tap_final <= write_active && write_final && write_index == INDEX_BITS'(BATCH_TAPS - 1);
    end
  end

  // PEAK
  logic [16:0] write_magnitude;
  logic [16:0] magnitude;
  logic [6:0]  magnitude_tap;
  logic        magnitude_valid;
  logic        magnitude_final;

  tap_magnitude u_magnitude (
    .tap       (tap_write_data),
    .magnitude (write_magnitude)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      magnitude <= 17'd0;
      magnitude_tap <= 7'd0;
      magnitude_valid <= 1'b0;
      magnitude_final <= 1'b0;
    end else begin
      magnitude <= write_magnitude;
      magnitude_tap <= tap_write_addr;
      magnitude_valid <= tap_write;
      magnitude_final <= tap_final;
    end
  end

  // The first tap of the greatest magnitude wins, since taps come in order.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      peak_tap <= 7'd0;
      peak_mag <= 17'd0;
      window_done <= 1'b0;
    end else begin
      window_done <= magnitude_valid && magnitude_final;
      if (window_start) begin
        peak_tap <= 7'd0;
        peak_mag <= 17'd0;
      end else if (magnitude_valid && magnitude > peak_mag) begin
        peak_tap <= magnitude_tap;
        peak_mag <= magnitude;
      end
    end
  end

endmodule
