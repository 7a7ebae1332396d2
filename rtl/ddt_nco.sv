// Phase accumulators of the four slots on one shared adder.
module ddt_nco #(
  parameter bit OFFSET = 1'b0               // add the offset input to the rate
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       slot,
  input  logic             load,            // take the slot's seed
  input  logic             advance,
  input  logic [3:0][31:0] seed,
  input  logic [31:0]      rate,
  input  logic [31:0]      offset,
  output logic [3:0][31:0] phase,
  output logic [31:0]      current,
  output logic             carry            // carry of the advance, without offset only
);

  logic [32:0] sum;
  logic [31:0] next;

  assign current = phase[slot];

  if (OFFSET) begin : g_offset
    assign sum = {1'b0, current} + {1'b0, rate} + {1'b0, offset};
  end else begin : g_plain
    logic unused_offset;
    assign unused_offset = ^offset;
    assign sum = {1'b0, current} + {1'b0, rate};
  end

  assign carry = sum[32];
  assign next = load ? seed[slot] : sum[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if ((load | advance) && slot == 2'(s)) begin
          phase[s] <= next;
        end
      end
    end
  end

endmodule
