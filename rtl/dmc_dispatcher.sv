// Dispatcher
module dmc_dispatcher (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            cmd_valid,
  input  logic [63:0]     cmd_data,
  output logic            cmd_ready,

  input  logic            cmd_hold,
  output logic            picture_accept,
  output logic            picture_start,
  input  logic [7:0]      active_stride,
  input  logic [12*27-1:0] active_base,

  input  logic [3:0]      table_valid,
  input  logic [3:0]      table_pending,
  output logic [3:0]      table_landed,
  output logic [3:0]      lane_tbl_valid,

  input  logic [3:0]      lane_accept_last,
  input  logic            writeback_retire,
  input  logic [7:0]      writeback_job,

  output logic            fetch_push,
  output logic [1:0]      fetch_lane,
  output logic [7:0]      fetch_slot,
  output logic [31:0]     fetch_address,
  input  logic            fetch_space,
  input  logic [3:0]      fetch_pending,

  output logic [3:0]      lane_job_valid,
  output logic [4*32-1:0] lane_job_data,
  input  logic [3:0]      lane_job_ready,
  output logic [3:0]      lane_clk_en,

  output logic            dispatch_idle
);

  logic             head_valid;
  logic [63:0]      head;
  logic             pop;
  logic             generator_empty;
  logic             field_picture;
  logic             collecting;
  logic             mb_valid;
  logic [6:0]       mb_x;
  logic [6:0]       mb_y;
  logic [5:0]       mb_cbp;
  logic             mb_intra;
  logic [1:0]       mb_kind;
  logic [2:0]       mb_vectors;
  logic [4*3-1:0]   vector_flags;
  logic [4*14-1:0]  vector_x;
  logic [4*12-1:0]  vector_y;
  logic [4*13-1:0]  vector_half_x;
  logic [4*11-1:0]  vector_half_y;
  logic             mb_release;
  logic             item_valid;
  logic             item_header;
  logic [27:0]      item_beat;
  logic [31:0]      item_address;
  logic             item_take;
  logic             jobs_idle;
  logic             queue_empty;

  dmc_command_queue u_command_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .hold           (cmd_hold),
    .pop            (pop),
    .head_valid     (head_valid),
    .head           (head),
    .picture_accept (picture_accept),
    .empty          (queue_empty)
  );

  dmc_macroblock_assembler u_assembler (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head            (head),
    .pop             (pop),
    .generator_empty (generator_empty),
    .picture_start   (picture_start),
    .field_picture   (field_picture),
    .collecting      (collecting),
    .mb_valid        (mb_valid),
    .mb_x            (mb_x),
    .mb_y            (mb_y),
    .mb_cbp          (mb_cbp),
    .mb_intra        (mb_intra),
    .mb_kind         (mb_kind),
    .mb_vectors      (mb_vectors),
    .vector_flags    (vector_flags),
    .vector_x        (vector_x),
    .vector_y        (vector_y),
    .vector_half_x   (vector_half_x),
    .vector_half_y   (vector_half_y),
    .mb_release      (mb_release)
  );

  dmc_term_generator u_generator (
    .clk             (clk),
    .rst_n           (rst_n),
    .mb_valid        (mb_valid),
    .mb_x            (mb_x),
    .mb_y            (mb_y),
    .mb_cbp          (mb_cbp),
    .mb_intra        (mb_intra),
    .mb_kind         (mb_kind),
    .mb_vectors      (mb_vectors),
    .vector_flags    (vector_flags),
    .vector_x        (vector_x),
    .vector_y        (vector_y),
    .vector_half_x   (vector_half_x),
    .vector_half_y   (vector_half_y),
    .mb_release      (mb_release),
    .field_picture   (field_picture),
    .active_stride   (active_stride),
    .active_base     (active_base),
    .generator_empty (generator_empty),
    .item_valid      (item_valid),
    .item_header     (item_header),
    .item_beat       (item_beat),
    .item_address    (item_address),
    .item_take       (item_take)
  );

  dmc_job_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .item_valid       (item_valid),
    .item_header      (item_header),
    .item_beat        (item_beat),
    .item_address     (item_address),
    .item_take        (item_take),
    .table_valid      (table_valid),
    .table_pending    (table_pending),
    .table_landed     (table_landed),
    .lane_tbl_valid   (lane_tbl_valid),
    .lane_accept_last (lane_accept_last),
    .writeback_retire (writeback_retire),
    .writeback_job    (writeback_job),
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
    .jobs_idle        (jobs_idle)
  );

  assign dispatch_idle = queue_empty && !collecting && generator_empty && !item_valid && jobs_idle;

endmodule
