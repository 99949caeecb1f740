// Register crossing, core side
module dmc_crossing_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hresetn,
  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,

  output logic        access_valid,
  output logic        access_active,
  input  logic        complete,
  input  logic [31:0] complete_data
);

  logic request_seen;
  logic host_alive;

  // Bring the request and the fabric reset into the core domain
  dmc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  dmc_sync u_host_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hresetn),
    .q     (host_alive)
  );

  assign access_active = request_seen && host_alive;
  assign access_valid = access_active && !acknowledge;

  // Acknowledge a completed access until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!access_active) begin
      acknowledge <= 1'b0;
    end else if (access_valid && complete) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && complete) begin
      acknowledge_data <= complete_data;
    end
  end

endmodule
