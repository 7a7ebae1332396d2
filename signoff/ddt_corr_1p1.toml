include = ["signoff/ddt_corr.limits.toml", "signoff/ddt_corr_1p1.frozen.toml"]
design = "designs/ddt_corr_1p1.json"

# Time-outs doubled: the gate-level workload of the power check on the
# partition's 53,000-cell final netlist took 38 minutes of its 40 with
# other runs beside it, and timed out in another such run.
patience = 2

[files]
synth = "build/eco/ddt_corr/ddt_corr_synth.v"
def = "build/eco/ddt_corr/final/ddt_corr.def"
gds = "build/eco/ddt_corr/final/ddt_corr.gds"

# ECO
# Release 1.1 is a functional ECO on release 1.0's final layout as make
# rebuilds it: the changed registers' cones from a synthesis of the patched
# RTL, new cells placed with every other cell locked, only touched nets routed.
# The top's abstract of the partition stays valid, so ports, pins, their order
# and the outline are frozen, and so are the clock tree and the placement of
# every cell that the ECO did not change.

# The [frozen] table, with the new register and the cells that the sweep
# removed as exceptions, is written from the ECO's log by make eco-frozen
# (signoff/ddt_corr_1p1.frozen.toml).

# The ECO's own targets. The patch rewrites the tracking unit's
# post-processing sequence (238 registers and 43 store pins change), so its
# cones and their repair come to about 5% of the partition's 45,000 cells.
# The bounds allow about 10% over the ECO of release 1.1 (2,081 cells added,
# 1,703 removed, 4,413 nets routed again, in its own report) and no more.
# Sign-off's nets_rerouted also counts each net that the ECO removed: it read
# 6,116 = 4,413 + 1,703 on that ECO, over the first bound of 4,850, which
# had left the removed nets out. The bound is 10% over sign-off's count.

[[goal]]
figure = "cells_added"
max = 2300

[[goal]]
figure = "cells_removed"
max = 1900

[[goal]]
figure = "nets_rerouted"
max = 6750

[[goal]]
figure = "cells_moved"
max = 0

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
files = ["build/eco/src/rtl/ddt_chip.sv", "build/eco/src/rtl/ddt_capture.sv", "build/eco/src/rtl/ddt_sequencer.sv", "build/eco/src/rtl/ddt_pkt_rx.sv", "build/eco/src/rtl/ddt_crc16.sv", "build/eco/src/rtl/ddt_config.sv", "build/eco/src/rtl/ddt_meas.sv", "build/eco/src/rtl/ddt_pkt_tx.sv", "build/eco/src/rtl/ddt_clock_ctrl.sv", "build/eco/src/rtl/ddt_reset_ctrl.sv", "build/eco/src/rtl/ddt_sram_2p_512x16.sv", "build/eco/src/rtl/ddt_sram_1p_256x64.sv", "build/eco/src/rtl/ddt_clock_mux.sv", "build/eco/src/rtl/ddt_sync.sv", "build/eco/src/rtl/ddt_reset_sync.sv", "build/eco/src/rtl/ddt_pad_in.sv", "build/eco/src/rtl/ddt_pad_out.sv", "build/eco/src/rtl/ddt_pad_vdd.sv", "build/eco/src/rtl/ddt_pad_vss.sv", "build/eco/src/rtl/ddt_pad_iovdd.sv", "build/eco/src/rtl/ddt_pad_iovss.sv", "build/eco/src/tb/ddt_tb.sv"]
plusargs = ["+test=loop_length"]

# FAULTS
# Release 1.0's two faults of the tracking unit, put back into release 1.1's
# RTL by editing its patches: the bench's frequency and noise checks must
# catch each.

[[fault]]
patch = "tests/faults/release_discriminator.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/release_noise_field.patch"
build = "make eco-src"
fails = "bench"
