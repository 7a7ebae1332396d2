// Reset synchronizers and the soft reset pulses of the captures, the array and the measurement path.
module ddt_reset_ctrl
  import ddt_pkg::*;
(
  input  logic             clk_core,       // ungated trunk
  input  logic             clk_adc_d,      // after the test clock selects
  input  logic             clk_adc_t,
  input  logic             clk_pkt_in,
  input  logic             rst_n_pin,
  input  logic             test_mode,
  input  logic [3:0]       soft_reset_req, // 0 direct capture, 1 translated capture, 2 array, 3 measurement
  output logic             core_rst_n,
  output logic             adc_d_rst_n,
  output logic             adc_t_rst_n,
  output logic             pkt_in_rst_n,
  output logic             cap_d_rst_n,    // core side of the direct capture
  output logic             cap_t_rst_n,
  output logic [CORRS-1:0] corr_rst_n,
  output logic             meas_rst_n,
  output logic [1:0]       cap_reset,      // capture soft reset in progress
  output logic             array_reset     // array soft reset in progress
);

  localparam int CAPTURE_CYCLES = 32;
  localparam int ARRAY_CYCLES = 16;
  localparam int MEAS_CYCLES = 16;

  logic [3:0]       soft_active;
  logic [3:0][4:0]  soft_count;
  logic [3:0][4:0]  soft_length;
  logic             adc_d_rst_in;
  logic             adc_t_rst_in;
  logic [1:0]       cap_core_q;
  logic [CORRS-1:0] corr_q;
  logic             meas_q;

  // PIN RESET SYNCHRONIZERS
  ddt_reset_sync u_sync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_n_pin),
    .rst_n_out (core_rst_n)
  );

  ddt_reset_sync u_sync_pkt_in (
    .clk       (clk_pkt_in),
    .rst_n_in  (rst_n_pin),
    .rst_n_out (pkt_in_rst_n)
  );

  // SOFT RESET PULSES
  assign soft_length[0] = 5'(CAPTURE_CYCLES - 1);
  assign soft_length[1] = 5'(CAPTURE_CYCLES - 1);
  assign soft_length[2] = 5'(ARRAY_CYCLES - 1);
  assign soft_length[3] = 5'(MEAS_CYCLES - 1);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_active <= '0;
      soft_count  <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (soft_reset_req[i]) begin
          soft_active[i] <= 1'b1;
          soft_count[i]  <= soft_length[i];
        end else if (soft_active[i]) begin
          if (soft_count[i] == 5'd0) begin
            soft_active[i] <= 1'b0;
          end else begin
            soft_count[i] <= soft_count[i] - 5'd1;
          end
        end
      end
    end
  end

  assign cap_reset = soft_active[1:0];
  assign array_reset = soft_active[2];

  // ADC DOMAIN RESETS
  // The soft pulse asserts the ADC side at once, so it works with the ADC clock stopped.
  // Scan shift takes the pin alone, because the pulse register is on a chain.
  assign adc_d_rst_in = rst_n_pin & (test_mode | ~soft_active[0]);
  assign adc_t_rst_in = rst_n_pin & (test_mode | ~soft_active[1]);

  ddt_reset_sync u_sync_adc_d (
    .clk       (clk_adc_d),
    .rst_n_in  (adc_d_rst_in),
    .rst_n_out (adc_d_rst_n)
  );

  ddt_reset_sync u_sync_adc_t (
    .clk       (clk_adc_t),
    .rst_n_in  (adc_t_rst_in),
    .rst_n_out (adc_t_rst_n)
  );

  // CORE-DOMAIN UNIT RESETS
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_core_q <= '0;
      corr_q     <= '0;
      meas_q     <= 1'b0;
    end else begin
      cap_core_q <= ~soft_active[1:0];
      corr_q     <= {CORRS{~soft_active[2]}};
      meas_q     <= ~soft_active[3];
    end
  end

  assign cap_d_rst_n = test_mode ? core_rst_n : cap_core_q[0];
  assign cap_t_rst_n = test_mode ? core_rst_n : cap_core_q[1];
  assign corr_rst_n = test_mode ? {CORRS{core_rst_n}} : corr_q;
  assign meas_rst_n = test_mode ? core_rst_n : meas_q;

endmodule
