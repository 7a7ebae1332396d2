// Regional clock gates and the test clock selects.
module ddt_clock_ctrl
  import ddt_pkg::*;
(
  input  logic             clk_core,      // ungated trunk
  input  logic             adc_d_clk,     // from the pads
  input  logic             adc_t_clk,
  input  logic             pkt_in_clk,
  input  logic             test_mode,
  input  logic [CORRS-1:0] gate_en_part,
  input  logic             gate_en_cap,
  input  logic             gate_en_pkt,
  input  logic             gate_en_meas,
  output logic [CORRS-1:0] clk_part,
  output logic             clk_cap,
  output logic             clk_pkt,
  output logic             clk_meas,
  output logic             clk_adc_d,
  output logic             clk_adc_t,
  output logic             clk_pkt_in
);

  // REGIONAL GATES
  for (genvar p = 0; p < CORRS; p++) begin : g_part
    ddt_clock_gate u_gate (
      .clk     (clk_core),
      .en      (gate_en_part[p]),
      .test_en (test_mode),
      .gclk    (clk_part[p])
    );
  end

  ddt_clock_gate u_gate_cap (
    .clk     (clk_core),
    .en      (gate_en_cap),
    .test_en (test_mode),
    .gclk    (clk_cap)
  );

  ddt_clock_gate u_gate_pkt (
    .clk     (clk_core),
    .en      (gate_en_pkt),
    .test_en (test_mode),
    .gclk    (clk_pkt)
  );

  ddt_clock_gate u_gate_meas (
    .clk     (clk_core),
    .en      (gate_en_meas),
    .test_en (test_mode),
    .gclk    (clk_meas)
  );

  // TEST CLOCK SELECTS
  ddt_clock_mux u_mux_adc_d (
    .clk0    (adc_d_clk),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_adc_d)
  );

  ddt_clock_mux u_mux_adc_t (
    .clk0    (adc_t_clk),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_adc_t)
  );

  ddt_clock_mux u_mux_pkt_in (
    .clk0    (pkt_in_clk),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_pkt_in)
  );

endmodule
