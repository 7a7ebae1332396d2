// Lag bank of 32 complex correlators at one-sample spacing, with its drain bank.
module ddt_lag_bank
  import ddt_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [5:0]      sample_i,     // rotated translated sample, 0 when idle
  input  logic [5:0]      sample_q,
  input  logic [LAGS-1:0] history,      // replica chip of lag k in bit k
  input  logic            first,        // first sample of a pass
  input  logic            drain_load,
  output logic [5:0]      noise_i,      // copy 0 of the rotated sample
  output logic [5:0]      noise_q,
  output logic [11:0]     drain_i,      // lag 0 of the drain bank
  output logic [11:0]     drain_q
);

  localparam int COPIES = 4;
  localparam int LAGS_PER_COPY = LAGS / COPIES;

  // A rotated sample lies in -24..24, so 64 of them fit 12 bits signed
  // and a pass sum never wraps.
  (* keep *) logic [COPIES-1:0][5:0] sample_copy_i;
  (* keep *) logic [COPIES-1:0][5:0] sample_copy_q;
  logic [LAGS-1:0][11:0]  sum_i;
  logic [LAGS-1:0][11:0]  sum_q;
  logic [LAGS-1:0][11:0]  next_i;
  logic [LAGS-1:0][11:0]  next_q;
  logic [LAGS-1:0][11:0]  bank_i;
  logic [LAGS-1:0][11:0]  bank_q;

  // ROTATED SAMPLE COPIES
  // Each copy drives the 16 sums of 8 lags, so synthesis must keep all four.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_copy_i <= '0;
      sample_copy_q <= '0;
    end else begin
      for (int c = 0; c < COPIES; c++) begin
        sample_copy_i[c] <= sample_i;
        sample_copy_q[c] <= sample_q;
      end
    end
  end

  assign noise_i = sample_copy_i[0];
  assign noise_q = sample_copy_q[0];

  // LAG SUMS
  // An idle cycle carries a zero sample, which adds zero whatever the chip.
  always_comb begin
    for (int k = 0; k < LAGS; k++) begin
      next_i[k] = (first ? 12'd0 : sum_i[k]) + {{6{sample_copy_i[k / LAGS_PER_COPY][5] ^ history[k]}}, sample_copy_i[k / LAGS_PER_COPY] ^ {6{history[k]}}} + 12'(history[k]);
      next_q[k] = (first ? 12'd0 : sum_q[k]) + {{6{sample_copy_q[k / LAGS_PER_COPY][5] ^ history[k]}}, sample_copy_q[k / LAGS_PER_COPY] ^ {6{history[k]}}} + 12'(history[k]);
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
  // The bank shifts towards lag 0 every cycle with zeros entering at lag 31, so
  // lag k is at the head k cycles after the load. Loads are at least 72 cycles
  // apart, so the bank is empty at a load and an OR takes the sums in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_i <= '0;
      bank_q <= '0;
    end else begin
      for (int k = 0; k < LAGS; k++) begin
        bank_i[k] <= ((k < LAGS - 1) ? bank_i[(k + 1) % LAGS] : 12'd0) | (drain_load ? sum_i[k] : 12'd0);
        bank_q[k] <= ((k < LAGS - 1) ? bank_q[(k + 1) % LAGS] : 12'd0) | (drain_load ? sum_q[k] : 12'd0);
      end
    end
  end

  assign drain_i = bank_i[0];
  assign drain_q = bank_q[0];

  // ASSERTIONS
  // Assertions wait until the reset has reached the registers. In a two-state
  // simulation from a random start, a reset that is low from the first
  // instant acts only at the first clock edge.
  logic reset_done = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end else begin
      reset_done <= reset_done;
    end
  end

  a_drain_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) drain_load |-> bank_i == '0 && bank_q == '0)
    else $error("drain bank loaded before it has emptied");

endmodule
