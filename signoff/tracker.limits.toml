# tracker.limits.toml: the specification's limits for the top level

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of the top's own logic: twice the estimate of 14,000 cells
cells = 28000

[limits]
ir_drop_pct = 1.0            # the top's share of the 2% static drop per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.8            # data pins; clock pins are held to 0.4 ns by the SDC

# Clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# Port budgets
[[timing.port]]
name     = ["rf_valid", "rf_data*"]
modes    = ["func"]
input_ns = [0.0, 2.96]

[[timing.port]]
name      = ["res_valid", "res_data*"]
modes     = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name      = ["ring_din", "ring_fin", "ring_dout", "ring_fout"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
against   = "pin"

# Throughput, from the sustained workload run of the testbench
[[goal]]
figure = "bench_node_cycles"
max    = 2304

[[goal]]
figure = "bench_result_latency"
max    = 96

# Outline: the 3:2 die around four partitions at 52% utilization
# (3,300.00 x 2,199.96 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
max    = 7260000
