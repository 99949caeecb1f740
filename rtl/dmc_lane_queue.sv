// Four-entry queue

module dmc_lane_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             full,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  wire  [4*WIDTH-1:0] entries;
  logic [1:0]         read_pointer;
  logic [1:0]         write_pointer;
  logic [2:0]         count;

  assign full      = count[2];
  assign not_empty = count != 3'd0;

  // Store each entry on its own gated clock
  for (genvar k = 0; k < 4; k++) begin : entry
    localparam logic [1:0] INDEX = k;

    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    dmc_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == INDEX),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= push_data;
      end
    end

    assign entries[WIDTH*k +: WIDTH] = entry_data;
  end

  // Copy the head entry into a register of its own
  // The head always equals the entry at the read pointer, so its readers see
  // a flip-flop instead of the read multiplexer. It loads when a pop moves
  // the pointer or a push fills the entry under it.
  logic [1:0]       next_read_pointer;
  logic [WIDTH-1:0] next_head;
  logic             head_load;
  logic             head_clock;

  assign next_read_pointer = read_pointer + {1'b0, pop};
  assign next_head         = (push && write_pointer == next_read_pointer) ? push_data
                                                                          : entries[WIDTH*next_read_pointer +: WIDTH];
  assign head_load         = pop || (push && write_pointer == read_pointer);

  dmc_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= next_head;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

endmodule
