// Macroblock assembler
module dmc_macroblock_assembler (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]    head,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           pop,

  input  logic           generator_empty,
  output logic           picture_start,
  output logic           field_picture,

  output logic           collecting,
  output logic           mb_valid,
  output logic [6:0]     mb_x,
  output logic [6:0]     mb_y,
  output logic [5:0]     mb_cbp,
  output logic           mb_intra,
  output logic [1:0]     mb_kind,
  output logic [2:0]     mb_vectors,
  output logic [4*3-1:0] vector_flags,
  output logic [4*14-1:0] vector_x,
  output logic [4*12-1:0] vector_y,
  output logic [4*13-1:0] vector_half_x,
  output logic [4*11-1:0] vector_half_y,
  input  logic           mb_release
);

  localparam logic [3:0] KIND_PICTURE = 4'd1;
  localparam logic [3:0] KIND_MACROBLOCK = 4'd2;
  localparam logic [3:0] KIND_VECTOR = 4'd3;

  logic [3:0]  beat_kind;
  logic [2:0]  vectors_left;
  logic [2:0]  vector_index;
  logic        take_picture;
  logic        take_macroblock;
  logic        take_vector;
  logic [2:0]  named_vectors;
  logic [13:0] beat_x;
  logic [11:0] beat_y;

  assign beat_kind = head[63:60];
  assign named_vectors = head[25:23];
  assign beat_x = head[16:3];
  assign beat_y = head[28:17];

  // Decide what the head beat does
  assign take_picture = head_valid && beat_kind == KIND_PICTURE && !mb_valid && generator_empty;
  assign take_macroblock = head_valid && beat_kind == KIND_MACROBLOCK && !mb_valid;
  assign take_vector = head_valid && beat_kind == KIND_VECTOR && collecting;

  assign pop = take_picture || take_macroblock || take_vector;

  assign picture_start = take_picture;

  // Track the picture structure
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_picture <= 1'b0;
    end else if (take_picture) begin
      field_picture <= (head[1:0] == 2'd1) || (head[1:0] == 2'd2);
    end
  end

  // Collect the macroblock and its vectors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_valid <= 1'b0;
      collecting <= 1'b0;
      vectors_left <= 3'd0;
      vector_index <= 3'd0;
    end else begin
      if (take_macroblock) begin
        collecting <= (named_vectors != 3'd0);
        mb_valid <= (named_vectors == 3'd0);
        vectors_left <= named_vectors;
        vector_index <= 3'd0;
      end
      if (take_vector) begin
        vectors_left <= vectors_left - 3'd1;
        vector_index <= vector_index + 3'd1;
        if (vectors_left == 3'd1) begin
          collecting <= 1'b0;
          mb_valid <= 1'b1;
        end
      end
      if (mb_release) begin
        mb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_macroblock) begin
      mb_x <= head[6:0];
      mb_y <= head[13:7];
      mb_cbp <= head[19:14];
      mb_intra <= head[20];
      mb_kind <= head[22:21];
      mb_vectors <= named_vectors;
    end
  end

  // Halve chroma vectors toward zero
  logic [12:0] beat_half_x;
  logic [10:0] beat_half_y;

  assign beat_half_x = beat_x[13:1] + {12'd0, beat_x[13] && beat_x[0]};
  assign beat_half_y = beat_y[11:1] + {10'd0, beat_y[11] && beat_y[0]};

  for (genvar slot = 0; slot < 4; slot++) begin : g_vector
    always_ff @(posedge clk) begin
      if (take_vector && vector_index == 3'(slot)) begin
        vector_flags[slot*3 +: 3] <= head[2:0];
        vector_x[slot*14 +: 14] <= beat_x;
        vector_y[slot*12 +: 12] <= beat_y;
        vector_half_x[slot*13 +: 13] <= beat_half_x;
        vector_half_y[slot*11 +: 11] <= beat_half_y;
      end
    end
  end

endmodule
