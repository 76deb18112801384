source flow/common.tcl
source flow/clock.tcl

read_built_stage $out/9_eco.odb

# FILL
# Every free site gets a filler, so that wells and rails run unbroken. Taps
# stay where they are. Repair may swap cells to SLVT, and rows next to them
# take that flavour's fillers.
filler_placement [concat $fill_cells [string map {_L _SL} $fill_cells]]
check_placement -verbose
global_connect

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final.pwr.v

# PARASITICS
# The fillers come out of this session again, so that the summary counts
# cells as sign-off does. One rule set serves both corners, and each corner
# reads the SPEF for itself.
remove_fillers
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}

report_clock_tree final
report_summary final
report_paths final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final.electrical.rpt
write_seconds final
