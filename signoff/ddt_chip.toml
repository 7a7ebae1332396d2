include = "signoff/ddt_chip.limits.toml"
design = "designs/ddt_chip.json"

[files]
synth = "build/ddt_chip/ddt_chip_synth.v"
def = "build/ddt_chip/final/ddt_chip.def"
gds = "build/ddt_chip/final/ddt_chip.gds"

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
sdc = ["constraints/ddt_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddt_chip_shift.sdc"]

# MACROS

[[macro]]
name = "ddt_corr"
lef = "build/ddt_corr/views/ddt_corr.lef"
gds = "build/ddt_corr/final/ddt_corr.gds"
lib = { slow = "build/ddt_corr/views/ddt_corr_slow.lib", typical = "build/ddt_corr/views/ddt_corr_typ.lib", fast = "build/ddt_corr/views/ddt_corr_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout; the RTL drives the top segments' outputs with 0"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset pin, released through a reset synchronizer in each domain"
