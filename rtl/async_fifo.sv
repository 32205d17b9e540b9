// Packet FIFO between two asynchronous clocks, with a closing handshake for the reset of either side.
module async_fifo #(
  parameter int WIDTH = 33,   // bit WIDTH-1 is the first-word flag
  parameter int DEPTH = 16,
  parameter int GUARD = 2     // reader cycles between seeing a word and reading it
) (
  // WRITE SIDE
  input  logic                   wr_clock,
  input  logic                   wr_reset_n,
  input  logic                   wr_valid,
  input  logic [WIDTH-1:0]       wr_data,
  input  logic                   wr_partial,   // the writer is inside a packet
  output logic                   wr_full,
  output logic [$clog2(DEPTH):0] wr_free,
  output logic                   wr_open,
  output logic                   wr_lost,

  // READ SIDE
  input  logic                   rd_clock,
  input  logic                   rd_reset_n,
  input  logic                   rd_ready,
  input  logic                   rd_partial,   // the reader holds part of a packet
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty,
  output logic [$clog2(DEPTH):0] rd_count,
  output logic                   rd_open,
  output logic                   rd_lost
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] gray_to_binary(input logic [AW:0] gray);
    logic [AW:0] binary;
    binary[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] first_flags;

  logic [AW:0] write_binary;
  logic [AW:0] write_gray;
  logic [AW:0] read_binary;
  logic [AW:0] read_gray;
  logic [AW:0] write_gray_seen;   // in the read domain
  logic [AW:0] read_gray_seen;    // in the write domain
  logic [AW:0] write_seen;
  logic [AW:0] read_seen;

  logic        write_close;
  logic        write_clear;
  logic [1:0]  write_echo;
  logic        read_close;
  logic        read_clear;
  logic [1:0]  read_echo;
  logic        write_clear_pointer;
  logic        read_clear_pointer;
  logic        write_closing;   // the writer's closing flag, in the read domain

  // STORAGE
  logic        push;
  logic [AW:0] write_used;

  assign write_used = write_binary - read_seen;
  assign wr_full = !wr_open || write_used[AW];
  assign wr_free = wr_open ? (AW + 1)'(DEPTH) - write_used : '0;
  assign push = wr_valid && !wr_full;

  always_ff @(posedge wr_clock) begin
    if (push) begin
      storage[write_binary[AW-1:0]] <= wr_data;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_flags[i] = storage[i][WIDTH-1];
    end
  end

  // WRITE POINTER
  // Neither pointer has a reset. A side in reset holds its pointer until the
  // handshake clears both, so the peer never sees a Gray code jump.
  logic [AW:0] write_next;

  assign write_next = write_binary + 1'b1;

  always_ff @(posedge wr_clock) begin
    if (write_clear_pointer) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(AW + 1)) u_read_gray_sync (
    .clock   (wr_clock),
    .reset_n (wr_reset_n),
    .d       (read_gray),
    .q       (read_gray_seen)
  );

  assign read_seen = gray_to_binary(read_gray_seen);

  fifo_handshake #(
    .DEPTH      (DEPTH),
    .WRITE_SIDE (1'b1)
  ) u_write_handshake (
    .clock         (wr_clock),
    .reset_n       (wr_reset_n),
    .peer_close    (read_close),
    .peer_clear    (read_clear),
    .peer_echo     (read_echo),
    .close         (write_close),
    .clear         (write_clear),
    .echo          (write_echo),
    .read_pointer  (read_seen),
    .write_pointer (write_binary),
    .first_flags   (first_flags),
    .partial       (wr_partial),
    .clear_pointer (write_clear_pointer),
    .open          (wr_open),
    .peer_closing  (),
    .lost          (wr_lost)
  );

  // READ GUARD
  // A writer's reset may land on the edge that writes a word, which is then
  // stored in part while the pointer advances. The reset sets the writer's
  // closing flag at once, so a word is read only when the flag is still low
  // GUARD cycles after its pointer was seen. A reset on the write edge needs
  // one cycle and one more for the synchronizer to settle. A reset anywhere
  // in the writer cycle after the write needs the writer's period in reader
  // cycles, rounded up, which is 2 from sys to smp. The walk that counts
  // dropped packets still covers every word that the pointer shows.
  logic [AW:0] write_guard [GUARD];
  logic [AW:0] write_ready;

  // The stages need no reset, because the reader opens only after the
  // handshake, which takes far longer than GUARD cycles.
  always_ff @(posedge rd_clock) begin
    write_guard[0] <= write_seen;
    for (int i = 1; i < GUARD; i++) begin
      write_guard[i] <= write_guard[i - 1];
    end
  end

  assign write_ready = write_guard[GUARD-1];

  // READ POINTER
  logic        pop;
  logic [AW:0] read_used;
  logic [AW:0] read_next;

  assign read_used = write_ready - read_binary;
  assign rd_empty = !rd_open || write_closing || read_used == '0;
  assign rd_count = rd_open ? read_used : '0;
  assign rd_data = storage[read_binary[AW-1:0]];
  assign pop = rd_ready && !rd_empty;
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge rd_clock) begin
    if (read_clear_pointer) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(AW + 1)) u_write_gray_sync (
    .clock   (rd_clock),
    .reset_n (rd_reset_n),
    .d       (write_gray),
    .q       (write_gray_seen)
  );

  assign write_seen = gray_to_binary(write_gray_seen);

  fifo_handshake #(
    .DEPTH      (DEPTH),
    .WRITE_SIDE (1'b0)
  ) u_read_handshake (
    .clock         (rd_clock),
    .reset_n       (rd_reset_n),
    .peer_close    (write_close),
    .peer_clear    (write_clear),
    .peer_echo     (write_echo),
    .close         (read_close),
    .clear         (read_clear),
    .echo          (read_echo),
    .read_pointer  (read_binary),
    .write_pointer (write_seen),
    .first_flags   (first_flags),
    .partial       (rd_partial),
    .clear_pointer (read_clear_pointer),
    .open          (rd_open),
    .peer_closing  (write_closing),
    .lost          (rd_lost)
  );

  // GRAY CODE CHECK
  // Each push or pop must move its pointer in exactly one bit, because the other clock may sample it mid-change.
  assert property (@(posedge wr_clock) $past(push && !write_clear_pointer) |-> $onehot(write_gray ^ $past(write_gray)))
    else $error("write pointer moved in more than one bit");

  assert property (@(posedge rd_clock) $past(pop && !read_clear_pointer) |-> $onehot(read_gray ^ $past(read_gray)))
    else $error("read pointer moved in more than one bit");

endmodule
