// Two-flop synchronizer
module dmc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sg13g2_dfrbpq_1 u_meta (
      .CLK     (clk),
      .RESET_B (rst_n),
      .D       (d[bit_index]),
      .Q       (meta[bit_index])
    );

    sg13g2_dfrbpq_1 u_stable (
      .CLK     (clk),
      .RESET_B (rst_n),
      .D       (meta[bit_index]),
      .Q       (q[bit_index])
    );
  end

endmodule
