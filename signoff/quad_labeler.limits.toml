# quad_labeler: limits of the Athyrium-CCT specification for the quadrant partition

kind = "block"
kit = "sky130hd"
cells = 40000                  # ceiling: twice the planned 20,000 cells of one instance

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop per rail; the top keeps 2%

[routing]
top_layer = "met4"
top_supply_layer = "met4"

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
modes = ["func"]
period_ns = 9.615              # 104 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]
