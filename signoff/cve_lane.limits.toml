kind = "block"
kit = "asap7"
cells = 44000                      # twice the lane's 22,000 planned cells

[limits]
ir_drop_pct = 0.5                  # lane grid share of 3% per rail; the top grid has 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram7_128x64 = 3.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # core, 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 99.09 x 148.50 um at 56% utilization, fixed at RTL freeze
min = 14710
max = 14720
