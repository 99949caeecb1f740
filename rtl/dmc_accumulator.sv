// Pass results and block completion

module dmc_accumulator #(
  parameter int MULTIPLIERS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        retire_valid,
  input  logic [1:0]                  retire_kind,
  input  logic                        retire_target,
  input  logic                        retire_first,
  input  logic                        retire_difference_first,
  input  logic                        retire_p_write,
  input  logic                        retire_p_last,
  input  logic [1:0]                  retire_offset,
  input  logic [1:0]                  retire_a_row,
  input  logic                        retire_a_complete,
  input  logic                        retire_b_valid,
  input  logic [1:0]                  retire_b_row,
  input  logic                        retire_b_complete,
  input  logic [22*MULTIPLIERS-1:0]   retire_value,

  output logic [255:0]                t_matrix,
  output logic [383:0]                difference_matrix,
  output logic [3:0]                  row_retired,

  input  logic                        head_valid,
  input  logic [7:0]                  head_job,
  input  logic [7:0]                  head_residual,
  input  logic                        head_coded,
  input  logic                        head_average,
  input  logic                        head_has_terms,
  output logic                        head_pop,
  output logic                        p_release,

  output logic                        rsd_req_valid,
  output logic [7:0]                  rsd_req_index,
  input  logic                        rsd_req_ready,
  input  logic                        rsd_valid,
  input  logic [95:0]                 rsd_data,

  output logic                        out_valid,
  output logic [7:0]                  out_job,
  output logic                        out_last,
  output logic [95:0]                 out_data,
  input  logic                        out_ready
);

  localparam logic [1:0] KIND_ROW    = 2'd0;
  localparam logic [1:0] KIND_COLUMN = 2'd1;
  localparam bit         ALIGNED     = (MULTIPLIERS % 4) == 0;

  localparam logic [1:0] RESIDUAL_EMPTY   = 2'd0;
  localparam logic [1:0] RESIDUAL_WAITING = 2'd1;
  localparam logic [1:0] RESIDUAL_FULL    = 2'd2;

  // Pick the last finishing slice
  function automatic logic [2:0] last_match(input logic [MULTIPLIERS-1:0] finishers, input logic [2:0] usual);
    last_match = usual;
    for (int s = 0; s < MULTIPLIERS; s++) begin
      if (finishers[s]) begin
        last_match = 3'(s);
      end
    end
  endfunction

  wire  [383:0]              p_matrix;
  logic                      p_full;
  logic [383:0]              f1_matrix;
  logic [16*MULTIPLIERS-1:0] t_values;
  logic [24*MULTIPLIERS-1:0] sums;
  logic [24*MULTIPLIERS-1:0] differences;
  logic [MULTIPLIERS-1:0]    retire_complete;
  logic [2*MULTIPLIERS-1:0]  retire_row;
  logic [2*MULTIPLIERS-1:0]  retire_column;

  // Round and saturate T, and add R or X to its accumulator
  for (genvar s = 0; s < MULTIPLIERS; s++) begin : lane
    localparam logic [3:0] SLICE = s;

    logic [3:0]         position;
    logic               upper;
    logic signed [21:0] value_high;
    logic [1:0]         row;
    logic [1:0]         column;
    logic [23:0]        r_value;
    logic [23:0]        f1_base;
    logic [23:0]        difference_base;

    // Place the slice in the step stream
    assign position                = (ALIGNED ? 4'd0 : {2'b00, retire_offset}) + SLICE;
    assign upper                   = position[3] | position[2];
    assign retire_complete[s]      = retire_valid && (upper ? retire_b_valid && retire_b_complete : retire_a_complete);
    assign retire_row[2*s +: 2]    = upper ? retire_b_row : retire_a_row;
    assign retire_column[2*s +: 2] = position[1:0];
    assign row                     = retire_row[2*s +: 2];
    assign column                  = retire_column[2*s +: 2];
    assign value_high              = retire_value[22*s +: 22];

    // Saturate T
    assign t_values[16*s +: 16] = (value_high > 22'sd32767)  ? 16'h7FFF
                                : (value_high < -22'sd32768) ? 16'h8000
                                : value_high[15:0];

    // Keep F1 and G = F0 - F1; G stays exact while every |F| is below 2^22
    assign r_value                 = {{4{value_high[21]}}, value_high[21:2]};
    assign f1_base                 = retire_first ? 24'd0 : f1_matrix[24*{row, column} +: 24];
    assign difference_base         = retire_difference_first ? 24'd0 : difference_matrix[24*{row, column} +: 24];
    assign sums[24*s +: 24]        = f1_base + r_value;
    assign differences[24*s +: 24] = difference_base + (r_value ^ {24{retire_target}}) + {23'd0, retire_target};
  end

  // Write each matrix entry from the slice that finished it
  for (genvar i = 0; i < 4; i++) begin : entry_row
    for (genvar j = 0; j < 4; j++) begin : entry_column
      localparam logic [1:0] ROW    = i;
      localparam logic [1:0] COLUMN = j;
      localparam int         USUAL  = j % MULTIPLIERS;

      logic        hit;
      logic [15:0] t_value;
      logic [23:0] sum;
      logic [23:0] difference;

      logic [MULTIPLIERS-1:0] finishers;
      logic [2:0]             source;

      for (genvar s = 0; s < MULTIPLIERS; s++) begin : candidate
        assign finishers[s] = retire_complete[s] && retire_row[2*s +: 2] == ROW && retire_column[2*s +: 2] == COLUMN;
      end

      // Default to the slice that usually finishes this column; the data only matter on a hit
      assign hit        = finishers != '0;
      assign source     = last_match(finishers, 3'(USUAL));
      assign t_value    = t_values[16*source +: 16];
      assign sum        = sums[24*source +: 24];
      assign difference = differences[24*source +: 24];

      logic        t_clock;
      logic        difference_clock;
      logic        f1_clock;
      logic        p_clock;
      logic [15:0] t_entry;
      logic [23:0] difference_entry;
      logic [23:0] f1_entry;
      logic [23:0] p_entry;

      dmc_clock_gate t_gate (
        .clk         (clk),
        .enable      (hit && retire_kind == KIND_ROW),
        .test_enable (test_enable),
        .gated_clk   (t_clock)
      );

      dmc_clock_gate difference_gate (
        .clk         (clk),
        .enable      (hit && retire_kind == KIND_COLUMN),
        .test_enable (test_enable),
        .gated_clk   (difference_clock)
      );

      dmc_clock_gate f1_gate (
        .clk         (clk),
        .enable      (hit && retire_kind == KIND_COLUMN && retire_target),
        .test_enable (test_enable),
        .gated_clk   (f1_clock)
      );

      dmc_clock_gate p_gate (
        .clk         (clk),
        .enable      (hit && retire_p_write),
        .test_enable (test_enable),
        .gated_clk   (p_clock)
      );

      always_ff @(posedge t_clock) begin
        t_entry <= t_value;
      end

      always_ff @(posedge difference_clock) begin
        difference_entry <= difference;
      end

      always_ff @(posedge f1_clock) begin
        f1_entry <= sum;
      end

      always_ff @(posedge p_clock) begin
        p_entry <= sum;
      end

      assign t_matrix[16*(4*i+j) +: 16]          = t_entry;
      assign difference_matrix[24*(4*i+j) +: 24] = difference_entry;
      assign f1_matrix[24*(4*i+j) +: 24]         = f1_entry;
      assign p_matrix[24*(4*i+j) +: 24]          = p_entry;
    end
  end

  // Mark T rows whose last output has been written
  always_comb begin
    row_retired = 4'd0;
    for (int s = 0; s < MULTIPLIERS; s++) begin
      if (retire_complete[s] && retire_kind == KIND_ROW && retire_column[2*s +: 2] == 2'd3) begin
        row_retired[retire_row[2*s +: 2]] = 1'b1;
      end
    end
  end

  logic [1:0]   residual_state;
  logic         residual_beat;
  wire  [191:0] residual;
  logic         out_beat;
  logic         out_half;
  logic         emit_low;
  logic         emit_high;

  // Request the head job's residual
  assign rsd_req_valid = head_valid && head_coded && residual_state == RESIDUAL_EMPTY;
  assign rsd_req_index = head_residual;

  // Fill a beat in two halves once P and the residual are in and the output is free
  assign emit_low  = head_valid && !out_half
                     && (!head_has_terms || p_full)
                     && (!head_coded || residual_state == RESIDUAL_FULL)
                     && (!out_valid || out_ready);
  assign emit_high = out_half;
  assign head_pop  = emit_high && out_beat;
  assign p_release = head_pop && head_has_terms;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_state <= RESIDUAL_EMPTY;
      residual_beat  <= 1'b0;
      p_full         <= 1'b0;
      out_beat       <= 1'b0;
      out_half       <= 1'b0;
      out_valid      <= 1'b0;
      out_last       <= 1'b0;
      out_job        <= 8'd0;
    end else begin
      if (rsd_req_valid && rsd_req_ready) begin
        residual_state <= RESIDUAL_WAITING;
      end
      if (rsd_valid) begin
        residual_beat <= !residual_beat;
        if (residual_beat) begin
          residual_state <= RESIDUAL_FULL;
        end
      end
      if (head_pop) begin
        residual_state <= RESIDUAL_EMPTY;
      end

      if (retire_valid && retire_p_last) begin
        p_full <= 1'b1;
      end else if (p_release) begin
        p_full <= 1'b0;
      end

      out_half <= emit_low;
      if (emit_high) begin
        out_beat  <= !out_beat;
        out_valid <= 1'b1;
        out_last  <= out_beat;
        out_job   <= head_job;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Check that residual beats come only after a request
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!rsd_valid || residual_state == RESIDUAL_WAITING);
    end
  end

  // Capture residual beats
  for (genvar b = 0; b < 2; b++) begin : residual_half
    localparam logic BEAT = b;

    logic        residual_clock;
    logic [95:0] residual_beat_data;

    dmc_clock_gate residual_gate (
      .clk         (clk),
      .enable      (rsd_valid && residual_beat == BEAT),
      .test_enable (test_enable),
      .gated_clk   (residual_clock)
    );

    always_ff @(posedge residual_clock) begin
      residual_beat_data <= rsd_data;
    end

    assign residual[96*b +: 96] = residual_beat_data;
  end

  // Decode the emitted row one-hot, a cycle ahead
  // The row multiplexers then hang on flip-flops with no decoder in front.
  // Row 0's flip-flop holds its select inverted, so that the lane's reset
  // state stays all zeros.
  logic [3:0] row_select;
  logic       row_zero_off;
  logic [3:1] row_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_zero_off <= 1'b0;
      row_other    <= 3'b000;
    end else if (emit_low) begin
      row_zero_off <= 1'b1;
      row_other    <= out_beat ? 3'b100 : 3'b001;
    end else if (emit_high) begin
      row_zero_off <= !out_beat;
      row_other    <= out_beat ? 3'b000 : 3'b010;
    end
  end

  assign row_select = {row_other, !row_zero_off};

  // Average, add the residual and saturate one row in one cycle
  // With s = 3 for an averaging job and 2 otherwise, (P + 2^(s-1)) >>> s is
  // P >>> s plus bit s-1 of P, so one twelve-bit add forms the result. The
  // bits of P >>> s above bit 10 only decide saturation, from four equality
  // flags beside that add.
  logic [47:0] result;

  for (genvar k = 0; k < 4; k++) begin : coefficient
    logic [23:1] p_entry_value;
    logic [11:0] residual_entry_value;
    logic [23:1] p_value;
    logic [11:0] residual_value;
    logic [21:0] scaled;
    logic        round_bit;
    logic [10:0] high;
    logic [11:0] low_sum;
    logic        carry;
    logic        sum_sign;
    logic        high_minus_two;
    logic        high_minus_one;
    logic        high_zero;
    logic        high_one;
    logic        in_range;

    // Select the row's P entry and residual; bit 0 of P never reaches the result
    always_comb begin
      p_entry_value        = 23'd0;
      residual_entry_value = 12'd0;
      for (int r = 0; r < 4; r++) begin
        p_entry_value        = p_entry_value | (p_matrix[24*(4*r+k)+1 +: 23] & {23{row_select[r]}});
        residual_entry_value = residual_entry_value | (residual[48*r+12*k +: 12] & {12{row_select[r]}});
      end
    end

    assign p_value        = head_has_terms ? p_entry_value : 23'd0;
    assign residual_value = head_coded ? residual_entry_value : 12'd0;

    // Scale P and keep its rounding bit
    assign scaled    = head_average ? {p_value[23], p_value[23:3]} : p_value[23:2];
    assign round_bit = head_average ? p_value[2] : p_value[1];
    assign high      = scaled[21:11];

    // Add the low eleven bits and the rounding bit
    assign low_sum  = {1'b0, scaled[10:0]} + {1'b0, residual_value[10:0]} + {11'd0, round_bit};
    assign carry    = low_sum[11];
    assign sum_sign = scaled[11] ^ residual_value[11] ^ carry;

    // Saturate from the high part
    // The sum's bits above bit 10 are high + carry - residual sign, and stay
    // inside twelve bits only at -1 and 0.
    assign high_minus_two = high == 11'h7FE;
    assign high_minus_one = high == 11'h7FF;
    assign high_zero      = high == 11'h000;
    assign high_one       = high == 11'h001;

    always_comb begin
      if (carry == residual_value[11]) begin
        in_range = high_minus_one || high_zero;
      end else if (carry) begin
        in_range = high_minus_two || high_minus_one;
      end else begin
        in_range = high_zero || high_one;
      end
    end

    assign result[12*k +: 12] = in_range ? {sum_sign, low_sum[10:0]}
                              : high[10] ? 12'h800
                              : 12'h7FF;
  end

  for (genvar h = 0; h < 2; h++) begin : out_row
    localparam bit HIGH = h == 1;

    logic        row_clock;
    logic [47:0] row_data;

    dmc_clock_gate row_gate (
      .clk         (clk),
      .enable      (HIGH ? emit_high : emit_low),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= result;
    end

    assign out_data[48*h +: 48] = row_data;
  end

endmodule
