// Top-level testbench with system time preset near the wrap, for its wrapnear run.
module ptu_preset_tb;

  ptu_tb bench ();

  // DEPOSIT ON THE REF COPY
  // The value goes in between ref edges, and the ref copy counts on from it.
  always @(negedge bench.ref_clk)
    if (bench.time_preset_wanted && !bench.time_preset_done) begin
      bench.dut.u_ref_time.system_time = bench.time_preset;
      bench.time_preset_done = 1'b1;
    end

  // TRANSMIT EFFECT STAMPS
  // T_e is the stamp of the third word after the word in which timestamp sees tx_valid.
  always @(negedge bench.dut.u_timestamp.clock)
    if (bench.dut.u_timestamp.tx_valid)
      bench.transmit_effect.push_back(bench.dut.u_timestamp.fr_time + 40'd2304);

endmodule
