source flow/common.tcl

set corner $::env(CORNER)
read_db $out/final.odb
read_libraries $corner
set_rc
set ::clock_tree_built 1
set ::writing_views 1
read_sdc constraints/$design.func.sdc
read_spef $out/views/${design}_$corner.spef

# TIMING MODEL
# One corner a session, so that each Liberty view keeps its own
# clock-to-output times. The SDC sets no outside driver here. The model is
# written before any other timing query of the session: written after the
# insertion delay below, the top's clock-to-output times came out up to 27 ps
# late at SS. It takes its own name only at the end, so that make finds no
# model from a session that failed.
set model $out/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model.part

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  source flow/abstract.tcl
}

# INSERTION DELAY
# The top feeds each lane's clock pin this much ahead of its own registers.
set insertion [mean_clock_arrival $clock_port]
set handle [open $out/views/${design}_$corner.insertion w]
puts $handle [format %.1f $insertion]
close $handle
puts [format "views: %s insertion delay %.1f ps" $corner $insertion]

# EARLY TIMING MODEL
# write_timing_model sets the SDC's derates aside while it times the design,
# so the early model's shifts are read without them too (flow/early_model.tcl).
# This comes last, since the insertion delay above is read with them.
unset_timing_derate
source flow/early_model.tcl
write_early_model $model.part $out/views/${design}_${corner}_early.lib

file rename -force $model.part $model
