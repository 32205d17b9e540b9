// Accumulator bank read-modify-write pipelines, bank clear and bank port multiplexers.
module bank_writer (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         acc_valid,
  input  logic [10:0]  acc_pos,
  input  logic [47:0]  acc_i,
  input  logic [47:0]  acc_q,
  input  logic         rx_end,
  input  logic         arm_valid,
  output logic         bank_idle,
  output logic         clear_busy,
  output logic         pass_busy,

  output logic         window_start,
  input  logic         window_done,
  input  logic         window_read,
  input  logic [47:0]  window_addr0,
  input  logic [47:0]  window_addr1,
  output logic [191:0] bank_read0,
  output logic [191:0] bank_read1,
  input  logic         result_busy,

  output logic [5:0]   bank_csb0,
  output logic [5:0]   bank_web0,
  output logic [47:0]  bank_addr0,
  output logic [191:0] bank_din0,
  input  logic [191:0] bank_dout0,
  output logic [5:0]   bank_csb1,
  output logic [47:0]  bank_addr1,
  input  logic [191:0] bank_dout1
);

  localparam int BANKS = 6;
  localparam int LAST_ADDRESS = 253;

  // The last write of a reception reaches its bank up to five edges after
  // rx_end is taken. Three drain cycles put the first window read one edge
  // later, so that a read never meets a write of the same word on one edge.
  localparam int DRAIN_CYCLES = 3;

  // INPUT REGISTERS
  logic        input_valid;
  logic [10:0] input_pos;
  logic [47:0] input_i;
  logic [47:0] input_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= acc_valid;
    end
  end

  always_ff @(posedge clock) begin
    input_pos <= acc_pos;
    input_i <= acc_i;
    input_q <= acc_q;
  end

  // BANK AND ADDRESS OF LANE 0
  logic       split_valid;
  logic [7:0] split_quotient;   // frame position div 6
  logic [2:0] split_remainder;  // frame position mod 6
  logic [47:0] split_i;
  logic [47:0] split_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= input_valid;
    end
  end

  always_ff @(posedge clock) begin
    split_quotient <= 8'(input_pos / 11'd6);
    split_remainder <= 3'(input_pos % 11'd6);
    split_i <= input_i;
    split_q <= input_q;
  end

  // ROTATOR
  // Bank k takes lane (k - r) mod 6, where r is the remainder of lane 0. The
  // lanes that wrap past bank 5 belong to the next address.
  logic [7:0] rotated_addr [BANKS];
  logic [7:0] rotated_i [BANKS];
  logic [7:0] rotated_q [BANKS];
  logic [BANKS-1:0] rotated_repeat;

  logic       read_valid;
  logic [7:0] read_addr [BANKS];
  logic [7:0] read_i [BANKS];
  logic [7:0] read_q [BANKS];
  logic [BANKS-1:0] read_repeat;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0] lane;
      if (3'(bank) >= split_remainder) begin
        lane = 3'(bank) - split_remainder;
        rotated_addr[bank] = split_quotient;
      end else begin
        lane = 3'(4'(bank + BANKS) - 4'(split_remainder));
        rotated_addr[bank] = (split_quotient == 8'(LAST_ADDRESS)) ? 8'd0 : split_quotient + 8'd1;
      end
      case (lane)
        3'd0: rotated_i[bank] = split_i[7:0];
        3'd1: rotated_i[bank] = split_i[15:8];
        3'd2: rotated_i[bank] = split_i[23:16];
        3'd3: rotated_i[bank] = split_i[31:24];
        3'd4: rotated_i[bank] = split_i[39:32];
        default: rotated_i[bank] = split_i[47:40];
      endcase
      case (lane)
        3'd0: rotated_q[bank] = split_q[7:0];
        3'd1: rotated_q[bank] = split_q[15:8];
        3'd2: rotated_q[bank] = split_q[23:16];
        3'd3: rotated_q[bank] = split_q[31:24];
        3'd4: rotated_q[bank] = split_q[39:32];
        default: rotated_q[bank] = split_q[47:40];
      endcase

      // A late slip sends one bank the same address in two successive words.
      rotated_repeat[bank] = split_valid && read_valid && rotated_addr[bank] == read_addr[bank];
    end
  end

  // READ STAGE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        read_addr[bank] <= 8'd0;
      end
    end else begin
      read_valid <= split_valid;
      for (int bank = 0; bank < BANKS; bank++) begin
        read_addr[bank] <= rotated_addr[bank];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_i[bank] <= rotated_i[bank];
      read_q[bank] <= rotated_q[bank];
    end
    read_repeat <= rotated_repeat;
  end

  // DELAY WHILE THE BANKS READ
  logic       hold_valid;
  logic [7:0] hold_addr [BANKS];
  logic [7:0] hold_i [BANKS];
  logic [7:0] hold_q [BANKS];
  logic [BANKS-1:0] hold_repeat;

  logic       add_valid;
  logic [7:0] add_addr [BANKS];
  logic [7:0] add_i [BANKS];
  logic [7:0] add_q [BANKS];
  logic [BANKS-1:0] add_repeat;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      hold_valid <= read_valid;
      add_valid <= hold_valid;
    end
  end

  always_ff @(posedge clock) begin
    hold_addr <= read_addr;
    hold_i <= read_i;
    hold_q <= read_q;
    hold_repeat <= read_repeat;
    add_addr <= hold_addr;
    add_i <= hold_i;
    add_q <= hold_q;
    add_repeat <= hold_repeat;
  end

  // READ DATA REGISTERS
  // The banks give read data only after the falling edge, so it is registered
  // at the next rising edge before any logic sees it.
  always_ff @(posedge clock) begin
    bank_read0 <= bank_dout0;
    bank_read1 <= bank_dout1;
  end

  // ADD STAGE
  logic        write_valid;
  logic [7:0]  write_addr [BANKS];
  logic [15:0] sum_i [BANKS];
  logic [15:0] sum_q [BANKS];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        write_addr[bank] <= 8'd0;
      end
    end else begin
      write_valid <= add_valid;
      write_addr <= add_addr;
    end
  end

  // The bypass takes the sum still in the write stage, which is the newer value
  // when a late slip repeats the address.
  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [15:0] base_i;
      logic [15:0] base_q;
      base_i = add_repeat[bank] ? sum_i[bank] : bank_read1[32*bank +: 16];
      base_q = add_repeat[bank] ? sum_q[bank] : bank_read1[32*bank+16 +: 16];
      sum_i[bank] <= base_i + {{8{add_i[bank][7]}}, add_i[bank]};
      sum_q[bank] <= base_q + {{8{add_q[bank][7]}}, add_q[bank]};
    end
  end

  // BANK CLEAR
  logic [7:0] clear_addr;
  logic       banks_used;   // written since the last clear
  logic       clear_start;
  logic       pass_wait;    // rx_end seen, window pass not yet started
  logic       window_active;

  assign clear_start = window_done || (arm_valid && banks_used && !pass_wait && !window_active && !clear_busy);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_busy <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_busy) begin
      if (clear_addr == 8'(LAST_ADDRESS)) begin
        clear_busy <= 1'b0;
        clear_addr <= 8'd0;
      end else begin
        clear_addr <= clear_addr + 8'd1;
      end
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      banks_used <= 1'b0;
    end else if (input_valid) begin
      banks_used <= 1'b1;
    end else if (clear_start) begin
      banks_used <= 1'b0;
    end
  end

  // WINDOW PASS SEQUENCE
  // A pass that comes due while first_path holds a result starts only after
  // the handshake, because the held result still reads the peak registers.
  logic [1:0] drain_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pass_wait <= 1'b0;
      drain_count <= 2'd0;
      window_start <= 1'b0;
      window_active <= 1'b0;
    end else begin
      window_start <= 1'b0;
      if (rx_end) begin
        pass_wait <= 1'b1;
        drain_count <= 2'(DRAIN_CYCLES);
      end else if (drain_count != 2'd0) begin
        drain_count <= drain_count - 2'd1;
      end else if (pass_wait && !clear_busy && !result_busy && !window_active) begin
        pass_wait <= 1'b0;
        window_start <= 1'b1;
        window_active <= 1'b1;
      end
      if (window_done) begin
        window_active <= 1'b0;
      end
    end
  end

  assign pass_busy = pass_wait || window_active;

  // The sample path takes word 0 only while this is high. Holding it low while
  // the banks are used keeps a new reception from starting on stale sums. A
  // result held in first_path does not count, because a pass that comes due
  // behind it waits in pass_wait with its sums still in the banks.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_idle <= 1'b0;
    end else begin
      bank_idle <= !(clear_busy || clear_start || pass_wait || window_active || banks_used || input_valid);
    end
  end

  // BANK PORTS
  // Port 1 reads for accumulation and port 0 writes, except in a window pass,
  // where both ports read.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_csb1[bank] = !(read_valid || window_read);
      bank_addr1[8*bank +: 8] = window_read ? window_addr1[8*bank +: 8] : read_addr[bank];
      bank_csb0[bank] = !(write_valid || clear_busy || window_read);
      bank_web0[bank] = !(write_valid || clear_busy);
      if (window_read) begin
        bank_addr0[8*bank +: 8] = window_addr0[8*bank +: 8];
      end else if (clear_busy) begin
        bank_addr0[8*bank +: 8] = clear_addr;
      end else begin
        bank_addr0[8*bank +: 8] = write_addr[bank];
      end
      bank_din0[32*bank +: 32] = clear_busy ? 32'd0 : {sum_q[bank], sum_i[bank]};
    end
  end

endmodule
