// Two-entry beat buffer
module dmc_beat_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_load;
  logic             in_take;

  assign in_ready = !spare_valid;
  assign in_take = in_valid && !spare_valid;
  assign out_load = !out_valid || out_ready;

  // Load the output beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= spare_valid || in_take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (spare_valid || in_valid)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Park a beat while the output stalls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (out_load) begin
      spare_valid <= 1'b0;
    end else if (in_take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && !out_load) begin
      spare_data <= in_data;
    end
  end

endmodule
