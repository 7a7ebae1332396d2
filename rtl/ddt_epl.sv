// Per-slot complex correlators of a rotated sample against a set of chips.
module ddt_epl #(
  parameter int CHIPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   valid,
  input  logic [1:0]             slot,
  input  logic                   fresh,       // first sample of an interval
  input  logic [6:0]             sample_i,
  input  logic [6:0]             sample_q,
  input  logic [CHIPS-1:0]       chip,        // chip value 1 is -1
  input  logic [1:0]             read_slot,
  output logic [CHIPS-1:0][23:0] sum_i,
  output logic [CHIPS-1:0][23:0] sum_q
);

  logic [3:0][CHIPS-1:0][23:0] acc_i;
  logic [3:0][CHIPS-1:0][23:0] acc_q;
  logic [CHIPS-1:0][23:0]      next_i;
  logic [CHIPS-1:0][23:0]      next_q;
  logic [23:0]                 wide_i;
  logic [23:0]                 wide_q;

  assign wide_i = {{17{sample_i[6]}}, sample_i};
  assign wide_q = {{17{sample_q[6]}}, sample_q};

  // ADD OR SUBTRACT
  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      next_i[c] = (fresh ? 24'd0 : acc_i[slot][c]) + (wide_i ^ {24{chip[c]}}) + 24'(chip[c]);
      next_q[c] = (fresh ? 24'd0 : acc_q[slot][c]) + (wide_q ^ {24{chip[c]}}) + 24'(chip[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (valid && slot == 2'(s)) begin
          acc_i[s] <= next_i;
          acc_q[s] <= next_q;
        end
      end
    end
  end

  assign sum_i = acc_i[read_slot];
  assign sum_q = acc_q[read_slot];

endmodule
