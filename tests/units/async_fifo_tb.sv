// Packet traffic through the async_fifo under random clock ratios, clock stops and resets of either side.
module async_fifo_tb #(
  parameter int GUARD = 2   // the instance's read guard, in reader cycles
);

  localparam int DEPTH = 16;
  localparam int TRAFFIC_NS = 400000;
  localparam int QUIET_NS = 40000;
  localparam int REACTION_EDGES = 5;   // edges for a side to close after the other's reset
  localparam int CUTS = 40;            // writer resets after a last word, in last_word_reset

  // RUN SETTINGS
  int unsigned seed = 1;
  string       resets = "both";        // both, reader, writer or none
  string       test_case = "";         // last_word_reset, or random traffic
  string       writer_speed = "fast";  // fast, slow, sys or smp, in last_word_reset
  int unsigned reset_gap_ns = 4000;    // longest time between reset events
  realtime     write_half;
  realtime     read_half;
  bit          traffic_on = 1'b1;
  bit          resets_on = 1'b1;
  bit          write_stopped = 1'b0;
  bit          read_stopped = 1'b0;

  // DUT PORTS
  logic        wr_clock = 1'b0;
  logic        rd_clock = 1'b0;
  logic        wr_reset_n = 1'b0;
  logic        rd_reset_n = 1'b0;
  logic        wr_valid;
  logic [32:0] wr_data;
  logic        wr_partial;
  logic        wr_full;
  logic [4:0]  wr_free;
  logic        wr_open;
  logic        wr_lost;
  logic        rd_ready;
  logic        rd_partial;
  logic [32:0] rd_data;
  logic        rd_empty;
  logic [4:0]  rd_count;
  logic        rd_open;
  logic        rd_lost;

  async_fifo #(
    .WIDTH (33),
    .DEPTH (DEPTH),
    .GUARD (GUARD)
  ) dut (
    .wr_clock   (wr_clock),
    .wr_reset_n (wr_reset_n),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_partial (wr_partial),
    .wr_full    (wr_full),
    .wr_free    (wr_free),
    .wr_open    (wr_open),
    .wr_lost    (wr_lost),
    .rd_clock   (rd_clock),
    .rd_reset_n (rd_reset_n),
    .rd_ready   (rd_ready),
    .rd_partial (rd_partial),
    .rd_data    (rd_data),
    .rd_empty   (rd_empty),
    .rd_count   (rd_count),
    .rd_open    (rd_open),
    .rd_lost    (rd_lost)
  );

  // CLOCKS
  always begin
    #(write_half);
    if (!write_stopped) begin
      wr_clock = ~wr_clock;
    end
  end

  always begin
    #(read_half);
    if (!read_stopped) begin
      rd_clock = ~rd_clock;
    end
  end

  // SCOREBOARD
  int          errors = 0;
  int          packets_started = 0;     // headers pushed into the FIFO
  int          packets_delivered = 0;
  int          lost_write_side = 0;
  int          lost_read_side = 0;
  int          stale_allowance = 0;
  int          last_delivered = -1;
  bit          started [int];
  realtime     delivered_at [int];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // WRITER, MODELLED ON THE PACKET PARSER
  // The source holds a word until it is taken. After a close in mid-packet the
  // rest of that packet is taken from the source and dropped once the FIFO opens.
  logic [15:0] source_id;
  logic [7:0]  source_index;
  logic [7:0]  source_length;
  logic        source_valid;
  logic [7:0]  remaining;
  logic        dropping;
  logic        counted;
  logic        write_ready;
  logic        write_take;
  logic        hold_last = 1'b0;
  logic        holding;

  // A held last word waits until the reader has taken every word before it.
  assign holding = hold_last && !dropping && source_index + 1 == source_length && wr_free != 5'(DEPTH);
  assign write_ready = wr_open && (dropping || !wr_full) && !holding;
  assign write_take = source_valid && write_ready;
  assign wr_valid = source_valid && !dropping && !holding;
  assign wr_data = {source_index == 0, source_id, source_index, source_length};
  assign wr_partial = remaining != 0 && !counted;

  always @(posedge wr_clock or negedge wr_reset_n) begin
    if (!wr_reset_n) begin
      source_valid <= 1'b0;
      source_index <= '0;
      source_length <= 8'(1 + $urandom_range(7));
      source_id <= source_id + 1'b1;
      remaining <= '0;
      dropping <= 1'b0;
      counted <= 1'b0;
    end else begin
      if (!source_valid || write_take) begin
        source_valid <= (traffic_on || (write_take ? source_index + 1 != source_length : source_index != 0))
                        && $urandom_range(3) != 0;
      end

      if (write_take) begin
        if (source_index == 0 && !dropping) begin
          packets_started++;
          started[int'(source_id)] = 1'b1;
        end
        if (source_index + 1 == source_length) begin
          source_index <= '0;
          source_length <= 8'(1 + $urandom_range(7));
          source_id <= source_id + 1'b1;
        end else begin
          source_index <= source_index + 1'b1;
        end
        remaining <= source_index == 0 ? source_length - 1'b1 : remaining - 1'b1;
        if (source_index + 1 == source_length) begin
          dropping <= 1'b0;
          counted <= 1'b0;
        end
      end

      if (!wr_open && remaining != 0) begin
        dropping <= 1'b1;
      end
      if (wr_open && dropping && !(write_take && source_index + 1 == source_length)) begin
        counted <= 1'b1;
      end

      if (wr_lost) begin
        lost_write_side++;
      end
    end
  end

  // READER, MODELLED ON THE RESULT FORMATTER
  logic        have_packet;
  logic [15:0] current_id;
  logic [7:0]  next_index;
  logic [7:0]  current_length;
  logic        cut;
  logic        read_take;
  logic [15:0] word_id;
  logic [7:0]  word_index;
  logic [7:0]  word_length;

  assign rd_ready = $urandom_range(3) != 0;
  assign read_take = rd_ready && !rd_empty;
  assign rd_partial = have_packet || cut;
  assign word_id = rd_data[31:16];
  assign word_index = rd_data[15:8];
  assign word_length = rd_data[7:0];

  always @(posedge rd_clock or negedge rd_reset_n) begin
    if (!rd_reset_n) begin
      have_packet <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (!rd_open) begin
        if (have_packet) begin
          cut <= 1'b1;
          have_packet <= 1'b0;
        end
      end else begin
        cut <= 1'b0;
      end

      if (read_take) begin
        if (rd_data[32]) begin
          if (word_index != 0) begin
            fail($sformatf("first word of packet %0d has index %0d", word_id, word_index));
          end
          if (!started.exists(int'(word_id))) begin
            fail($sformatf("packet %0d was never written", word_id));
          end
          if (word_length == 1) begin
            deliver(word_id);
            have_packet <= 1'b0;
          end else begin
            have_packet <= 1'b1;
            current_id <= word_id;
            current_length <= word_length;
            next_index <= 8'd1;
          end
        end else if (!have_packet) begin
          fail($sformatf("orphan word %0d of packet %0d", word_index, word_id));
        end else if (word_id != current_id || word_index != next_index || word_length != current_length) begin
          fail($sformatf("word %0d of packet %0d inside packet %0d at index %0d", word_index, word_id, current_id, next_index));
          have_packet <= 1'b0;
        end else if (next_index + 1 == current_length) begin
          deliver(current_id);
          have_packet <= 1'b0;
        end else begin
          next_index <= next_index + 1'b1;
        end
      end

      if (rd_lost) begin
        lost_read_side++;
      end
    end
  end

  task automatic deliver(input logic [15:0] id);
    if (int'(id) <= last_delivered) begin
      fail($sformatf("packet %0d delivered after packet %0d", id, last_delivered));
    end
    last_delivered = int'(id);
    packets_delivered++;
    delivered_at[int'(id)] = $realtime;
  endtask

  // NO TRANSFER BEHIND A RESET
  int write_edges_in_reader_reset = 0;
  int read_edges_in_writer_reset = 0;

  always @(posedge wr_clock) begin
    write_edges_in_reader_reset = rd_reset_n ? 0 : write_edges_in_reader_reset + 1;
    if (wr_valid && !wr_full && write_edges_in_reader_reset > REACTION_EDGES) begin
      fail("write accepted while the reader was in reset");
    end
  end

  always @(posedge rd_clock) begin
    read_edges_in_writer_reset = wr_reset_n ? 0 : read_edges_in_writer_reset + 1;
    if (read_take && read_edges_in_writer_reset > REACTION_EDGES) begin
      fail("read taken while the writer was in reset");
    end
  end

  // NO UNKNOWN CONTROL OUTPUT
  always @(posedge wr_clock) begin
    if (wr_reset_n && $isunknown({wr_full, wr_free, wr_open, wr_lost})) begin
      fail("unknown write-side output");
    end
  end

  always @(posedge rd_clock) begin
    if (rd_reset_n && $isunknown({rd_empty, rd_count, rd_open, rd_lost})) begin
      fail("unknown read-side output");
    end
  end

  // WRITER RESET AFTER A LAST WORD
  // When enabled, two in three packets have the writer reset asserted from a
  // quarter to just under a whole write period after the edge that pushes
  // their last word. Such a packet must be dropped and counted by the reader.
  bit          cut_enable = 1'b0;
  int          cut_lengths [int];
  int          cuts_single = 0;
  int          cuts_longer = 0;

  always @(posedge wr_clock) begin
    if (cut_enable && wr_reset_n && write_take && !dropping && source_index + 1 == source_length) begin
      if ($urandom_range(2) != 0) begin
        cut_lengths[int'(source_id)] = int'(source_length);
        if (source_length == 1) begin
          cuts_single++;
        end else begin
          cuts_longer++;
        end
        fork
          cut_writer();
        join_none
      end
    end
  end

  // The delay is drawn in 10 ps steps and offset by 5 ps, so the reset never
  // meets an edge of either clock, which all fall on the 10 ps grid.
  task automatic cut_writer();
    automatic int period_steps = int'(2.0 * write_half / 0.01ns);
    #($urandom_range(period_steps - 5, (period_steps + 3) / 4) * 0.01ns + 0.005ns);
    wr_reset_n = 1'b0;
    #($urandom_range(100) * 1.0ns);
    repeat (2) @(posedge wr_clock);
    #(0.1ns);
    wr_reset_n = 1'b1;
  endtask

  // RESETS AND STOPS
  // Each reset is asserted at a random time and released on an edge of its own
  // clock, as the reset synchronizers do.
  // Clock edges fall on whole tenths of a nanosecond and resets between them,
  // so the testbench's own accounting never races a reset against an edge.
  task automatic reset_writer();
    #($urandom_range(reset_gap_ns / 4) * 1.0ns + 0.05ns);
    wr_reset_n = 1'b0;
    #($urandom_range(300) * 1.0ns);
    repeat (2) @(posedge wr_clock);
    #(0.1ns);
    wr_reset_n = 1'b1;
  endtask

  task automatic reset_reader();
    #($urandom_range(reset_gap_ns / 4) * 1.0ns + 0.05ns);
    rd_reset_n = 1'b0;
    #($urandom_range(300) * 1.0ns);
    repeat (2) @(posedge rd_clock);
    #(0.1ns);
    rd_reset_n = 1'b1;
  endtask

  // Packets delivered shortly before a reader reset may still look unread to
  // the writer, which then counts them.
  always @(negedge rd_reset_n) begin
    if (resets_on) begin
      automatic realtime window = 4.0 * 2.0 * write_half + 3.0 * 2.0 * read_half;
      foreach (delivered_at[id]) begin
        if (delivered_at[id] > $realtime - window) begin
          stale_allowance++;
        end
      end
    end
  end

  initial begin
    automatic int ratio_cycles;
    automatic int guard_needed;
    automatic int guard_simulated;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%s", resets));
    void'($value$plusargs("gap=%d", reset_gap_ns));
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("writer=%s", writer_speed));
    void'($urandom(seed));
    write_half = (2.0 + $urandom_range(180) / 10.0) * 1.0ns;
    read_half = (2.0 + $urandom_range(180) / 10.0) * 1.0ns;
    if (test_case == "last_word_reset") begin
      resets = "writer";
      case (writer_speed)
        "fast": begin
          write_half = (2.0 + $urandom_range(20) / 10.0) * 1.0ns;
          read_half = (8.0 + $urandom_range(120) / 10.0) * 1.0ns;
        end
        "slow": begin
          write_half = (8.0 + $urandom_range(120) / 10.0) * 1.0ns;
          read_half = (2.0 + $urandom_range(20) / 10.0) * 1.0ns;
        end
        "sys": begin
          write_half = 10.0ns;
          read_half = 6.01ns;
        end
        "smp": begin
          write_half = 6.01ns;
          read_half = 10.0ns;
        end
        default: begin
          fail($sformatf("unknown writer %s", writer_speed));
        end
      endcase
    end
    source_id = '0;
    $display("seed %0d resets %s gap %0d ns write period %0.2f ns read period %0.2f ns", seed, resets, reset_gap_ns, 2.0 * write_half, 2.0 * read_half);

    // A writer reset on the write edge needs a guard of 2, one cycle and one
    // for the synchronizer to settle. A reset anywhere in the writer cycle
    // after the write needs the write period in read periods, rounded up.
    // Zero-delay simulation has no settling, so last_word_reset refuses only a
    // guard below the larger of 1 and that ratio. Random traffic is not held
    // to this.
    ratio_cycles = int'($ceil(write_half / read_half - 1.0e-9));
    guard_needed = ratio_cycles > 2 ? ratio_cycles : 2;
    guard_simulated = ratio_cycles > 1 ? ratio_cycles : 1;
    $display("guard %0d, %0d needed for this clock ratio (%0d in zero-delay simulation)", GUARD, guard_needed,
             guard_simulated);
    if (test_case == "last_word_reset" && GUARD < guard_simulated) begin
      fail($sformatf("guard %0d is below the %0d that a write period of %0.2f ns against %0.2f ns needs in simulation",
                     GUARD, guard_simulated, 2.0 * write_half, 2.0 * read_half));
    end

    #(3.0 * (write_half + read_half));
    fork
      begin
        repeat (2) @(posedge wr_clock);
        wr_reset_n = 1'b1;
      end
      begin
        repeat (2) @(posedge rd_clock);
        rd_reset_n = 1'b1;
      end
    join

    if (test_case == "last_word_reset") begin
      // The reader takes every word at once, so it would deliver a packet as
      // soon as its last word is published.
      force rd_ready = 1'b1;
      hold_last = 1'b1;
      cut_enable = 1'b1;
      wait (cuts_single + cuts_longer >= CUTS);
      cut_enable = 1'b0;
      wait (wr_reset_n);
      release rd_ready;
      hold_last = 1'b0;
    end else begin
      fork
        begin
          while ($realtime < TRAFFIC_NS * 1.0ns) begin
            #($urandom_range(reset_gap_ns) * 1.0ns);
            if (resets == "both" || resets == "writer") begin
              if ($urandom_range(1)) reset_writer();
            end
            if (resets == "both" || resets == "reader") begin
              if ($urandom_range(1)) reset_reader();
            end
            if (resets == "both" && $urandom_range(3) == 0) begin
              fork
                reset_writer();
                reset_reader();
              join
            end
          end
        end
        begin
          while ($realtime < TRAFFIC_NS * 1.0ns) begin
            #($urandom_range(3000) * 1.0ns);
            write_stopped = $urandom_range(4) == 0;
            #($urandom_range(400) * 1.0ns);
            write_stopped = 1'b0;
          end
        end
        begin
          while ($realtime < TRAFFIC_NS * 1.0ns) begin
            #($urandom_range(3000) * 1.0ns);
            read_stopped = $urandom_range(4) == 0;
            #($urandom_range(400) * 1.0ns);
            read_stopped = 1'b0;
          end
        end
      join
    end

    // DRAIN
    resets_on = 1'b0;
    traffic_on = 1'b0;
    #(QUIET_NS * 1.0ns);

    $display("started %0d delivered %0d lost %0d, counted by writer %0d, by reader %0d, stale allowance %0d",
             packets_started, packets_delivered, packets_started - packets_delivered,
             lost_write_side, lost_read_side, stale_allowance);

    if (!wr_open || !rd_open) begin
      fail("FIFO not open after the last reset");
    end
    if (rd_count != 0 || have_packet) begin
      fail("words left after the drain");
    end
    if (packets_delivered == 0) begin
      fail("nothing delivered");
    end
    if (resets == "none" && packets_started != packets_delivered) begin
      fail("packets lost without a reset");
    end
    if (resets == "writer" && lost_read_side != packets_started - packets_delivered) begin
      fail("reader count differs from the packets lost");
    end
    if (resets == "reader") begin
      if (lost_write_side < packets_started - packets_delivered) begin
        fail("writer counted fewer packets than were lost");
      end
      if (lost_write_side > packets_started - packets_delivered + stale_allowance) begin
        fail("writer counted more packets than were lost or recently read");
      end
    end
    if (resets == "none" && lost_write_side + lost_read_side != 0) begin
      fail("lost counted without a reset");
    end
    if (lost_write_side + lost_read_side > packets_started - packets_delivered + stale_allowance) begin
      fail("more packets counted than lost");
    end

    // LAST WORD AND WRITER RESET
    if (test_case == "last_word_reset") begin
      automatic int errors_before = errors;
      automatic int cut_delivered = 0;
      foreach (cut_lengths[id]) begin
        if (delivered_at.exists(id)) begin
          cut_delivered++;
          fail($sformatf("packet %0d (length %0d) delivered, though the writer reset came right after its last word",
                         id, cut_lengths[id]));
        end
      end
      if (lost_read_side != cut_lengths.num()) begin
        fail($sformatf("reader counted %0d packets, %0d were cut after their last word", lost_read_side, cut_lengths.num()));
      end
      if (packets_started - packets_delivered != cut_lengths.num()) begin
        fail($sformatf("%0d packets lost, %0d were cut after their last word",
                       packets_started - packets_delivered, cut_lengths.num()));
      end
      if (cuts_single == 0 || cuts_longer == 0) begin
        fail($sformatf("cuts after %0d one-word and %0d longer packets, both kinds needed", cuts_single, cuts_longer));
      end
      $display("case last_word_reset writer %s guard %0d: %0d cuts (%0d of one word), %0d of them delivered, reader counted %0d: %s",
               writer_speed, GUARD, cut_lengths.num(), cuts_single, cut_delivered, lost_read_side,
               errors == errors_before ? "pass" : "FAIL");
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
