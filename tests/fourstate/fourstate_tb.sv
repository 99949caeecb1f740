// Four-state reset check
`timescale 1ns/1ps

module fourstate_tb;

  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 0;
  logic hresetn = 0;

  always #4.1665 core_clk = ~core_clk;
  always #5 hclk = ~hclk;

  // Quiet inputs
  logic [63:0] cmd_data = '0;
  logic [95:0] res_data = '0;
  logic [95:0] mrd_data = '0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic cmd_ready, res_ready, mrq_valid, mrd_ready, wb_valid, wb_last;
  logic [31:0] mrq_addr;
  logic [95:0] wb_data;
  logic ahb_hreadyout, ahb_hresp;
  logic [31:0] ahb_hrdata;

  iringa_dmc dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .hclk(hclk), .hresetn(hresetn),
    .cmd_valid(1'b0), .cmd_data(cmd_data), .cmd_ready(cmd_ready),
    .res_valid(1'b0), .res_data(res_data), .res_ready(res_ready),
    .mrq_valid(mrq_valid), .mrq_addr(mrq_addr), .mrq_ready(1'b1),
    .mrd_valid(1'b0), .mrd_data(mrd_data), .mrd_ready(mrd_ready),
    .wb_valid(wb_valid), .wb_last(wb_last), .wb_data(wb_data), .wb_ready(1'b1),
    .ahb_hsel(1'b0), .ahb_haddr(16'h0), .ahb_htrans(2'b00), .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010), .ahb_hburst(3'b000), .ahb_hprot(4'b0011), .ahb_hwdata(32'h0),
    .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out)
  );

  wire [7:0] control = {cmd_ready, res_ready, mrq_valid, mrd_ready, wb_valid, wb_last, ahb_hreadyout, ahb_hresp};
  integer unknown_cycles = 0;
  integer checked_cycles = 0;
  logic checking = 0;

  // Count unknown control outputs once the resets have acted
  always @(posedge core_clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("unknown control output at %0t ns: cmd_ready res_ready mrq_valid mrd_ready wb_valid wb_last hreadyout hresp = %b", $time, control);
      end
    end
  end

  initial begin
    $display("fourstate: resets asserted");
    #120;
    hresetn = 1;
    #40;
    core_rst_n = 1;
    $display("fourstate: resets released");
    repeat (3) @(posedge core_clk);
    checking = 1;
    #3000;
    $display("fourstate: %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles == 0 && checked_cycles > 300)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
