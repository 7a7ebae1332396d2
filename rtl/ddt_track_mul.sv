// Shared 18 x 18 signed multiplier of the tracking unit, product three cycles after the operands.
module ddt_track_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  logic signed [17:0] a_q;
  logic signed [17:0] b_q;
  logic signed [27:0] part_low;
  logic signed [26:0] part_high;

  // OPERAND REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
    end else begin
      a_q <= a;
      b_q <= b;
    end
  end

  // PARTIAL PRODUCTS
  // The low half of b is taken unsigned and the high half signed, so the two
  // 18 x 9 products add up to the full signed product.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_low  <= '0;
      part_high <= '0;
    end else begin
      part_low  <= 28'(a_q * $signed({1'b0, b_q[8:0]}));
      part_high <= 27'(a_q * $signed(b_q[17:9]));
    end
  end

  // PRODUCT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= 36'(part_low) + (36'(part_high) <<< 9);
    end
  end

endmodule
