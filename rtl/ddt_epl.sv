// Complex correlators of a rotated sample against a set of chips, over the four rotating slot positions.
module ddt_epl #(
  parameter int CHIPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rotate,      // pass end: the contexts move on by one
  input  logic                   valid,       // never with rotate
  input  logic                   fresh,       // first sample of an interval
  input  logic [5:0]             sample_i,
  input  logic [5:0]             sample_q,
  input  logic [CHIPS-1:0]       chip,        // chip value 1 is -1
  output logic [CHIPS-1:0][23:0] sum_i,       // slot whose pass ended last
  output logic [CHIPS-1:0][23:0] sum_q
);

  // Position 0 works, position 3 holds the slot whose pass ended last.
  logic [3:0][CHIPS-1:0][23:0] acc_i;
  logic [3:0][CHIPS-1:0][23:0] acc_q;
  logic [CHIPS-1:0][23:0]      base_i;
  logic [CHIPS-1:0][23:0]      base_q;
  logic [CHIPS-1:0][23:0]      step_i;
  logic [CHIPS-1:0][23:0]      step_q;
  logic [23:0]                 wide_i;
  logic [23:0]                 wide_q;

  assign wide_i = {{18{sample_i[5]}}, sample_i};
  assign wide_q = {{18{sample_q[5]}}, sample_q};

  // ADD OR SUBTRACT
  // The working position always loads the adder, which adds zero without a
  // sample and takes position 1 in at a rotation.
  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      base_i[c] = rotate ? acc_i[1][c] : (fresh ? 24'd0 : acc_i[0][c]);
      base_q[c] = rotate ? acc_q[1][c] : (fresh ? 24'd0 : acc_q[0][c]);
      step_i[c] = valid ? wide_i ^ {24{chip[c]}} : 24'd0;
      step_q[c] = valid ? wide_q ^ {24{chip[c]}} : 24'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      for (int c = 0; c < CHIPS; c++) begin
        acc_i[0][c] <= base_i[c] + step_i[c] + 24'(valid & chip[c]);
        acc_q[0][c] <= base_q[c] + step_q[c] + 24'(valid & chip[c]);
      end
      if (rotate) begin
        acc_i[3:1] <= {acc_i[0], acc_i[3], acc_i[2]};
        acc_q[3:1] <= {acc_q[0], acc_q[3], acc_q[2]};
      end
    end
  end

  assign sum_i = acc_i[3];
  assign sum_q = acc_q[3];

endmodule
