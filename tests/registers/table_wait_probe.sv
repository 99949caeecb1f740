// Table write wait probe

module table_wait_probe (
  input logic       clk,
  input logic       access_valid,
  input logic       access_write,
  input logic [5:0] access_register,
  input logic       complete,
  input logic       table_busy
);

  int counts [int];
  int cycles;
  bit counting;

  // Count core cycles from a TBL_DATA_HI request to its completion
  always @(posedge clk) begin
    if (access_valid && access_write && access_register == 6'h22) begin
      if (!counting) begin
        counting = 1'b1;
        cycles = 0;
      end
      if (complete) begin
        counts[cycles] = counts.exists(cycles) ? counts[cycles] + 1 : 1;
        counting = 1'b0;
      end else begin
        cycles++;
      end
    end else begin
      counting = 1'b0;
    end
  end

  // Print the spread at the end
  final begin
    foreach (counts[key]) $display("PROBE TBL_DATA_HI completed after %0d core cycles: %0d writes", key, counts[key]);
  end

endmodule

bind dmc_core_registers table_wait_probe u_table_wait_probe (
  .clk             (clk),
  .access_valid    (access_valid),
  .access_write    (access_write),
  .access_register (access_register),
  .complete        (complete),
  .table_busy      (table_busy)
);
