include = "signoff/ddt_corr.limits.toml"
design = "designs/ddt_corr.json"

[files]
synth = "build/ddt_corr/ddt_corr_synth.v"
def = "build/ddt_corr/final/ddt_corr.def"
gds = "build/ddt_corr/final/ddt_corr.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ddt_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddt_corr_shift.sdc"]

# PORT BUDGETS
# The partition's share of each top-to-partition path; the derivation is in the
# partition budget note.

[[timing.port]]
name = "*"
input_ns = [0.2, 1.5]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "scan_in*"
input_ns = [0.2, 2.0]

[[timing.port]]
name = "bc_*"
input_ns = [0.2, 4.7]

[[timing.port]]
name = "cfg_*"
input_ns = [0.2, 4.7]

[[timing.port]]
name = "rst_n"
input_ns = [0.2, 4.7]

[[timing.port]]
name = "res_ready"
input_ns = [0.2, 4.7]

[[timing.port]]
name = "scan_en"
input_ns = [0.2, 4.7]
optional = true

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# TOP MACROS AND PADS
# The partition is tested where it stands, in the chip testbench, so the top's
# memories and pads are simulated around it.

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, where the RTL ties scan_out to 0, and the layout wires the test enables of the clock gates that synthesis infers to test_mode"

# EXTRA BENCH
# The chip bench's run with nine code periods a lag interval, through the chip's RTL.

[[extra_bench]]
top = "ddt_tb"
files = ["rtl/ddt_chip.sv", "rtl/ddt_capture.sv", "rtl/ddt_sequencer.sv", "rtl/ddt_pkt_rx.sv", "rtl/ddt_crc16.sv", "rtl/ddt_config.sv", "rtl/ddt_meas.sv", "rtl/ddt_pkt_tx.sv", "rtl/ddt_clock_ctrl.sv", "rtl/ddt_reset_ctrl.sv", "rtl/ddt_sram_2p_512x16.sv", "rtl/ddt_sram_1p_256x64.sv", "rtl/ddt_clock_mux.sv", "rtl/ddt_sync.sv", "rtl/ddt_reset_sync.sv", "rtl/ddt_pad_in.sv", "rtl/ddt_pad_out.sv", "rtl/ddt_pad_vdd.sv", "rtl/ddt_pad_vss.sv", "rtl/ddt_pad_iovdd.sv", "rtl/ddt_pad_iovss.sv", "tb/ddt_tb.sv"]
plusargs = ["+test=loop_length"]
