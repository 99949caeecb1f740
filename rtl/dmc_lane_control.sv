// Lane control

module dmc_lane_control #(
  parameter int MULTIPLIERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        job_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] job_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        job_ready,

  input  logic        block_landed,
  output logic        read_request,
  output logic [8:0]  read_address,
  output logic        read_slot,
  input  logic        read_grant,
  input  logic        block_done,
  input  logic        block_done_slot,

  output logic        fetch_valid,
  output logic        fetch_zero,
  output logic        fetch_horizontal,
  output logic        fetch_slot,
  output logic [1:0]  fetch_row_index,
  output logic [5:0]  fetch_address,
  output logic [2:0]  fetch_weight,
  output logic        fetch_lower,
  output logic        fetch_first,
  output logic        fetch_last,
  input  logic        fetch_grant,
  input  logic [15:0] vertical_nonzero,
  input  logic [3:0]  horizontal_nonzero,
  input  logic        vertical_done,
  input  logic        horizontal_done,
  input  logic        done_slot,

  input  logic [3:0]  row_retired,
  input  logic        p_release,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [7:0]  head_job,
  output logic [7:0]  head_residual,
  output logic        head_coded,
  output logic        head_average,
  output logic        head_has_terms,

  output logic        issue_valid,
  output logic [1:0]  issue_kind,
  output logic        issue_slot,
  output logic [1:0]  issue_offset,
  output logic [1:0]  group_a_row,
  output logic        group_a_pair,
  output logic        group_a_merge,
  output logic        group_a_complete,
  output logic        group_b_valid,
  output logic [1:0]  group_b_row,
  output logic        group_b_pair,
  output logic        group_b_merge,
  output logic        group_b_complete,
  output logic        issue_target,
  output logic        issue_first,
  output logic        issue_p_write,
  output logic        issue_p_last,
  output logic        issue_difference_first,
  output logic        issue_half_mask
);

  // Queue job beats
  logic        beat_full;
  logic        beat_present;
  logic [27:0] beat;
  logic        header_pop;
  logic        term_pop;

  assign job_ready = !beat_full;

  dmc_lane_queue #(
    .WIDTH (28)
  ) beat_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (job_valid && job_ready),
    .push_data   (job_data[27:0]),
    .pop         (header_pop || term_pop),
    .full        (beat_full),
    .not_empty   (beat_present),
    .head        (beat)
  );

  // Dispatch a job once all of its blocks have landed
  logic [4:0] terms_left;
  logic [8:0] available;
  logic [1:0] job_mask;
  logic       job_first;
  logic       job_queue_full;
  logic [4:0] header_terms;

  assign header_terms = beat[24:20];
  assign header_pop   = beat_present && terms_left == 5'd0 && !job_queue_full
                        && available >= {4'd0, header_terms};

  dmc_lane_queue #(
    .WIDTH (19)
  ) job_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (header_pop),
    .push_data   ({header_terms != 5'd0, beat[17], beat[16], beat[15:8], beat[7:0]}),
    .pop         (head_pop),
    .full        (job_queue_full),
    .not_empty   (head_valid),
    .head        ({head_has_terms, head_average, head_coded, head_residual, head_job})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= 9'd0;
    end else begin
      available <= available + {8'd0, block_landed} - (header_pop ? {4'd0, header_terms} : 9'd0);
    end
  end

  // Per-slot operand state
  logic [1:0] row_slot_busy;
  logic [1:0] block_ready;
  logic [1:0] vertical_ready;
  logic [1:0] column_slot_busy;
  logic [1:0] horizontal_ready;
  logic [1:0] record_target;
  logic [1:0] record_first;
  logic [1:0] record_last;
  logic [3:0] record_mask;
  logic       row_released;
  logic       column_released;
  logic       released_slot;

  // Build state of the term being fetched
  logic       building;
  logic       build_slot;
  logic [27:0] term;
  logic       term_first;
  logic       term_last;
  logic [1:0] term_mask;
  logic [1:0] bank_reads_left;
  logic       vertical_fetches_done;
  logic       horizontal_phase;
  logic       horizontal_started;
  logic [1:0] fetch_row;
  logic       fetch_second;

  logic [3:0] k1;
  logic       lower1;
  logic [3:0] k2;
  logic       lower2;
  logic [1:0] phi;
  logic [3:0] kx;
  logic       right;
  logic       part1_used;
  logic       part2_used;
  logic       second_part;
  logic       discard;
  logic       horizontal_start;
  logic       fetches_done;

  assign k1     = term[12:9];
  assign lower1 = term[13];
  assign k2     = term[18:15];
  assign lower2 = term[19];
  assign phi    = term[22:21];
  assign kx     = term[26:23];
  assign right  = term[27];

  // L(0) is zero, so such a part reads nothing
  assign part1_used  = term[14] && !(lower1 && k1 == 4'd0);
  assign part2_used  = term[20] && !(lower2 && k2 == 4'd0);
  assign second_part = fetch_second || !part1_used;

  // A job without a mask ignores F0: such a term adds a zero H into F1
  assign discard = term_mask == 2'd0 && !term[8];

  assign term_pop = beat_present && terms_left != 5'd0 && !building && !row_slot_busy[build_slot];

  // Read the block, two rows per bank read
  assign read_request = building && bank_reads_left != 2'd0;
  assign read_address = {term[7:0], bank_reads_left == 2'd1};
  assign read_slot    = build_slot;

  // Read the table rows of V, then of H
  assign horizontal_start = building && horizontal_phase && !horizontal_started && !column_slot_busy[build_slot];

  always_comb begin
    fetch_slot      = build_slot;
    fetch_row_index = fetch_row;
    if (!horizontal_phase) begin
      fetch_valid      = building && !vertical_fetches_done;
      fetch_horizontal = 1'b0;
      fetch_zero       = !part1_used && !part2_used;
      fetch_address    = second_part ? {lower2 ? 4'd0 - k2 : k2, fetch_row} : {lower1 ? 4'd0 - k1 : k1, fetch_row};
      fetch_weight     = second_part ? {1'b0, phi} : 3'd4 - {1'b0, phi};
      fetch_lower      = second_part ? lower2 : lower1;
      fetch_first      = !fetch_second;
      fetch_last       = fetch_second || !(part1_used && part2_used);
    end else begin
      fetch_valid      = building && horizontal_started;
      fetch_horizontal = 1'b1;
      fetch_zero       = (right && kx == 4'd0) || discard;
      fetch_address    = {right ? 4'd0 - kx : kx, fetch_row};
      fetch_weight     = 3'd1;
      fetch_lower      = right;
      fetch_first      = 1'b1;
      fetch_last       = 1'b1;
    end
  end

  assign fetches_done = fetch_valid && fetch_grant && fetch_last && fetch_row == 2'd3;

  // Hold the term beat while it is built
  logic term_clock;

  dmc_clock_gate term_gate (
    .clk         (clk),
    .enable      (term_pop),
    .test_enable (test_enable),
    .gated_clk   (term_clock)
  );

  always_ff @(posedge term_clock or negedge rst_n) begin
    if (!rst_n) begin
      term <= 28'd0;
    end else begin
      term <= beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      terms_left            <= 5'd0;
      job_mask              <= 2'd0;
      job_first             <= 1'b0;
      building              <= 1'b0;
      build_slot            <= 1'b0;
      term_first            <= 1'b0;
      term_last             <= 1'b0;
      term_mask             <= 2'd0;
      bank_reads_left       <= 2'd0;
      vertical_fetches_done <= 1'b0;
      horizontal_phase      <= 1'b0;
      horizontal_started    <= 1'b0;
      fetch_row             <= 2'd0;
      fetch_second          <= 1'b0;
    end else begin
      if (header_pop) begin
        terms_left <= header_terms;
        job_mask   <= beat[19:18];
        job_first  <= 1'b1;
      end

      if (term_pop) begin
        terms_left            <= terms_left - 5'd1;
        job_first             <= 1'b0;
        building              <= 1'b1;
        term_first            <= job_first;
        term_last             <= terms_left == 5'd1;
        term_mask             <= job_mask;
        bank_reads_left       <= 2'd2;
        vertical_fetches_done <= 1'b0;
        horizontal_phase      <= 1'b0;
        horizontal_started    <= 1'b0;
        fetch_row             <= 2'd0;
        fetch_second          <= 1'b0;
      end

      if (read_request && read_grant) begin
        bank_reads_left <= bank_reads_left - 2'd1;
      end

      if (fetch_valid && fetch_grant) begin
        if (fetch_last) begin
          fetch_row    <= fetch_row + 2'd1;
          fetch_second <= 1'b0;
        end else begin
          fetch_second <= 1'b1;
        end
      end

      if (!horizontal_phase && fetches_done) begin
        vertical_fetches_done <= 1'b1;
      end

      if (building && !horizontal_phase && vertical_fetches_done && bank_reads_left == 2'd0) begin
        horizontal_phase <= 1'b1;
      end

      if (horizontal_start) begin
        horizontal_started <= 1'b1;
      end

      if (horizontal_phase && fetches_done) begin
        building   <= 1'b0;
        build_slot <= !build_slot;
      end
    end
  end

  // Track which slots hold finished operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_slot_busy    <= 2'b00;
      block_ready      <= 2'b00;
      vertical_ready   <= 2'b00;
      column_slot_busy <= 2'b00;
      horizontal_ready <= 2'b00;
      record_target    <= 2'b00;
      record_first     <= 2'b00;
      record_last      <= 2'b00;
      record_mask      <= 4'd0;
    end else begin
      if (term_pop) begin
        row_slot_busy[build_slot]  <= 1'b1;
        block_ready[build_slot]    <= 1'b0;
        vertical_ready[build_slot] <= 1'b0;
      end
      if (block_done) begin
        block_ready[block_done_slot] <= 1'b1;
      end
      if (vertical_done) begin
        vertical_ready[done_slot] <= 1'b1;
      end
      if (horizontal_done) begin
        horizontal_ready[done_slot] <= 1'b1;
      end
      if (row_released) begin
        row_slot_busy[released_slot] <= 1'b0;
      end
      if (column_released) begin
        column_slot_busy[released_slot] <= 1'b0;
      end
      if (horizontal_start) begin
        column_slot_busy[build_slot]   <= 1'b1;
        horizontal_ready[build_slot]   <= 1'b0;
        record_target[build_slot]      <= term_mask == 2'd0 || term[8];
        record_first[build_slot]       <= term_first;
        record_last[build_slot]        <= term_last;
        if (build_slot) begin
          record_mask[3:2] <= term_mask;
        end else begin
          record_mask[1:0] <= term_mask;
        end
      end
    end
  end

  dmc_pass_sequencer #(
    .MULTIPLIERS (MULTIPLIERS)
  ) sequencer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .row_ready              (row_slot_busy & block_ready & vertical_ready),
    .column_ready           (column_slot_busy & horizontal_ready),
    .vertical_nonzero       (vertical_nonzero),
    .horizontal_nonzero     (horizontal_nonzero),
    .term_target            (record_target),
    .term_first             (record_first),
    .term_last              (record_last),
    .term_mask              (record_mask),
    .row_retired            (row_retired),
    .p_release              (p_release),
    .row_released           (row_released),
    .column_released        (column_released),
    .released_slot          (released_slot),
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

endmodule
