`timescale 1ns/1ps

module bank_limit_tb;
  import saloum_pkg::*;

  saloum_tb bench ();

  // the preload goes straight into the bank memory models while the engine
  // is idle, sign-extended to 64 bits as the bank writes its sums
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    always @(bench.preload_serial) begin
      if (bench.preload_banks[lane]) begin
        for (int address = 0; address < BANK_DEPTH; address++)
          bench.dut.g_slice[lane].u_cov_memory.u_macro.memory[address] <= 64'(bench.preload_sum[lane][address]);
      end
    end
  end

  always @(bench.preload_serial) begin
    #1;
    bench.preload_done = bench.preload_serial;
  end

endmodule
