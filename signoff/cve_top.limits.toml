kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own 16,000 planned cells

[limits]
ir_drop_pct = 2.5                  # top grid share of 3% per rail; the lane grid has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 5.0           # staging banks; each lane counts with its own run's power

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # core, 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                   # register ring, 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz on every clock
uncertainty_ns = [0.008, 0.035]

# SOUTH EDGE
[[timing.port]]
name = ["src_*", "cmp_*"]          # source and compressed pages; the compressors abut
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# NORTH EDGE
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# WEST EDGE
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_page_cycles"       # lane cycles for one all-literal 4 KB page, four lanes busy
max = 4999

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 436.48 x 211.68 um, fixed at RTL freeze
min = 92390
max = 92400
