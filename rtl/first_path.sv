// Leading-edge search over the tap buffer and interpolation of the first path.
module first_path (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        window_done,
  input  logic [5:0]  peak_pair,
  input  logic [16:0] peak_mag,
  input  logic [8:0]  window_origin,
  input  logic [7:0]  work_fp_fraction,
  input  logic        tap_write,
  input  logic [6:0]  tap_write_addr,
  input  logic [31:0] tap_write_data,
  output logic        result_busy,

  output logic        fp_valid,
  input  logic        fp_ready,
  output logic [15:0] fp_pos,
  output logic [6:0]  fp_tap,
  output logic [6:0]  fp_frac,

  output logic        tap_csb0,
  output logic        tap_web0,
  output logic [7:0]  tap_addr0,
  output logic [31:0] tap_din0,
  input  logic [31:0] tap_dout0,
  output logic        tap_csb1,
  output logic [7:0]  tap_addr1,
  input  logic [31:0] tap_dout1
);

  localparam int FRAC_BITS = 7;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    DIVIDE,
    HOLD
  } state_t;

  state_t state;

  // THRESHOLD
  // H = (M * FP_FRACTION) >> 8 in two registered halves. The peak is final
  // when window_done is high, and H is first compared four cycles later. The
  // fraction is registered here because it comes from the far end of the block.
  logic [7:0]  fraction;
  logic [20:0] product_low;
  logic [20:0] product_high;
  logic [16:0] threshold;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fraction <= 8'd0;
      product_low <= 21'd0;
      product_high <= 21'd0;
      threshold <= 17'd0;
    end else begin
      fraction <= work_fp_fraction;
      product_low <= peak_mag * fraction[3:0];
      product_high <= peak_mag * fraction[7:4];
      threshold <= 17'((25'(product_low) + {product_high, 4'd0}) >> 8);
    end
  end

  // PAIR READS
  // Taps 2n and 2n+1 are read together on port 0 and port 1. The search
  // always ends at the peak, whose magnitude is at least H.
  logic       read_valid;
  logic [5:0] read_pair;
  logic       found;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_pair <= 6'd0;
    end else if (window_done) begin
      read_valid <= 1'b1;
      read_pair <= 6'd0;
    end else if (read_valid) begin
      read_pair <= read_pair + 6'd1;
      if (found || read_pair == peak_pair) begin
        read_valid <= 1'b0;
      end
    end
  end

  // TAP BUFFER PORTS
  // The window correlator writes through port 0 during its pass, and the
  // search reads only after the pass has ended.
  assign tap_csb0 = !(tap_write || read_valid);
  assign tap_web0 = !tap_write;
  assign tap_addr0 = tap_write ? {1'b0, tap_write_addr} : {1'b0, read_pair, 1'b0};
  assign tap_din0 = tap_write_data;
  assign tap_csb1 = !read_valid;
  assign tap_addr1 = {1'b0, read_pair, 1'b1};

  // READ DATA AND MAGNITUDES
  logic        fetch_valid;
  logic [5:0]  fetch_pair;
  logic        data_valid;
  logic [5:0]  data_pair;
  logic [31:0] data_even;
  logic [31:0] data_odd;
  logic [16:0] size_even;
  logic [16:0] size_odd;
  logic        magnitude_valid;
  logic [5:0]  magnitude_pair;
  logic [16:0] magnitude_even;
  logic [16:0] magnitude_odd;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      data_valid <= fetch_valid;
      magnitude_valid <= data_valid;
    end
  end

  always_ff @(posedge clock) begin
    fetch_pair <= read_pair;
    data_pair <= fetch_pair;
    data_even <= tap_dout0;
    data_odd <= tap_dout1;
    magnitude_pair <= data_pair;
    magnitude_even <= size_even;
    magnitude_odd <= size_odd;
  end

  tap_magnitude u_magnitude_even (
    .tap       (data_even),
    .magnitude (size_even)
  );

  tap_magnitude u_magnitude_odd (
    .tap       (data_odd),
    .magnitude (size_odd)
  );

  // LEADING EDGE
  logic [16:0] previous_odd;     // magnitude of tap 2n-1
  logic [6:0]  first_tap;
  logic [16:0] first_magnitude;
  logic [16:0] before_magnitude;
  logic [9:0]  first_position;
  logic [8:0]  first_bin;        // (t0 + f) mod 508

  assign first_position = 10'(window_origin) + 10'(first_tap);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      found <= 1'b0;
      previous_odd <= 17'd0;
      first_tap <= 7'd0;
      first_magnitude <= 17'd0;
      before_magnitude <= 17'd0;
    end else if (window_done) begin
      found <= 1'b0;
    end else if (magnitude_valid && !found) begin
      previous_odd <= magnitude_odd;
      if (magnitude_even >= threshold) begin
        found <= 1'b1;
        first_tap <= {magnitude_pair, 1'b0};
        first_magnitude <= magnitude_even;
        before_magnitude <= previous_odd;
      end else if (magnitude_odd >= threshold) begin
        found <= 1'b1;
        first_tap <= {magnitude_pair, 1'b1};
        first_magnitude <= magnitude_odd;
        before_magnitude <= magnitude_even;
      end
    end
  end

  // INTERPOLATION
  // frac = floor(128 (m(f) - H) / (m(f) - m(f-1))) by restoring division, one
  // quotient bit a cycle. m(f-1) < H <= m(f) keeps the remainder below the
  // divisor, so seven bits hold the quotient.
  logic [16:0] remainder;
  logic [16:0] divisor;
  logic [17:0] doubled;
  logic        quotient_bit;
  logic [FRAC_BITS-2:0] quotient;
  logic [FRAC_BITS-1:0] next_quotient;
  logic [2:0]  divide_count;

  assign doubled = {remainder, 1'b0};
  assign quotient_bit = doubled >= {1'b0, divisor};
  assign next_quotient = {quotient, quotient_bit};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      remainder <= 17'd0;
      divisor <= 17'd0;
      quotient <= '0;
      divide_count <= 3'd0;
      first_bin <= 9'd0;
      fp_valid <= 1'b0;
      fp_pos <= 16'd0;
      fp_tap <= 7'd0;
      fp_frac <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (window_done) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (found) begin
            state <= DIVIDE;
            remainder <= first_magnitude - threshold;
            divisor <= first_magnitude - before_magnitude;
            divide_count <= 3'd0;
            first_bin <= (first_position >= 10'd508) ? 9'(first_position - 10'd508) : first_position[8:0];
          end
        end
        DIVIDE: begin
          remainder <= quotient_bit ? 17'(doubled - {1'b0, divisor}) : doubled[16:0];
          quotient <= next_quotient[FRAC_BITS-2:0];
          divide_count <= divide_count + 3'd1;
          if (divide_count == 3'(FRAC_BITS - 1)) begin
            state <= HOLD;
            fp_valid <= 1'b1;
            fp_tap <= first_tap;
            if (first_tap == 7'd0 || next_quotient == '0) begin
              fp_frac <= 7'd0;
              fp_pos <= {first_bin, 7'd0};
            end else begin
              fp_frac <= next_quotient;
              fp_pos <= {(first_bin == 9'd0) ? 9'd507 : first_bin - 9'd1, 7'(8'd128 - {1'b0, next_quotient})};
            end
          end
        end
        HOLD: begin
          if (fp_ready) begin
            state <= IDLE;
            fp_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign result_busy = state != IDLE;

endmodule
