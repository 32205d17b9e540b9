// Closing handshake, drop count and open state of one side of an async_fifo.
module fifo_handshake #(
  parameter int DEPTH = 16,
  parameter bit WRITE_SIDE = 1'b1
) (
  input  logic                   clock,
  input  logic                   reset_n,

  // PEER FLAGS, RAW
  input  logic                   peer_close,
  input  logic                   peer_clear,
  input  logic [1:0]             peer_echo,

  // OWN FLAGS, TO THE PEER
  output logic                   close,
  output logic                   clear,
  output logic [1:0]             echo,

  // UNREAD WORDS AS SEEN ON THIS SIDE
  input  logic [$clog2(DEPTH):0] read_pointer,
  input  logic [$clog2(DEPTH):0] write_pointer,
  input  logic [DEPTH-1:0]       first_flags,
  input  logic                   partial,      // the client holds part of a packet

  output logic                   clear_pointer,
  output logic                   open,
  output logic                   peer_closing,  // synchronized, ahead of open
  output logic                   lost
);

  localparam int AW = $clog2(DEPTH);

  // PEER SYNCHRONIZERS
  logic [3:0] peer_sync;
  logic [1:0] peer_state;
  logic [1:0] peer_echo_seen;

  sync_2ff #(.WIDTH(4)) u_peer_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       ({peer_close, peer_clear, peer_echo}),
    .q       (peer_sync)
  );

  assign peer_state = peer_sync[3:2];
  assign peer_echo_seen = peer_sync[1:0];
  assign peer_closing = peer_state != 2'b00;

  // OWN CLOSING SEQUENCE
  // The visible pair (close, clear) steps 10, 11, 10, 00, one bit at a time,
  // and each step waits for the peer's echo of it. Reset forces 10, which is
  // one bit away from every visible state, so the peer never sees a jump.
  logic reopen;   // second pass through 10
  logic waiting;  // flags dropped, peer echo not yet back to 00
  logic own_clear;

  assign own_clear = close && !clear && !reopen && peer_echo_seen == 2'b10;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      close <= 1'b1;
      clear <= 1'b0;
      reopen <= 1'b0;
      waiting <= 1'b0;
    end else if (own_clear) begin
      clear <= 1'b1;
    end else if (clear && peer_echo_seen == 2'b11) begin
      clear <= 1'b0;
      reopen <= 1'b1;
    end else if (reopen && peer_echo_seen == 2'b10) begin
      close <= 1'b0;
      reopen <= 1'b0;
      waiting <= 1'b1;
    end else if (waiting && peer_echo_seen == 2'b00) begin
      waiting <= 1'b0;
    end
  end

  // ANSWER TO THE PEER
  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    WALK
  } walk_state_t;

  walk_state_t walk_state;
  logic [AW:0] walk_index;
  logic        walk_oldest;   // walk_index still at the oldest unread word
  logic        range_empty;
  logic        oldest_first;
  logic        counting;      // own pointers are valid, so drops are counted
  logic        partial_seen;
  logic        partial_counted;

  // The client's open packet already has a word in the range when the
  // newest word is unread (write side) or the oldest one is a packet tail
  // (read side).
  assign partial_seen = WRITE_SIDE ? !range_empty : (!range_empty && !oldest_first);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      echo <= 2'b00;
      walk_state <= IDLE;
      walk_index <= '0;
      walk_oldest <= 1'b0;
      range_empty <= 1'b0;
      oldest_first <= 1'b0;
      partial_counted <= 1'b0;
      lost <= 1'b0;
    end else begin
      lost <= 1'b0;
      if (open) begin
        partial_counted <= 1'b0;
      end
      if (peer_state == 2'b11) begin
        walk_state <= IDLE;
        echo <= echo == 2'b00 ? 2'b10 : 2'b11;
      end else if (peer_state == 2'b00) begin
        walk_state <= IDLE;
        echo <= echo == 2'b11 ? 2'b10 : 2'b00;
      end else if (peer_state == 2'b10 && echo != 2'b10) begin
        case (walk_state)
          IDLE: begin
            // A side that has never been open holds no valid pointers, and at
            // power-up they are random, so it answers at once without a walk.
            if (counting) begin
              walk_state <= SETTLE;
            end else begin
              echo <= 2'b10;
            end
          end
          SETTLE: begin
            walk_state <= WALK;
            walk_index <= read_pointer;
            walk_oldest <= 1'b1;
            range_empty <= read_pointer == write_pointer;
            oldest_first <= first_flags[read_pointer[AW-1:0]];
          end
          default: begin
            if (walk_index != write_pointer) begin
              lost <= counting && (first_flags[walk_index[AW-1:0]] || walk_oldest);
              walk_index <= walk_index + 1'b1;
              walk_oldest <= 1'b0;
            end else begin
              lost <= counting && partial && !partial_seen && !partial_counted;
              partial_counted <= partial_counted || partial;
              walk_state <= IDLE;
              echo <= 2'b10;
            end
          end
        endcase
      end
    end
  end

  assign clear_pointer = own_clear || (peer_state == 2'b11 && echo != 2'b11);

  // OPEN STATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      open <= 1'b0;
      counting <= 1'b0;
    end else begin
      open <= !close && !waiting && peer_state == 2'b00 && echo == 2'b00 && walk_state == IDLE;
      if (open) begin
        counting <= 1'b1;
      end
    end
  end

endmodule
