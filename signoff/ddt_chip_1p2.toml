include = "signoff/ddt_chip.limits.toml"
design = "designs/ddt_chip_1p2.json"

# Time-outs doubled, as at the partition, whose gate-level workload for the
# power check took 38 minutes of its 40 with other runs beside it and timed
# out in another such run; the top's runs share the machine the same way.
patience = 2

# stage names the layout's folder below top: each round of the timing ECO
# is extracted from its own.
[vars]
top = "build/ddt_chip_1p2"
stage = "final"

[files]
synth = "build/ddt_chip_1p2/ddt_chip_synth.v"
def = "$top/$stage/ddt_chip.def"
gds = "build/ddt_chip_1p2/final/ddt_chip.gds"

# POWER
# Release 1.2 lowers the partitions' power by 15% at the same function; the
# chip's goal follows from release 1.1's 248.42 mW on the workload at the
# typical corner.

[[goal]]
figure = "power_mw"
max = 216.0

# OUTLINE AND PINS
# Release 1.2 lays the top out anew from its own synthesis, with release
# 1.0's pad ring and outline, which release 1.1 kept.

[frozen]
start = "build/ddt_chip/final/ddt_chip.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 lays the top out anew inside the outline and pad ring of releases 1.0 and 1.1, which the package and the board connect to"

# PLATFORM
# The kit's views with the pad cells and the bond pads, which the pad ring
# places.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# CORNERS
# The pads' Liberty joins the kit's corners.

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

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ddt_chip_func_1p2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddt_chip_shift_1p1.sdc"]

# MACROS

[[macro]]
name = "ddt_corr"
lef = "build/ddt_corr_1p2/views/ddt_corr.lef"
gds = "build/ddt_corr_1p2/final/ddt_corr.gds"
lib = { slow = "build/ddt_corr_1p2/views/ddt_corr_slow.lib", typical = "build/ddt_corr_1p2/views/ddt_corr_typ.lib", fast = "build/ddt_corr_1p2/views/ddt_corr_fast.lib" }
report = "build/signoff/ddt_corr_1p2/report.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_corr*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, where the RTL drives the top segments' outputs with 0, and the layout wires the test enables of the clock gates that synthesis infers to test_mode; each top segment ends in a lockup latch that drives its partition's scan_in pin, which the RTL ties to the scan_in pad, and the partition's RTL never reads that pin, nor its netlist with scan_en low (the partition's own equivalence check), so both sides hold it at 0"

# LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at each change of clock net and before each partition's chain input, open while the launching clock is low"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset pin, released through a reset synchronizer in each domain"

# Release 1.1's shift mode leaves scan_en free, so the crossings are
# searched in the scan configuration too, where every domain takes clk_core.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the chip reset pin in the scan configuration, released through each domain's reset synchronizer, which test_mode clocks from clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cap_d.wr_gray", "u_cap_d.rd_gray", "u_cap_d.drop_gray", "u_cap_t.wr_gray", "u_cap_t.rd_gray", "u_cap_t.drop_gray",
        "u_pkt_rx.wr_gray", "u_pkt_rx.rd_gray"]
reason = "Gray-coded pointers and drop counts of the capture buffers and the packet-in FIFO, each bit into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.soft_active", "u_pkt_rx.core_alive"]
modes = ["func"]
reason = "soft resets from the core into the ADC and packet-in domains, released through each domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_pkt_rx.fifo_mem"]
to = ["u_pkt_rx.entry"]
reason = "packet-in FIFO words, read in the core domain only after the write pointer has crossed through its synchronizer"

# PORTS
# Budgets of the ports that the specification leaves to the design, as the
# constraints give them. Test ports are driven and strobed by the tester on
# the core clock at the pads. scan_en is held at 0 in the functional mode,
# as the board holds it, and is timed in the shift mode, which takes the
# capture cycle.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.2, 1.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10000

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "pkt_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "adc_*_data*"
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "pkt_in_*"
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
optional = true    # held by case analysis in every mode

# The packet-out and scan-out pads drive the board's 10 pF, above the pad
# cells' own capacitance limit but inside their delay tables.
[[timing.macro_pin]]
name = ["g_pad_pkt_out_data*.u_pad.u_cell/pad", "u_pad_pkt_out_frame.u_cell/pad", "u_pad_pkt_out_clk.u_cell/pad",
        "g_pad_scan_out*.u_pad.u_cell/pad"]
reason = "the packet-out pads drive the board's 10 pF, which the specification sets, and the scan-out pads the same board load towards the tester; both are above the pad cell's Liberty capacitance limit and inside its delay tables, which reach 30 pF"

# EXTRA BENCH
# The translated frequency loop across data-bit edges. The bench's own list is
# full; the partition's list holds this run.

[[extra_bench]]
top = "ddt_tb"
files = ["build/eco12/src/tb/ddt_tb.sv"]
plusargs = ["+test=frequency"]

# The chip gating bench, at the pins. An engine whose slots are all disabled
# stops for 40 blocks and then goes on, once for each engine of every
# partition; a gate left open shows as records while stopped and as
# interval ends that did not move. In load_beside every partition takes the
# same sets, slot 1 of each engine loads beside running slots, and
# partitions 0 and 1 then take seed writes that are never committed; the
# records must carry their sets' rates, the first flag and zero direct
# powers after the load, no restart of the running slots, and be equal in
# every partition.

[[extra_bench]]
top = "tb_chip_gating"
files = ["tests/unit/chip_gating/tb_chip_gating.sv"]
plusargs = ["+case=engine_stop +engine=0", "+case=engine_stop +engine=1", "+case=load_beside"]
