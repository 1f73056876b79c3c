# Colyton-CPE limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# The size check allows 1.5 times this, 60,000 cells, twice the estimate of 30,000
cells = 40000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in functional mode
[[timing.port]]
name = "clu*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 25.0]

# Sustained rate and end-marker latency from the testbench
[[goal]]
figure = "bench_stream_words_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_marker_to_hit_cycles"
max = 14

# Outline fixed at RTL freeze: 2265.12 x 1617.84 um, 1.4:1, from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3665000
