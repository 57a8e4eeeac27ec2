# cct_top: limits of the Athyrium-CCT specification for the top level

kind = "block"
kit = "sky130hd"
cells = 50000                  # ceiling: twice the planned 25,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; the partitions keep 1%

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Corners: setup at ss 1.60 V 100 C, hold also at ff

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 9.615              # 104 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist", "shift"]
period_ns = 40.0               # APB at 25 MHz, asynchronous to clk_core

# Port budgets, functional and MBIST modes

[[timing.port]]
name = ["hit0_*", "hit1_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["wave_in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["wave_out_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["cluster_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Goals

[[goal]]
figure = "bench_hits_per_kcycle"   # FIGURE hits_per_kcycle of the workload run, both streams at full rate, hits spread over all four quadrants
min = 2000

[[goal]]
figure = "bench_quadrant_hits_per_kcycle"   # FIGURE quadrant_hits_per_kcycle, every hit in one quadrant: one hit per cycle per lane, LANES = 1
min = 1000

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: at most 7 mm2 including macros
max = 7000000

[[goal]]
figure = "bench_mbist_cycles"      # FIGURE mbist_cycles of the MBIST run
max = 12000
