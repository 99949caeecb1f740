// Fixed latency bench
`timescale 1ns / 1ps

module latency_tb;

  localparam real HALF_PERIOD = 4.167;
  localparam real PERIOD = 2.0 * HALF_PERIOD;
  localparam int LANES = 4;
  localparam int REFERENCE_BOUND = 5;
  localparam int ARITHMETIC_BOUND = 1;
  localparam int RETURN_DELAY = 6;
  localparam real WATCHDOG = 100000.0;
  localparam int HISTORY = 16384;
  localparam int BLOCKS = 6;
  localparam int REQUESTS = 2 * BLOCKS;
  localparam int BEATS = 2 * REQUESTS;
  localparam int WRITES = 512;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #5 hclk = ~hclk;

  // Ports
  logic        cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  wire         cmd_ready;
  logic        res_valid = 1'b0;
  logic [95:0] res_data = '0;
  wire         res_ready;
  wire         mrq_valid;
  wire  [31:0] mrq_addr;
  logic        mrq_ready = 1'b1;
  logic        mrd_valid = 1'b0;
  logic [95:0] mrd_data = '0;
  wire         mrd_ready;
  wire         wb_valid;
  wire         wb_last;
  wire  [95:0] wb_data;
  logic        wb_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [11:0] scan_out;

  iringa_dmc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .mrq_valid     (mrq_valid),
    .mrq_addr      (mrq_addr),
    .mrq_ready     (mrq_ready),
    .mrd_valid     (mrd_valid),
    .mrd_data      (mrd_data),
    .mrd_ready     (mrd_ready),
    .wb_valid      (wb_valid),
    .wb_last       (wb_last),
    .wb_data       (wb_data),
    .wb_ready      (wb_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // Netlist probes
  wire [LANES-1:0]        lane_out_valid;
  wire [2*LANES-1:0]      bank_clock;
  wire [2*LANES-1:0]      bank_enable;
  wire [2*LANES-1:0]      bank_write;
  wire [2*LANES*9-1:0]    bank_address;
  wire [2*LANES*64-1:0]   bank_data;
  wire [LANES*384-1:0]    p_registers;
  wire [LANES*192-1:0]    residual_registers;
  wire [LANES*96-1:0]     result_inputs;
  wire [LANES*96-1:0]     result_registers;

  `include "probes.svh"

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("bench: ERROR %s", message);
  endtask

  // Stimulus data
  // Coefficient 0 of every row carries the request, beat and row, so that each
  // 48-bit bank word of a return beat is unique. Coefficients 1 and 2 are kept
  // positive and negative, so that the residuals below saturate both ways.
  function automatic logic [95:0] reference_beat(input int request, input int beat);
    logic [95:0] data;
    int          row;
    data = '0;
    for (int r = 0; r < 2; r++) begin
      row = 2 * beat + r;
      data[12 * (4 * r + 0) +: 12] = {1'b0, 5'(request), 1'(beat), 1'(r), 4'b0101};
      data[12 * (4 * r + 1) +: 12] = 12'(16 + (request * 37 + row * 11) % 900);
      data[12 * (4 * r + 2) +: 12] = 12'(-(16 + (request * 53 + row * 7) % 900));
      data[12 * (4 * r + 3) +: 12] = 12'((request * 29 + row * 13) % 401 - 200);
    end
    return data;
  endfunction

  function automatic logic [95:0] residual_beat(input int block, input int beat);
    logic [95:0] data;
    int          row;
    data = '0;
    for (int r = 0; r < 2; r++) begin
      row = 2 * beat + r;
      data[12 * (4 * r + 0) +: 12] = 12'(block * 3 + row - 5);
      data[12 * (4 * r + 1) +: 12] = 12'(2047);
      data[12 * (4 * r + 2) +: 12] = 12'(-2048);
      data[12 * (4 * r + 3) +: 12] = 12'(row * 100 - 150);
    end
    return data;
  endfunction

  // Expected completion
  function automatic logic [11:0] completed(input logic [23:0] p, input logic [11:0] residual, input bit average);
    logic signed [25:0] prediction;
    logic signed [25:0] sum;
    prediction = average ? (26'($signed(p)) + 26'sd4) >>> 3 : (26'($signed(p)) + 26'sd2) >>> 2;
    sum = prediction + 26'($signed(residual));
    if (sum > 26'sd2047) return 12'h7FF;
    if (sum < -26'sd2048) return 12'h800;
    return sum[11:0];
  endfunction

  function automatic logic [47:0] completed_row(input logic [383:0] p, input logic [191:0] residual, input int row);
    logic [47:0] result;
    for (int k = 0; k < 4; k++) begin
      result[12 * k +: 12] = completed(p[24 * (4 * row + k) +: 24], residual[48 * row + 12 * k +: 12], 1'b1);
    end
    return result;
  endfunction

  // AHB writes
  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) fail($sformatf("AHB write of 0x%08h to 0x%03h ended with ERROR", data, address));
  endtask

  // Core-side sources
  task automatic send_command(input logic [63:0] beat);
    @(posedge core_clk);
    #1;
    cmd_valid = 1'b1;
    cmd_data = beat;
    do @(posedge core_clk); while (cmd_ready !== 1'b1);
    #1;
    cmd_valid = 1'b0;
  endtask

  task automatic send_residual(input logic [95:0] beat);
    @(posedge core_clk);
    #1;
    res_valid = 1'b1;
    res_data = beat;
    do @(posedge core_clk); while (res_ready !== 1'b1);
    #1;
    res_valid = 1'b0;
  endtask

  // Edge bookkeeping
  // Every sample below is taken at a core_clk edge, before the flip-flops move,
  // so a sample at edge k shows what the registers took at edge k - 1.
  real first_edge = -1.0;
  int  edge_index = 0;

  function automatic int edge_at(input real moment);
    return $rtoi((moment - first_edge) / PERIOD + 0.5);
  endfunction

  // Memory model
  int          requests = 0;
  int          due [REQUESTS];
  int          returned = 0;
  int          return_beat = 0;
  int          accepted = 0;
  real         accept_time [BEATS];
  int          accept_request [BEATS];
  int          accept_beat [BEATS];
  logic [95:0] accept_data [BEATS];
  int          writeback_beats = 0;

  always @(posedge core_clk) begin
    if (first_edge < 0.0) first_edge = $realtime;
    edge_index = edge_at($realtime);

    if (mrq_valid === 1'b1 && mrq_ready) begin
      if (requests < REQUESTS) due[requests] = edge_index + RETURN_DELAY;
      else fail($sformatf("read request %0d (0x%08h) beyond the %0d expected", requests, mrq_addr, REQUESTS));
      requests++;
    end

    if (mrd_valid && mrd_ready === 1'b1 && accepted < BEATS) begin
      accept_time[accepted] = $realtime;
      accept_request[accepted] = returned;
      accept_beat[accepted] = return_beat;
      accept_data[accepted] = mrd_data;
      accepted++;
      if (return_beat == 1) returned++;
      return_beat = 1 - return_beat;
    end

    if (wb_valid === 1'b1 && wb_ready) writeback_beats++;

    #1;
    if (returned < requests && returned < REQUESTS && edge_index >= due[returned]) begin
      mrd_valid = 1'b1;
      mrd_data = reference_beat(returned, return_beat);
    end else begin
      mrd_valid = 1'b0;
    end
  end

  // Bank writes at the macros
  int          writes = 0;
  real         write_time [WRITES];
  int          write_slot [WRITES];
  logic [8:0]  write_address [WRITES];
  logic [47:0] write_word [WRITES];

  for (genvar slot = 0; slot < 2 * LANES; slot++) begin : g_bank
    always @(posedge bank_clock[slot]) begin
      if (bank_enable[slot] === 1'b1 && bank_write[slot] === 1'b1 && writes < WRITES) begin
        write_time[writes] = $realtime;
        write_slot[writes] = slot;
        write_address[writes] = bank_address[9 * slot +: 9];
        write_word[writes] = bank_data[64 * slot +: 48];
        writes++;
      end
    end
  end

  // Accumulator operands and result
  // Two counts are kept. The capture count runs from the last edge at which any
  // operand register of the job moved to the edge at which the result register
  // took row 0. The logic count runs from the edge at which the operand
  // registers first imply the final row 0 result to the edge at which that
  // result stands at the result register's input. Row 0 is often final before
  // the last operand lands, so only the logic count sees an extra register.
  logic [575:0] operands_before [LANES];
  logic [47:0]  implied_before [LANES];
  int           operands_edge [LANES];
  int           implied_edge [LANES];
  logic [47:0]  input_history [LANES][HISTORY];
  logic [47:0]  register_history [LANES][HISTORY];
  bit           measured [LANES];
  bit           arithmetic_wrong [LANES];
  int           capture_cycles [LANES];
  int           logic_cycles [LANES];
  int           saturated_high = 0;
  int           saturated_low = 0;
  int           in_range = 0;

  always @(posedge core_clk) begin
    logic [575:0] operands;
    logic [383:0] p_now;
    logic [191:0] residual_now;
    logic [47:0]  implied;
    logic [47:0]  expected [2];
    int           input_edge;
    int           capture_edge;
    #0;
    for (int lane = 0; lane < LANES; lane++) begin
      p_now = p_registers[384 * lane +: 384];
      residual_now = residual_registers[192 * lane +: 192];
      operands = {p_now, residual_now};
      implied = completed_row(p_now, residual_now, 0);
      if (operands !== operands_before[lane]) operands_edge[lane] = edge_index - 1;
      if (implied !== implied_before[lane]) implied_edge[lane] = edge_index - 1;
      operands_before[lane] = operands;
      implied_before[lane] = implied;
      if (edge_index < HISTORY) begin
        input_history[lane][edge_index] = result_inputs[96 * lane +: 48];
        register_history[lane][edge_index] = result_registers[96 * lane +: 48];
      end

      // Measure the lane's first job once its first beat is presented
      if (!measured[lane] && lane_out_valid[lane] === 1'b1) begin
        measured[lane] = 1'b1;
        expected[0] = implied;
        expected[1] = completed_row(p_now, residual_now, 1);
        input_edge = -1;
        for (int k = implied_edge[lane] + 1; k <= edge_index && input_edge < 0; k++) begin
          if (input_history[lane][k] === expected[0]) input_edge = k;
        end
        capture_edge = -1;
        for (int k = operands_edge[lane] + 1; k <= edge_index && capture_edge < 0; k++) begin
          if (register_history[lane][k] === expected[0]) capture_edge = k - 1;
        end
        logic_cycles[lane] = input_edge < 0 ? -1 : input_edge - implied_edge[lane];
        capture_cycles[lane] = capture_edge < 0 ? -1 : capture_edge - operands_edge[lane];
        $display("bench: lane %0d: operands last moved at edge %0d, result register took row 0 at edge %0d", lane,
                 operands_edge[lane], capture_edge);
        $display("bench: lane %0d: row 0 result %012h implied by the operand registers at edge %0d, at the result register input at edge %0d",
                 lane, expected[0], implied_edge[lane], input_edge);
        if (input_edge < 0) begin
          arithmetic_wrong[lane] = 1'b1;
          fail($sformatf("lane %0d: the result register input never showed row 0 %012h", lane, expected[0]));
        end
        if (capture_edge < 0) begin
          arithmetic_wrong[lane] = 1'b1;
          fail($sformatf("lane %0d: the result register never took row 0 %012h", lane, expected[0]));
        end
        if (result_registers[96 * lane +: 48] !== expected[0] || result_registers[96 * lane + 48 +: 48] !== expected[1]) begin
          arithmetic_wrong[lane] = 1'b1;
          fail($sformatf("lane %0d: result registers hold %012h %012h, expected %012h %012h", lane,
                         result_registers[96 * lane + 48 +: 48], result_registers[96 * lane +: 48], expected[1], expected[0]));
        end
        for (int r = 0; r < 2; r++) begin
          for (int k = 0; k < 4; k++) begin
            if (expected[r][12 * k +: 12] == 12'h7FF) saturated_high++;
            else if (expected[r][12 * k +: 12] == 12'h800) saturated_low++;
            else in_range++;
          end
        end
      end
    end
  end

  // Reference path report
  task automatic report_reference();
    int lowest;
    int highest;
    int matched;
    int bank_edge [2];
    int bank_lane [2];
    int bank_entry [2];
    int cycles;
    $display("bench: reference path, return port to bank write");
    $display("bench:   beat  request  lane  bank address  accepted at edge  bank write at edge  cycles");
    lowest = 1 << 30;
    highest = -1;
    matched = 0;
    for (int n = 0; n < accepted; n++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_edge[bank] = -1;
        bank_lane[bank] = -1;
        bank_entry[bank] = -1;
        for (int w = 0; w < writes && bank_edge[bank] < 0; w++) begin
          if (write_slot[w] % 2 == bank && write_time[w] > accept_time[n]
              && write_word[w] === accept_data[n][48 * bank +: 48]) begin
            bank_edge[bank] = edge_at(write_time[w]);
            bank_lane[bank] = write_slot[w] / 2;
            bank_entry[bank] = w;
          end
        end
      end
      if (bank_edge[0] < 0 || bank_edge[1] < 0) begin
        fail($sformatf("return beat %0d (request %0d beat %0d) never reached both banks", n, accept_request[n], accept_beat[n]));
      end else if (bank_edge[0] != bank_edge[1] || bank_lane[0] != bank_lane[1]) begin
        fail($sformatf("return beat %0d was written to lane %0d bank 0 at edge %0d and lane %0d bank 1 at edge %0d",
                       n, bank_lane[0], bank_edge[0], bank_lane[1], bank_edge[1]));
      end else begin
        // Count the cycle in which the beat is presented as the first
        cycles = bank_edge[0] - edge_at(accept_time[n]) + 1;
        matched++;
        if (cycles < lowest) lowest = cycles;
        if (cycles > highest) highest = cycles;
        $display("bench:   %4d  %7d  %4d  %12d  %16d  %18d  %6d", n, accept_request[n], bank_lane[0],
                 write_address[bank_entry[0]], edge_at(accept_time[n]), bank_edge[0], cycles);
      end
    end
    if (accepted != BEATS) fail($sformatf("%0d return beats accepted, expected %0d", accepted, BEATS));
    if (matched == 0) begin
      $display("LATENCY1 measured none of %0d beats, bound %0d cycles: FAIL", accepted, REFERENCE_BOUND);
    end else begin
      $display("LATENCY1 %0d cycles (least %0d) over %0d of %0d beats, bound %0d cycles: %s", highest, lowest, matched,
               BEATS, REFERENCE_BOUND, (highest <= REFERENCE_BOUND && matched == BEATS) ? "PASS" : "FAIL");
    end
  endtask

  // Arithmetic report
  task automatic report_arithmetic();
    int    highest;
    int    lanes_measured;
    bit    wrong;
    string note;
    highest = -1;
    lanes_measured = 0;
    wrong = 1'b0;
    $display("bench: average, residual add and saturate");
    $display("bench:   lane  capture cycles  logic cycles");
    for (int lane = 0; lane < LANES; lane++) begin
      if (!measured[lane]) begin
        fail($sformatf("lane %0d presented no result", lane));
      end else begin
        lanes_measured++;
        wrong = wrong || arithmetic_wrong[lane];
        if (capture_cycles[lane] > highest) highest = capture_cycles[lane];
        if (logic_cycles[lane] > highest) highest = logic_cycles[lane];
        note = arithmetic_wrong[lane] ? "  result register wrong" : "";
        $display("bench:   %4d  %14d  %12d%s", lane, capture_cycles[lane], logic_cycles[lane], note);
      end
    end
    $display("bench:   coefficients checked: %0d saturated high, %0d saturated low, %0d in range",
             saturated_high, saturated_low, in_range);
    if (lanes_measured == 0 || highest < 0) begin
      $display("LATENCY2 simulation measured no result, bound %0d cycle: FAIL", ARITHMETIC_BOUND);
    end else begin
      $display("LATENCY2 simulation %0d cycle(s) over %0d of %0d lanes, bound %0d cycle: %s", highest, lanes_measured,
               LANES, ARITHMETIC_BOUND, (highest <= ARITHMETIC_BOUND && lanes_measured == LANES && !wrong) ? "PASS" : "FAIL");
    end
  endtask

  // Test sequence
  logic [63:0] shift_table [64];
  string       table_path;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      operands_before[lane] = 'x;
      implied_before[lane] = 'x;
      operands_edge[lane] = 0;
      implied_edge[lane] = 0;
      measured[lane] = 1'b0;
      arithmetic_wrong[lane] = 1'b0;
    end
    if (!$value$plusargs("table=%s", table_path)) table_path = "shift_table.hex";
    shift_table[0] = 'x;
    $readmemh(table_path, shift_table);
    if ($isunknown(shift_table[0]) || $isunknown(shift_table[63])) begin
      $display("bench: ERROR no shift table in %s", table_path);
      $display("LATENCY1 not run: FAIL");
      $display("LATENCY2 simulation not run: FAIL");
      $finish;
    end

    // Reset both domains
    $timeformat(-9, 1, " ns", 1);
    $display("bench: resets asserted");
    #100;
    hresetn = 1'b1;
    #50;
    core_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    $display("bench: resets released at %t", $realtime);

    // Load the shift table into every lane and enable the lanes
    for (int word = 0; word < 64; word++) begin
      ahb_write(16'h080, 32'(word << 8) | 32'hF);
      ahb_write(16'h084, shift_table[word][31:0]);
      ahb_write(16'h088, shift_table[word][63:32]);
      if (word % 16 == 15) $display("bench: %0d table words written", word + 1);
    end
    ahb_write(16'h090, 32'hF);
    $display("bench: TBL_VALID set at %t", $realtime);

    // Send one bidirectional frame macroblock with every block coded
    fork
      begin
        send_command({4'h1, 58'd0, 2'd3});
        send_command({4'h2, 34'd0, 3'd2, 2'd0, 1'b0, 6'h3F, 7'd1, 7'd1});
        send_command({4'h3, 31'd0, 12'd0, 14'd0, 1'b0, 1'b0, 1'b0});
        send_command({4'h3, 31'd0, 12'd0, 14'd0, 1'b0, 1'b0, 1'b1});
        $display("bench: macroblock sent at %t", $realtime);
      end
      begin
        for (int block = 0; block < BLOCKS; block++) begin
          send_residual(residual_beat(block, 0));
          send_residual(residual_beat(block, 1));
        end
        $display("bench: residuals sent at %t", $realtime);
      end
    join

    // Run until every block is written back
    wait (writeback_beats == 2 * BLOCKS);
    repeat (4) @(posedge core_clk);
    finish_bench();
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    fail($sformatf("time-out at %t: %0d reads, %0d beats returned, %0d writeback beats", $realtime, requests, accepted,
                   writeback_beats));
    finish_bench();
  end

  task automatic finish_bench();
    $display("bench: %0d reads, %0d return beats, %0d bank writes, %0d writeback beats at %t", requests, accepted,
             writes, writeback_beats, $realtime);
    report_reference();
    report_arithmetic();
    $display("bench: errors %0d", failures);
    $finish;
  endtask

endmodule
