yosys -import
source build/platform/platform.tcl
source flow/settings/$::env(DESIGN).tcl

set design $::env(DESIGN)
set out $::env(OUT_DIR)

# LIBRARIES
# Synthesis maps to LVT at SS only, and SLVT is left to repair after placement.
set libs {}
foreach lib $cell_libs(ss) {
  if {[string match *_LVT_* [file tail $lib]]} {
    lappend libs $lib
  }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# BLACK BOXES
# A hardened block is elaborated alone for its ports, then emptied, so that the
# parent's elaboration links to it instead of flattening its RTL.
if {$synth_black_box ne ""} {
  read_slang --threads 1 --ignore-assertions --top $synth_black_box {*}$::env(BLACK_BOX_RTL)
  blackbox $synth_black_box
}

# ELABORATION
read_slang --threads 1 --ignore-assertions --top $design {*}$::env(RTL)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# abc runs once, below, with the cell library and a delay target. The adders
# stay generic so that abc maps them for delay instead of onto FAx1 and HAxp5.
synth -top $design -flatten -noabc

# Name every register after the wire it drives, so that flop names stay stable
# from run to run and match the RTL.
splitnets
yosys rename -wire
opt_clean -purge

# FLOPS
# DFFHQx4 has no scan twin, so only DFFHQN types are left for plain flops.
dfflibmap -liberty [lindex $libs [lsearch -glob $libs *SEQ*]] {*}$dont_use_args
opt -undriven

# COMBINATIONAL MAPPING
set constraints $out/1_synth.abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_target {*}$liberty_args {*}$dont_use_args -constr $constraints
opt_clean -purge

# CLEAN-UP FOR PLACEMENT
setundef -zero
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$assign_buffer
opt_clean -purge
check -assert

# REPORTS
set stat_args {}
foreach lib [concat $libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/1_synth.stat.txt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex $out/1_synth.v
