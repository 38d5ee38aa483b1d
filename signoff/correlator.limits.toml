# correlator.limits.toml: the specification's limits for the partition

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of one partition: twice the estimate of 18,000 cells
cells = 36000

[limits]
ir_drop_pct = 1.0            # the partition's share of the 2% static drop per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8            # data pins; clock pins are held to 0.4 ns by the SDC

# Clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline: the partition at 52% utilization (1,609.92 x 714.42 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
max    = 1150200
