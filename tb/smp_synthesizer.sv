module smp_synthesizer #(
  parameter real REF_PERIOD_NS = 26.042
) (
  output logic smp_clk,
  output logic runt,                   // high for the length of a runt pulse
  output logic running
);

  // Locked, the output runs at exactly 6/13 of the ref period. Edges are placed from an anchor
  // rather than by adding half periods, so the 1 ps rounding of each delay never accumulates.
  localparam real PERIOD_NS = REF_PERIOD_NS * 6.0 / 13.0;

  real period_ns = PERIOD_NS;
  real anchor_ns = 0.0;
  longint edges = 0;
  int edges_left = -1;                 // edges before an unlocked output dies, -1 for never
  real next_ns = 0.0;

  initial begin
    smp_clk = 1'b0;
    runt = 1'b0;
    running = 1'b0;
  end

  // EDGE GENERATOR
  always begin
    wait (running);
    next_ns = anchor_ns + edges * period_ns;
    if (next_ns > $realtime)
      #(next_ns - $realtime);
    if (running) begin
      smp_clk = 1'b1;
      #(period_ns / 2.0);
      smp_clk = 1'b0;
      edges++;
      if (edges_left > 0) begin
        edges_left--;
        if (edges_left == 0)
          running = 1'b0;
      end
    end
  end

  // CONTROL
  task automatic power_down();
    running = 1'b0;
    wait (smp_clk == 1'b0);
  endtask

  task automatic full_pulse();
    smp_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    smp_clk = 1'b0;
  endtask

  task automatic power_up(input int runts);
    repeat (runts) begin
      #(2.0 + $urandom_range(30000) / 1000.0);
      runt = 1'b1;
      smp_clk = 1'b1;
      #(0.3 + $urandom_range(1700) / 1000.0);
      smp_clk = 1'b0;
      #0.001;
      runt = 1'b0;
    end
    #(2.0 + $urandom_range(12000) / 1000.0);
    period_ns = PERIOD_NS;
    anchor_ns = $realtime + $urandom_range(12000) / 1000.0;
    edges = 0;
    edges_left = -1;
    running = 1'b1;
  endtask

  // Lock is lost while the output runs. It carries on off frequency for some edges and then
  // stops, or stops at once when edges is 0.
  task automatic lose_lock(input int edges_before_death, input real scale);
    if (edges_before_death == 0) begin
      power_down();
    end else begin
      wait (smp_clk == 1'b0);
      period_ns = PERIOD_NS * scale;
      anchor_ns = $realtime + period_ns / 2.0;
      edges = 0;
      edges_left = edges_before_death;
      wait (!running);
      wait (smp_clk == 1'b0);
    end
  endtask

endmodule
