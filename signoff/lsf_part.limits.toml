# Jewelweed-LSF partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 54000                       # twice the partition's estimate of 27,000

[limits]
ir_drop_pct = 0.6                   # partition share of 1.6% at workload power (2% at 1.25 times)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.944                   # 144 MHz speed grade (128 MHz to release 1.3)
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0                    # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.25]

# Outline

[[goal]]
figure = "die_area_um2"             # 1644.96 x 1035.72 um outline at 58% utilization
max = 1703720
