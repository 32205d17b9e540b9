// Free-running ref copy of system time and the offer of a load to the smp copy.
module ref_time (
  input  logic        ref_clock,
  input  logic        ref_rst_n,
  input  logic        test_mode,
  input  logic        smp_core_rst_n,     // smp domain
  input  logic        smp_running,        // ref domain, from clock_control
  input  logic        load_allowed,       // ref domain, from clock_control
  output logic        time_load_busy,
  output logic        time_load_toggle,
  output logic [39:0] time_load_value
);

  localparam logic [39:0] STEP = 40'd1664;     // steps of 1/128 chip in one ref cycle
  localparam int GUARD_CYCLES = 3;

  logic [39:0] system_time;
  logic        core_released;
  logic        core_released_last;
  logic        running_last;
  logic        pending;
  logic        preparing;
  logic [1:0]  guard;
  logic        start;
  logic        toggle_clear_n;

  // SYSTEM TIME
  always_ff @(posedge ref_clock or negedge ref_rst_n) begin
    if (!ref_rst_n)
      system_time <= '0;
    else
      system_time <= system_time + STEP;
  end

  // LOAD EVENTS
  // The smp core reset can be shorter than a ref cycle, so it clears this
  // synchronizer directly and every reset is seen for at least two cycles.
  reset_sync u_core_reset_sync (
    .clock       (ref_clock),
    .reset_n     (smp_core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_released)
  );

  always_ff @(posedge ref_clock or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      core_released_last <= 1'b0;
      running_last <= 1'b0;
    end else begin
      core_released_last <= core_released;
      running_last <= smp_running;
    end
  end

  // LOAD OFFER
  // The value is set one cycle ahead of the toggle to the time that the ref
  // copy takes at the toggling edge. A new offer waits out the guard cycles,
  // and clock_control holds a requested stop until the guard has run out, so
  // the smp side has taken every toggle before its clock stops.
  assign start = pending && load_allowed && !preparing && guard == '0;

  always_ff @(posedge ref_clock or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      pending <= 1'b0;
      preparing <= 1'b0;
      guard <= '0;
      time_load_value <= '0;
    end else begin
      if ((core_released && !core_released_last) || (smp_running && !running_last))
        pending <= 1'b1;
      else if (start)
        pending <= 1'b0;

      preparing <= start;

      if (start)
        time_load_value <= system_time + 2 * STEP;

      if (preparing)
        guard <= 2'(GUARD_CYCLES);
      else if (guard != '0)
        guard <= guard - 2'd1;
    end
  end

  // The toggle is held low while the smp core is in reset, so that it equals
  // the reset state of the smp side and no old value is taken at the release.
  assign toggle_clear_n = ref_rst_n & core_released;

  always_ff @(posedge ref_clock or negedge toggle_clear_n) begin
    if (!toggle_clear_n)
      time_load_toggle <= 1'b0;
    else if (preparing)
      time_load_toggle <= ~time_load_toggle;
  end

  assign time_load_busy = preparing || guard != '0;

endmodule
