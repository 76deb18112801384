source flow/common.tcl

read_stage $out/5_global_place.odb

# SCAN CHAINS
# Chains are stitched by placement, before legalization.
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
}

# TIE CELLS
# Synthesis maps every constant to one tie cell, whose net then spans the
# die. Each load takes a tie cell of its own.
repair_tie_fanout -separation 0.5 [join $tie_low /]
repair_tie_fanout -separation 0.5 [join $tie_high /]

estimate_parasitics -placement

# REPAIR
# The functional SDC holds the scan enable and the test mode by case analysis,
# and the resizer leaves a constant net unbuffered. Both are freed for this
# repair, so that their trees meet the slew limit that sign-off holds them to.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_summary 6_place
report_paths 6_place
write_stage 6_place
