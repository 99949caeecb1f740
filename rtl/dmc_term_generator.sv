// Job and term generator
module dmc_term_generator (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            mb_valid,
  input  logic [6:0]      mb_x,
  input  logic [6:0]      mb_y,
  input  logic [5:0]      mb_cbp,
  input  logic            mb_intra,
  input  logic [1:0]      mb_kind,
  input  logic [2:0]      mb_vectors,
  input  logic [4*3-1:0]  vector_flags,
  input  logic [4*14-1:0] vector_x,
  input  logic [4*12-1:0] vector_y,
  input  logic [4*13-1:0] vector_half_x,
  input  logic [4*11-1:0] vector_half_y,
  output logic            mb_release,

  input  logic            field_picture,
  input  logic [7:0]      active_stride,
  input  logic [12*27-1:0] active_base,

  output logic            generator_empty,

  output logic            item_valid,
  output logic            item_header,
  output logic [27:0]     item_beat,
  output logic [31:0]     item_address,
  input  logic            item_take
);

  localparam logic [1:0] KIND_FIELD = 2'd1;
  localparam logic [1:0] KIND_HALVES = 2'd2;

  // Sequencer state
  logic [2:0]  job;
  logic        in_terms;
  logic [1:0]  vector;
  logic        lower_block;
  logic        right_block;
  logic [7:0]  job_number;
  logic [7:0]  residual_index;
  logic        advance;

  // Per-vector view for the current job
  logic        luma;
  logic        field_kind;
  logic [3:0]  used;
  logic [3:0]  has_right;
  logic [3:0]  has_lower;
  logic [13:0] job_x [4];
  logic [11:0] job_y [4];
  logic [2:0]  vector_terms [4];
  logic [4:0]  term_count;
  logic        coded;
  logic        average;
  logic [1:0]  mask;

  // Next-vector search
  logic [3:0]  later_used;
  logic [1:0]  first_used;
  logic [1:0]  next_used;
  logic        any_later;
  logic        last_term;
  logic        last_job;

  // Term fields
  logic [2:0]  flags;
  logic [13:0] term_x;
  logic [11:0] term_y;
  logic [3:0]  near_shift;
  logic [3:0]  part1_shift;
  logic [3:0]  part2_shift;
  logic [5:0]  part1;
  logic [5:0]  part2;
  logic [1:0]  phi;
  logic        accumulator;
  logic [8:0]  block_column;
  logic [8:0]  block_row;
  logic [11:0] row;
  logic [11:0] column_shift;
  logic [11:0] row_shift_blocks;
  logic [1:0]  plane;
  logic [11:0] column;
  logic [3:0]  base_index;
  logic [27:0] header_beat;
  logic [27:0] term_beat;
  logic        emit;

  // Pipeline stages
  logic        place_valid;
  logic        place_header;
  logic [27:0] place_beat;
  logic [11:0] place_row;
  logic [11:0] place_column;
  logic [3:0]  place_base_index;
  logic        place_chroma;
  logic        product_valid;
  logic        product_header;
  logic [27:0] product_beat;
  logic signed [20:0] product_value;
  logic [11:0] product_column;
  logic [26:0] product_base;
  logic [7:0]  place_stride;
  logic [26:0] block_offset;

  assign advance = !item_valid || item_take;
  assign luma = (job < 3'd4);
  assign field_kind = (mb_kind == KIND_FIELD);

  // Decode each vector for the current job
  for (genvar slot = 0; slot < 4; slot++) begin : g_decode
    logic field_lower;
    logic frame_lower;
    logic in_half;

    assign job_x[slot] = luma ? vector_x[slot*14 +: 14]
                              : {vector_half_x[slot*13 + 12], vector_half_x[slot*13 +: 13]};
    assign job_y[slot] = luma ? vector_y[slot*12 +: 12]
                              : {vector_half_y[slot*11 + 10], vector_half_y[slot*11 +: 11]};
    assign has_right[slot] = (job_x[slot][3:0] != 4'd0);
    assign field_lower = job_y[slot][2] || (job_y[slot][1:0] != 2'd0);
    assign frame_lower = (job_y[slot][3:0] != 4'd0);
    assign has_lower[slot] = field_kind ? field_lower : frame_lower;
    assign in_half = (vector_flags[slot*3 + 2] == job[1]);
    assign used[slot] = !mb_intra
                     && (3'(slot) < mb_vectors)
                     && (mb_kind != KIND_HALVES || !luma || in_half);
    assign vector_terms[slot] = !used[slot] ? 3'd0
                              : (has_lower[slot] && has_right[slot]) ? 3'd4
                              : (has_lower[slot] || has_right[slot]) ? 3'd2
                              : 3'd1;
  end

  // Form the job header
  assign term_count = {2'd0, vector_terms[0]} + {2'd0, vector_terms[1]}
                    + {2'd0, vector_terms[2]} + {2'd0, vector_terms[3]};
  assign coded = mb_intra || mb_cbp[3'd5 - job];

  always_comb begin
    average = 1'b0;
    mask = 2'd0;
    if (!mb_intra) begin
      if (field_kind) begin
        average = (mb_vectors == 3'd4);
        mask = 2'd1;
      end else if (mb_kind == KIND_HALVES && !luma) begin
        average = (mb_vectors == 3'd4);
        mask = 2'd2;
      end else if (mb_kind == KIND_HALVES) begin
        average = (used == 4'b0011) || (used == 4'b0101) || (used == 4'b0110)
               || (used == 4'b1001) || (used == 4'b1010) || (used == 4'b1100);
      end else begin
        average = (mb_vectors == 3'd2);
      end
    end
  end

  assign header_beat = {3'd0, term_count, mask, average, coded, residual_index, job_number};

  // Find the first and the next used vector
  always_comb begin
    first_used = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (used[slot]) begin
        first_used = 2'(slot);
      end
    end
    later_used = used & ~((4'd2 << vector) - 4'd1);
    next_used = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (later_used[slot]) begin
        next_used = 2'(slot);
      end
    end
  end

  assign any_later = (later_used != 4'd0);
  assign last_term = (right_block || !has_right[vector])
                  && (lower_block || !has_lower[vector])
                  && !any_later;
  assign last_job = (job == 3'd5);
  assign emit = mb_valid && advance;
  assign mb_release = emit && last_job && (in_terms ? last_term : term_count == 5'd0);

  // Step through jobs, vectors and blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= 3'd0;
      in_terms <= 1'b0;
      vector <= 2'd0;
      lower_block <= 1'b0;
      right_block <= 1'b0;
      job_number <= 8'd0;
      residual_index <= 8'd0;
    end else if (emit) begin
      if (!in_terms) begin
        job_number <= job_number + 8'd1;
        residual_index <= residual_index + {7'd0, coded};
        vector <= first_used;
        lower_block <= 1'b0;
        right_block <= 1'b0;
        if (term_count != 5'd0) begin
          in_terms <= 1'b1;
        end else begin
          job <= last_job ? 3'd0 : job + 3'd1;
        end
      end else if (!right_block && has_right[vector]) begin
        right_block <= 1'b1;
      end else if (!lower_block && has_lower[vector]) begin
        lower_block <= 1'b1;
        right_block <= 1'b0;
      end else if (any_later) begin
        vector <= next_used;
        lower_block <= 1'b0;
        right_block <= 1'b0;
      end else begin
        in_terms <= 1'b0;
        job <= last_job ? 3'd0 : job + 3'd1;
      end
    end
  end

  // Select the current vector
  assign flags = vector_flags[vector*3 +: 3];
  assign term_x = job_x[vector];
  assign term_y = job_y[vector];
  assign phi = field_kind ? term_y[1:0] : 2'd0;

  // Build the vertical parts
  assign near_shift = {1'b0, term_y[2], 1'b0} + {3'd0, flags[1]} - {3'd0, flags[2]};
  assign part1_shift = near_shift - {lower_block, 2'd0};
  assign part2_shift = near_shift + 4'd2 - {lower_block, 2'd0};

  function automatic logic [5:0] row_shift(input logic [3:0] shift);
    logic present;
    present = ($signed(shift) >= -4'sd3) && ($signed(shift) <= 4'sd3);
    row_shift = present ? {1'b1, shift[3], shift[1:0], 2'd0} : 6'd0;
  endfunction

  assign part1 = field_kind ? row_shift(part1_shift) : {1'b1, lower_block, term_y[3:0]};
  assign part2 = (field_kind && phi != 2'd0) ? row_shift(part2_shift) : 6'd0;

  assign accumulator = (field_kind || (mb_kind == KIND_HALVES && !luma)) ? flags[2] : 1'b1;
  assign term_beat = {right_block, term_x[3:0], phi, part2, part1, accumulator, 8'd0};

  // Locate the reference block
  assign block_column = luma ? {1'b0, mb_x, job[0]} : {2'd0, mb_x};
  assign block_row = luma ? {1'b0, mb_y, job[1]} : {2'd0, mb_y};

  assign column_shift = {{2{term_x[13]}}, term_x[13:4]};
  assign row_shift_blocks = field_kind ? {{3{term_y[11]}}, term_y[11:3]}
                                       : {{4{term_y[11]}}, term_y[11:4]};
  assign column = {3'd0, block_column} + column_shift + {11'd0, right_block};
  assign row = {3'd0, block_row} + row_shift_blocks + {11'd0, lower_block};

  // Pick REF_BASE by direction, parity and plane
  assign plane = luma ? 2'd0 : (job == 3'd4) ? 2'd1 : 2'd2;
  assign base_index = (flags[0] ? 4'd6 : 4'd0)
                    + ((field_picture && flags[1]) ? 4'd3 : 4'd0)
                    + {2'd0, plane};

  // Block position stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else if (advance) begin
      place_valid <= mb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      place_header <= !in_terms;
      place_beat <= in_terms ? term_beat : header_beat;
      place_row <= row;
      place_column <= column;
      place_base_index <= base_index;
      place_chroma <= !luma;
    end
  end

  // Row times stride, plane base
  assign place_stride = place_chroma ? {1'b0, active_stride[7:1]} : active_stride;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= place_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && place_valid) begin
      product_header <= place_header;
      product_beat <= place_beat;
      product_value <= 21'($signed(place_row) * $signed({1'b0, place_stride}));
      product_column <= place_column;
      product_base <= active_base[place_base_index*27 +: 27];
    end
  end

  // Byte address
  assign block_offset = {{6{product_value[20]}}, product_value} + {{15{product_column[11]}}, product_column};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (advance) begin
      item_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && product_valid) begin
      item_header <= product_header;
      item_beat <= product_beat;
      item_address <= {product_base, 5'd0} + {block_offset[26:0], 5'd0};
    end
  end

  assign generator_empty = !mb_valid && !place_valid && !product_valid;

endmodule
