// Power window bench
`timescale 1ns / 1ps

module power_tb (
  output logic window_open
);

  iringa_dmc_tb bench ();

  string test_name;

  // Window marks of the bench
  // The idle run flags its window with quiet_on, and the workload run stamps
  // the first and last blocks of its throughput window.
  initial if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  assign window_open = test_name == "idle" ? bench.quiet_on
                     : bench.window_first_ns > 0.0 && bench.window_last_ns == 0.0;

  // Lane clock enables held high, the bad input of the check
  initial begin
    if ($test$plusargs("force_clk_en")) begin
      $display("power_tb: lane clk_en forced high");
      force bench.dut.u_lane0.clk_en = 1'b1;
      force bench.dut.u_lane1.clk_en = 1'b1;
      force bench.dut.u_lane2.clk_en = 1'b1;
      force bench.dut.u_lane3.clk_en = 1'b1;
    end
  end

endmodule
