// Vertical and horizontal operands from the shift table

module dmc_operand_build (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          tbl_valid,
  input  logic [5:0]    tbl_addr,
  input  logic [63:0]   tbl_data,

  input  logic          fetch_valid,
  input  logic          fetch_zero,
  input  logic          fetch_horizontal,
  input  logic          fetch_slot,
  input  logic [1:0]    fetch_row_index,
  input  logic [5:0]    fetch_address,
  input  logic [2:0]    fetch_weight,
  input  logic          fetch_lower,
  input  logic          fetch_first,
  input  logic          fetch_last,
  output logic          fetch_grant,

  output logic [511:0]  vertical,
  output logic [511:0]  horizontal,
  output logic [15:0]   vertical_nonzero,
  output logic [3:0]    horizontal_nonzero,
  output logic          vertical_done,
  output logic          horizontal_done,
  output logic          done_slot
);

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       horizontal;
    logic       slot;
    logic [1:0] row;
    logic [2:0] weight;
    logic       lower;
    logic       first;
    logic       last;
  } fetch_t;

  fetch_t issue_fetch;
  fetch_t read_fetch;
  fetch_t output_fetch;
  fetch_t build_fetch;

  logic        table_enable;
  logic        table_write;
  logic        table_read;
  logic [5:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data;
  logic [63:0] table_word;

  // Table writes win the port
  assign fetch_grant = !tbl_valid;

  always_comb begin
    issue_fetch.valid      = fetch_valid && fetch_grant;
    issue_fetch.zero       = fetch_zero;
    issue_fetch.horizontal = fetch_horizontal;
    issue_fetch.slot       = fetch_slot;
    issue_fetch.row        = fetch_row_index;
    issue_fetch.weight     = fetch_weight;
    issue_fetch.lower      = fetch_lower;
    issue_fetch.first      = fetch_first;
    issue_fetch.last       = fetch_last;
  end

  // Check that table writes come only between jobs
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(tbl_valid && fetch_valid));
    end
  end

  // Drive the table pins from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write  <= 1'b0;
      table_read   <= 1'b0;
    end else begin
      table_enable <= tbl_valid || (fetch_valid && !fetch_zero);
      table_write  <= tbl_valid;
      table_read   <= !tbl_valid && fetch_valid && !fetch_zero;
    end
  end

  always_ff @(posedge clk) begin
    table_address    <= tbl_valid ? tbl_addr : fetch_address;
    table_write_data <= tbl_data;
  end

  dmc_sram_64x64 shift_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .read       (table_read),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // Capture the read word straight from the macro
  always_ff @(posedge clk) begin
    table_word <= table_read_data;
  end

  // Track each fetch to its word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fetch   <= '0;
      output_fetch <= '0;
      build_fetch  <= '0;
    end else begin
      read_fetch   <= issue_fetch;
      output_fetch <= read_fetch;
      build_fetch  <= output_fetch;
    end
  end

  // Weight, sign and sum each entry
  logic [75:0] sums;
  logic [63:0] vertical_row;
  logic [63:0] horizontal_row;
  logic [75:0] partial;

  for (genvar c = 0; c < 4; c++) begin : entry
    localparam bit ODD_COLUMN = (c % 2) == 1;

    logic signed [15:0] word_value;
    logic signed [18:0] single;
    logic signed [18:0] double;
    logic signed [18:0] product;
    logic               negate;
    logic signed [18:0] base;
    logic signed [18:0] sum;

    assign word_value = build_fetch.zero ? 16'sd0 : table_word[16*c +: 16];

    // Weigh by 0 to 4 with shifts; weight 4 never has its low bits set
    assign single  = build_fetch.weight[0] ? 19'(word_value) : 19'sd0;
    assign double  = build_fetch.weight[1] ? 19'(word_value) <<< 1 : 19'sd0;
    assign product = build_fetch.weight[2] ? 19'(word_value) <<< 2 : single + double;

    // Negate the odd entries of L(k)
    assign negate  = build_fetch.lower && (build_fetch.row[0] ^ ODD_COLUMN);

    assign base = build_fetch.horizontal ? 19'sd0
                : build_fetch.first      ? 19'sd2
                : partial[19*c +: 19];

    assign sum                        = base + (product ^ {19{negate}}) + {18'd0, negate};
    assign sums[19*c +: 19]           = sum;
    assign vertical_row[16*c +: 16]   = sum[17:2];
    assign horizontal_row[16*c +: 16] = sum[15:0];
  end

  // Hold the first part of a two-part row
  logic partial_clock;

  dmc_clock_gate partial_gate (
    .clk         (clk),
    .enable      (build_fetch.valid && !build_fetch.horizontal && !build_fetch.last),
    .test_enable (test_enable),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial <= sums;
  end

  // Store finished rows
  for (genvar k = 0; k < 8; k++) begin : operand_row
    localparam logic [2:0] ROW = k;

    logic        vertical_clock;
    logic        horizontal_clock;
    logic [63:0] vertical_entry;
    logic [63:0] horizontal_entry;

    dmc_clock_gate vertical_gate (
      .clk         (clk),
      .enable      (build_fetch.valid && !build_fetch.horizontal && build_fetch.last
                    && {build_fetch.slot, build_fetch.row} == ROW),
      .test_enable (test_enable),
      .gated_clk   (vertical_clock)
    );

    dmc_clock_gate horizontal_gate (
      .clk         (clk),
      .enable      (build_fetch.valid && build_fetch.horizontal
                    && {build_fetch.slot, build_fetch.row} == ROW),
      .test_enable (test_enable),
      .gated_clk   (horizontal_clock)
    );

    always_ff @(posedge vertical_clock) begin
      vertical_entry <= vertical_row;
    end

    always_ff @(posedge horizontal_clock) begin
      horizontal_entry <= horizontal_row;
    end

    assign vertical[64*k +: 64]   = vertical_entry;
    assign horizontal[64*k +: 64] = horizontal_entry;
  end

  // Record which groups have steps
  logic [1:0] vertical_pairs;
  logic [1:0] horizontal_pairs;
  logic [1:0] horizontal_groups;

  assign vertical_pairs[0]    = vertical_row[31:0] != 32'd0;
  assign vertical_pairs[1]    = vertical_row[63:32] != 32'd0;
  assign horizontal_pairs[0]  = horizontal_row[31:0] != 32'd0;
  assign horizontal_pairs[1]  = horizontal_row[63:32] != 32'd0;
  assign horizontal_groups[0] = horizontal_pairs[build_fetch.row[1]];
  assign horizontal_groups[1] = horizontal_pairs[!build_fetch.row[1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_nonzero   <= 16'd0;
      horizontal_nonzero <= 4'd0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int row = 0; row < 4; row++) begin
          if (build_fetch.valid && !build_fetch.horizontal && build_fetch.last
              && build_fetch.slot == 1'(slot) && build_fetch.row == 2'(row)) begin
            vertical_nonzero[8*slot + 2*row +: 2] <= vertical_pairs;
          end
        end
        if (build_fetch.valid && build_fetch.horizontal && build_fetch.slot == 1'(slot)) begin
          horizontal_nonzero[2*slot +: 2] <= horizontal_groups
            | ((build_fetch.row == 2'd0) ? 2'b00 : horizontal_nonzero[2*slot +: 2]);
        end
      end
    end
  end

  // Report the last row of each operand
  assign vertical_done   = build_fetch.valid && !build_fetch.horizontal
                           && build_fetch.last && build_fetch.row == 2'd3;
  assign horizontal_done = build_fetch.valid && build_fetch.horizontal && build_fetch.row == 2'd3;
  assign done_slot       = build_fetch.slot;

endmodule
