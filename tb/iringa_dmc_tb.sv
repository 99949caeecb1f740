`timescale 1ns / 1ps

// Iringa-DMC top-level bench
module iringa_dmc_tb;

  // Sizes
  localparam int CASE_MAX = 131072;
  localparam int LIST_MAX = 65536;
  localparam int SEGMENT_MAX = 256;
  localparam int QUEUE_MAX = 4096;
  localparam int FAIL_LIMIT = 10;
  localparam real HRESET_SKEW_NS = 1.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int BYPASS_CYCLES = 2;
  localparam int STALL_WATCHDOG = 40000;

  // Record types
  localparam logic [7:0] REC_SEGMENT = 8'h01;
  localparam logic [7:0] REC_END = 8'h02;
  localparam logic [7:0] REC_CMD = 8'h10;
  localparam logic [7:0] REC_RES = 8'h20;
  localparam logic [7:0] REC_AHB = 8'h30;
  localparam logic [7:0] REC_CONFIG = 8'h40;
  localparam logic [7:0] REC_MRQ = 8'h50;
  localparam logic [7:0] REC_WB = 8'h60;
  localparam logic [7:0] REC_WB_ALT = 8'h61;
  localparam logic [7:0] REC_INFO = 8'h70;

  // AHB operation kinds
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_POLL = 2;
  localparam int OP_DELAY = 3;
  localparam int OP_ENGINE = 4;

  // AHB operation flags
  localparam int FL_PIPELINED = 0;
  localparam int FL_ALTERNATE = 1;
  localparam int FL_MARK = 2;
  localparam int FL_IF_OKAY = 3;
  localparam int FL_QUIET = 4;
  localparam int FL_FOREIGN = 5;
  localparam int FL_SEQUENTIAL = 6;
  localparam int FL_HRESET = 7;

  // Extra AHB operation flags
  localparam int EX_UNLESS_OKAY = 0;
  localparam int EX_HRESET_BETWEEN_EDGES = 1;
  localparam int EX_ENGINE_BUSY = 2;

  // Expected AHB responses
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY = 2;

  // Writeback record flags
  localparam int WB_CODED = 0;
  localparam int WB_GROUP_START = 1;
  localparam int WB_GROUP_END = 2;
  localparam int WB_NEW_REQUIRED = 3;
  localparam int WB_PER_BLOCK = 4;

  // Mark outcomes
  localparam int MARK_NONE = 0;
  localparam int MARK_PENDING = 1;
  localparam int MARK_OKAY = 2;
  localparam int MARK_ERROR = 3;
  localparam int MARK_ABORTED = 4;

  // Gated streams
  localparam int ST_CMD = 0;
  localparam int ST_RES = 1;
  localparam int ST_CFG = 2;
  localparam int ST_AHB = 3;

  // Stall ports
  localparam int PORT_CMD = 0;
  localparam int PORT_RES = 1;
  localparam int PORT_MRQ = 2;
  localparam int PORT_WB = 3;
  localparam int PORT_MRD = 4;
  localparam int PORT_AHB = 5;
  localparam int PORT_DATA = 6;
  localparam int PORT_LATENCY = 7;

  // Configuration parameters
  localparam int CF_STALL_PCT = 1;      // 1 to 6, one per stall port
  localparam int CF_STALL_MAX = 11;     // 11 to 16, one per stall port
  localparam int CF_LATENCY_MIN = 21;
  localparam int CF_LATENCY_MAX = 22;
  localparam int CF_BURST = 23;
  localparam int CF_WB_HOLD = 24;
  localparam int CF_MRQ_HOLD = 25;
  localparam int CF_MRD_HOLD_FROM = 26;
  localparam int CF_NOISE = 27;
  localparam int CF_AHB_QUIET = 28;

  // Information keys
  localparam int INFO_WINDOW_FIRST = 1;
  localparam int INFO_WINDOW_LAST = 2;
  localparam int INFO_RESET_BLOCK = 3;
  localparam int INFO_RESET_OFFSET_PS = 4;
  localparam int INFO_TIMEOUT_US = 5;
  localparam int INFO_RESET_FROM_END = 6;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b0;

  // Command and residual ports
  logic        cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  wire         cmd_ready;
  logic        res_valid = 1'b0;
  logic [95:0] res_data = '0;
  wire         res_ready;

  // Memory ports
  wire         mrq_valid;
  wire  [31:0] mrq_addr;
  logic        mrq_ready = 1'b0;
  logic        mrd_valid = 1'b0;
  logic [95:0] mrd_data = '0;
  wire         mrd_ready;

  // Writeback port
  wire         wb_valid;
  wire         wb_last;
  wire  [95:0] wb_data;
  logic        wb_ready = 1'b0;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // Scan: shift held off, test mode from a plusarg
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  iringa_dmc dut (.*);

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         timeout_us;
  int          fail_count;
  int          fail_limit;
  int          test_mode_arg;

  // Checks made, for the closing summary
  int n_beats, n_reads, n_ops, n_engine_busy, n_engine_idle, n_res_free, n_res_held, n_reset_checks, n_hreset_checks;

  // Case data
  logic [255:0] cases [CASE_MAX];
  int           segment_first [SEGMENT_MAX];
  int           segment_count;
  int           segment_now;

  // Streams of the running segment
  int          cmd_list [LIST_MAX];
  int          res_list [LIST_MAX];
  int          cfg_list [LIST_MAX];
  int          ahb_list [LIST_MAX];
  int          mrq_list [LIST_MAX];
  int          wb_list [LIST_MAX];
  logic [95:0] wb_alt [LIST_MAX];
  int          cmd_n, res_n, cfg_n, ahb_n, mrq_n, wb_n;
  int          info [16];
  bit          seg_live;

  // Segment progress
  int cmd_acc, res_acc, cfg_pos, ahb_pos, ahb_done;
  int mrq_acc, mrd_ret, wb_beats, wb_blocks;
  int progress;

  // Core epoch, cleared by each core reset
  int  jobs_accepted, coded_accepted, coded_written, blocks_written, res_epoch;
  int  vectors_left;
  bit  busy_prev;
  real busy_since, idle_since, last_command_ns;

  // Stream gate delays
  bit stream_armed [4];
  int stream_wait [4];

  // Random sources and stalls
  logic [31:0] rng [8];
  int          stall_pct [8];
  int          stall_max [8];
  int          stall_left [8];

  // Core-side samples, taken on the falling edge
  logic        s_cmd_ready, s_res_ready, s_mrq_valid, s_mrd_ready, s_wb_valid, s_wb_last, s_core_rst_n;
  logic [31:0] s_mrq_addr;
  logic [95:0] s_wb_data;

  // Core-side state
  longint      core_cycle;
  int          since_release;
  int          reset_edges;
  bit          first_reset_done;
  bit          mrq_seen, mrq_pending, wb_seen, wb_pending;
  logic [31:0] mrq_hold_addr;
  logic [95:0] wb_hold_data;
  logic        wb_hold_last;
  bit          cand_new, cand_old, group_open, group_required, group_per_block, group_failed;
  int          latency_min, latency_max, burst_size, burst_left;
  bit          wb_hold, mrq_hold, noise, quiet_on;
  bit          wb_stop_after_first, wb_stopped;
  int          mrd_hold_from;
  logic [31:0] q_addr [QUEUE_MAX];
  longint      q_time [QUEUE_MAX];
  int          q_head, q_tail;
  bit          ret_beat;
  int          window_first, window_last;
  real         window_first_ns, window_last_ns;
  int          cmd_ready_delay;
  bit          cmd_ready_seen;

  // Fabric-side samples
  logic        s_hreadyout, s_hresp, s_hready;
  logic [31:0] s_hrdata;

  // AHB master state
  localparam int AP_NONE = 0;
  localparam int AP_IDLE = 1;
  localparam int AP_OURS = 2;
  localparam int AP_FOREIGN = 3;
  int          ap_kind, ap_op, ap_epoch, ap_blocks;
  real         ap_ns;
  bit          ap_foreign_done;
  bit          dp_ours, dp_err1, dp_stale, dp_idle;
  int          dp_op, dp_blocks, dp_epoch;
  real         dp_ns;
  bit          fg_dp;
  int          fg_wait;
  logic        fg_ready = 1'b1;
  logic        hready_from_ours = 1'b0;
  int          ahb_epoch;
  bit          ahb_live, ahb_quiet;
  int          poll_gap, poll_tries;
  int          hreset_left, hreset_req, hreset_edges;
  int          mark_reset_in, mark_result, mark_count;
  bit          mark_reset_between;
  logic [31:0] mark_reset_data;
  real         mark_ns, mark_end_ns;
  bit          fabric_was_up;
  longint      hcycle;

  assign ahb_hready = hready_from_ours ? ahb_hreadyout : fg_ready;

  // Reporting

  task automatic fail(input string message);
    fail_count++;
    $display("BENCH FAIL at %t: %s", $realtime, message);
    if (fail_limit > 0 && fail_count >= fail_limit) begin
      $display("BENCH FAIL: stopping after %0d failures", fail_count);
      $finish;
    end
  endtask

  task automatic finish_bench();
    $display("bench: checked %0d writeback beats, %0d read addresses, %0d AHB responses, ENGINE busy %0d and idle %0d times",
             n_beats, n_reads, n_ops, n_engine_busy, n_engine_idle);
    $display("bench: checked res_ready free %0d and held %0d times, core reset outputs %0d times, AHB outputs in reset %0d times",
             n_res_free, n_res_held, n_reset_checks, n_hreset_checks);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", fail_count);
    $finish;
  endtask

  // Random numbers

  function automatic logic [31:0] draw(input int k);
    logic [31:0] x;
    x = rng[k];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[k] = x;
    return x;
  endfunction

  function automatic bit chance(input int k, input int pct);
    return (draw(k) % 100) < pct;
  endfunction

  function automatic int span(input int k, input int low, input int high);
    if (high <= low) return low;
    return low + int'(draw(k) % (high - low + 1));
  endfunction

  // Decide whether a port stalls this cycle; stalls come in runs of random length
  function automatic bit stalled(input int k);
    if (stall_left[k] > 0) begin
      stall_left[k]--;
      return 1'b1;
    end
    if (stall_pct[k] > 0 && chance(k, stall_pct[k])) begin
      stall_left[k] = span(k, 1, stall_max[k]) - 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Reference memory contents

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [95:0] memory_beat(input logic [31:0] addr, input bit beat);
    logic [95:0]        data;
    logic [31:0]        h;
    logic signed [11:0] c;
    int                 index;
    data = '0;
    for (int r = 0; r < 2; r++) begin
      for (int v = 0; v < 4; v++) begin
        index = (2 * int'(beat) + r) * 4 + v;
        h = mix32(addr ^ (32'(index) * 32'h9e3779b9));
        c = h[11:0];
        c = c >>> h[31:30];
        data[12 * (4 * r + v) +: 12] = c;
      end
    end
    return data;
  endfunction

  // Record fields

  function automatic int rec_type(input logic [255:0] r);
    return int'(r[199:192]);
  endfunction

  function automatic int rec_delay(input logic [255:0] r);
    return int'(r[191:176]);
  endfunction

  function automatic int rec_kind(input logic [255:0] r);
    return int'(r[227:224]);
  endfunction

  function automatic int rec_resp(input logic [255:0] r);
    return int'(r[229:228]);
  endfunction

  function automatic bit rec_flag(input logic [255:0] r, input int bit_index);
    return r[200 + bit_index];
  endfunction

  function automatic bit rec_extra(input logic [255:0] r, input int bit_index);
    return r[237 + bit_index];
  endfunction

  function automatic string op_text(input logic [255:0] r);
    string name;
    case (rec_kind(r))
      OP_WRITE: name = "write";
      OP_READ: name = "read";
      OP_POLL: name = "poll";
      OP_DELAY: name = "delay";
      default: name = "ENGINE read";
    endcase
    return $sformatf("%s 0x%03h", name, r[223:208]);
  endfunction

  function automatic string mark_state();
    case (mark_result)
      MARK_PENDING: return "in flight";
      MARK_OKAY: return "done with OKAY";
      MARK_ERROR: return "done with ERROR";
      default: return "cut";
    endcase
  endfunction

  // Check a record's gates against the progress of the segment
  function automatic bit gates_met(input logic [255:0] r);
    return ahb_done >= int'(r[111:96]) && cmd_acc >= int'(r[127:112]) && res_acc >= int'(r[143:128])
        && mrq_acc >= int'(r[159:144]) && wb_blocks >= int'(r[175:160]);
  endfunction

  // Wait for a record's gates, then for its delay in cycles of the stream's clock
  function automatic bit stream_ready(input int s, input logic [255:0] r);
    if (!gates_met(r)) return 1'b0;
    if (!stream_armed[s]) begin
      stream_armed[s] = 1'b1;
      stream_wait[s] = rec_delay(r);
    end
    if (stream_wait[s] > 0) begin
      stream_wait[s]--;
      progress++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Case loading

  task automatic load_cases();
    string path;
    int    i;
    path = {"tests/cases/", test_name, ".hex"};
    for (i = 0; i < 4; i++) cases[i] = '0;
    $readmemh(path, cases);
    segment_count = 0;
    i = 0;
    while (i < CASE_MAX && rec_type(cases[i]) != int'(REC_END)) begin
      if (rec_type(cases[i]) == int'(REC_SEGMENT)) begin
        if (segment_count < SEGMENT_MAX) segment_first[segment_count] = i;
        segment_count++;
      end else if (segment_count == 0) begin
        break;
      end
      i++;
    end
    if (segment_count == 0 || i >= CASE_MAX || rec_type(cases[i]) != int'(REC_END)) begin
      fail($sformatf("no usable case data in %s", path));
      finish_bench();
    end
    if (segment_count > SEGMENT_MAX - 1) begin
      fail($sformatf("%s holds more than %0d segments", path, SEGMENT_MAX - 1));
      finish_bench();
    end
    segment_first[segment_count] = i;
    $display("bench: %s holds %0d records in %0d segments", path, i, segment_count);
  endtask

  // Sort the records of a segment into its streams
  task automatic load_segment(input int s);
    logic [255:0] r;
    cmd_n = 0;
    res_n = 0;
    cfg_n = 0;
    ahb_n = 0;
    mrq_n = 0;
    wb_n = 0;
    for (int k = 0; k < 16; k++) info[k] = 0;
    for (int i = segment_first[s] + 1; i < segment_first[s + 1]; i++) begin
      r = cases[i];
      case (r[199:192])
        REC_CMD: cmd_list[cmd_n++] = i;
        REC_RES: res_list[res_n++] = i;
        REC_CONFIG: cfg_list[cfg_n++] = i;
        REC_AHB: ahb_list[ahb_n++] = i;
        REC_MRQ: mrq_list[mrq_n++] = i;
        REC_WB: begin
          wb_list[wb_n] = i;
          wb_alt[wb_n] = r[95:0];
          wb_n++;
        end
        REC_WB_ALT: if (wb_n > 0) wb_alt[wb_n - 1] = r[95:0];
        REC_INFO: if (r[15:0] < 16) info[r[15:0]] = int'(r[63:32]);
        default: fail($sformatf("record %0d has unknown type 0x%02h", i, r[199:192]));
      endcase
    end
  endtask

  // Restore the default port behaviour of a segment
  task automatic default_profile();
    for (int k = 0; k < 8; k++) begin
      stall_pct[k] = 0;
      stall_max[k] = 1;
      stall_left[k] = 0;
    end
    latency_min = 12;
    latency_max = 12;
    burst_size = 0;
    burst_left = 0;
    wb_hold = 1'b0;
    mrq_hold = 1'b0;
    mrd_hold_from = 32'h7fffffff;
    noise = 1'b1;
    ahb_quiet = 1'b0;
  endtask

  task automatic start_segment(input int s);
    load_segment(s);
    segment_now = s;
    cmd_acc = 0;
    res_acc = 0;
    cfg_pos = 0;
    ahb_pos = 0;
    ahb_done = 0;
    mrq_acc = 0;
    mrd_ret = 0;
    wb_beats = 0;
    wb_blocks = 0;
    mrq_seen = 1'b0;
    wb_seen = 1'b0;
    group_open = 1'b0;
    cand_new = 1'b1;
    cand_old = 1'b1;
    q_head = 0;
    q_tail = 0;
    ret_beat = 1'b0;
    for (int k = 0; k < 4; k++) stream_armed[k] = 1'b0;
    poll_gap = 0;
    poll_tries = 0;
    ap_foreign_done = 1'b0;
    window_first = info[INFO_WINDOW_FIRST];
    window_last = info[INFO_WINDOW_LAST];
    default_profile();
    ahb_epoch++;
    ahb_live = 1'b1;
    seg_live = 1'b1;
    $display("bench: segment %0d of %0d: %0d command beats, %0d residual beats, %0d AHB operations, %0d reads, %0d blocks",
             s, segment_count, cmd_n, res_n, ahb_n, mrq_n, wb_n / 2);
  endtask

  // Stop every source of the segment at once, as its far side does at a core reset
  task automatic abort_segment();
    seg_live = 1'b0;
    ahb_live = 1'b0;
    ahb_epoch++;
    $display("bench: segment %0d stopped after %0d command beats, %0d reads and %0d blocks",
             segment_now, cmd_acc, mrq_acc, wb_blocks);
  endtask

  function automatic bit segment_done();
    return cmd_acc == cmd_n && res_acc == res_n && cfg_pos == cfg_n && ahb_pos == ahb_n && !dp_ours
        && mrq_acc == mrq_n && mrd_ret == mrq_n && wb_beats == wb_n;
  endfunction

  // Wait until every stream of the segment has run to its end
  task automatic wait_segment();
    int     last_progress;
    longint quiet_cycles;
    last_progress = progress;
    quiet_cycles = 0;
    while (!segment_done()) begin
      @(posedge core_clk);
      if (progress != last_progress) begin
        last_progress = progress;
        quiet_cycles = 0;
      end else if (++quiet_cycles > STALL_WATCHDOG) begin
        fail($sformatf("segment %0d made no progress for %0d cycles: commands %0d/%0d, residual %0d/%0d, AHB %0d/%0d, config %0d/%0d, reads %0d/%0d, returns %0d, writeback beats %0d/%0d",
                       segment_now, STALL_WATCHDOG, cmd_acc, cmd_n, res_acc, res_n, ahb_pos, ahb_n, cfg_pos, cfg_n,
                       mrq_acc, mrq_n, mrd_ret, wb_beats, wb_n));
        finish_bench();
      end
    end
    $display("bench: segment %0d complete, %0d blocks checked", segment_now, wb_blocks);
  endtask

  task automatic run_segment(input int s);
    start_segment(s);
    wait_segment();
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Core domain

  always @(negedge core_clk) begin
    s_cmd_ready = cmd_ready;
    s_res_ready = res_ready;
    s_mrq_valid = mrq_valid;
    s_mrq_addr = mrq_addr;
    s_mrd_ready = mrd_ready;
    s_wb_valid = wb_valid;
    s_wb_last = wb_last;
    s_wb_data = wb_data;
    s_core_rst_n = core_rst_n;
  end

  // Check the ports that a core reset holds low, right after it is asserted
  always @(negedge core_rst_n) begin
    if (first_reset_done) begin
      #0.5;
      if (!core_rst_n) check_reset_outputs(cmd_ready, res_ready, mrd_ready, mrq_valid, wb_valid, "at its assertion");
    end
  end

  task automatic check_reset_outputs(input logic cr, input logic rr, input logic dr, input logic qv, input logic wv,
                                     input string when);
    n_reset_checks++;
    if (cr !== 1'b0 || rr !== 1'b0 || dr !== 1'b0 || qv !== 1'b0 || wv !== 1'b0)
      fail($sformatf("core reset %s: cmd_ready %b res_ready %b mrd_ready %b mrq_valid %b wb_valid %b, all expected low",
                     when, cr, rr, dr, qv, wv));
  endtask

  // Take a command beat: count jobs and coded jobs from macroblock beats
  task automatic accept_command(input logic [63:0] beat);
    int kind;
    kind = int'(beat[63:60]);
    if (vectors_left > 0 && kind == 3) begin
      vectors_left--;
    end else if (kind == 2) begin
      jobs_accepted += 6;
      coded_accepted += beat[20] ? 6 : $countones(beat[19:14]);
      vectors_left = int'(beat[25:23]);
    end
    last_command_ns = $realtime;
    if (!cmd_ready_seen) begin
      cmd_ready_seen = 1'b1;
      cmd_ready_delay = since_release;
    end
  endtask

  task automatic check_request_gates(input int k);
    logic [255:0] r;
    r = cases[mrq_list[k]];
    if (cmd_acc < int'(r[127:112]))
      fail($sformatf("read %0d (0x%08h) issued after %0d command beats; its macroblock ends at beat %0d",
                     k, r[31:0], cmd_acc, r[127:112]));
    if (wb_blocks < int'(r[175:160]))
      fail($sformatf("read %0d of job %0d issued with %0d blocks written back; job n waits for job n - 256 (%0d blocks)",
                     k, r[191:176], wb_blocks, r[175:160]));
  endtask

  task automatic check_block_gates(input int block);
    logic [255:0] r;
    r = cases[wb_list[2 * block]];
    if (cmd_acc < int'(r[127:112]))
      fail($sformatf("block %0d left before its macroblock was complete (%0d of %0d command beats)",
                     block, cmd_acc, r[127:112]));
    if (res_acc < int'(r[143:128]))
      fail($sformatf("coded block %0d left before its residual arrived (%0d of %0d residual beats)",
                     block, res_acc, r[143:128]));
    if (mrd_ret < int'(r[159:144]))
      fail($sformatf("block %0d left before its reference blocks returned (%0d of %0d)",
                     block, mrd_ret, r[159:144]));
  endtask

  task automatic observe_request();
    if (mrq_pending) begin
      if (!s_mrq_valid) fail($sformatf("mrq_valid dropped before read %0d was taken", mrq_acc));
      else if (s_mrq_addr !== mrq_hold_addr)
        fail($sformatf("mrq_addr changed from 0x%08h to 0x%08h while read %0d was stalled", mrq_hold_addr, s_mrq_addr, mrq_acc));
    end
    mrq_pending = 1'b0;
    if (s_mrq_valid !== 1'b1) return;
    if (mrq_acc >= mrq_n) begin
      fail($sformatf("read request 0x%08h beyond the %0d expected", s_mrq_addr, mrq_n));
      return;
    end
    if (!mrq_seen) begin
      mrq_seen = 1'b1;
      check_request_gates(mrq_acc);
    end
    if (mrq_ready) begin
      if (s_mrq_addr !== cases[mrq_list[mrq_acc]][31:0])
        fail($sformatf("read %0d of job %0d: address 0x%08h, expected 0x%08h", mrq_acc, cases[mrq_list[mrq_acc]][191:176],
                       s_mrq_addr, cases[mrq_list[mrq_acc]][31:0]));
      enqueue_request(s_mrq_addr);
      n_reads++;
      mrq_acc++;
      mrq_seen = 1'b0;
      progress++;
    end else begin
      mrq_pending = 1'b1;
      mrq_hold_addr = s_mrq_addr;
    end
  endtask

  task automatic enqueue_request(input logic [31:0] addr);
    longint ready_at;
    ready_at = core_cycle + longint'(span(PORT_LATENCY, latency_min, latency_max));
    if (q_tail > q_head && q_time[(q_tail - 1) % QUEUE_MAX] > ready_at) ready_at = q_time[(q_tail - 1) % QUEUE_MAX];
    if (q_tail - q_head >= QUEUE_MAX) fail("more reads outstanding than the memory model holds");
    q_addr[q_tail % QUEUE_MAX] = addr;
    q_time[q_tail % QUEUE_MAX] = ready_at;
    q_tail++;
  endtask

  task automatic observe_writeback();
    logic [255:0] r;
    bit           match_new, match_old;
    if (wb_pending) begin
      if (!s_wb_valid) fail($sformatf("wb_valid dropped before beat %0d was taken", wb_beats));
      else if (s_wb_data !== wb_hold_data || s_wb_last !== wb_hold_last)
        fail($sformatf("writeback beat %0d changed while stalled", wb_beats));
    end
    wb_pending = 1'b0;
    if (s_wb_valid !== 1'b1) return;
    if (wb_beats >= wb_n) begin
      fail($sformatf("writeback beat %0d beyond the %0d expected: %024h", wb_beats, wb_n, s_wb_data));
      return;
    end
    if (!wb_seen) begin
      wb_seen = 1'b1;
      if (wb_beats % 2 == 0) check_block_gates(wb_beats / 2);
    end
    if (!wb_ready) begin
      wb_pending = 1'b1;
      wb_hold_data = s_wb_data;
      wb_hold_last = s_wb_last;
      return;
    end

    // Compare with the expected beat, or its alternative inside a group
    r = cases[wb_list[wb_beats]];
    if (r[200 + WB_GROUP_START]) begin
      group_open = 1'b1;
      group_required = r[200 + WB_NEW_REQUIRED];
      group_per_block = r[200 + WB_PER_BLOCK];
      group_failed = 1'b0;
      cand_new = 1'b1;
      cand_old = 1'b1;
    end
    if (!group_open || (group_per_block && wb_beats % 2 == 0)) begin
      cand_new = 1'b1;
      cand_old = 1'b1;
    end
    match_new = s_wb_data === r[95:0];
    match_old = s_wb_data === wb_alt[wb_beats];
    if (!((cand_new && match_new) || (cand_old && match_old))) begin
      fail($sformatf("writeback block %0d beat %0d: %024h, expected %024h%s", wb_beats / 2, wb_beats % 2, s_wb_data, r[95:0],
                     r[95:0] != wb_alt[wb_beats] ? $sformatf(" or %024h", wb_alt[wb_beats]) : ""));

      // Judge the next beats afresh, so that one bad block is reported once
      cand_new = 1'b1;
      cand_old = 1'b1;
    end else begin
      cand_new = cand_new && match_new;
      cand_old = cand_old && match_old;
    end
    if (s_wb_last !== 1'(wb_beats % 2))
      fail($sformatf("writeback block %0d beat %0d: wb_last %b", wb_beats / 2, wb_beats % 2, s_wb_last));

    // Hold each block of a group to the new word once its write has ended with OKAY
    if (group_open && wb_beats % 2 == 1) begin
      if (group_required && mark_result == MARK_OKAY && !cand_new && cand_old && !group_failed) begin
        fail($sformatf("block %0d used the old table word although its write had completed with OKAY", wb_beats / 2));
        group_failed = 1'b1;
      end
      if (r[200 + WB_GROUP_END]) group_open = 1'b0;
    end

    // Count the beat
    n_beats++;
    if (wb_stop_after_first && wb_beats % 2 == 0) wb_stopped = 1'b1;
    wb_beats++;
    wb_seen = 1'b0;
    progress++;
    if (wb_beats % 2 == 0) begin
      wb_blocks++;
      blocks_written++;
      if (r[200 + WB_CODED]) coded_written++;
      if (window_last > 0 && wb_blocks == window_first) window_first_ns = $realtime;
      if (window_last > 0 && wb_blocks == window_last) window_last_ns = $realtime;
      if (wb_blocks % 1000 == 0) $display("bench: %0d blocks checked", wb_blocks);
    end
  endtask

  // Residual port: low while the next slot is known to be present, high while it is known to be free
  task automatic check_residual_ready();
    int previous;
    if (since_release <= SETTLE_CYCLES) return;
    if (res_epoch % 2 == 1) begin
      if (s_res_ready !== 1'b1) fail($sformatf("res_ready low before the second beat of residual block %0d", res_epoch / 2));
      return;
    end
    previous = res_epoch / 2 - 256;
    if (previous < coded_written) begin
      n_res_free++;
      if (s_res_ready !== 1'b1)
        fail($sformatf("res_ready low for residual block %0d although slot %0d is free", res_epoch / 2, (res_epoch / 2) % 256));
    end else if (previous >= coded_accepted) begin
      n_res_held++;
      if (s_res_ready !== 1'b0)
        fail($sformatf("res_ready high for residual block %0d while slot %0d still holds block %0d", res_epoch / 2,
                       (res_epoch / 2) % 256, previous));
    end
  endtask

  task automatic apply_config(input int id, input int value);
    if (id >= CF_STALL_PCT && id < CF_STALL_PCT + 6) stall_pct[id - CF_STALL_PCT] = value;
    else if (id >= CF_STALL_MAX && id < CF_STALL_MAX + 6) stall_max[id - CF_STALL_MAX] = value;
    else case (id)
      CF_LATENCY_MIN: latency_min = value;
      CF_LATENCY_MAX: latency_max = value;
      CF_BURST: burst_size = value;
      CF_WB_HOLD: wb_hold = value != 0;
      CF_MRQ_HOLD: mrq_hold = value != 0;
      CF_MRD_HOLD_FROM: mrd_hold_from = value;
      CF_NOISE: noise = value != 0;
      CF_AHB_QUIET: ahb_quiet = value != 0;
      default: fail($sformatf("unknown configuration parameter %0d", id));
    endcase
  endtask

  task automatic config_stream();
    logic [255:0] r;
    while (seg_live && cfg_pos < cfg_n) begin
      r = cases[cfg_list[cfg_pos]];
      if (!stream_ready(ST_CFG, r)) break;
      apply_config(int'(r[15:0]), int'(r[63:32]));
      cfg_pos++;
      stream_armed[ST_CFG] = 1'b0;
      progress++;
    end
  endtask

  // Decide whether the head read returns this cycle
  function automatic bit return_ready();
    int last;
    if (q_head >= q_tail || q_head >= mrd_hold_from || q_time[q_head % QUEUE_MAX] > core_cycle) return 1'b0;
    if (burst_size <= 1 || ret_beat) return 1'b1;
    if (burst_left > 0) return 1'b1;
    // Start a burst once enough reads are ready, or with fewer once the head has waited long
    last = q_head + burst_size - 1;
    if (last >= q_tail) begin
      if (mrq_acc < mrq_n && q_time[q_head % QUEUE_MAX] + 64 > core_cycle) return 1'b0;
      last = q_tail - 1;
    end
    if (last >= mrd_hold_from || q_time[last % QUEUE_MAX] > core_cycle) return 1'b0;
    burst_left = 2 * (last - q_head + 1);
    return 1'b1;
  endfunction

  task automatic drive_core_ports(input bit cmd_took, input bit res_took);
    logic [255:0] r;
    bit           present;

    // Command source
    if (!cmd_valid || cmd_took) begin
      present = 1'b0;
      if (seg_live && cmd_acc < cmd_n) begin
        r = cases[cmd_list[cmd_acc]];
        present = stream_ready(ST_CMD, r) && !stalled(PORT_CMD);
      end
      cmd_valid <= present;
      if (present) cmd_data <= r[63:0];
      else if (noise) cmd_data <= {draw(PORT_DATA), draw(PORT_DATA)};
    end

    // Residual source
    if (!res_valid || res_took) begin
      present = 1'b0;
      if (seg_live && res_acc < res_n) begin
        r = cases[res_list[res_acc]];
        present = stream_ready(ST_RES, r) && !stalled(PORT_RES);
      end
      res_valid <= present;
      if (present) res_data <= r[95:0];
      else if (noise) res_data <= {draw(PORT_DATA), draw(PORT_DATA), draw(PORT_DATA)};
    end

    // Read requests
    mrq_ready <= !mrq_hold && !stalled(PORT_MRQ);

    // Read returns
    present = return_ready();
    if (present && burst_left == 0) present = !stalled(PORT_MRD);
    mrd_valid <= present;
    if (present) mrd_data <= memory_beat(q_addr[q_head % QUEUE_MAX], ret_beat);
    else if (noise) mrd_data <= {draw(PORT_DATA), draw(PORT_DATA), draw(PORT_DATA)};

    // Writeback sink
    wb_ready <= !wb_hold && !wb_stopped && !stalled(PORT_WB);
  endtask

  always @(posedge core_clk) begin
    bit cmd_took, res_took, busy;
    core_cycle++;
    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges >= 2 && !s_core_rst_n) check_reset_outputs(s_cmd_ready, s_res_ready, s_mrd_ready, s_mrq_valid, s_wb_valid, "in progress");
      since_release = 0;
      jobs_accepted = 0;
      coded_accepted = 0;
      coded_written = 0;
      blocks_written = 0;
      res_epoch = 0;
      vectors_left = 0;
      busy_prev = 1'b0;
      idle_since = $realtime;
      q_head = q_tail;
      ret_beat = 1'b0;
      burst_left = 0;
      mrq_seen = 1'b0;
      mrq_pending = 1'b0;
      wb_seen = 1'b0;
      wb_pending = 1'b0;
      wb_stop_after_first = 1'b0;
      wb_stopped = 1'b0;
      cmd_ready_seen = 1'b0;
      for (int k = 0; k < 8; k++) stall_left[k] = 0;
      cmd_valid <= 1'b0;
      res_valid <= 1'b0;
      mrq_ready <= 1'b0;
      mrd_valid <= 1'b0;
      wb_ready <= 1'b0;
    end else begin
      reset_edges = 0;
      since_release++;

      // Port rules, on the state before this edge
      if (since_release > SETTLE_CYCLES && s_mrd_ready !== 1'b1) fail("mrd_ready low outside core reset");
      check_residual_ready();
      if (quiet_on && (s_mrq_valid !== 1'b0 || s_wb_valid !== 1'b0))
        fail($sformatf("activity while the engine must stay quiet: mrq_valid %b wb_valid %b", s_mrq_valid, s_wb_valid));

      // Transfers of the cycle that ends here
      cmd_took = cmd_valid && s_cmd_ready === 1'b1;
      res_took = res_valid && s_res_ready === 1'b1;
      if (cmd_took) begin
        accept_command(cmd_data);
        cmd_acc++;
        stream_armed[ST_CMD] = 1'b0;
        progress++;
      end
      if (res_took) begin
        res_acc++;
        res_epoch++;
        stream_armed[ST_RES] = 1'b0;
        progress++;
      end
      observe_request();
      if (mrd_valid && s_mrd_ready === 1'b1) begin
        if (ret_beat) begin
          q_head++;
          mrd_ret++;
        end
        ret_beat = !ret_beat;
        if (burst_left > 0) burst_left--;
        progress++;
      end
      observe_writeback();

      // Idle tracking for ENGINE
      busy = jobs_accepted > blocks_written || vectors_left > 0;
      if (busy && !busy_prev) busy_since = $realtime;
      if (!busy && busy_prev) idle_since = $realtime;
      busy_prev = busy;

      config_stream();
      drive_core_ports(cmd_took, res_took);
    end
  end

  // Fabric domain

  always @(negedge hclk) begin
    s_hreadyout = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
    s_hready = ahb_hready;
  end

  task automatic present_idle();
    logic [31:0] noise_word;
    ap_kind = ahb_quiet ? AP_NONE : AP_IDLE;
    ahb_hsel <= !ahb_quiet;
    ahb_htrans <= 2'b00;
    if (!ahb_quiet) begin
      noise_word = draw(PORT_AHB);
      ahb_haddr <= noise_word[15:0];
      ahb_hwrite <= noise_word[16];
      ahb_hsize <= noise_word[19:17];
      ahb_hburst <= noise_word[22:20];
      ahb_hprot <= noise_word[26:23];
    end
  endtask

  task automatic present_foreign();
    logic [31:0] noise_word;
    noise_word = draw(PORT_AHB);
    ap_kind = AP_FOREIGN;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b10;
    ahb_haddr <= noise_word[15:0];
    ahb_hwrite <= noise_word[16];
    ahb_hsize <= 3'd2;
    ahb_hburst <= 3'd0;
  endtask

  task automatic present_op(input int rec, input logic [255:0] r);
    logic [31:0] noise_word;
    noise_word = draw(PORT_AHB);
    ap_kind = AP_OURS;
    ap_op = rec;
    ap_epoch = ahb_epoch;
    ap_ns = $realtime;
    ap_blocks = blocks_written;
    ahb_hsel <= 1'b1;
    ahb_htrans <= rec_flag(r, FL_SEQUENTIAL) ? 2'b11 : 2'b10;
    ahb_haddr <= r[223:208];
    ahb_hwrite <= rec_kind(r) == OP_WRITE;
    ahb_hsize <= r[232:230];
    ahb_hburst <= r[236:234];
    ahb_hprot <= noise_word[3:0];
  endtask

  // Choose the address phase of the next cycle
  task automatic present_next();
    logic [255:0] r;
    int           rec;
    if (!ahb_live || ahb_pos >= ahb_n) begin
      quiet_on = 1'b0;
      present_idle();
      return;
    end
    rec = ahb_list[ahb_pos];
    r = cases[rec];
    if (dp_ours && (dp_op == rec || !rec_flag(r, FL_PIPELINED))) begin
      present_idle();
      return;
    end
    if (poll_gap > 0) begin
      poll_gap--;
      present_idle();
      return;
    end
    if (!stream_ready(ST_AHB, r)) begin
      quiet_on = rec_kind(r) == OP_DELAY && rec_flag(r, FL_QUIET) && stream_armed[ST_AHB];
      present_idle();
      return;
    end
    if (rec_extra(r, EX_UNLESS_OKAY)) begin
      if (mark_result == MARK_OKAY) begin
        $display("bench: AHB %s left out, as the marked transfer ended with OKAY", op_text(r));
        ahb_pos++;
        ahb_done++;
        stream_armed[ST_AHB] = 1'b0;
        progress++;
        present_idle();
        return;
      end
      $display("bench: AHB %s repeated, as the marked transfer is %s", op_text(r), mark_state());
    end
    if (rec_kind(r) == OP_DELAY) begin
      quiet_on = 1'b0;
      ahb_pos++;
      ahb_done++;
      stream_armed[ST_AHB] = 1'b0;
      progress++;
      present_idle();
      return;
    end
    if (rec_flag(r, FL_FOREIGN) && !ap_foreign_done) begin
      present_foreign();
      return;
    end
    present_op(rec, r);
  endtask

  task automatic check_read(input logic [255:0] r, input logic [31:0] data);
    logic [31:0] mask, want, other;
    mask = r[95:64];
    want = r[63:32];
    other = r[31:0];
    if ((data & mask) == (want & mask)) return;
    if (rec_flag(r, FL_ALTERNATE) && (data & mask) == (other & mask)) begin
      if (rec_flag(r, FL_IF_OKAY) && mark_result == MARK_OKAY)
        fail($sformatf("AHB %s: 0x%08h, the old value, although the write had completed with OKAY", op_text(r), data));
      return;
    end
    fail($sformatf("AHB %s: 0x%08h, expected 0x%08h%s (mask 0x%08h)", op_text(r), data, want,
                   rec_flag(r, FL_ALTERNATE) ? $sformatf(" or 0x%08h", other) : "", mask));
  endtask

  // ENGINE against what the ports showed while the access ran
  task automatic check_engine(input logic [31:0] data, input bit must_be_busy);
    int  count, low, high;
    real margin;
    count = int'(data[31:16]);
    low = dp_blocks & 32'hffff;
    high = blocks_written & 32'hffff;
    if (((count - low) & 32'hffff) > ((high - low) & 32'hffff))
      fail($sformatf("ENGINE counts %0d jobs written back, expected %0d to %0d", count, low, high));
    if (data[15:1] != 0) fail($sformatf("ENGINE reserved bits set: 0x%08h", data));
    margin = 24.0 * period_ns;
    if (busy_prev && busy_since <= dp_ns) begin
      n_engine_busy++;
      if (data[0])
        fail($sformatf("ENGINE reads idle with %0d jobs not yet written back and %0d vector beats still to come during the whole access",
                       jobs_accepted - blocks_written, vectors_left));
    end else if (must_be_busy) begin
      fail("ENGINE read meant for a busy engine found nothing in flight for the whole access");
    end
    if (!busy_prev && idle_since <= dp_ns - margin && last_command_ns <= dp_ns - margin) begin
      n_engine_idle++;
      if (!data[0]) fail("ENGINE reads busy although the engine had nothing in flight");
    end
  endtask

  task automatic complete_op(input bit resp, input logic [31:0] data);
    logic [255:0] r;
    int           kind, want;
    if (dp_stale) return;
    r = cases[dp_op];
    kind = rec_kind(r);
    want = rec_resp(r);
    if (rec_flag(r, FL_MARK)) begin
      mark_result = resp ? MARK_ERROR : MARK_OKAY;
      mark_end_ns = $realtime;
    end

    // Keep only the outcome of a transfer whose segment a core reset has stopped
    if (dp_epoch != ahb_epoch) return;
    if (kind == OP_POLL) begin
      if (!resp && (data & r[95:64]) == (r[63:32] & r[95:64])) begin
        ahb_pos++;
        ahb_done++;
        stream_armed[ST_AHB] = 1'b0;
        poll_tries = 0;
        progress++;
      end else begin
        poll_tries++;
        poll_gap = 3;
        if (poll_tries > (r[255:240] != 0 ? int'(r[255:240]) : 2000)) begin
          fail($sformatf("AHB %s never read 0x%08h under mask 0x%08h, last 0x%08h %s", op_text(r), r[63:32], r[95:64], data,
                         resp ? "ERROR" : "OKAY"));
          poll_tries = 0;
        end
      end
      return;
    end
    n_ops++;
    if (want != RESP_ANY && int'(resp) != want)
      fail($sformatf("AHB %s: %s response, expected %s", op_text(r), resp ? "ERROR" : "OKAY", want == RESP_OKAY ? "OKAY" : "ERROR"));
    if (!resp && kind == OP_WRITE && r[255] && wb_blocks < int'(r[254:240]))
      fail($sformatf("AHB %s completed with %0d blocks written back, before the %0d that its table words wait for",
                     op_text(r), wb_blocks, r[254:240]));
    if (!resp && kind == OP_READ) check_read(r, data);
    if (!resp && kind == OP_ENGINE) check_engine(data, rec_extra(r, EX_ENGINE_BUSY));
    ahb_done++;
    progress++;
  endtask

  // Drop the transfer in flight when the fabric reset hits it
  task automatic abort_ahb();
    logic [255:0] r;
    if (dp_ours && !dp_stale) begin
      r = cases[dp_op];
      if (rec_flag(r, FL_MARK)) begin
        mark_result = MARK_ABORTED;
        mark_end_ns = $realtime;
      end
      if (rec_kind(r) != OP_POLL) begin
        ahb_done++;
        progress++;
      end
    end
    dp_ours = 1'b0;
    dp_idle = 1'b0;
    fg_dp = 1'b0;
    ap_kind = AP_NONE;
    ap_foreign_done = 1'b0;
    poll_gap = 0;
    fg_ready <= 1'b1;
    hready_from_ours <= 1'b0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  endtask

  task automatic ahb_edge();
    logic [255:0] r;

    // Data phase of the cycle that ends here
    if (dp_ours) begin
      if (s_hreadyout !== 1'b1) begin
        if (s_hresp === 1'b1) begin
          if (dp_err1) fail($sformatf("AHB %s: ERROR response with HREADYOUT low for two cycles", op_text(cases[dp_op])));
          dp_err1 = 1'b1;
        end else if (dp_err1) begin
          fail($sformatf("AHB %s: ERROR response withdrawn after its first cycle", op_text(cases[dp_op])));
        end
      end else begin
        if (s_hresp === 1'b1 && !dp_err1) fail($sformatf("AHB %s: ERROR response without its first cycle", op_text(cases[dp_op])));
        if (s_hresp !== 1'b1 && dp_err1) fail($sformatf("AHB %s: ERROR response ended with OKAY", op_text(cases[dp_op])));
        complete_op(s_hresp === 1'b1, s_hrdata);
        dp_ours = 1'b0;
      end
    end else if (dp_idle) begin
      if (s_hreadyout !== 1'b1 || s_hresp !== 1'b0)
        fail($sformatf("IDLE transfer answered with HREADYOUT %b HRESP %b", s_hreadyout, s_hresp));
      dp_idle = 1'b0;
    end
    if (fg_dp) begin
      if (s_hready === 1'b1) fg_dp = 1'b0;
      else if (--fg_wait <= 0) fg_ready <= 1'b1;
    end

    if (s_hready === 1'b1) begin
      // The address phase of the cycle becomes a data phase
      case (ap_kind)
        AP_OURS: begin
          r = cases[ap_op];
          dp_ours = 1'b1;
          dp_op = ap_op;
          dp_err1 = 1'b0;
          dp_stale = ap_epoch != ahb_epoch;
          dp_epoch = ap_epoch;
          dp_ns = ap_ns;
          dp_blocks = ap_blocks;
          ap_foreign_done = 1'b0;
          if (!dp_stale && rec_kind(r) != OP_POLL) begin
            ahb_pos++;
            stream_armed[ST_AHB] = 1'b0;
          end
          if (!dp_stale && rec_flag(r, FL_MARK)) begin
            mark_result = MARK_PENDING;
            mark_ns = $realtime;
            mark_count++;
            if (rec_flag(r, FL_HRESET)) begin
              mark_reset_in = int'(r[247:240]);
              mark_reset_between = rec_extra(r, EX_HRESET_BETWEEN_EDGES);
              mark_reset_data = r[63:32];
            end
          end
          ahb_hwdata <= rec_kind(r) == OP_WRITE ? r[31:0] : (ahb_quiet ? ahb_hwdata : draw(PORT_AHB));
        end
        AP_FOREIGN: begin
          fg_dp = 1'b1;
          fg_wait = int'(cases[ahb_list[ahb_pos]][255:248]);
          fg_ready <= fg_wait <= 0;
          ap_foreign_done = 1'b1;
          if (!ahb_quiet) ahb_hwdata <= draw(PORT_AHB);
        end
        AP_IDLE: begin
          dp_idle = 1'b1;
          ahb_hwdata <= draw(PORT_AHB);
        end
        default: ;
      endcase
      present_next();
    end else if (dp_ours && dp_err1 && ap_kind == AP_OURS) begin
      // Cancel the next transfer in the first cycle of an ERROR response
      present_idle();
    end
    hready_from_ours <= dp_ours;
  endtask

  // Assert hresetn between edges, as the master enters reset and drives IDLE with its own HWDATA
  task automatic fabric_reset_between_edges(input logic [31:0] reset_data);
    #(HRESET_SKEW_NS);
    hresetn <= 1'b0;
    hreset_left = 4;
    ap_kind = AP_NONE;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= reset_data;
  endtask

  // Check the slave's outputs as soon as hresetn falls
  always @(negedge hresetn) begin
    if (fabric_was_up) begin
      #0.2;
      n_hreset_checks++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("AHB slave drives HREADYOUT %b HRESP %b 0.2 ns after hresetn fell, before the next hclk edge",
                       ahb_hreadyout, ahb_hresp));
    end
  end

  always @(posedge hclk) begin
    hcycle++;
    if (!hresetn) begin
      // The slave takes this edge as a reset edge
      hreset_edges++;
      if (hreset_edges >= 2 || fabric_was_up) begin
        n_hreset_checks++;
        if (s_hreadyout !== 1'b1 || s_hresp !== 1'b0)
          fail($sformatf("AHB slave in reset drives HREADYOUT %b HRESP %b in the cycle before reset edge %0d", s_hreadyout,
                         s_hresp, hreset_edges));
      end
      abort_ahb();
      if (hreset_left > 0) hreset_left--;
      if (hreset_left == 0) begin
        hresetn <= 1'b1;
        present_next();
        if (ap_kind == AP_OURS && first_reset_done)
          $display("bench: AHB %s presented in the first cycle after hresetn rises", op_text(cases[ap_op]));
      end
    end else begin
      hreset_edges = 0;
      fabric_was_up = 1'b1;
      ahb_edge();
      if (mark_reset_in >= 0) begin
        if (mark_reset_in == 0 && mark_reset_between) begin
          fork
            fabric_reset_between_edges(mark_reset_data);
          join_none
          $display("bench: fabric reset %0.1f ns after the marked transfer, which is %s, HWDATA then 0x%08h",
                   $realtime + HRESET_SKEW_NS - mark_ns, mark_state(), mark_reset_data);
        end else if (mark_reset_in == 0) begin
          hreset_req = 4;
          $display("bench: fabric reset %0.1f ns after the marked transfer, which is %s", $realtime - mark_ns, mark_state());
        end
        mark_reset_in--;
      end
      if (hreset_req > 0) begin
        hresetn <= 1'b0;
        hreset_left = hreset_req;
        hreset_req = 0;
        ap_kind = AP_NONE;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end
  end

  // Scenarios

  task automatic start_clocks();
    real high, low;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    fork
      begin
        #(low);
        forever begin
          core_clk = 1'b1;
          #(high);
          core_clk = 1'b0;
          #(low);
        end
      end
      begin
        #3.1;
        forever begin
          hclk = 1'b1;
          #5.0;
          hclk = 1'b0;
          #5.0;
        end
      end
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: the run exceeded %0.1f us", timeout_us));
        finish_bench();
      end
    join_none
  endtask

  // Assert the core reset between clock edges, hold it and let it go
  task automatic core_reset_pulse(input real offset_ns, input real hold_ns);
    @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b0;
    abort_segment();
    #(hold_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic report_cmd_ready();
    $display("FIGURE cmd_ready_after_reset_cycles %0d", cmd_ready_delay);
    if (cmd_ready_delay > SETTLE_CYCLES)
      fail($sformatf("first command taken %0d cycles after the core reset was released", cmd_ready_delay));

    // Check the synchronizer bypass
    if (test_mode && cmd_ready_delay > BYPASS_CYCLES)
      fail($sformatf("first command taken %0d cycles after the core reset was released in test mode, expected %0d",
                     cmd_ready_delay, BYPASS_CYCLES));
  endtask

  // Sustained worst-case stream and its throughput
  task automatic scenario_workload();
    real rate;
    wait_segment();
    if (window_last_ns <= window_first_ns) begin
      fail("workload window was not reached");
      return;
    end
    rate = real'(window_last - window_first) / ((window_last_ns - window_first_ns) / 1000.0);
    $display("FIGURE workload_start_ns %0.3f", window_first_ns);
    $display("FIGURE workload_end_ns %0.3f", window_last_ns);
    $display("FIGURE mblocks_per_s %0.4f", rate);
    $display("bench: %0d blocks in %0.1f ns, %0.1f cycles a block", window_last - window_first,
             window_last_ns - window_first_ns, (window_last_ns - window_first_ns) / period_ns / real'(window_last - window_first));
  endtask

  // Short burst, then a long quiet window
  task automatic scenario_idle();
    real start_ns;
    while (!quiet_on && !segment_done()) @(posedge core_clk);
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    while (quiet_on) @(posedge core_clk);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("bench: idle window of %0.1f ns", $realtime - start_ns);
    wait_segment();
  endtask

  // Resets in traffic and in a long core reset
  task automatic scenario_resets();
    int waited;

    // Core reset alone, with reads outstanding and a block half written back
    wb_stop_after_first = 1'b0;
    waited = 0;
    while (!(wb_blocks >= info[INFO_RESET_BLOCK] && q_tail - q_head >= 2) && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    wb_stop_after_first = 1'b1;
    while (!(wb_beats % 2 == 1 && wb_stopped && q_tail - q_head >= 1) && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 200000) fail("traffic never reached a half-written block with reads outstanding");
    $display("bench: core reset with %0d reads outstanding and block %0d half written back", q_tail - q_head, wb_blocks);
    core_reset_pulse(0.37 * period_ns, 40.0);
    start_segment(1);

    // Fabric reset alone in traffic, then both resets together
    waited = 0;
    while (!(wb_blocks >= info[INFO_RESET_BLOCK] && ahb_pos == ahb_n && !dp_ours) && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 200000)
      fail($sformatf("segment 1 never reached block %0d with its AHB operations done: %0d blocks, AHB %0d/%0d",
                     info[INFO_RESET_BLOCK], wb_blocks, ahb_pos, ahb_n));
    report_cmd_ready();
    $display("bench: both resets after %0d blocks", wb_blocks);
    @(posedge hclk);
    #0.7;
    core_rst_n = 1'b0;
    hreset_req = 5;
    abort_segment();
    #60.0;
    core_rst_n = 1'b1;
    while (hreset_req > 0 || hreset_left > 0 || !hresetn) @(posedge hclk);
    run_segment(2);

    // Long core reset with AHB accesses
    @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b0;
    run_segment(3);
    core_rst_n = 1'b1;
    run_segment(4);
  endtask

  // Register-crossing handshakes cut by resets
  task automatic scenario_sweep();
    real offset, from_ns;
    int  marks;
    bit  from_end;
    wait_segment();
    for (int s = 1; s + 1 < segment_count; s += 2) begin
      marks = mark_count;
      start_segment(s);
      offset = real'(info[INFO_RESET_OFFSET_PS]) / 1000.0;
      from_end = info[INFO_RESET_FROM_END] != 0;

      // Time the reset from the start of the marked transfer, or from its end
      wait (mark_count != marks);
      from_ns = mark_ns;
      if (from_end) begin
        wait (mark_result != MARK_PENDING);
        from_ns = mark_end_ns;
      end
      if ($realtime < from_ns + offset) #(from_ns + offset - $realtime);
      core_rst_n = 1'b0;
      $display("bench: core reset %0.3f ns after the %s of the marked transfer, which is %s", $realtime - from_ns,
               from_end ? "end" : "start", mark_state());
      abort_segment();
      #40.0;
      core_rst_n = 1'b1;
      run_segment(s + 1);
    end
  endtask

  task automatic scenario_plain();
    wait_segment();
    for (int s = 1; s < segment_count; s++) begin
      core_reset_pulse(0.5 * period_ns, 60.0);
      run_segment(s);
    end
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("test_mode=%d", test_mode_arg)) test_mode_arg = 0;
    if (!$value$plusargs("fail_limit=%d", fail_limit)) fail_limit = FAIL_LIMIT;
    test_mode = test_mode_arg != 0;

    // Bench state, set here since a run may start from any values
    fail_count = 0;
    n_beats = 0;
    n_reads = 0;
    n_ops = 0;
    n_engine_busy = 0;
    n_engine_idle = 0;
    n_res_free = 0;
    n_res_held = 0;
    n_reset_checks = 0;
    n_hreset_checks = 0;
    progress = 0;
    core_cycle = 0;
    hcycle = 0;
    since_release = 0;
    reset_edges = 0;
    first_reset_done = 1'b0;
    seg_live = 1'b0;
    ahb_live = 1'b0;
    ahb_epoch = 0;
    ap_kind = AP_NONE;
    dp_ours = 1'b0;
    dp_idle = 1'b0;
    fg_dp = 1'b0;
    quiet_on = 1'b0;
    hreset_left = 12;
    hreset_req = 0;
    hreset_edges = 0;
    mark_reset_in = -1;
    mark_reset_between = 1'b0;
    mark_reset_data = '0;
    mark_result = MARK_NONE;
    mark_end_ns = 0.0;
    fabric_was_up = 1'b0;
    mark_count = 0;
    wb_stop_after_first = 1'b0;
    wb_stopped = 1'b0;
    window_first_ns = 0.0;
    window_last_ns = 0.0;
    busy_prev = 1'b0;
    busy_since = 0.0;
    idle_since = 0.0;
    last_command_ns = 0.0;
    cmd_ready_seen = 1'b0;
    cmd_ready_delay = 0;
    jobs_accepted = 0;
    coded_accepted = 0;
    coded_written = 0;
    blocks_written = 0;
    res_epoch = 0;
    vectors_left = 0;
    q_head = 0;
    q_tail = 0;
    for (int k = 0; k < 8; k++) rng[k] = 32'h2545f491 ^ (seed * 32'h9e3779b9) ^ (32'(k) * 32'h85ebca6b) | 32'h1;
    default_profile();
    s_cmd_ready = 1'b0;
    s_res_ready = 1'b0;
    s_mrq_valid = 1'b0;
    s_mrd_ready = 1'b0;
    s_wb_valid = 1'b0;
    s_wb_last = 1'b0;
    s_core_rst_n = 1'b0;
    s_hreadyout = 1'b1;
    s_hresp = 1'b0;
    s_hready = 1'b1;

    $display("bench: test %s, seed %0d, core_clk %0.3f ns, hclk 10.000 ns, test_mode %b", test_name, seed, period_ns,
             test_mode);
    load_cases();
    load_segment(0);
    if (!$value$plusargs("timeout_us=%f", timeout_us))
      timeout_us = info[INFO_TIMEOUT_US] > 0 ? real'(info[INFO_TIMEOUT_US]) : 3000.0;
    start_clocks();

    // Both resets from the start; the core reset falls once so that its edge is seen
    #1.0;
    core_rst_n = 1'b0;
    start_segment(0);
    #(12.0 * period_ns + 0.37);
    core_rst_n = 1'b1;
    first_reset_done = 1'b1;

    case (test_name)
      "workload": scenario_workload();
      "idle": scenario_idle();
      "resets": scenario_resets();
      "sweep": scenario_sweep();
      default: scenario_plain();
    endcase

    // Nothing more may leave the engine
    core_cycles(200);
    finish_bench();
  end

endmodule
