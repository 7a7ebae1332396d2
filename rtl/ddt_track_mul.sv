// Shared 18 x 18 signed multiplier of the tracking unit, product three enabled cycles after the operands.
module ddt_track_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               en,               // the pipeline holds while low
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  logic signed [17:0] a_q;
  logic signed [17:0] b_q;
  logic signed [24:0] part_low;
  logic signed [24:0] part_mid;
  logic signed [23:0] part_high;

  // OPERAND REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
    end else if (en) begin
      a_q <= a;
      b_q <= b;
    end
  end

  // PARTIAL PRODUCTS
  // The two low thirds of b are taken unsigned and the high third signed, so
  // the three 18 x 6 products add up to the full signed product.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_low  <= '0;
      part_mid  <= '0;
      part_high <= '0;
    end else if (en) begin
      part_low  <= 25'(a_q * $signed({1'b0, b_q[5:0]}));
      part_mid  <= 25'(a_q * $signed({1'b0, b_q[11:6]}));
      part_high <= 24'(a_q * $signed(b_q[17:12]));
    end
  end

  // PRODUCT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (en) begin
      product <= 36'(part_low) + (36'(part_mid) <<< 6) + (36'(part_high) <<< 12);
    end
  end

endmodule
