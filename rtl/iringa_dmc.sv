// Iringa-DMC top level
module iringa_dmc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,

  input  logic        res_valid,
  input  logic [95:0] res_data,
  output logic        res_ready,

  output logic        mrq_valid,
  output logic [31:0] mrq_addr,
  input  logic        mrq_ready,

  input  logic        mrd_valid,
  input  logic [95:0] mrd_data,
  output logic        mrd_ready,

  output logic        wb_valid,
  output logic        wb_last,
  output logic [95:0] wb_data,
  input  logic        wb_ready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Core reset
  logic             core_reset_n;

  // Register path
  logic             host_start;
  logic [5:0]       host_register;
  logic             host_write;
  logic [31:0]      host_data;
  logic [9:0]       host_table_select;
  logic [31:0]      host_table_low;
  logic             host_done;
  logic             host_fail;
  logic             host_idle;
  logic [31:0]      host_read_data;
  logic             host_core_in_reset;
  logic             access_valid;
  logic             access_active;
  logic [5:0]       access_register;
  logic             access_write;
  logic [31:0]      access_data;
  logic [9:0]       table_select;
  logic [31:0]      table_low;
  logic             access_complete;
  logic [31:0]      access_read_data;

  // Picture and table state
  logic             cmd_hold;
  logic             picture_accept;
  logic             picture_start;
  logic [7:0]       active_stride;
  logic [12*27-1:0] active_base;
  logic [3:0]       table_valid;
  logic [3:0]       table_pending;
  logic [3:0]       table_landed;

  // Fetches and retirement
  logic             fetch_push;
  logic [1:0]       fetch_lane;
  logic [7:0]       fetch_slot;
  logic [31:0]      fetch_address;
  logic             fetch_space;
  logic [3:0]       fetch_pending;
  logic             fetch_idle;
  logic [3:0]       lane_accept_last;
  logic             writeback_retire;
  logic [15:0]      writeback_count;
  logic             dispatch_idle;

  // Lane ports
  logic [3:0]       lane_clk_en;
  logic [3:0]       lane_ref_valid;
  logic [4*9-1:0]   lane_ref_addr;
  logic [4*96-1:0]  lane_ref_data;
  logic [3:0]       lane_job_valid;
  logic [4*32-1:0]  lane_job_data;
  logic [3:0]       lane_job_ready;
  logic [3:0]       lane_rsd_req_valid;
  logic [4*8-1:0]   lane_rsd_req_index;
  logic [3:0]       lane_rsd_req_ready;
  logic [3:0]       lane_rsd_valid;
  logic [95:0]      lane_rsd_data;
  logic [3:0]       lane_out_valid;
  logic [4*8-1:0]   lane_out_job;
  logic [3:0]       lane_out_last;
  logic [4*96-1:0]  lane_out_data;
  logic [3:0]       lane_out_ready;
  logic [3:0]       lane_tbl_valid;
  logic [5:0]       lane_tbl_addr;
  logic [63:0]      lane_tbl_data;

  // Unused AHB inputs
  // Bursts run as single transfers and protection is not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]       ignored_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ignored_inputs = {ahb_hburst, ahb_hprot};

  dmc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  // Fabric side
  dmc_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .core_start     (host_start),
    .core_register  (host_register),
    .core_write     (host_write),
    .core_data      (host_data),
    .core_done      (host_done),
    .core_fail      (host_fail),
    .core_idle      (host_idle),
    .core_read_data (host_read_data),
    .core_in_reset  (host_core_in_reset),
    .table_select   (host_table_select),
    .table_low      (host_table_low)
  );

  dmc_register_crossing u_crossing (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .host_start         (host_start),
    .host_register      (host_register),
    .host_write         (host_write),
    .host_data          (host_data),
    .host_table_select  (host_table_select),
    .host_table_low     (host_table_low),
    .host_done          (host_done),
    .host_fail          (host_fail),
    .host_idle          (host_idle),
    .host_read_data     (host_read_data),
    .host_core_in_reset (host_core_in_reset),
    .core_access_valid  (access_valid),
    .core_access_active (access_active),
    .core_register      (access_register),
    .core_write         (access_write),
    .core_data          (access_data),
    .core_table_select  (table_select),
    .core_table_low     (table_low),
    .core_complete      (access_complete),
    .core_complete_data (access_read_data)
  );

  // Core side
  dmc_core_registers u_core_registers (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .access_valid    (access_valid),
    .access_active   (access_active),
    .access_register (access_register),
    .access_write    (access_write),
    .access_data     (access_data),
    .table_select    (table_select),
    .table_low       (table_low),
    .complete        (access_complete),
    .complete_data   (access_read_data),
    .cmd_hold        (cmd_hold),
    .cmd_ready       (cmd_ready),
    .picture_accept  (picture_accept),
    .picture_start   (picture_start),
    .active_stride   (active_stride),
    .active_base     (active_base),
    .table_valid     (table_valid),
    .table_pending   (table_pending),
    .table_landed    (table_landed),
    .table_addr      (lane_tbl_addr),
    .table_data      (lane_tbl_data),
    .engine_idle     (dispatch_idle && fetch_idle),
    .writeback_count (writeback_count)
  );

  dmc_dispatcher u_dispatcher (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .cmd_hold         (cmd_hold),
    .picture_accept   (picture_accept),
    .picture_start    (picture_start),
    .active_stride    (active_stride),
    .active_base      (active_base),
    .table_valid      (table_valid),
    .table_pending    (table_pending),
    .table_landed     (table_landed),
    .lane_tbl_valid   (lane_tbl_valid),
    .lane_accept_last (lane_accept_last),
    .writeback_retire (writeback_retire),
    .writeback_job    (writeback_count[7:0]),
    .fetch_push       (fetch_push),
    .fetch_lane       (fetch_lane),
    .fetch_slot       (fetch_slot),
    .fetch_address    (fetch_address),
    .fetch_space      (fetch_space),
    .fetch_pending    (fetch_pending),
    .lane_job_valid   (lane_job_valid),
    .lane_job_data    (lane_job_data),
    .lane_job_ready   (lane_job_ready),
    .lane_clk_en      (lane_clk_en),
    .dispatch_idle    (dispatch_idle)
  );

  dmc_ref_router u_ref_router (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .fetch_push     (fetch_push),
    .fetch_lane     (fetch_lane),
    .fetch_slot     (fetch_slot),
    .fetch_address  (fetch_address),
    .fetch_space    (fetch_space),
    .fetch_pending  (fetch_pending),
    .mrq_valid      (mrq_valid),
    .mrq_addr       (mrq_addr),
    .mrq_ready      (mrq_ready),
    .mrd_valid      (mrd_valid),
    .mrd_data       (mrd_data),
    .mrd_ready      (mrd_ready),
    .lane_ref_valid (lane_ref_valid),
    .lane_ref_addr  (lane_ref_addr),
    .lane_ref_data  (lane_ref_data),
    .fetch_idle     (fetch_idle)
  );

  dmc_residual_buffer u_residual_buffer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .res_ready          (res_ready),
    .lane_rsd_req_valid (lane_rsd_req_valid),
    .lane_rsd_req_index (lane_rsd_req_index),
    .lane_rsd_req_ready (lane_rsd_req_ready),
    .lane_rsd_valid     (lane_rsd_valid),
    .lane_rsd_data      (lane_rsd_data)
  );

  dmc_collector u_collector (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .lane_out_valid   (lane_out_valid),
    .lane_out_job     (lane_out_job),
    .lane_out_last    (lane_out_last),
    .lane_out_data    (lane_out_data),
    .lane_out_ready   (lane_out_ready),
    .lane_accept_last (lane_accept_last),
    .wb_valid         (wb_valid),
    .wb_last          (wb_last),
    .wb_data          (wb_data),
    .wb_ready         (wb_ready),
    .writeback_retire (writeback_retire),
    .writeback_count  (writeback_count)
  );

  // Lane partitions
  dmc_lane u_lane0 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .clk_en        (lane_clk_en[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .ref_valid     (lane_ref_valid[0]),
    .ref_addr      (lane_ref_addr[0*9 +: 9]),
    .ref_data      (lane_ref_data[0*96 +: 96]),
    .job_valid     (lane_job_valid[0]),
    .job_data      (lane_job_data[0*32 +: 32]),
    .job_ready     (lane_job_ready[0]),
    .rsd_req_valid (lane_rsd_req_valid[0]),
    .rsd_req_index (lane_rsd_req_index[0*8 +: 8]),
    .rsd_req_ready (lane_rsd_req_ready[0]),
    .rsd_valid     (lane_rsd_valid[0]),
    .rsd_data      (lane_rsd_data),
    .out_valid     (lane_out_valid[0]),
    .out_job       (lane_out_job[0*8 +: 8]),
    .out_last      (lane_out_last[0]),
    .out_data      (lane_out_data[0*96 +: 96]),
    .out_ready     (lane_out_ready[0]),
    .tbl_valid     (lane_tbl_valid[0]),
    .tbl_addr      (lane_tbl_addr),
    .tbl_data      (lane_tbl_data)
  );

  dmc_lane u_lane1 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .clk_en        (lane_clk_en[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .ref_valid     (lane_ref_valid[1]),
    .ref_addr      (lane_ref_addr[1*9 +: 9]),
    .ref_data      (lane_ref_data[1*96 +: 96]),
    .job_valid     (lane_job_valid[1]),
    .job_data      (lane_job_data[1*32 +: 32]),
    .job_ready     (lane_job_ready[1]),
    .rsd_req_valid (lane_rsd_req_valid[1]),
    .rsd_req_index (lane_rsd_req_index[1*8 +: 8]),
    .rsd_req_ready (lane_rsd_req_ready[1]),
    .rsd_valid     (lane_rsd_valid[1]),
    .rsd_data      (lane_rsd_data),
    .out_valid     (lane_out_valid[1]),
    .out_job       (lane_out_job[1*8 +: 8]),
    .out_last      (lane_out_last[1]),
    .out_data      (lane_out_data[1*96 +: 96]),
    .out_ready     (lane_out_ready[1]),
    .tbl_valid     (lane_tbl_valid[1]),
    .tbl_addr      (lane_tbl_addr),
    .tbl_data      (lane_tbl_data)
  );

  dmc_lane u_lane2 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .clk_en        (lane_clk_en[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .ref_valid     (lane_ref_valid[2]),
    .ref_addr      (lane_ref_addr[2*9 +: 9]),
    .ref_data      (lane_ref_data[2*96 +: 96]),
    .job_valid     (lane_job_valid[2]),
    .job_data      (lane_job_data[2*32 +: 32]),
    .job_ready     (lane_job_ready[2]),
    .rsd_req_valid (lane_rsd_req_valid[2]),
    .rsd_req_index (lane_rsd_req_index[2*8 +: 8]),
    .rsd_req_ready (lane_rsd_req_ready[2]),
    .rsd_valid     (lane_rsd_valid[2]),
    .rsd_data      (lane_rsd_data),
    .out_valid     (lane_out_valid[2]),
    .out_job       (lane_out_job[2*8 +: 8]),
    .out_last      (lane_out_last[2]),
    .out_data      (lane_out_data[2*96 +: 96]),
    .out_ready     (lane_out_ready[2]),
    .tbl_valid     (lane_tbl_valid[2]),
    .tbl_addr      (lane_tbl_addr),
    .tbl_data      (lane_tbl_data)
  );

  dmc_lane u_lane3 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .clk_en        (lane_clk_en[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .ref_valid     (lane_ref_valid[3]),
    .ref_addr      (lane_ref_addr[3*9 +: 9]),
    .ref_data      (lane_ref_data[3*96 +: 96]),
    .job_valid     (lane_job_valid[3]),
    .job_data      (lane_job_data[3*32 +: 32]),
    .job_ready     (lane_job_ready[3]),
    .rsd_req_valid (lane_rsd_req_valid[3]),
    .rsd_req_index (lane_rsd_req_index[3*8 +: 8]),
    .rsd_req_ready (lane_rsd_req_ready[3]),
    .rsd_valid     (lane_rsd_valid[3]),
    .rsd_data      (lane_rsd_data),
    .out_valid     (lane_out_valid[3]),
    .out_job       (lane_out_job[3*8 +: 8]),
    .out_last      (lane_out_last[3]),
    .out_data      (lane_out_data[3*96 +: 96]),
    .out_ready     (lane_out_ready[3]),
    .tbl_valid     (lane_tbl_valid[3]),
    .tbl_addr      (lane_tbl_addr),
    .tbl_data      (lane_tbl_data)
  );

  // Top scan chains
  // Tie the top's chain outputs low until the flow stitches its own chains.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[11:8];
  assign scan_out[11:8] = 4'd0;

endmodule
