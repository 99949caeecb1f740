// Term sequencer

module dmc_pass_sequencer #(
  parameter int MULTIPLIERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  row_ready,
  input  logic [1:0]  column_ready,
  input  logic [15:0] vertical_nonzero,
  input  logic [3:0]  horizontal_nonzero,
  input  logic [1:0]  term_target,
  input  logic [1:0]  term_first,
  input  logic [1:0]  term_last,
  input  logic [3:0]  term_mask,
  input  logic [3:0]  row_retired,
  input  logic        p_release,

  output logic        row_released,
  output logic        column_released,
  output logic        released_slot,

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

  localparam logic [1:0] KIND_ROW    = 2'd0;
  localparam logic [1:0] KIND_COLUMN = 2'd1;
  localparam logic [1:0] KIND_MASK   = 2'd2;
  localparam bit         ALIGNED     = (MULTIPLIERS % 4) == 0;
  localparam logic [3:0] STEP        = 4'(MULTIPLIERS);

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (bits[k]) begin
        lowest = 3'(k);
      end
    end
  endfunction

  logic       pass_active;
  logic [1:0] pass_kind;
  logic       pass_slot;
  logic [7:0] remaining;
  logic [7:0] full_mask;
  logic [1:0] offset;
  logic       pass_target;
  logic       pass_first;
  logic       pass_p_write;
  logic       pass_difference_first;
  logic       pass_half_mask;

  logic       term_slot;
  logic       column_next;
  logic [1:0] used;
  logic       mask_pending;
  logic       mask_half;
  logic       p_busy;
  logic [3:0] t_ready;
  logic [1:0] column_history;

  // Walk the groups that still have steps
  logic [7:0] remaining_rest;
  logic [7:0] remaining_after_two;
  logic [2:0] group_a;
  logic [2:0] group_b;
  logic       group_b_exists;
  logic [1:0] groups_done;
  logic       uses_b;
  logic       a_ready;
  logic       b_ready;
  logic       issue;
  logic       full_issue;
  logic [7:0] remaining_next;
  logic       pass_ending;

  assign remaining_rest      = remaining & (remaining - 8'd1);
  assign remaining_after_two = remaining_rest & (remaining_rest - 8'd1);

  // Hold column steps until their T row has retired
  assign a_ready    = pass_kind != KIND_COLUMN || t_ready[group_a[2:1]];
  assign b_ready    = pass_kind != KIND_COLUMN || t_ready[group_b[2:1]];
  assign issue      = pass_active && a_ready;
  assign full_issue = !uses_b || !group_b_exists || b_ready;

  always_comb begin
    if (!full_issue) begin
      remaining_next = remaining_rest;
    end else begin
      case (groups_done)
        2'd0:    remaining_next = remaining;
        2'd1:    remaining_next = remaining_rest;
        default: remaining_next = remaining_after_two;
      endcase
    end
  end

  assign pass_ending = issue && remaining_next == 8'd0;

  // Describe the issued groups
  assign issue_valid            = issue;
  assign issue_kind             = pass_kind;
  assign issue_slot             = pass_slot;
  assign issue_offset           = offset;
  assign group_a_row            = group_a[2:1];
  assign group_a_pair           = group_a[0];
  assign group_a_merge          = group_a[0] && full_mask[{group_a[2:1], 1'b0}];
  assign group_a_complete       = group_a[0] || !full_mask[{group_a[2:1], 1'b1}];
  assign group_b_valid          = group_b_exists && uses_b && full_issue;
  assign group_b_row            = group_b[2:1];
  assign group_b_pair           = group_b[0];
  assign group_b_merge          = group_b[0] && full_mask[{group_b[2:1], 1'b0}];
  assign group_b_complete       = group_b[0] || !full_mask[{group_b[2:1], 1'b1}];
  assign issue_target           = pass_target;
  assign issue_first            = pass_first;
  assign issue_p_write          = pass_p_write;
  assign issue_p_last           = pass_p_write && pass_ending;
  assign issue_difference_first = pass_difference_first;
  assign issue_half_mask        = pass_half_mask;

  assign row_released    = pass_ending && pass_kind == KIND_ROW;
  assign column_released = pass_ending && pass_kind == KIND_COLUMN;
  assign released_slot   = pass_slot;

  // Choose the next pass
  logic       pass_free;
  logic       p_writer;
  logic       mask_can;
  logic       column_can;
  logic       row_can;
  logic       start_mask;
  logic       start_column;
  logic       start_row;
  logic [7:0] vertical_pairs;
  logic [1:0] horizontal_groups;
  logic [7:0] row_mask;
  logic [7:0] column_mask;
  logic [1:0] used_base;
  logic       column_target;

  assign pass_free    = !pass_active || pass_ending;
  assign p_writer     = term_last[term_slot] && term_mask[2*term_slot +: 2] == 2'd0;
  assign row_can      = !column_next && row_ready[term_slot];

  // Run the mask pass after the job's last column step has retired, before the next job's column pass
  assign mask_can     = mask_pending && !p_busy && column_history == 2'd0
                        && !(issue && pass_kind == KIND_COLUMN);
  assign column_can   = column_next && column_ready[term_slot]
                        && !(term_first[term_slot] && mask_pending)
                        && !(p_writer && p_busy);
  assign start_mask   = pass_free && mask_can;
  assign start_column = pass_free && !mask_can && column_can;
  assign start_row    = pass_free && !mask_can && !column_can && row_can;

  // Give every output at least one step
  assign vertical_pairs    = vertical_nonzero[8*term_slot +: 8];
  assign horizontal_groups = horizontal_nonzero[2*term_slot +: 2];

  for (genvar i = 0; i < 4; i++) begin : row_groups
    assign row_mask[2*i]      = vertical_pairs[2*i] || !vertical_pairs[2*i+1];
    assign row_mask[2*i+1]    = vertical_pairs[2*i+1];
    assign column_mask[2*i]   = horizontal_groups[0] || !horizontal_groups[1];
    assign column_mask[2*i+1] = horizontal_groups[1];
  end

  assign used_base     = term_first[term_slot] ? 2'b00 : used;
  assign column_target = term_target[term_slot];

  // Find the first two groups as the remaining steps are written
  // The issue multiplexers then take their selects from flip-flops, with no
  // priority encoder in front of their fanout.
  logic [7:0] remaining_load;
  logic [7:0] remaining_load_rest;

  always_comb begin
    remaining_load = remaining;
    if (issue) begin
      remaining_load = remaining_next;
    end
    if (start_row) begin
      remaining_load = row_mask;
    end
    if (start_column) begin
      remaining_load = column_mask;
    end
    if (start_mask) begin
      remaining_load = 8'hFF;
    end
  end

  assign remaining_load_rest = remaining_load & (remaining_load - 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining      <= 8'd0;
      group_a        <= 3'd0;
      group_b        <= 3'd0;
      group_b_exists <= 1'b0;
    end else begin
      remaining      <= remaining_load;
      group_a        <= lowest(remaining_load);
      group_b        <= lowest(remaining_load_rest);
      group_b_exists <= remaining_load_rest != 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active           <= 1'b0;
      pass_kind             <= KIND_ROW;
      pass_slot             <= 1'b0;
      full_mask             <= 8'd0;
      pass_target           <= 1'b0;
      pass_first            <= 1'b0;
      pass_p_write          <= 1'b0;
      pass_difference_first <= 1'b0;
      pass_half_mask        <= 1'b0;
      term_slot             <= 1'b0;
      column_next           <= 1'b0;
      used                  <= 2'b00;
      mask_pending          <= 1'b0;
      mask_half             <= 1'b0;
      p_busy                <= 1'b0;
      t_ready               <= 4'd0;
      column_history        <= 2'd0;
    end else begin
      column_history <= {column_history[0], issue && pass_kind == KIND_COLUMN};

      if (pass_ending) begin
        pass_active <= 1'b0;
      end

      if (start_row) begin
        t_ready <= 4'd0;
      end else begin
        t_ready <= t_ready | row_retired;
      end

      if (p_release) begin
        p_busy <= 1'b0;
      end

      if (start_row) begin
        pass_active  <= 1'b1;
        pass_kind    <= KIND_ROW;
        pass_slot    <= term_slot;
        full_mask    <= row_mask;
        pass_p_write <= 1'b0;
        column_next  <= 1'b1;
      end

      if (start_column) begin
        pass_active           <= 1'b1;
        pass_kind             <= KIND_COLUMN;
        pass_slot             <= term_slot;
        full_mask             <= column_mask;
        pass_target           <= column_target;
        pass_first            <= !used_base[column_target];
        pass_difference_first <= used_base == 2'b00;
        pass_p_write          <= p_writer;
        used                  <= used_base | (column_target ? 2'b10 : 2'b01);
        column_next           <= 1'b0;
        term_slot             <= !term_slot;
        if (p_writer) begin
          p_busy <= 1'b1;
        end
        if (term_last[term_slot] && term_mask[2*term_slot +: 2] != 2'd0) begin
          mask_pending <= 1'b1;
          mask_half    <= term_mask[2*term_slot+1];
        end
      end

      if (start_mask) begin
        pass_active           <= 1'b1;
        pass_kind             <= KIND_MASK;
        full_mask             <= 8'hFF;
        pass_target           <= 1'b1;
        pass_first            <= !used[1];
        pass_p_write          <= 1'b1;
        pass_difference_first <= used == 2'b00;
        pass_half_mask        <= mask_half;
        p_busy                <= 1'b1;
        mask_pending          <= 1'b0;
      end
    end
  end

  // Step offset inside the first group
  if (ALIGNED) begin : aligned_offset
    assign offset      = 2'd0;
    assign groups_done = 2'(STEP >> 2);
    assign uses_b      = 1'b0;
  end else begin : rotating_offset
    logic [1:0] offset_q;
    logic [3:0] offset_sum;

    assign offset_sum  = {2'b00, offset_q} + STEP;
    assign offset      = offset_q;
    assign groups_done = offset_sum[3:2];
    assign uses_b      = offset_sum > 4'd4;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_q <= 2'd0;
      end else if (start_row || start_column || start_mask) begin
        offset_q <= 2'd0;
      end else if (issue) begin
        offset_q <= full_issue ? offset_sum[1:0] : 2'd0;
      end
    end
  end

endmodule
