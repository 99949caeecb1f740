// Motion compensation lane

module dmc_lane #(
  parameter int MULTIPLIERS = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        clk_en,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,

  input  logic        ref_valid,
  input  logic [8:0]  ref_addr,
  input  logic [95:0] ref_data,

  input  logic        job_valid,
  input  logic [31:0] job_data,
  output logic        job_ready,

  output logic        rsd_req_valid,
  output logic [7:0]  rsd_req_index,
  input  logic        rsd_req_ready,

  input  logic        rsd_valid,
  input  logic [95:0] rsd_data,

  output logic        out_valid,
  output logic [7:0]  out_job,
  output logic        out_last,
  output logic [95:0] out_data,
  input  logic        out_ready,

  input  logic        tbl_valid,
  input  logic [5:0]  tbl_addr,
  input  logic [63:0] tbl_data
);

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // Gate the lane clock at its root
  logic clk;

  dmc_clock_gate root_gate (
    .clk         (core_clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  logic         read_request;
  logic [8:0]   read_address;
  logic         read_slot;
  logic         read_grant;
  logic         block_landed;
  logic [383:0] block;
  logic         block_done;
  logic         block_done_slot;

  logic         fetch_valid;
  logic         fetch_zero;
  logic         fetch_horizontal;
  logic         fetch_slot;
  logic [1:0]   fetch_row_index;
  logic [5:0]   fetch_address;
  logic [2:0]   fetch_weight;
  logic         fetch_lower;
  logic         fetch_first;
  logic         fetch_last;
  logic         fetch_grant;
  logic [511:0] vertical;
  logic [511:0] horizontal;
  logic [15:0]  vertical_nonzero;
  logic [3:0]   horizontal_nonzero;
  logic         vertical_done;
  logic         horizontal_done;
  logic         done_slot;

  logic         issue_valid;
  logic [1:0]   issue_kind;
  logic         issue_slot;
  logic [1:0]   issue_offset;
  logic [1:0]   group_a_row;
  logic         group_a_pair;
  logic         group_a_merge;
  logic         group_a_complete;
  logic         group_b_valid;
  logic [1:0]   group_b_row;
  logic         group_b_pair;
  logic         group_b_merge;
  logic         group_b_complete;
  logic         issue_target;
  logic         issue_first;
  logic         issue_p_write;
  logic         issue_p_last;
  logic         issue_difference_first;
  logic         issue_half_mask;

  logic                      retire_valid;
  logic [1:0]                retire_kind;
  logic                      retire_target;
  logic                      retire_first;
  logic                      retire_difference_first;
  logic                      retire_p_write;
  logic                      retire_p_last;
  logic [1:0]                retire_offset;
  logic [1:0]                retire_a_row;
  logic                      retire_a_complete;
  logic                      retire_b_valid;
  logic [1:0]                retire_b_row;
  logic                      retire_b_complete;
  logic [22*MULTIPLIERS-1:0] retire_value;

  logic [255:0] t_matrix;
  logic [383:0] difference_matrix;
  logic [3:0]   row_retired;

  logic         head_valid;
  logic [7:0]   head_job;
  logic [7:0]   head_residual;
  logic         head_coded;
  logic         head_average;
  logic         head_has_terms;
  logic         head_pop;
  logic         p_release;

  // Connect the partition blocks
  dmc_lane_banks banks (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .ref_valid       (ref_valid),
    .ref_addr        (ref_addr),
    .ref_data        (ref_data),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_slot       (read_slot),
    .read_grant      (read_grant),
    .block_landed    (block_landed),
    .block           (block),
    .block_done      (block_done),
    .block_done_slot (block_done_slot)
  );

  dmc_operand_build operand_build (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .tbl_valid          (tbl_valid),
    .tbl_addr           (tbl_addr),
    .tbl_data           (tbl_data),
    .fetch_valid        (fetch_valid),
    .fetch_zero         (fetch_zero),
    .fetch_horizontal   (fetch_horizontal),
    .fetch_slot         (fetch_slot),
    .fetch_row_index    (fetch_row_index),
    .fetch_address      (fetch_address),
    .fetch_weight       (fetch_weight),
    .fetch_lower        (fetch_lower),
    .fetch_first        (fetch_first),
    .fetch_last         (fetch_last),
    .fetch_grant        (fetch_grant),
    .vertical           (vertical),
    .horizontal         (horizontal),
    .vertical_nonzero   (vertical_nonzero),
    .horizontal_nonzero (horizontal_nonzero),
    .vertical_done      (vertical_done),
    .horizontal_done    (horizontal_done),
    .done_slot          (done_slot)
  );

  dmc_lane_control #(
    .MULTIPLIERS (MULTIPLIERS)
  ) control (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (scan_en),
    .job_valid              (job_valid),
    .job_data               (job_data),
    .job_ready              (job_ready),
    .block_landed           (block_landed),
    .read_request           (read_request),
    .read_address           (read_address),
    .read_slot              (read_slot),
    .read_grant             (read_grant),
    .block_done             (block_done),
    .block_done_slot        (block_done_slot),
    .fetch_valid            (fetch_valid),
    .fetch_zero             (fetch_zero),
    .fetch_horizontal       (fetch_horizontal),
    .fetch_slot             (fetch_slot),
    .fetch_row_index        (fetch_row_index),
    .fetch_address          (fetch_address),
    .fetch_weight           (fetch_weight),
    .fetch_lower            (fetch_lower),
    .fetch_first            (fetch_first),
    .fetch_last             (fetch_last),
    .fetch_grant            (fetch_grant),
    .vertical_nonzero       (vertical_nonzero),
    .horizontal_nonzero     (horizontal_nonzero),
    .vertical_done          (vertical_done),
    .horizontal_done        (horizontal_done),
    .done_slot              (done_slot),
    .row_retired            (row_retired),
    .p_release              (p_release),
    .head_pop               (head_pop),
    .head_valid             (head_valid),
    .head_job               (head_job),
    .head_residual          (head_residual),
    .head_coded             (head_coded),
    .head_average           (head_average),
    .head_has_terms         (head_has_terms),
    .issue_valid            (issue_valid),
    .issue_kind             (issue_kind),
    .issue_slot             (issue_slot),
    .issue_offset           (issue_offset),
    .group_a_row            (group_a_row),
    .group_a_pair           (group_a_pair),
    .group_a_merge          (group_a_merge),
    .group_a_complete       (group_a_complete),
    .group_b_valid          (group_b_valid),
    .group_b_row            (group_b_row),
    .group_b_pair           (group_b_pair),
    .group_b_merge          (group_b_merge),
    .group_b_complete       (group_b_complete),
    .issue_target           (issue_target),
    .issue_first            (issue_first),
    .issue_p_write          (issue_p_write),
    .issue_p_last           (issue_p_last),
    .issue_difference_first (issue_difference_first),
    .issue_half_mask        (issue_half_mask)
  );

  dmc_mult_array #(
    .MULTIPLIERS (MULTIPLIERS)
  ) mult_array (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .issue_valid             (issue_valid),
    .issue_kind              (issue_kind),
    .issue_slot              (issue_slot),
    .issue_offset            (issue_offset),
    .group_a_row             (group_a_row),
    .group_a_pair            (group_a_pair),
    .group_a_merge           (group_a_merge),
    .group_a_complete        (group_a_complete),
    .group_b_valid           (group_b_valid),
    .group_b_row             (group_b_row),
    .group_b_pair            (group_b_pair),
    .group_b_merge           (group_b_merge),
    .group_b_complete        (group_b_complete),
    .issue_target            (issue_target),
    .issue_first             (issue_first),
    .issue_p_write           (issue_p_write),
    .issue_p_last            (issue_p_last),
    .issue_difference_first  (issue_difference_first),
    .issue_half_mask         (issue_half_mask),
    .vertical                (vertical),
    .horizontal              (horizontal),
    .block                   (block),
    .t_matrix                (t_matrix),
    .difference_matrix       (difference_matrix),
    .retire_valid            (retire_valid),
    .retire_kind             (retire_kind),
    .retire_target           (retire_target),
    .retire_first            (retire_first),
    .retire_difference_first (retire_difference_first),
    .retire_p_write          (retire_p_write),
    .retire_p_last           (retire_p_last),
    .retire_offset           (retire_offset),
    .retire_a_row            (retire_a_row),
    .retire_a_complete       (retire_a_complete),
    .retire_b_valid          (retire_b_valid),
    .retire_b_row            (retire_b_row),
    .retire_b_complete       (retire_b_complete),
    .retire_value            (retire_value)
  );

  dmc_accumulator #(
    .MULTIPLIERS (MULTIPLIERS)
  ) accumulator (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_enable             (scan_en),
    .retire_valid            (retire_valid),
    .retire_kind             (retire_kind),
    .retire_target           (retire_target),
    .retire_first            (retire_first),
    .retire_difference_first (retire_difference_first),
    .retire_p_write          (retire_p_write),
    .retire_p_last           (retire_p_last),
    .retire_offset           (retire_offset),
    .retire_a_row            (retire_a_row),
    .retire_a_complete       (retire_a_complete),
    .retire_b_valid          (retire_b_valid),
    .retire_b_row            (retire_b_row),
    .retire_b_complete       (retire_b_complete),
    .retire_value            (retire_value),
    .t_matrix                (t_matrix),
    .difference_matrix       (difference_matrix),
    .row_retired             (row_retired),
    .head_valid              (head_valid),
    .head_job                (head_job),
    .head_residual           (head_residual),
    .head_coded              (head_coded),
    .head_average            (head_average),
    .head_has_terms          (head_has_terms),
    .head_pop                (head_pop),
    .p_release               (p_release),
    .rsd_req_valid           (rsd_req_valid),
    .rsd_req_index           (rsd_req_index),
    .rsd_req_ready           (rsd_req_ready),
    .rsd_valid               (rsd_valid),
    .rsd_data                (rsd_data),
    .out_valid               (out_valid),
    .out_job                 (out_job),
    .out_last                (out_last),
    .out_data                (out_data),
    .out_ready               (out_ready)
  );

endmodule
