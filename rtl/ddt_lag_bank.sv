// Lag bank of 32 complex correlators at one-sample spacing, with its drain bank.
module ddt_lag_bank
  import ddt_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [6:0]      sample_i,     // rotated translated sample, 0 when idle
  input  logic [6:0]      sample_q,
  input  logic [LAGS-1:0] history,      // replica chip of lag k in bit k
  input  logic            first,        // first sample of a pass
  input  logic            drain_load,
  output logic [6:0]      copy_i,       // copy 0 of the rotated sample
  output logic [6:0]      copy_q,
  output logic [12:0]     drain_i,      // lag 0 of the drain bank
  output logic [12:0]     drain_q
);

  localparam int COPIES = 4;
  localparam int LAGS_PER_COPY = LAGS / COPIES;

  logic [COPIES-1:0][6:0] kept_i;
  logic [COPIES-1:0][6:0] kept_q;
  logic [LAGS-1:0][12:0]  sum_i;
  logic [LAGS-1:0][12:0]  sum_q;
  logic [LAGS-1:0][12:0]  next_i;
  logic [LAGS-1:0][12:0]  next_q;
  logic [LAGS-1:0][12:0]  bank_i;
  logic [LAGS-1:0][12:0]  bank_q;

  // ROTATED SAMPLE COPIES
  // Each copy drives the 16 sums of 8 lags, so synthesis must keep all four.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_i <= '0;
      kept_q <= '0;
    end else begin
      for (int c = 0; c < COPIES; c++) begin
        kept_i[c] <= sample_i;
        kept_q[c] <= sample_q;
      end
    end
  end

  assign copy_i = kept_i[0];
  assign copy_q = kept_q[0];

  // LAG SUMS
  // An idle cycle carries a zero sample, which adds zero whatever the chip.
  always_comb begin
    for (int k = 0; k < LAGS; k++) begin
      next_i[k] = (first ? 13'd0 : sum_i[k]) + {{6{kept_i[k / LAGS_PER_COPY][6] ^ history[k]}}, kept_i[k / LAGS_PER_COPY] ^ {7{history[k]}}} + 13'(history[k]);
      next_q[k] = (first ? 13'd0 : sum_q[k]) + {{6{kept_q[k / LAGS_PER_COPY][6] ^ history[k]}}, kept_q[k / LAGS_PER_COPY] ^ {7{history[k]}}} + 13'(history[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= next_i;
      sum_q <= next_q;
    end
  end

  // DRAIN BANK
  // The bank shifts towards lag 0 every cycle, so lag k is at the head k cycles after the load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_i <= '0;
      bank_q <= '0;
    end else begin
      for (int k = 0; k < LAGS; k++) begin
        if (drain_load) begin
          bank_i[k] <= sum_i[k];
          bank_q[k] <= sum_q[k];
        end else if (k == LAGS - 1) begin
          bank_i[k] <= 13'd0;
          bank_q[k] <= 13'd0;
        end else begin
          bank_i[k] <= bank_i[k + 1];
          bank_q[k] <= bank_q[k + 1];
        end
      end
    end
  end

  assign drain_i = bank_i[0];
  assign drain_q = bank_q[0];

endmodule
