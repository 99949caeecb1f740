// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int LEAD = 4;
  localparam int SIGNATURE_BITS = 18;
  localparam int CYCLES = LONGEST + LEAD + SIGNATURE_BITS + 16;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Design in shift mode
  // Both clocks run from one 25 MHz source, the resets are held off at their
  // pins and every functional input is held low.
`ifdef SCAN_TOP
  iringa_dmc dut (
    .core_clk(clock), .core_rst_n(1'b1), .hclk(clock), .hresetn(1'b1),
    .cmd_valid(1'b0), .cmd_data(64'd0),
    .res_valid(1'b0), .res_data(96'd0),
    .mrq_ready(1'b0), .mrd_valid(1'b0), .mrd_data(96'd0), .wb_ready(1'b0),
    .ahb_hsel(1'b0), .ahb_haddr(16'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd0),
    .ahb_hburst(3'd0), .ahb_hprot(4'd0), .ahb_hwdata(32'd0), .ahb_hready(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  // Hold clk_en low so that only scan_en opens the root clock gate
  dmc_lane dut (
    .core_clk(clock), .rst_n(1'b1), .clk_en(1'b0),
    .ref_valid(1'b0), .ref_addr(9'd0), .ref_data(96'd0),
    .job_valid(1'b0), .job_data(32'd0),
    .rsd_req_ready(1'b0), .rsd_valid(1'b0), .rsd_data(96'd0),
    .out_ready(1'b0), .tbl_valid(1'b0), .tbl_addr(6'd0), .tbl_data(64'd0),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // Stream of one chain
  // Zeros, then runs of one, two and three ones, the chain number and a
  // closing one, then zeros. Few edges keep the netlist quiet, and the chain
  // number tells crossed chains apart.
  function automatic logic stimulus(input int chain, input int cycle);
    logic [SIGNATURE_BITS-1:0] signature;
    int position;
    signature = {10'b1011011100, 5'(chain), 3'b001};
    position = cycle - LEAD;
    if (position < 0 || position >= SIGNATURE_BITS)
      return 1'b0;
    return signature[SIGNATURE_BITS - 1 - position];
  endfunction

  int first_one [CHAINS];
  int first_error [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  // Compare every scan_out with its scan_in, one chain length earlier
  task automatic check(input int cycle);
    logic value;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = scan_out[chain];
      if (value === 1'b1 && first_one[chain] < 0)
        first_one[chain] = cycle;
      if (cycle >= chain_length(chain)) begin
        expected = stimulus(chain, cycle - chain_length(chain));
        if (value !== expected) begin
          if (value === 1'b0 || value === 1'b1)
            mismatches[chain]++;
          else
            unknowns[chain]++;
          if (first_error[chain] < 0)
            first_error[chain] = cycle;
        end
      end
    end
  endtask

  int delay;
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_one[chain] = -1;
      first_error[chain] = -1;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns", CHAINS, LONGEST, CYCLES, PERIOD);

    // Shift
    // Drive scan_in after the falling edge and sample scan_out 1 ns before
    // the rising edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus(chain, cycle);
      #(PERIOD / 2 - 1.0);
      check(cycle);
      #1.0 clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      if ((cycle + 1) % 500 == 0)
        $display("scan: shift cycle %0d of %0d", cycle + 1, CYCLES);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = first_one[chain] < 0 ? -1 : first_one[chain] - LEAD;
      if (delay != chain_length(chain) || mismatches[chain] != 0 || unknowns[chain] != 0)
        failed++;
      $display("scan chain %0d: length %0d, delay %0d, %0d mismatches, %0d unknown, first error at cycle %0d, %s",
               chain, chain_length(chain), delay, mismatches[chain], unknowns[chain], first_error[chain],
               delay == chain_length(chain) && mismatches[chain] == 0 && unknowns[chain] == 0 ? "PASS" : "FAIL");
    end
    $display("scan: simulation finished, %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
