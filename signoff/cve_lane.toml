include = "signoff/cve_lane.limits.toml"
design = "designs/cve_lane.json"
# The equivalence proof of mutant 23 (a lost reset in the decoder) took 7.9 s
# of its 16 s on a quiet machine and 15.5 s beside layout runs at six times
# the default time-outs, so the lane runs at twelve times.
patience = 12

[files]
synth = "build/cve_lane/1_synth.v"
odb = "build/cve_lane/final.odb"
gds = "build/cve_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cve_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cve_lane.shift.sdc"]

# PORTS
# Every lane port faces a top register across a channel of at most 10 um.
# The reset comes from a register that the top keeps next to each lane.
[[timing.port]]
name = ["src_*", "cmp_*", "abort", "res_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_L"

# In scan shift each side of a port has 40% of the 10 ns period.
[[timing.port]]
name = ["src_*", "cmp_*", "abort", "rst_n", "res_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["clk", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_L"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones before placement and the chains are stitched after global placement; the functional mode holds scan_en and test_mode at 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer to bypass, and its test ports match the top's"

# MACROS
# Views from the run-time macro list that flow/platform.py builds. Both have a
# typical view only.
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/macros/fakeram_256x64.lef"
lib = { typical = "build/platform/macros/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/platform/macros/fakeram7_128x64.lef"
lib = { typical = "build/platform/macros/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.sv"]
