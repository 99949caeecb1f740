// Command queue
module dmc_command_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cmd_ready,
  input  logic        hold,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head,
  output logic        picture_accept,
  output logic        empty
);

  // Size the queue for the commands that arrive while the memory port holds the engine
  localparam int DEPTH = 40;
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Entries keep a kind code and the payload bits [28:0]
  logic [30:0]             entry [STORE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   total_next;
  logic [30:0]             head_entry;
  logic                    move;
  logic [3:0]              beat_kind;
  logic                    take;
  logic                    push;
  logic [2:0]              vectors_expected;
  logic [2:0]              named_vectors;
  logic [1:0]              beat_code;
  logic [28:0]             beat_payload;
  logic                    picture_pop;
  logic [1:0]              pictures;
  logic [1:0]              pictures_next;

  assign beat_kind = cmd_data[63:60];
  assign take = cmd_valid && cmd_ready;

  // Classify beats
  // Take the beats after a macroblock beat as its vectors, whatever their kind.
  assign named_vectors = (cmd_data[25:23] > 3'd4) ? 3'd4 : cmd_data[25:23];

  assign beat_code = (vectors_expected != 3'd0) ? 2'd3
                   : (beat_kind == 4'd1)          ? 2'd1
                   : (beat_kind == 4'd2)          ? 2'd2
                   : 2'd0;
  assign beat_payload = (beat_code == 2'd2) ? {cmd_data[28:26], named_vectors, cmd_data[22:0]}
                                            : cmd_data[28:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vectors_expected <= 3'd0;
    end else if (take && vectors_expected != 3'd0) begin
      vectors_expected <= vectors_expected - 3'd1;
    end else if (take && beat_code == 2'd2) begin
      vectors_expected <= named_vectors;
    end
  end

  // Drop beats that have no effect
  assign push = take && beat_code != 2'd0;
  assign picture_accept = take && beat_code == 2'd1;

  // Store beats
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {beat_code, beat_payload};
    end
  end

  assign move = (stored != '0) && (!head_valid || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (move) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, move};
    end
  end

  // Head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (move) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      head_entry <= entry[read_pointer];
    end
  end

  assign head = {2'd0, head_entry[30:29], 31'd0, head_entry[28:0]};
  assign empty = !head_valid && (stored == '0);

  // Count picture beats taken and not yet applied
  assign picture_pop = pop && head_entry[30:29] == 2'd1;
  assign pictures_next = pictures + {1'b0, picture_accept} - {1'b0, picture_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pictures <= 2'd0;
    end else begin
      pictures <= pictures_next;
    end
  end

  // Register the ready one cycle ahead
  // Stop at a second waiting picture beat, as a third would find no register copy left.
  assign total_next = stored + {{(COUNT_BITS-1){1'b0}}, head_valid}
                    + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= (total_next < COUNT_BITS'(DEPTH)) && !hold && (pictures_next != 2'd2);
    end
  end

endmodule
