{
  "top": "ddt_chip",
  "files": [
    "build/eco12/src/rtl/ddt_pkg.sv",
    "build/eco12/src/rtl/ddt_corr.sv",
    "build/eco12/src/rtl/ddt_engine.sv",
    "build/eco12/src/rtl/ddt_nco.sv",
    "build/eco12/src/rtl/ddt_ca_gen.sv",
    "build/eco12/src/rtl/ddt_epl.sv",
    "build/eco12/src/rtl/ddt_lag_bank.sv",
    "build/eco12/src/rtl/ddt_track.sv",
    "build/eco12/src/rtl/ddt_track_mul.sv",
    "build/eco12/src/rtl/ddt_sram_2p_256x32.sv",
    "build/eco12/src/rtl/ddt_sram_1p_256x32.sv",
    "build/eco12/src/rtl/ddt_sram_1p_512x32.sv",
    "build/eco12/src/rtl/ddt_sram_1p_1024x32.sv",
    "build/eco12/src/rtl/ddt_clock_gate.sv",
    "build/eco12/src/rtl/ddt_chip.sv",
    "build/eco12/src/rtl/ddt_capture.sv",
    "build/eco12/src/rtl/ddt_sequencer.sv",
    "build/eco12/src/rtl/ddt_pkt_rx.sv",
    "build/eco12/src/rtl/ddt_crc16.sv",
    "build/eco12/src/rtl/ddt_config.sv",
    "build/eco12/src/rtl/ddt_meas.sv",
    "build/eco12/src/rtl/ddt_pkt_tx.sv",
    "build/eco12/src/rtl/ddt_clock_ctrl.sv",
    "build/eco12/src/rtl/ddt_reset_ctrl.sv",
    "build/eco12/src/rtl/ddt_sram_2p_512x16.sv",
    "build/eco12/src/rtl/ddt_sram_1p_256x64.sv",
    "build/eco12/src/rtl/ddt_clock_mux.sv",
    "build/eco12/src/rtl/ddt_sync.sv",
    "build/eco12/src/rtl/ddt_reset_sync.sv",
    "build/eco12/src/rtl/ddt_pad_in.sv",
    "build/eco12/src/rtl/ddt_pad_out.sv",
    "build/eco12/src/rtl/ddt_pad_vdd.sv",
    "build/eco12/src/rtl/ddt_pad_vss.sv",
    "build/eco12/src/rtl/ddt_pad_iovdd.sv",
    "build/eco12/src/rtl/ddt_pad_iovss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.82,
      "target_ns": 7.82
    },
    {
      "port": "adc_d_clk",
      "period_ns": 39.1,
      "target_ns": 39.1
    },
    {
      "port": "adc_t_clk",
      "period_ns": 39.1,
      "target_ns": 39.1
    },
    {
      "port": "pkt_in_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "build/eco12/src/tb/ddt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco12/src/tests/cases"
    ],
    "seconds": 40,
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
      "+test=config",
      "+test=scan_config +verilator+rand+reset+2 +verilator+seed+5",
      "+test=loop_length"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco12/src/model/chip.py",
  "macros": [
    "ddt_corr",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ddt_chip/config.mk",
    "sdc": [
      "constraints/ddt_chip_func.sdc"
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
