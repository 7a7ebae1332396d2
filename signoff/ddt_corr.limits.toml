kind = "block"
kit = "ihp-sg13g2"
cells = 46000

[limits]
ir_drop_pct = 1.0    # 3% per rail, shared with 2% at the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.82
uncertainty_ns = [0.05, 0.25]

# OUTLINE
# The partition's cells (1.110 mm2) and memories (0.272 mm2) at the frozen
# RTL's first routed sign-off, at the specification's 64% utilization of the
# core, with the core's margins to the die.

[[goal]]
figure = "die_area_um2"
max = 2200000
