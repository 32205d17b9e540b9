// Packet traffic through the async_fifo under random clock ratios, clock stops and resets of either side.
module async_fifo_tb;

  localparam int DEPTH = 16;
  localparam int TRAFFIC_NS = 400000;
  localparam int QUIET_NS = 40000;
  localparam int REACTION_EDGES = 5;   // edges for a side to close after the other's reset

  // RUN SETTINGS
  int unsigned seed = 1;
  string       resets = "both";        // both, reader, writer or none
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
    .DEPTH (DEPTH)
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

  assign write_ready = wr_open && (dropping || !wr_full);
  assign write_take = source_valid && write_ready;
  assign wr_valid = source_valid && !dropping;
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
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%s", resets));
    void'($value$plusargs("gap=%d", reset_gap_ns));
    void'($urandom(seed));
    write_half = (2.0 + $urandom_range(180) / 10.0) * 1.0ns;
    read_half = (2.0 + $urandom_range(180) / 10.0) * 1.0ns;
    source_id = '0;
    $display("seed %0d resets %s gap %0d ns write period %0.1f ns read period %0.1f ns", seed, resets, reset_gap_ns, 2.0 * write_half, 2.0 * read_half);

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

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
