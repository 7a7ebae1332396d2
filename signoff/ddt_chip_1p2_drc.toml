include = "signoff/ddt_chip.limits.toml"
design = "designs/ddt_chip_$release.json"

# The chip's drc alone, with the partitions drawn in. The full chip
# configuration takes each partition as a black box that its own run has
# cleared and does not count the markers inside it, and the partition's own
# run leaves density out. The partition's macro therefore names no report.
# Note that sign-off also finds the partition's passing run under
# build/signoff without a report and then takes the partition as a black box
# again, so this configuration must run from a build that lacks that run.

# release names the design, chip the top's build, layout its final layout
# folder and corr the partition's build (for release 1.1: build/ddt_chip,
# build/ddt_chip/final_1p1 and build/eco/ddt_corr).
[vars]
release = "1p2"
chip = "build/ddt_chip_1p2"
layout = "build/ddt_chip_1p2/final"
corr = "build/ddt_corr_1p2"

[files]
synth = "$chip/ddt_chip_synth.v"
def = "$layout/ddt_chip.def"
gds = "$layout/ddt_chip.gds"

# PLATFORM

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# MACROS

[[macro]]
name = "ddt_corr"
lef = "$corr/views/ddt_corr.lef"
gds = "$corr/final/ddt_corr.gds"
lib = { slow = "$corr/views/ddt_corr_slow.lib", typical = "$corr/views/ddt_corr_typ.lib", fast = "$corr/views/ddt_corr_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# DECKS
# The extra rules stay out, as at a release of this size.
[decks]
extra_rules = false
