// Register crossing
module dmc_register_crossing (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        host_start,
  input  logic [5:0]  host_register,
  input  logic        host_write,
  input  logic [31:0] host_data,
  input  logic [9:0]  host_table_select,
  input  logic [31:0] host_table_low,
  output logic        host_done,
  output logic        host_fail,
  output logic        host_idle,
  output logic [31:0] host_read_data,
  output logic        host_core_in_reset,

  output logic        core_access_valid,
  output logic        core_access_active,
  output logic [5:0]  core_register,
  output logic        core_write,
  output logic [31:0] core_data,
  output logic [9:0]  core_table_select,
  output logic [31:0] core_table_low,
  input  logic        core_complete,
  input  logic [31:0] core_complete_data
);

  logic request;
  logic acknowledge;

  dmc_crossing_host u_host (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .start            (host_start),
    .start_register   (host_register),
    .start_write      (host_write),
    .start_data       (host_data),
    .done             (host_done),
    .fail             (host_fail),
    .idle             (host_idle),
    .core_in_reset    (host_core_in_reset),
    .core_reset_n     (core_rst_n),
    .request          (request),
    .request_register (core_register),
    .request_write    (core_write),
    .request_data     (core_data),
    .acknowledge      (acknowledge)
  );

  dmc_crossing_core u_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .hresetn          (hresetn),
    .request          (request),
    .acknowledge      (acknowledge),
    .acknowledge_data (host_read_data),
    .access_valid     (core_access_valid),
    .access_active    (core_access_active),
    .complete         (core_complete),
    .complete_data    (core_complete_data)
  );

  // Table select and low word
  // Read them directly: AHB waits on the access, so they stay still until it completes.
  assign core_table_select = host_table_select;
  assign core_table_low = host_table_low;

endmodule
