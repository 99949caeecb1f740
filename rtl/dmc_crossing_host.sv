// Register crossing, fabric side
module dmc_crossing_host (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        start,
  input  logic [5:0]  start_register,
  input  logic        start_write,
  input  logic [31:0] start_data,
  output logic        done,
  output logic        fail,
  output logic        idle,
  output logic        core_in_reset,

  input  logic        core_reset_n,
  output logic        request,
  output logic [5:0]  request_register,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge
);

  logic acknowledge_seen;
  logic core_alive;
  logic releasing;

  // Bring the acknowledge and the core reset into the fabric domain
  dmc_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  dmc_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_alive)
  );

  assign core_in_reset = !core_alive;
  assign idle = !request && !acknowledge_seen;
  assign done = request && !releasing && acknowledge_seen && core_alive;
  assign fail = request && !releasing && !core_alive;

  // Hold the request until the transfer completes on AHB
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
      releasing <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (releasing) begin
      request <= 1'b0;
      releasing <= 1'b0;
    end else if (fail) begin
      request <= 1'b0;
    end else if (done) begin
      releasing <= 1'b1;
    end
  end

  // Hold the access while the core samples it
  always_ff @(posedge hclk) begin
    if (start) begin
      request_register <= start_register;
      request_write <= start_write;
      request_data <= start_data;
    end
  end

endmodule
