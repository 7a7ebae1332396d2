// Chip top: pad ring, capture front ends, sequencer, packet port, measurement path and four correlator partitions.
module ddt_chip
  import ddt_pkg::*;
(
  input  wire       clk_core,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out,
  input  wire       adc_d_clk,
  input  wire [7:0] adc_d_data,
  input  wire       adc_t_clk,
  input  wire [7:0] adc_t_data,
  input  wire       pkt_in_clk,
  input  wire       pkt_in_frame,
  input  wire [7:0] pkt_in_data,
  output wire       pkt_out_clk,
  output wire       pkt_out_frame,
  output wire [7:0] pkt_out_data
);

  // PAD SIDE
  logic                        clk_core_in;
  logic                        rst_n_in;
  logic                        test_mode_in;
  logic                        scan_en_in;
  logic [7:0]                  scan_in_in;
  logic [7:0]                  scan_out_out;
  logic                        adc_d_clk_in;
  logic [7:0]                  adc_d_data_in;
  logic                        adc_t_clk_in;
  logic [7:0]                  adc_t_data_in;
  logic                        pkt_in_clk_in;
  logic                        pkt_in_frame_in;
  logic [7:0]                  pkt_in_data_in;
  logic                        pkt_out_clk_out;
  logic                        pkt_out_frame_out;
  logic [7:0]                  pkt_out_data_out;

  // CLOCKS AND RESETS
  logic [CORRS-1:0]            clk_part;
  logic                        clk_cap;
  logic                        clk_pkt;
  logic                        clk_meas;
  logic                        clk_adc_d;
  logic                        clk_adc_t;
  logic                        clk_pkt_in;
  logic                        core_rst_n;
  logic                        adc_d_rst_n;
  logic                        adc_t_rst_n;
  logic                        pkt_in_rst_n;
  logic                        cap_d_rst_n;
  logic                        cap_t_rst_n;
  logic [CORRS-1:0]            corr_rst_n;
  logic                        meas_rst_n;
  logic [1:0]                  cap_reset;
  logic                        array_reset;

  // CAPTURE AND SEQUENCER
  logic                            cap_d_rd_en;
  logic [8:0]                      cap_d_rd_addr;
  logic [3:0][15:0]                cap_d_rd_data;
  logic [9:0]                      cap_d_wr_words;
  logic [9:0]                      cap_d_rd_words;
  logic [15:0]                     cap_d_overflow;
  logic                            cap_t_rd_en;
  logic [8:0]                      cap_t_rd_addr;
  logic [3:0][15:0]                cap_t_rd_data;
  logic [9:0]                      cap_t_wr_words;
  logic [9:0]                      cap_t_rd_words;
  logic [15:0]                     cap_t_overflow;
  logic [CORRS-1:0]                bc_valid;
  logic [CORRS-1:0][1:0]           bc_slot;
  logic [CORRS-1:0]                bc_first;
  logic [CORRS-1:0]                bc_last;
  logic [CORRS-1:0][1:0]           bc_slip;
  logic [CORRS-1:0][23:0]          bc_block;
  logic [CORRS-1:0][7:0]           bc_direct;
  logic [CORRS-1:0][7:0]           bc_translated;
  logic [CORRS-1:0]                gate_en_part;
  logic                            gate_en_cap;
  logic                            gate_en_pkt;
  logic                            gate_en_meas;
  logic [CORRS-1:0][ENGINES-1:0]   eng_en;
  logic [CORRS-1:0]                busy;
  logic [23:0]                     seq_block;
  logic [1:0]                      seq_pace;
  logic [1:0]                      seq_lost;
  logic [31:0]                     seq_time_sum;
  logic [15:0]                     seq_slips;

  // PACKETS AND CONFIGURATION
  logic                            rx_wr_valid;
  logic [15:0]                     rx_wr_addr;
  logic [31:0]                     rx_wr_data;
  logic [7:0]                      rx_errors;
  logic [31:0]                     slot_enable;
  logic [3:0]                      cfg_gate_req;
  logic [3:0]                      cfg_valid;
  logic [11:0]                     cfg_addr;
  logic [31:0]                     cfg_data;
  logic [3:0]                      soft_reset_req;
  logic                            tx_valid;
  logic [63:0]                     tx_data;
  logic                            tx_first;
  logic                            tx_last;
  logic                            tx_ready;
  logic [CORRS-1:0]                res_valid;
  logic [CORRS-1:0][63:0]          res_data;
  logic [CORRS-1:0]                res_first;
  logic [CORRS-1:0]                res_last;
  logic [CORRS-1:0]                res_ready;
  logic [CORRS-1:0][1:0]           corr_scan_out;

  // SIGNAL PADS
  // West
  (* keep *)
  ddt_pad_in u_pad_clk_core (
    .pad  (clk_core),
    .core (clk_core_in)
  );

  (* keep *)
  ddt_pad_in u_pad_adc_d_clk (
    .pad  (adc_d_clk),
    .core (adc_d_clk_in)
  );

  for (genvar i = 0; i < 8; i++) begin : g_pad_adc_d_data
    (* keep *)
    ddt_pad_in u_pad (
      .pad  (adc_d_data[i]),
      .core (adc_d_data_in[i])
    );
  end

  // South
  (* keep *)
  ddt_pad_in u_pad_adc_t_clk (
    .pad  (adc_t_clk),
    .core (adc_t_clk_in)
  );

  for (genvar i = 0; i < 8; i++) begin : g_pad_adc_t_data
    (* keep *)
    ddt_pad_in u_pad (
      .pad  (adc_t_data[i]),
      .core (adc_t_data_in[i])
    );
  end

  // North
  (* keep *)
  ddt_pad_in u_pad_pkt_in_clk (
    .pad  (pkt_in_clk),
    .core (pkt_in_clk_in)
  );

  (* keep *)
  ddt_pad_in u_pad_pkt_in_frame (
    .pad  (pkt_in_frame),
    .core (pkt_in_frame_in)
  );

  for (genvar i = 0; i < 8; i++) begin : g_pad_pkt_in_data
    (* keep *)
    ddt_pad_in u_pad (
      .pad  (pkt_in_data[i]),
      .core (pkt_in_data_in[i])
    );
  end

  (* keep *)
  ddt_pad_out u_pad_pkt_out_clk (
    .core (pkt_out_clk_out),
    .pad  (pkt_out_clk)
  );

  (* keep *)
  ddt_pad_out u_pad_pkt_out_frame (
    .core (pkt_out_frame_out),
    .pad  (pkt_out_frame)
  );

  for (genvar i = 0; i < 8; i++) begin : g_pad_pkt_out_data
    (* keep *)
    ddt_pad_out u_pad (
      .core (pkt_out_data_out[i]),
      .pad  (pkt_out_data[i])
    );
  end

  // East
  (* keep *)
  ddt_pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_in)
  );

  (* keep *)
  ddt_pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_in)
  );

  (* keep *)
  ddt_pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_in)
  );

  for (genvar i = 0; i < 8; i++) begin : g_pad_scan_in
    (* keep *)
    ddt_pad_in u_pad (
      .pad  (scan_in[i]),
      .core (scan_in_in[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_pad_scan_out
    (* keep *)
    ddt_pad_out u_pad (
      .core (scan_out_out[i]),
      .pad  (scan_out[i])
    );
  end

  // SUPPLY PADS
  // Two core pairs and one I/O pair on every edge.
  (* keep *) ddt_pad_vdd u_pad_vdd_west0 ();
  (* keep *) ddt_pad_vss u_pad_vss_west0 ();
  (* keep *) ddt_pad_vdd u_pad_vdd_west1 ();
  (* keep *) ddt_pad_vss u_pad_vss_west1 ();
  (* keep *) ddt_pad_iovdd u_pad_iovdd_west ();
  (* keep *) ddt_pad_iovss u_pad_iovss_west ();

  (* keep *) ddt_pad_vdd u_pad_vdd_south0 ();
  (* keep *) ddt_pad_vss u_pad_vss_south0 ();
  (* keep *) ddt_pad_vdd u_pad_vdd_south1 ();
  (* keep *) ddt_pad_vss u_pad_vss_south1 ();
  (* keep *) ddt_pad_iovdd u_pad_iovdd_south ();
  (* keep *) ddt_pad_iovss u_pad_iovss_south ();

  (* keep *) ddt_pad_vdd u_pad_vdd_north0 ();
  (* keep *) ddt_pad_vss u_pad_vss_north0 ();
  (* keep *) ddt_pad_vdd u_pad_vdd_north1 ();
  (* keep *) ddt_pad_vss u_pad_vss_north1 ();
  (* keep *) ddt_pad_iovdd u_pad_iovdd_north ();
  (* keep *) ddt_pad_iovss u_pad_iovss_north ();

  (* keep *) ddt_pad_vdd u_pad_vdd_east0 ();
  (* keep *) ddt_pad_vss u_pad_vss_east0 ();
  (* keep *) ddt_pad_vdd u_pad_vdd_east1 ();
  (* keep *) ddt_pad_vss u_pad_vss_east1 ();
  (* keep *) ddt_pad_iovdd u_pad_iovdd_east ();
  (* keep *) ddt_pad_iovss u_pad_iovss_east ();

  // CLOCKS AND RESETS
  ddt_clock_ctrl u_clock_ctrl (
    .clk_core     (clk_core_in),
    .adc_d_clk    (adc_d_clk_in),
    .adc_t_clk    (adc_t_clk_in),
    .pkt_in_clk   (pkt_in_clk_in),
    .test_mode    (test_mode_in),
    .gate_en_part (gate_en_part),
    .gate_en_cap  (gate_en_cap),
    .gate_en_pkt  (gate_en_pkt),
    .gate_en_meas (gate_en_meas),
    .clk_part     (clk_part),
    .clk_cap      (clk_cap),
    .clk_pkt      (clk_pkt),
    .clk_meas     (clk_meas),
    .clk_adc_d    (clk_adc_d),
    .clk_adc_t    (clk_adc_t),
    .clk_pkt_in   (clk_pkt_in)
  );

  ddt_reset_ctrl u_reset_ctrl (
    .clk_core       (clk_core_in),
    .clk_adc_d      (clk_adc_d),
    .clk_adc_t      (clk_adc_t),
    .clk_pkt_in     (clk_pkt_in),
    .rst_n_pin      (rst_n_in),
    .test_mode      (test_mode_in),
    .soft_reset_req (soft_reset_req),
    .core_rst_n     (core_rst_n),
    .adc_d_rst_n    (adc_d_rst_n),
    .adc_t_rst_n    (adc_t_rst_n),
    .pkt_in_rst_n   (pkt_in_rst_n),
    .cap_d_rst_n    (cap_d_rst_n),
    .cap_t_rst_n    (cap_t_rst_n),
    .corr_rst_n     (corr_rst_n),
    .meas_rst_n     (meas_rst_n),
    .cap_reset      (cap_reset),
    .array_reset    (array_reset)
  );

  // CAPTURE FRONT ENDS
  ddt_capture u_cap_d (
    .adc_clk      (clk_adc_d),
    .adc_rst_n    (adc_d_rst_n),
    .adc_data     (adc_d_data_in),
    .clk          (clk_core_in),
    .clk_read     (clk_cap),
    .rst_n        (cap_d_rst_n),
    .test_mode    (test_mode_in),
    .cap_rd_en    (cap_d_rd_en),
    .cap_rd_addr  (cap_d_rd_addr),
    .cap_rd_data  (cap_d_rd_data),
    .cap_wr_words (cap_d_wr_words),
    .cap_rd_words (cap_d_rd_words),
    .cap_overflow (cap_d_overflow)
  );

  ddt_capture u_cap_t (
    .adc_clk      (clk_adc_t),
    .adc_rst_n    (adc_t_rst_n),
    .adc_data     (adc_t_data_in),
    .clk          (clk_core_in),
    .clk_read     (clk_cap),
    .rst_n        (cap_t_rst_n),
    .test_mode    (test_mode_in),
    .cap_rd_en    (cap_t_rd_en),
    .cap_rd_addr  (cap_t_rd_addr),
    .cap_rd_data  (cap_t_rd_data),
    .cap_wr_words (cap_t_wr_words),
    .cap_rd_words (cap_t_rd_words),
    .cap_overflow (cap_t_overflow)
  );

  // SEQUENCER
  ddt_sequencer u_seq (
    .clk            (clk_core_in),
    .rst_n          (core_rst_n),
    .cap_d_rd_en    (cap_d_rd_en),
    .cap_d_rd_addr  (cap_d_rd_addr),
    .cap_d_rd_data  (cap_d_rd_data),
    .cap_d_wr_words (cap_d_wr_words),
    .cap_d_rd_words (cap_d_rd_words),
    .cap_t_rd_en    (cap_t_rd_en),
    .cap_t_rd_addr  (cap_t_rd_addr),
    .cap_t_rd_data  (cap_t_rd_data),
    .cap_t_wr_words (cap_t_wr_words),
    .cap_t_rd_words (cap_t_rd_words),
    .cap_reset      (cap_reset),
    .array_reset    (array_reset),
    .slot_enable    (slot_enable),
    .cfg_gate_req   (cfg_gate_req),
    .busy           (busy),
    .bc_valid       (bc_valid),
    .bc_slot        (bc_slot),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_slip        (bc_slip),
    .bc_block       (bc_block),
    .bc_direct      (bc_direct),
    .bc_translated  (bc_translated),
    .gate_en_part   (gate_en_part),
    .gate_en_cap    (gate_en_cap),
    .gate_en_pkt    (gate_en_pkt),
    .gate_en_meas   (gate_en_meas),
    .eng_en         (eng_en),
    .seq_block      (seq_block),
    .seq_pace       (seq_pace),
    .seq_lost       (seq_lost),
    .seq_time_sum   (seq_time_sum),
    .seq_slips      (seq_slips)
  );

  // PACKET PORT AND CONFIGURATION
  ddt_pkt_rx u_pkt_rx (
    .clk_pkt      (clk_pkt_in),
    .rst_pkt_n    (pkt_in_rst_n),
    .clk          (clk_pkt),
    .rst_n        (core_rst_n),
    .pkt_in_data  (pkt_in_data_in),
    .pkt_in_frame (pkt_in_frame_in),
    .rx_wr_valid  (rx_wr_valid),
    .rx_wr_addr   (rx_wr_addr),
    .rx_wr_data   (rx_wr_data),
    .rx_errors    (rx_errors)
  );

  ddt_config u_config (
    .clk            (clk_pkt),
    .rst_n          (core_rst_n),
    .array_rst_n    (corr_rst_n[0]),
    .rx_wr_valid    (rx_wr_valid),
    .rx_wr_addr     (rx_wr_addr),
    .rx_wr_data     (rx_wr_data),
    .slot_enable    (slot_enable),
    .cfg_gate_req   (cfg_gate_req),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .soft_reset_req (soft_reset_req)
  );

  // MEASUREMENT PATH
  ddt_meas u_meas (
    .clk            (clk_meas),
    .rst_n          (meas_rst_n),
    .array_rst_n    (corr_rst_n[0]),
    .test_mode      (test_mode_in),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_first      (res_first),
    .res_last       (res_last),
    .res_ready      (res_ready),
    .seq_block      (seq_block),
    .seq_pace       (seq_pace),
    .seq_lost       (seq_lost),
    .seq_time_sum   (seq_time_sum),
    .seq_slips      (seq_slips),
    .cap_overflow_d (cap_d_overflow),
    .cap_overflow_t (cap_t_overflow),
    .rx_errors      (rx_errors),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_first       (tx_first),
    .tx_last        (tx_last),
    .tx_ready       (tx_ready)
  );

  ddt_pkt_tx u_pkt_tx (
    .clk_trunk     (clk_core_in),
    .rst_core_n    (core_rst_n),
    .clk           (clk_pkt),
    .rst_n         (meas_rst_n),
    .test_mode     (test_mode_in),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_first      (tx_first),
    .tx_last       (tx_last),
    .tx_ready      (tx_ready),
    .pkt_out_clk   (pkt_out_clk_out),
    .pkt_out_data  (pkt_out_data_out),
    .pkt_out_frame (pkt_out_frame_out)
  );

  // CORRELATOR PARTITIONS
  ddt_corr u_corr0 (
    .clk           (clk_part[0]),
    .rst_n         (corr_rst_n[0]),
    .test_mode     (test_mode_in),
    .scan_en       (scan_en_in),
    .scan_in       (scan_in_in[1:0]),
    .scan_out      (corr_scan_out[0]),
    .bc_valid      (bc_valid[0]),
    .bc_slot       (bc_slot[0]),
    .bc_first      (bc_first[0]),
    .bc_last       (bc_last[0]),
    .bc_slip       (bc_slip[0]),
    .bc_block      (bc_block[0]),
    .bc_direct     (bc_direct[0]),
    .bc_translated (bc_translated[0]),
    .eng_en        (eng_en[0]),
    .busy          (busy[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .res_first     (res_first[0]),
    .res_last      (res_last[0]),
    .res_ready     (res_ready[0])
  );

  ddt_corr u_corr1 (
    .clk           (clk_part[1]),
    .rst_n         (corr_rst_n[1]),
    .test_mode     (test_mode_in),
    .scan_en       (scan_en_in),
    .scan_in       (scan_in_in[3:2]),
    .scan_out      (corr_scan_out[1]),
    .bc_valid      (bc_valid[1]),
    .bc_slot       (bc_slot[1]),
    .bc_first      (bc_first[1]),
    .bc_last       (bc_last[1]),
    .bc_slip       (bc_slip[1]),
    .bc_block      (bc_block[1]),
    .bc_direct     (bc_direct[1]),
    .bc_translated (bc_translated[1]),
    .eng_en        (eng_en[1]),
    .busy          (busy[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .res_first     (res_first[1]),
    .res_last      (res_last[1]),
    .res_ready     (res_ready[1])
  );

  ddt_corr u_corr2 (
    .clk           (clk_part[2]),
    .rst_n         (corr_rst_n[2]),
    .test_mode     (test_mode_in),
    .scan_en       (scan_en_in),
    .scan_in       (scan_in_in[5:4]),
    .scan_out      (corr_scan_out[2]),
    .bc_valid      (bc_valid[2]),
    .bc_slot       (bc_slot[2]),
    .bc_first      (bc_first[2]),
    .bc_last       (bc_last[2]),
    .bc_slip       (bc_slip[2]),
    .bc_block      (bc_block[2]),
    .bc_direct     (bc_direct[2]),
    .bc_translated (bc_translated[2]),
    .eng_en        (eng_en[2]),
    .busy          (busy[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .res_first     (res_first[2]),
    .res_last      (res_last[2]),
    .res_ready     (res_ready[2])
  );

  ddt_corr u_corr3 (
    .clk           (clk_part[3]),
    .rst_n         (corr_rst_n[3]),
    .test_mode     (test_mode_in),
    .scan_en       (scan_en_in),
    .scan_in       (scan_in_in[7:6]),
    .scan_out      (corr_scan_out[3]),
    .bc_valid      (bc_valid[3]),
    .bc_slot       (bc_slot[3]),
    .bc_first      (bc_first[3]),
    .bc_last       (bc_last[3]),
    .bc_slip       (bc_slip[3]),
    .bc_block      (bc_block[3]),
    .bc_direct     (bc_direct[3]),
    .bc_translated (bc_translated[3]),
    .eng_en        (eng_en[3]),
    .busy          (busy[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .res_first     (res_first[3]),
    .res_last      (res_last[3]),
    .res_ready     (res_ready[3])
  );

  // SCAN OUTPUTS
  // Chain c ends in chain c mod 2 of partition c / 2; the top segments are stitched in the layout.
  assign scan_out_out = test_mode_in ? corr_scan_out : 8'd0;

endmodule
