// Lane throughput probe
`timescale 1ns/1ps

module lane_throughput_tb;

  parameter int MULTIPLIERS = 4;

  localparam int BEAT_CAPACITY = 18;
  localparam int JOBS_HELD = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  logic        ref_valid = 1'b0;
  logic [8:0]  ref_addr = '0;
  logic [95:0] ref_data = '0;
  logic        job_valid = 1'b0;
  logic [31:0] job_data = '0;
  logic        job_ready;
  logic        rsd_req_valid;
  logic [7:0]  rsd_req_index;
  logic        rsd_valid = 1'b0;
  logic [95:0] rsd_data = '0;
  logic        out_valid;
  logic [7:0]  out_job;
  logic        out_last;
  logic [95:0] out_data;
  logic        tbl_valid = 1'b0;
  logic [5:0]  tbl_addr = '0;
  logic [63:0] tbl_data = '0;
  logic [1:0]  scan_out;

  dmc_lane #(
    .MULTIPLIERS (MULTIPLIERS)
  ) dut (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .clk_en        (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .ref_valid     (ref_valid),
    .ref_addr      (ref_addr),
    .ref_data      (ref_data),
    .job_valid     (job_valid),
    .job_data      (job_data),
    .job_ready     (job_ready),
    .rsd_req_valid (rsd_req_valid),
    .rsd_req_index (rsd_req_index),
    .rsd_req_ready (1'b1),
    .rsd_valid     (rsd_valid),
    .rsd_data      (rsd_data),
    .out_valid     (out_valid),
    .out_job       (out_job),
    .out_last      (out_last),
    .out_data      (out_data),
    .out_ready     (1'b1),
    .tbl_valid     (tbl_valid),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data)
  );

  // Run options
  int writes = 1;
  int parts = 2;
  int frame = 0;
  int terms = 16;
  int latency = 24;
  int jobs = 40;
  int warmup = 8;

  // Worst field-predicted job: four field vectors of four terms and a parity mask
  // Worst frame-predicted job: two frame vectors of four terms, no mask
  function automatic logic [31:0] header_beat(input int job);
    header_beat = {7'd0, 5'(terms), frame ? 2'd0 : 2'd1, 1'b1, 1'b1, 8'(job), 8'(job)};
  endfunction

  function automatic logic [31:0] term_beat(input int term, input int slot);
    int vector;
    int lower_block;
    int right_block;
    logic [3:0] k1;
    logic [3:0] k2;
    logic two;
    vector      = term / 4;
    lower_block = (term / 2) % 2;
    right_block = term % 2;
    two         = parts == 2 && !frame;
    k1          = frame ? 4'd6 : 4'd4;
    k2          = 4'd12;
    term_beat = {4'd0, 1'(right_block), 4'd5, two ? 2'd1 : 2'd0,
                 two, 1'(lower_block), k2,
                 1'b1, 1'(lower_block), k1,
                 frame ? 1'b1 : 1'(vector % 2), 8'(slot)};
  endfunction

  // Reference data of each beat
  function automatic logic [95:0] block_beat(input int slot, input int beat);
    block_beat = {8{12'(slot * 5 + beat * 3 + 1)}};
  endfunction

  // Top side: job beats, fetches and bank writes
  logic [31:0] beat_fifo [0:8191];
  int          beat_head = 0;
  int          beat_tail = 0;
  int          fetch_slots [0:4095];
  int          fetch_due [0:4095];
  int          fetch_head = 0;
  int          fetch_tail = 0;
  int          cycle = 0;
  int          admitted = 0;
  int          finished = 0;
  int          next_slot = 0;
  int          pushing_terms = 0;
  int          return_free = 0;
  int          return_beat = 0;
  int          conflict_cycles = 0;
  logic        started = 1'b0;

  real done_ns [0:1023];
  int  expected_job = 0;

  always @(posedge clk) begin
    if (started) begin
      cycle <= cycle + 1;

      // Record when each job's last beat leaves
      if (out_valid) begin
        if (out_job != 8'(expected_job)) begin
          $display("PROBE FAIL: beat of job %0d where job %0d was due", out_job, expected_job % 256);
          $finish;
        end
        if (out_last) begin
          done_ns[expected_job] = $realtime;
          expected_job = expected_job + 1;
          finished = finished + 1;
        end
      end

      // Take beats into the lane
      if (job_valid && job_ready) begin
        beat_head = beat_head + 1;
      end

      // Admit a job as the job scheduler would
      // It needs room for all its beats ahead of the lane, fewer than four jobs
      // held and free bank slots, so its fetches start while the lane still
      // works on the previous job.
      if (writes && pushing_terms == 0 && admitted < jobs
          && beat_tail - beat_head + terms < BEAT_CAPACITY
          && admitted - finished < JOBS_HELD
          && (admitted - finished + 1) * terms <= 256) begin
        beat_fifo[beat_tail] = header_beat(admitted);
        beat_tail = beat_tail + 1;
        pushing_terms = terms;
        admitted      = admitted + 1;
      end else if (pushing_terms != 0) begin
        beat_fifo[beat_tail] = term_beat(terms - pushing_terms, next_slot);
        beat_tail = beat_tail + 1;
        fetch_slots[fetch_tail] = next_slot;
        fetch_due[fetch_tail] = cycle + latency;
        fetch_tail = fetch_tail + 1;
        next_slot     = (next_slot + 1) % 256;
        pushing_terms = pushing_terms - 1;
      end

      // Return each fetch as two beats, one beat a cycle
      ref_valid <= 1'b0;
      if (fetch_tail != fetch_head && fetch_due[fetch_head] <= cycle && return_free <= cycle) begin
        ref_valid   <= 1'b1;
        ref_addr    <= 9'(2 * fetch_slots[fetch_head] + return_beat);
        ref_data    <= block_beat(fetch_slots[fetch_head], return_beat);
        return_free = cycle + 1;
        if (return_beat == 1) begin
          fetch_head = fetch_head + 1;
        end
        return_beat = 1 - return_beat;
      end

      // Present the next job beat from a register
      job_valid <= beat_tail != beat_head;
      job_data  <= beat_fifo[beat_head];
    end
  end

  // Count bank reads refused for a write, and headers waiting for blocks
  int landing_cycles = 0;

  always @(posedge clk) begin
    if (started && dut.banks.read_request && !dut.banks.read_grant) begin
      conflict_cycles <= conflict_cycles + 1;
    end
    if (started && dut.control.beat_present && dut.control.terms_left == 5'd0
        && dut.control.available < {4'd0, dut.control.header_terms}) begin
      landing_cycles <= landing_cycles + 1;
    end
  end

  // Answer residual requests at the second and third edges
  logic request_taken = 1'b0;
  logic request_second = 1'b0;

  always @(posedge clk) begin
    request_taken  <= rsd_req_valid;
    request_second <= request_taken;
    rsd_valid      <= request_taken || request_second;
    rsd_data       <= {8{12'(rsd_req_index)}};
  end

  // Load the table, start the stream and report
  initial begin
    real per_block;
    int  first;
    void'($value$plusargs("writes=%d", writes));
    void'($value$plusargs("parts=%d", parts));
    void'($value$plusargs("frame=%d", frame));
    if (frame) begin
      terms = 8;
      parts = 1;
    end
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("jobs=%d", jobs));
    if (!writes) begin
      jobs = 256 / terms;
      warmup = 2;
    end
    $display("probe: MULTIPLIERS=%0d, %s block, %0d-part terms, bank writes %s, %0d jobs",
             MULTIPLIERS, frame ? "frame" : "field", parts, writes ? "while computing" : "none", jobs);

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Fill every table entry with a non-zero value
    for (int word = 0; word < 64; word++) begin
      @(negedge clk);
      tbl_valid = 1'b1;
      tbl_addr  = 6'(word);
      for (int c = 0; c < 4; c++) begin
        tbl_data[16*c +: 16] = 16'(4096 + 16 * word + c);
      end
    end
    @(negedge clk);
    tbl_valid = 1'b0;
    repeat (4) @(negedge clk);

    // Preload every job's blocks when no writes may meet the computation
    if (!writes) begin
      for (int slot = 0; slot < 256; slot++) begin
        for (int beat = 0; beat < 2; beat++) begin
          ref_valid = 1'b1;
          ref_addr  = 9'(2 * slot + beat);
          ref_data  = block_beat(slot, beat);
          @(negedge clk);
        end
      end
      ref_valid = 1'b0;
      repeat (8) @(negedge clk);
      for (int job = 0; job < jobs; job++) begin
        beat_fifo[beat_tail] = header_beat(job);
        beat_tail = beat_tail + 1;
        for (int term = 0; term < terms; term++) begin
          beat_fifo[beat_tail] = term_beat(term, job * terms + term);
          beat_tail = beat_tail + 1;
        end
      end
    end

    started = 1'b1;
    fork
      wait (expected_job == jobs);
      begin
        repeat (jobs * 2000) @(posedge clk);
        $display("PROBE FAIL: %0d of %0d jobs finished", expected_job, jobs);
        $finish;
      end
    join_any

    first = warmup;
    if ($test$plusargs("intervals")) begin
      for (int job = 1; job < jobs; job++) begin
        $display("probe: job %0d done %0.1f cycles after job %0d", job, (done_ns[job] - done_ns[job - 1]) / 8.333, job - 1);
      end
    end
    // Leave out the last job, which no later job slows
    per_block = (done_ns[jobs - 2] - done_ns[first]) / 8.333 / real'(jobs - 2 - first);
    $display("PROBE MULTIPLIERS=%0d block=%s parts=%0d writes=%0d latency=%0d: %0.1f cycles per block over jobs %0d to %0d, %0d bank reads refused, %0d cycles with a header waiting for its blocks",
             MULTIPLIERS, frame ? "frame" : "field", parts, writes, writes ? latency : 0, per_block, first + 1, jobs - 2, conflict_cycles, landing_cycles);
    $finish;
  end

endmodule
