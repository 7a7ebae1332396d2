kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 2.0    # 3% per rail, shared with 1% inside each partition

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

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

[[timing.clock]]
name = "clk_pkt_out"
modes = ["func"]
period_ns = 31.28
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_pkt_out_q"
modes = ["func"]
period_ns = 31.28
uncertainty_ns = [0.05, 0.25]
optional = true    # data phase of the divided clock, where the design has one

[[timing.clock]]
name = "clk_adc_d"
modes = ["func"]
period_ns = 39.1
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_adc_t"
modes = ["func"]
period_ns = 39.1
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_pkt_in"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# PORTS

[[timing.port]]
name = "adc_d_data*"
modes = ["func"]
input_ns = [2.0, 17.0]
against = "pin"

[[timing.port]]
name = "adc_t_data*"
modes = ["func"]
input_ns = [2.0, 17.0]
against = "pin"

[[timing.port]]
name = "pkt_in_data*"
modes = ["func"]
input_ns = [1.5, 9.0]
against = "pin"

[[timing.port]]
name = "pkt_in_frame"
modes = ["func"]
input_ns = [1.5, 9.0]
against = "pin"

[[timing.port]]
name = "pkt_out_data*"
modes = ["func"]
output_ns = [-2.0, 14.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "pkt_out_frame"
modes = ["func"]
output_ns = [-2.0, 14.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "pkt_out_clk"
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = "pkt_out_*"
modes = ["shift"]
load_ff = 10000

# THROUGHPUT

[[goal]]
figure = "bench_reports_per_ms"    # measurement reports per millisecond, 32 slots busy
min = 32

# OUTLINE
# Four partitions at their own outline, the top's cells (0.319 mm2) and
# memories (0.270 mm2) at the specification's 62% utilization of the top
# region, plain channels of at most 40 um, and the pad ring with its seal ring.

[[goal]]
figure = "die_area_um2"
max = 15100000
