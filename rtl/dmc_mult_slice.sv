// Multiplier slice

module dmc_mult_slice (
  input  logic               clk,
  input  logic signed [15:0] coefficient0,
  input  logic signed [15:0] operand0,
  input  logic signed [15:0] coefficient1,
  input  logic signed [15:0] operand1,
  input  logic               merge,
  input  logic               row_pass,
  input  logic signed [33:0] partner,
  output logic signed [31:0] product0,
  output logic signed [31:0] product1,
  output logic signed [33:0] accumulation
);

  // Radix-4 Booth product of two signed 16-bit values
  // Each partial product keeps 18 bits with its sign bit flipped; the constant
  // 0x5556_0000 restores all eight sign extensions at once.
  function automatic logic [31:0] booth_product(input logic [15:0] multiplicand, input logic [15:0] multiplier);
    logic [31:0] total;
    logic [2:0]  digit;
    logic        negative;
    logic [17:0] selected;

    total = 32'h5556_0000;
    for (int k = 0; k < 8; k++) begin
      digit    = {multiplier[2*k+1], multiplier[2*k], (k == 0) ? 1'b0 : multiplier[2*k-1]};
      negative = digit[2] && !(digit[1] && digit[0]);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: selected = {{2{multiplicand[15]}}, multiplicand};
        3'b011, 3'b100:                 selected = {multiplicand[15], multiplicand, 1'b0};
        default:                        selected = 18'd0;
      endcase
      selected = selected ^ {18{negative}};
      total    = total + ({14'd0, !selected[17], selected[16:0]} << (2 * k)) + ({31'd0, negative} << (2 * k));
    end
    booth_product = total;
  endfunction

  logic signed [15:0] coefficient0_q;
  logic signed [15:0] operand0_q;
  logic signed [15:0] coefficient1_q;
  logic signed [15:0] operand1_q;
  logic               merge_q;
  logic               row_pass_q;
  logic               product_merge;
  logic               product_row_pass;
  logic signed [33:0] product0_wide;
  logic signed [33:0] product1_wide;
  logic signed [33:0] addend;

  // Register operands
  // The step's addend controls travel in each slice, so that no shared
  // flip-flop drives the addend multiplexers of every slice.
  always_ff @(posedge clk) begin
    coefficient0_q <= coefficient0;
    operand0_q     <= operand0;
    coefficient1_q <= coefficient1;
    operand1_q     <= operand1;
    merge_q        <= merge;
    row_pass_q     <= row_pass;
  end

  // Form products
  always_ff @(posedge clk) begin
    product0         <= booth_product(coefficient0_q, operand0_q);
    product1         <= booth_product(coefficient1_q, operand1_q);
    product_merge    <= merge_q;
    product_row_pass <= row_pass_q;
  end

  // Pick the addend: the partner step of the same output, or rounding
  assign addend = product_merge ? partner : product_row_pass ? 34'sd2048 : 34'sd8192;

  // Sum pair and accumulate
  assign product0_wide = {{2{product0[31]}}, product0};
  assign product1_wide = {{2{product1[31]}}, product1};

  always_ff @(posedge clk) begin
    accumulation <= product0_wide + product1_wide + addend;
  end

endmodule
