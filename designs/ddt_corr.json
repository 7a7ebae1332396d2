{
  "top": "ddt_corr",
  "files": [
    "rtl/ddt_pkg.sv",
    "rtl/ddt_corr.sv",
    "rtl/ddt_engine.sv",
    "rtl/ddt_nco.sv",
    "rtl/ddt_ca_gen.sv",
    "rtl/ddt_epl.sv",
    "rtl/ddt_lag_bank.sv",
    "rtl/ddt_track.sv",
    "rtl/ddt_track_mul.sv",
    "rtl/ddt_sram_2p_256x32.sv",
    "rtl/ddt_sram_1p_256x32.sv",
    "rtl/ddt_sram_1p_512x32.sv",
    "rtl/ddt_sram_1p_1024x32.sv",
    "rtl/ddt_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.82,
      "target_ns": 7.82
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddt_tb",
    "files": [
      "rtl/ddt_chip.sv",
      "rtl/ddt_capture.sv",
      "rtl/ddt_sequencer.sv",
      "rtl/ddt_pkt_rx.sv",
      "rtl/ddt_crc16.sv",
      "rtl/ddt_config.sv",
      "rtl/ddt_meas.sv",
      "rtl/ddt_pkt_tx.sv",
      "rtl/ddt_clock_ctrl.sv",
      "rtl/ddt_reset_ctrl.sv",
      "rtl/ddt_sram_2p_512x16.sv",
      "rtl/ddt_sram_1p_256x64.sv",
      "rtl/ddt_clock_mux.sv",
      "rtl/ddt_sync.sv",
      "rtl/ddt_reset_sync.sv",
      "rtl/ddt_pad_in.sv",
      "rtl/ddt_pad_out.sv",
      "rtl/ddt_pad_vdd.sv",
      "rtl/ddt_pad_vss.sv",
      "rtl/ddt_pad_iovdd.sv",
      "rtl/ddt_pad_iovss.sv",
      "tb/ddt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_corr0",
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=strong",
      "+test=idle",
      "+test=reseed",
      "+test=reset_pin +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_soft",
      "+test=reset_beat",
      "+test=adc_clocks",
      "+test=config"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ddt_corr/config.mk",
    "sdc": [
      "constraints/ddt_corr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reports_per_ms",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
