include = "signoff/ddt_corr.limits.toml"
design = "designs/ddt_corr_1p2.json"

# Time-outs doubled, as for release 1.1: the gate-level workload of the power
# check takes most of its 40 minutes on the partition's final netlist.
patience = 2

[files]
synth = "build/ddt_corr_1p2/ddt_corr_synth.v"
def = "build/ddt_corr_1p2/final/ddt_corr.def"
gds = "build/ddt_corr_1p2/final/ddt_corr.gds"

# POWER
# Release 1.2 is release 1.1's function at 15% less power on the workload at
# the typical corner (release 1.1: 54.06 mW a partition).

[[goal]]
figure = "power_mw"
max = 45.9

# OUTLINE AND PINS
# The partition is laid out anew from the synthesis of release 1.2's RTL, at
# release 1.1's die and with its pins. Release 1.1's partition ECO kept
# release 1.0's, so the frozen check starts from release 1.0's final DEF.
# The core alone differs (flow/ddt_corr/config_1p2.mk).

[frozen]
start = "build/ddt_corr/final/ddt_corr.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = ["core"]
reason = "release 1.2 lays the partition out anew inside the die and pins of releases 1.0 and 1.1, which the top's abstract of the partition carries; its core reaches the die's north, east and west edges, where no pin stands, for the specification's 64% utilization"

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
files = ["build/eco12/src/rtl/ddt_chip.sv", "build/eco12/src/rtl/ddt_capture.sv", "build/eco12/src/rtl/ddt_sequencer.sv", "build/eco12/src/rtl/ddt_pkt_rx.sv", "build/eco12/src/rtl/ddt_crc16.sv", "build/eco12/src/rtl/ddt_config.sv", "build/eco12/src/rtl/ddt_meas.sv", "build/eco12/src/rtl/ddt_pkt_tx.sv", "build/eco12/src/rtl/ddt_clock_ctrl.sv", "build/eco12/src/rtl/ddt_reset_ctrl.sv", "build/eco12/src/rtl/ddt_sram_2p_512x16.sv", "build/eco12/src/rtl/ddt_sram_1p_256x64.sv", "build/eco12/src/rtl/ddt_clock_mux.sv", "build/eco12/src/rtl/ddt_sync.sv", "build/eco12/src/rtl/ddt_reset_sync.sv", "build/eco12/src/rtl/ddt_pad_in.sv", "build/eco12/src/rtl/ddt_pad_out.sv", "build/eco12/src/rtl/ddt_pad_vdd.sv", "build/eco12/src/rtl/ddt_pad_vss.sv", "build/eco12/src/rtl/ddt_pad_iovdd.sv", "build/eco12/src/rtl/ddt_pad_iovss.sv", "build/eco12/src/tb/ddt_tb.sv"]
plusargs = ["+test=loop_length"]

# The partition rules bench, at the partition's own ports. Mutants of the
# slip input register, the start block registers and the scan age survived
# the chip bench; its slip count, start order and scan order cases catch them.
# For release 1.2 its load powers case catches the noise flag of a reloaded
# slot. Its scan age case checks the order of waiting scans, but does not
# catch the surviving scan age mutant, which ages one slot alone.

[[extra_bench]]
top = "tb_partition_rules"
files = ["tests/unit/partition_rules/tb_partition_rules.sv"]
plusargs = ["+case=slip_count +seed=1", "+case=start_order +seed=1", "+case=scan_order +seed=1",
            "+case=load_powers +seed=2", "+case=scan_age +seed=2"]

# The chip gating bench, at the chip's pins, through the chip's RTL. Its
# scan order, start bits, slip count and reload powers cases catch at the
# pins what the partition rules bench catches at the partition's ports.

[[extra_bench]]
top = "tb_chip_gating"
files = ["build/eco12/src/rtl/ddt_chip.sv", "build/eco12/src/rtl/ddt_capture.sv", "build/eco12/src/rtl/ddt_sequencer.sv", "build/eco12/src/rtl/ddt_pkt_rx.sv", "build/eco12/src/rtl/ddt_crc16.sv", "build/eco12/src/rtl/ddt_config.sv", "build/eco12/src/rtl/ddt_meas.sv", "build/eco12/src/rtl/ddt_pkt_tx.sv", "build/eco12/src/rtl/ddt_clock_ctrl.sv", "build/eco12/src/rtl/ddt_reset_ctrl.sv", "build/eco12/src/rtl/ddt_sram_2p_512x16.sv", "build/eco12/src/rtl/ddt_sram_1p_256x64.sv", "build/eco12/src/rtl/ddt_clock_mux.sv", "build/eco12/src/rtl/ddt_sync.sv", "build/eco12/src/rtl/ddt_reset_sync.sv", "build/eco12/src/rtl/ddt_pad_in.sv", "build/eco12/src/rtl/ddt_pad_out.sv", "build/eco12/src/rtl/ddt_pad_vdd.sv", "build/eco12/src/rtl/ddt_pad_vss.sv", "build/eco12/src/rtl/ddt_pad_iovdd.sv", "build/eco12/src/rtl/ddt_pad_iovss.sv", "tests/unit/chip_gating/tb_chip_gating.sv"]
plusargs = ["+case=scan_order", "+case=start_bits", "+case=slip_count", "+case=reload_powers"]

# FAULTS
# Release 1.0's two faults of the tracking unit, put back into release 1.1's
# RTL by editing its patches, under release 1.2's patches: the bench's
# frequency and noise checks must catch each.

[[fault]]
patch = "tests/faults/release_discriminator.patch"
build = "make eco12-src"
fails = "bench"

[[fault]]
patch = "tests/faults/release_noise_field.patch"
build = "make eco12-src"
fails = "bench"
