module workload_window;

  xcor_top_tb bench ();

  string file;
  bit open = 1'b0;
  longint cycles = 0;
  longint burst_cycles = 0;
  longint busy_cycles = 0;

  always @(posedge bench.clk) begin
    if (open) begin
      cycles++;
      if (bench.gain_valid) burst_cycles++;
      if (bench.dut.u_solver.busy) busy_cycles++;
    end
  end

  // one solver period: from the end of the first gain burst to the end of the second, so the window
  // holds the idle time, one whole solve and its burst
  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      wait (bench.rst_n === 1'b1);
      @(negedge bench.gain_valid);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      open = 1'b1;
      $display("window opens at %0t", $time);
      @(negedge bench.gain_valid);
      $display("window closes at %0t", $time);
      $display("window cycles %0d, gain_valid %0d, solver busy %0d", cycles, burst_cycles, busy_cycles);
      $finish;
    end
  end

endmodule
