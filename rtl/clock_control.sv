// Stop and restart of the smp clock, run from the ref domain.
module clock_control (
  input  logic ref_clock,
  input  logic ref_rst_n,
  input  logic smp_clock,          // ungated, after the test multiplexer
  input  logic test_mode,
  input  logic pm_lock,            // asynchronous
  input  logic pm_stop_req,        // asynchronous
  output logic pm_stop_ack,
  output logic smp_gated_clock,
  output logic smp_running,        // ref domain, the gate is open
  output logic lock_fail,          // ref domain, holds the smp core in reset
  output logic load_allowed,       // ref domain, a time load may be offered
  output logic stop_clear_n,       // ref domain, low while the stop gate is held in clear
  input  logic time_load_busy      // ref domain, a time load is in flight
);

  localparam int SETTLE_CYCLES = 16;
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    STOPPED  = 3'd0,   // clear asserted
    SETTLE   = 3'd1,   // clear asserted, counting after lock
    RELEASE  = 3'd2,   // clear released, run request still low
    STARTING = 3'd3,   // run request high, waiting for the gate to open
    RUNNING  = 3'd4,
    STOPPING = 3'd5,   // requested stop, waiting for the gate to close
    DRAINING = 3'd6    // loss of lock, waiting for the gate to close or a time-out
  } state_t;

  state_t state;
  state_t state_next;

  logic       lock_sync;
  logic       stop_sync;
  logic [3:0] count;
  logic       clear_flop_n;
  logic       run_request;
  logic       gate_clear_n;
  logic       enable_smp;
  logic       running_smp;

  // INPUT SYNCHRONIZERS
  sync_2ff u_lock_sync (
    .clock   (ref_clock),
    .reset_n (ref_rst_n),
    .d       (pm_lock),
    .q       (lock_sync)
  );

  sync_2ff u_stop_sync (
    .clock   (ref_clock),
    .reset_n (ref_rst_n),
    .d       (pm_stop_req),
    .q       (stop_sync)
  );

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      STOPPED:
        if (lock_sync && !stop_sync)
          state_next = SETTLE;
      SETTLE:
        if (!lock_sync || stop_sync)
          state_next = STOPPED;
        else if (count == 4'(SETTLE_CYCLES - 1))
          state_next = RELEASE;
      RELEASE:
        if (!lock_sync)
          state_next = STOPPED;
        else
          state_next = STARTING;
      STARTING:
        if (!lock_sync)
          state_next = DRAINING;
        else if (smp_running)
          state_next = RUNNING;
        else if (stop_sync)
          state_next = STOPPING;
      RUNNING:
        if (!lock_sync)
          state_next = DRAINING;
        else if (stop_sync && !time_load_busy)
          state_next = STOPPING;
      STOPPING:
        if (!lock_sync)
          state_next = DRAINING;
        else if (!smp_running)
          state_next = STOPPED;
      DRAINING:
        if (!smp_running || count == 4'(DRAIN_CYCLES - 1))
          state_next = STOPPED;
      default:
        state_next = STOPPED;
    endcase
  end

  always_ff @(posedge ref_clock or negedge ref_rst_n) begin
    if (!ref_rst_n)
      state <= STOPPED;
    else
      state <= state_next;
  end

  // SETTLE AND DRAIN COUNT
  always_ff @(posedge ref_clock or negedge ref_rst_n) begin
    if (!ref_rst_n)
      count <= '0;
    else if (state_next != state)
      count <= '0;
    else if (state == SETTLE || state == DRAINING)
      count <= count + 4'd1;
  end

  // GATE CONTROLS
  // Both are registered from the next state so that neither can glitch. The
  // clear is released one ref cycle ahead of the run request, so the enable
  // flops leave their clear while their input still equals the cleared value.
  always_ff @(posedge ref_clock or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      clear_flop_n <= 1'b0;
      run_request <= 1'b0;
    end else begin
      clear_flop_n <= state_next != STOPPED && state_next != SETTLE;
      run_request <= state_next == STARTING || state_next == RUNNING;
    end
  end

  assign gate_clear_n = clear_flop_n | test_mode;
  assign stop_clear_n = gate_clear_n;

  // HANDSHAKE AND LOCK FAILURE
  // The acknowledge rises once smp is stopped with its clear asserted and a
  // request is present, and falls when smp runs again.
  always_ff @(posedge ref_clock or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      pm_stop_ack <= 1'b0;
      lock_fail <= 1'b0;
    end else begin
      if (state == STOPPED && stop_sync)
        pm_stop_ack <= 1'b1;
      else if (state_next == RUNNING)
        pm_stop_ack <= 1'b0;

      if (state_next == DRAINING)
        lock_fail <= 1'b1;
      else if (state_next == RELEASE)
        lock_fail <= 1'b0;
    end
  end

  assign load_allowed = state == RUNNING && lock_sync && !stop_sync;

  // SMP SIDE
  // These flops run on the ungated clock, which carries runt pulses while the
  // synthesizer relocks. They are held in clear for all of that time.
  sync_2ff u_enable_sync (
    .clock   (smp_clock),
    .reset_n (gate_clear_n),
    .d       (run_request),
    .q       (enable_smp)
  );

  clock_gate #(
    .HALF_PERIOD_NS (6.0095)
  ) u_stop_gate (
    .clock       (smp_clock),
    .enable      (enable_smp),
    .test_enable (test_mode),
    .gated_clock (smp_gated_clock)
  );

  // Stopped state, one edge after the enable so that the gate latch has closed
  always_ff @(posedge smp_clock or negedge gate_clear_n) begin
    if (!gate_clear_n)
      running_smp <= 1'b0;
    else
      running_smp <= enable_smp;
  end

  // STOPPED STATE RETURN
  sync_2ff u_running_sync (
    .clock   (ref_clock),
    .reset_n (ref_rst_n),
    .d       (running_smp),
    .q       (smp_running)
  );

  // CLEAR ORDER CHECK
  // The clear may be asserted only a cycle after the run request has fallen, and the run request may rise only a
  // cycle after the clear was released, so that the enable flops never enter or leave their clear with a high input.
  assert property (@(posedge ref_clock) disable iff (!ref_rst_n) $fell(clear_flop_n) |-> !$past(run_request))
    else $error("stop gate clear asserted before the run request fell");

  assert property (@(posedge ref_clock) disable iff (!ref_rst_n) $rose(run_request) |-> $past(clear_flop_n))
    else $error("run request raised before the stop gate clear was released");

endmodule
