// Multiplier array

module dmc_mult_array #(
  parameter int MULTIPLIERS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          issue_valid,
  input  logic [1:0]                    issue_kind,
  input  logic                          issue_slot,
  input  logic [1:0]                    issue_offset,
  input  logic [1:0]                    group_a_row,
  input  logic                          group_a_pair,
  input  logic                          group_a_merge,
  input  logic                          group_a_complete,
  input  logic                          group_b_valid,
  input  logic [1:0]                    group_b_row,
  input  logic                          group_b_pair,
  input  logic                          group_b_merge,
  input  logic                          group_b_complete,
  input  logic                          issue_target,
  input  logic                          issue_first,
  input  logic                          issue_p_write,
  input  logic                          issue_p_last,
  input  logic                          issue_difference_first,
  input  logic                          issue_half_mask,

  input  logic [511:0]                  vertical,
  input  logic [511:0]                  horizontal,
  input  logic [383:0]                  block,
  input  logic [255:0]                  t_matrix,
  input  logic [383:0]                  difference_matrix,

  output logic                          retire_valid,
  output logic [1:0]                    retire_kind,
  output logic                          retire_target,
  output logic                          retire_first,
  output logic                          retire_difference_first,
  output logic                          retire_p_write,
  output logic                          retire_p_last,
  output logic [1:0]                    retire_offset,
  output logic [1:0]                    retire_a_row,
  output logic                          retire_a_complete,
  output logic                          retire_b_valid,
  output logic [1:0]                    retire_b_row,
  output logic                          retire_b_complete,
  output logic [22*MULTIPLIERS-1:0]     retire_value
);

  localparam logic [1:0] KIND_ROW    = 2'd0;
  localparam logic [1:0] KIND_COLUMN = 2'd1;
  localparam bit         ALIGNED     = (MULTIPLIERS % 4) == 0;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [1:0] offset;
    logic [1:0] a_row;
    logic       a_pair;
    logic       a_merge;
    logic       a_complete;
    logic       b_valid;
    logic [1:0] b_row;
    logic       b_pair;
    logic       b_merge;
    logic       b_complete;
    logic       target;
    logic       first;
    logic       difference_first;
    logic       p_write;
    logic       p_last;
  } cycle_t;

  // Each stage reads only the fields it needs; synthesis drops the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  cycle_t issue_record;
  cycle_t operand_record;
  cycle_t product_record;
  cycle_t accumulate_record;

  logic [32*MULTIPLIERS-1:0] products0;
  logic [32*MULTIPLIERS-1:0] products1;
  logic [34*MULTIPLIERS-1:0] accumulations;
  /* verilator lint_on UNUSEDSIGNAL */

  // Collect issue fields
  always_comb begin
    issue_record.valid            = issue_valid;
    issue_record.kind             = issue_kind;
    issue_record.offset           = ALIGNED ? 2'd0 : issue_offset;
    issue_record.a_row            = group_a_row;
    issue_record.a_pair           = group_a_pair;
    issue_record.a_merge          = group_a_merge;
    issue_record.a_complete       = group_a_complete;
    issue_record.b_valid          = group_b_valid;
    issue_record.b_row            = group_b_row;
    issue_record.b_pair           = group_b_pair;
    issue_record.b_merge          = group_b_merge;
    issue_record.b_complete       = group_b_complete;
    issue_record.target           = issue_target;
    issue_record.first            = issue_first;
    issue_record.difference_first = issue_difference_first;
    issue_record.p_write          = issue_p_write;
    issue_record.p_last           = issue_p_last;
  end

  // Follow the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_record    <= '0;
      product_record    <= '0;
      accumulate_record <= '0;
    end else begin
      operand_record    <= issue_record;
      product_record    <= operand_record;
      accumulate_record <= product_record;
    end
  end

  // Mask matrices MP and MH, 14 fraction bits
  function automatic logic [15:0] mask_entry(input logic half, input logic [1:0] row, input logic [1:0] column);
    logic [3:0] index;
    index      = {row, column};
    mask_entry = 16'h0000;
    if (!half) begin
      case (index)
        4'd0, 4'd5, 4'd10, 4'd15: mask_entry = 16'h2000;
        4'd1, 4'd4:               mask_entry = 16'h0C3F;
        4'd3, 4'd6, 4'd9, 4'd12:  mask_entry = 16'h1D90;
        4'd11, 4'd14:             mask_entry = 16'hF3C1;
        default:                  mask_entry = 16'h0000;
      endcase
    end else begin
      case (index)
        4'd0, 4'd5, 4'd10, 4'd15: mask_entry = 16'h2000;
        4'd1, 4'd4, 4'd11, 4'd14: mask_entry = 16'h1D90;
        4'd6, 4'd9:               mask_entry = 16'h0C3F;
        4'd3, 4'd12:              mask_entry = 16'hF3C1;
        default:                  mask_entry = 16'h0000;
      endcase
    end
  endfunction

  // Broadcast group operands
  logic [31:0] vertical_pair_a;
  logic [31:0] vertical_pair_b;
  logic [31:0] mask_pair_a;
  logic [31:0] mask_pair_b;
  logic [63:0] t_row_a;
  logic [63:0] t_row_b;

  assign vertical_pair_a = vertical[16*{issue_slot, group_a_row, group_a_pair, 1'b0} +: 32];
  assign vertical_pair_b = vertical[16*{issue_slot, group_b_row, group_b_pair, 1'b0} +: 32];
  assign mask_pair_a     = {mask_entry(issue_half_mask, group_a_row, {group_a_pair, 1'b1}),
                            mask_entry(issue_half_mask, group_a_row, {group_a_pair, 1'b0})};
  assign mask_pair_b     = {mask_entry(issue_half_mask, group_b_row, {group_b_pair, 1'b1}),
                            mask_entry(issue_half_mask, group_b_row, {group_b_pair, 1'b0})};
  assign t_row_a         = t_matrix[64*group_a_row +: 64];
  assign t_row_b         = t_matrix[64*group_b_row +: 64];

  for (genvar s = 0; s < MULTIPLIERS; s++) begin : lane
    localparam logic [3:0] SLICE    = s;
    localparam int         DISTANCE = (s >= 4) ? 0 : (4 - s + MULTIPLIERS - 1) / MULTIPLIERS;
    localparam int         PARTNER  = (s >= 4) ? s - 4 : s - 4 + DISTANCE * MULTIPLIERS;

    logic [3:0]         issue_position;
    logic               issue_upper;
    logic [1:0]         issue_sub;
    logic               issue_pair;
    logic               column_pair;
    logic [31:0]        horizontal_pair;
    logic [31:0]        t_pair;
    logic [11:0]        block_low;
    logic [11:0]        block_high;
    logic signed [23:0] difference_low;
    logic signed [23:0] difference_high;
    logic [15:0]        d_low;
    logic [15:0]        d_high;
    logic [31:0]        coefficient;
    logic [31:0]        operand;

    logic               issue_merge;
    logic signed [33:0] partner;

    // Place the slice in the step stream
    assign issue_position = (ALIGNED ? 4'd0 : {2'b00, issue_record.offset}) + SLICE;
    assign issue_upper    = issue_position[3] | issue_position[2];
    assign issue_sub      = issue_position[1:0];
    assign issue_pair     = issue_upper ? group_b_pair : group_a_pair;
    assign column_pair    = issue_pair ^ issue_sub[1];

    // Select row pass data
    assign block_low  = block[12*{issue_slot, issue_pair, 1'b0, issue_sub} +: 12];
    assign block_high = block[12*{issue_slot, issue_pair, 1'b1, issue_sub} +: 12];

    // Select column pass operands
    assign horizontal_pair = horizontal[16*{issue_slot, issue_sub, column_pair, 1'b0} +: 32];
    assign t_pair          = issue_upper ? t_row_b[32*column_pair +: 32] : t_row_a[32*column_pair +: 32];

    // Form mask pass data D = sat16(F0 - F1) from the kept difference
    assign difference_low  = difference_matrix[24*{issue_pair, 1'b0, issue_sub} +: 24];
    assign difference_high = difference_matrix[24*{issue_pair, 1'b1, issue_sub} +: 24];
    assign d_low           = issue_difference_first            ? 16'h0000
                           : (difference_low > 24'sd32767)   ? 16'h7FFF
                           : (difference_low < -24'sd32768)  ? 16'h8000
                           : difference_low[15:0];
    assign d_high          = issue_difference_first            ? 16'h0000
                           : (difference_high > 24'sd32767)  ? 16'h7FFF
                           : (difference_high < -24'sd32768) ? 16'h8000
                           : difference_high[15:0];

    // Choose operands by pass
    assign coefficient = (issue_kind == KIND_ROW)    ? (issue_upper ? vertical_pair_b : vertical_pair_a)
                       : (issue_kind == KIND_COLUMN) ? horizontal_pair
                       : (issue_upper ? mask_pair_b : mask_pair_a);
    assign operand     = (issue_kind == KIND_ROW)    ? {{4{block_high[11]}}, block_high, {4{block_low[11]}}, block_low}
                       : (issue_kind == KIND_COLUMN) ? t_pair
                       : {d_high, d_low};

    // Merge with the partner step of the same output, or round
    assign issue_merge = issue_upper ? group_b_merge : group_a_merge;

    if (DISTANCE == 0) begin : same_cycle
      logic signed [31:0] partner_product0;
      logic signed [31:0] partner_product1;
      logic signed [33:0] rounding;

      assign partner_product0 = products0[32*PARTNER +: 32];
      assign partner_product1 = products1[32*PARTNER +: 32];
      assign rounding         = (product_record.kind == KIND_ROW) ? 34'sd2048 : 34'sd8192;
      assign partner          = 34'(partner_product0) + 34'(partner_product1) + rounding;
    end else if (DISTANCE == 1) begin : previous_cycle
      assign partner = accumulations[34*PARTNER +: 34];
    end else begin : second_cycle
      logic signed [33:0] delayed;

      // Keep the partner's sum one more cycle
      always_ff @(posedge clk) begin
        delayed <= accumulations[34*PARTNER +: 34];
      end

      assign partner = delayed;
    end

    dmc_mult_slice slice (
      .clk          (clk),
      .coefficient0 (coefficient[15:0]),
      .operand0     (operand[15:0]),
      .coefficient1 (coefficient[31:16]),
      .operand1     (operand[31:16]),
      .merge        (issue_merge),
      .row_pass     (issue_kind == KIND_ROW),
      .partner      (partner),
      .product0     (products0[32*s +: 32]),
      .product1     (products1[32*s +: 32]),
      .accumulation (accumulations[34*s +: 34])
    );

    assign retire_value[22*s +: 22] = accumulations[34*s+12 +: 22];
  end

  // Check that a column step reads only T rows with no row step in flight
  logic [3:0] rows_in_flight;

  for (genvar r = 0; r < 4; r++) begin : flight_row
    localparam logic [1:0] ROW = r;

    assign rows_in_flight[r] = (operand_record.valid && operand_record.kind == KIND_ROW
                                && (operand_record.a_row == ROW || (operand_record.b_valid && operand_record.b_row == ROW)))
                               || (product_record.valid && product_record.kind == KIND_ROW
                                && (product_record.a_row == ROW || (product_record.b_valid && product_record.b_row == ROW)))
                               || (accumulate_record.valid && accumulate_record.kind == KIND_ROW
                                && (accumulate_record.a_row == ROW || (accumulate_record.b_valid && accumulate_record.b_row == ROW)));
  end

  always @(posedge clk) begin
    if (rst_n && issue_valid && issue_kind == KIND_COLUMN) begin
      assert (!rows_in_flight[group_a_row]);
      assert (!group_b_valid || !rows_in_flight[group_b_row]);
    end
  end

  assign retire_valid            = accumulate_record.valid;
  assign retire_offset           = accumulate_record.offset;
  assign retire_a_row            = accumulate_record.a_row;
  assign retire_a_complete       = accumulate_record.a_complete;
  assign retire_b_valid          = accumulate_record.b_valid;
  assign retire_b_row            = accumulate_record.b_row;
  assign retire_b_complete       = accumulate_record.b_complete;
  assign retire_kind             = accumulate_record.kind;
  assign retire_target           = accumulate_record.target;
  assign retire_first            = accumulate_record.first;
  assign retire_difference_first = accumulate_record.difference_first;
  assign retire_p_write          = accumulate_record.p_write;
  assign retire_p_last           = accumulate_record.p_last;

endmodule
