source flow/common.tcl

# One mode a session. The constraints are read as sign-off reads them, on the
# routed design at SS with its parasitics and the outside drivers, and written
# out resolved, so that each port budget names the register that sets its
# mean clock arrival and the file needs nothing from outside the hand-off.
set mode $::env(MODE)
read_db $out/final.odb
read_libraries ss
set_rc
read_spef $out/views/${design}_ss.spef
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
write_sdc -no_timestamp -digits 4 $out/views/$design.$mode.sdc
