source flow/common.tcl

read_db $out/7_cts.odb
read_corners {ss ff}
set_rc
set_dont_use $place_dont_use

# SHIFT MODE
# The test mode passes each reset straight from its port to the
# synchronizers' flops and to the synchronous resets behind them, and the
# tester moves the ports in step with the clocks. These paths are timed in
# shift only, so hold is repaired once more with the shift SDC alone. The
# stitches stay hidden here, since the clock gates pass no edge in shift and
# the functional session has repaired them.
set ::clock_tree_built 1
read_sdc constraints/$design.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_hold 7_shift 0
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 1
write_stage 7_shift
