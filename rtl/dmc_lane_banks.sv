// Reference banks

module dmc_lane_banks (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          ref_valid,
  input  logic [8:0]    ref_addr,
  input  logic [95:0]   ref_data,

  input  logic          read_request,
  input  logic [8:0]    read_address,
  input  logic          read_slot,
  output logic          read_grant,

  output logic          block_landed,
  output logic [383:0]  block,
  output logic          block_done,
  output logic          block_done_slot
);

  logic        input_valid;
  logic [8:0]  input_address;
  logic [95:0] input_data;

  // Capture the bank write at the lane boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ref_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_address <= ref_addr;
    input_data    <= ref_data;
  end

  // Writes win the banks; a refused read retries
  assign read_grant = read_request && !input_valid;

  logic [2:0]  read_issued;
  logic [2:0]  read_output;
  logic [2:0]  read_capture;
  logic [95:0] captured;

  for (genvar b = 0; b < 2; b++) begin : bank
    logic        enable;
    logic        write;
    logic        read;
    logic [8:0]  address;
    logic [47:0] write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Register the bank pins beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write  <= 1'b0;
        read   <= 1'b0;
      end else begin
        enable <= input_valid || read_grant;
        write  <= input_valid;
        read   <= read_grant;
      end
    end

    always_ff @(posedge clk) begin
      address    <= input_valid ? input_address : read_address;
      write_data <= input_data[48*b +: 48];
    end

    dmc_sram_512x64 macro (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .read       (read),
      .address    (address),
      .write_data ({16'd0, write_data}),
      .read_data  (read_data)
    );

    // Capture the read row straight from the macro
    always_ff @(posedge clk) begin
      captured[48*b +: 48] <= read_data[47:0];
    end

    if (b == 0) begin : landing
      assign block_landed = write && address[0];
    end
  end

  // Follow each read to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued  <= 3'd0;
      read_output  <= 3'd0;
      read_capture <= 3'd0;
    end else begin
      read_issued  <= {read_grant, read_slot, read_address[0]};
      read_output  <= read_issued;
      read_capture <= read_output;
    end
  end

  // Store both rows of the half in the operand buffer
  for (genvar k = 0; k < 4; k++) begin : block_half
    localparam logic [1:0] HALF = k;

    logic        half_clock;
    logic [95:0] half_data;

    dmc_clock_gate half_gate (
      .clk         (clk),
      .enable      (read_capture[2] && read_capture[1:0] == HALF),
      .test_enable (test_enable),
      .gated_clk   (half_clock)
    );

    always_ff @(posedge half_clock) begin
      half_data <= captured;
    end

    assign block[96*k +: 96] = half_data;
  end

  assign block_done      = read_capture[2] && read_capture[0];
  assign block_done_slot = read_capture[1];

endmodule
