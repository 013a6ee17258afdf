# Jewelweed-LSF top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 48000                       # twice the top's estimate of 24,000

[limits]
ir_drop_pct = 1.0                   # top share of 1.6% at workload power (2% at 1.25 times)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true                      # the die is filled for tapeout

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

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 50.0                    # test access port at 20 MHz
uncertainty_ns = [0.05, 0.25]

# Ports

[[timing.port]]
name = "in_*"                       # link receiver, west edge
modes = ["func", "mbist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"                      # slip-ring framer, east edge
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                          # test pins, south edge: 45% of the test period
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Goals

[[goal]]
figure = "bench_view_cycles"        # FIGURE view_cycles, longest view of the workload run
max = 4200

[[goal]]
figure = "bench_latency_cycles"     # FIGURE latency_cycles, worst window-to-output latency
max = 28

[[goal]]
figure = "die_area_um2"             # 3451.20 x 2589.30 um outline, 4:3, partitions at 58%
max = 8936200
