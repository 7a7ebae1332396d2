// Phase accumulator of one NCO over the four rotating slot positions.
module ddt_nco #(
  parameter bit OFFSET = 1'b0               // add the offset input to the rate
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rotate,               // pass end: the contexts move on by one
  input  logic        advance,              // step the working position, never with rotate
  input  logic [31:0] rate,
  input  logic [31:0] offset,
  input  logic        write,                // write the done position
  input  logic [31:0] write_data,
  output logic [31:0] current,              // working position
  output logic [31:0] done,                 // slot whose pass ended last
  output logic        carry                 // carry of the advance, without offset only
);

  // Position 0 works, position 3 holds the slot whose pass ended last.
  logic [3:0][31:0] phase;
  logic [31:0]      base;
  logic [31:0]      step;
  logic [32:0]      sum;
  logic [31:0]      done_hold;

  assign current = phase[0];
  assign done = phase[3];

  // The working position always loads the adder, which adds zero when it does
  // not advance and takes position 1 in at a rotation.
  assign base = rotate ? phase[1] : phase[0];
  assign step = advance ? rate : 32'd0;

  if (OFFSET) begin : g_offset
    assign sum = {1'b0, base} + {1'b0, step} + {1'b0, advance ? offset : 32'd0};
  end else begin : g_plain
    logic unused_offset;
    assign unused_offset = ^offset;
    assign sum = {1'b0, base} + {1'b0, step};
  end

  assign carry = sum[32];
  assign done_hold = write ? write_data : phase[3];

  // A write in the cycle of a rotation follows its slot into position 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase[0] <= sum[31:0];
      if (rotate) begin
        phase[1] <= phase[2];
        phase[2] <= done_hold;
        phase[3] <= phase[0];
      end else begin
        phase[3] <= done_hold;
      end
    end
  end

endmodule
