# PROJECT CHECKS
# Targets that sign-off does not measure. Inputs default to the final
# databases, to the hand-off views and to what sign-off writes under its own
# out folder at each level: the final netlist and the parasitics of each
# corner.
CHECK_THREADS ?= 2
CHECK_OUT ?= build/checks
CHECK_LANE_DB ?= build/cve_lane/final.odb
CHECK_TOP_DB ?= build/cve_top/final.odb
CHECK_SIGNOFF ?= build/signoff
CHECK_LANE_SPEF_SS ?= $(CHECK_SIGNOFF)/cve_lane/parasitics/SS.spef
CHECK_LANE_SPEF_FF ?= $(CHECK_SIGNOFF)/cve_lane/parasitics/FF.spef
CHECK_TOP_SPEF_SS ?= $(CHECK_SIGNOFF)/cve_top/parasitics/SS.spef
CHECK_TOP_SPEF_FF ?= $(CHECK_SIGNOFF)/cve_top/parasitics/FF.spef
CHECK_LANE_NETLIST ?= $(CHECK_SIGNOFF)/cve_lane/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_SIGNOFF)/cve_top/layout/final.v
CHECK_LANE_VIEWS ?= build/cve_lane/views
CHECK_TOP_VIEWS ?= build/cve_top/views

# --before-routing reports the signal layers of placed databases unjudged.
TARGETS_FLAGS ?=

CHECK_OPENROAD := openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_STA := sta -no_init -exit -threads $(CHECK_THREADS)

.PHONY: check-targets check-clock flat-timing check-model hold-classes

# FLOORPLAN, VT AND LAYER TARGETS
check-targets:
	openroad -python -exit -threads $(CHECK_THREADS) checks/targets.py \
	  $(CHECK_LANE_DB) $(CHECK_TOP_DB) $(TARGETS_FLAGS)

# CLOCK TREES
# The lane runs first, and the top reads the lane's insertion delay from its
# report. Empty SPEF variables estimate the wires of a database before routing.
check-clock:
	mkdir -p $(CHECK_OUT)
	rm -f $(CHECK_OUT)/clock_cve_lane.txt $(CHECK_OUT)/clock_cve_top.txt
	status=0; \
	DB=$(CHECK_LANE_DB) SPEF_SS=$(CHECK_LANE_SPEF_SS) SPEF_FF=$(CHECK_LANE_SPEF_FF) \
	  REPORT=$(CHECK_OUT)/clock_cve_lane.txt $(CHECK_OPENROAD) checks/clock_tree.tcl \
	  > $(CHECK_OUT)/clock_cve_lane.log 2>&1 || status=1; \
	grep '^clock_tree:' $(CHECK_OUT)/clock_cve_lane.log || tail -n 5 $(CHECK_OUT)/clock_cve_lane.log; \
	DB=$(CHECK_TOP_DB) SPEF_SS=$(CHECK_TOP_SPEF_SS) SPEF_FF=$(CHECK_TOP_SPEF_FF) \
	  LANE_VIEWS=$(CHECK_LANE_VIEWS) LANE_CLOCK=$(CHECK_OUT)/clock_cve_lane.txt \
	  REPORT=$(CHECK_OUT)/clock_cve_top.txt $(CHECK_OPENROAD) checks/clock_tree.tcl \
	  > $(CHECK_OUT)/clock_cve_top.log 2>&1 || status=1; \
	grep '^clock_tree:' $(CHECK_OUT)/clock_cve_top.log || tail -n 5 $(CHECK_OUT)/clock_cve_top.log; \
	exit $$status

# FLAT TIMING
# One sta session a corner: setup and hold across the lane boundary and over
# the whole flat design.
flat-timing:
	mkdir -p $(CHECK_OUT)
	status=0; \
	CORNER=ss TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_SPEF_SS) LANE_SPEF=$(CHECK_LANE_SPEF_SS) REPORT=$(CHECK_OUT)/flat_timing \
	  $(CHECK_STA) checks/flat_timing.tcl > $(CHECK_OUT)/flat_timing_ss.log 2>&1 || status=1; \
	grep '^flat_timing:' $(CHECK_OUT)/flat_timing_ss.log || tail -n 5 $(CHECK_OUT)/flat_timing_ss.log; \
	CORNER=ff TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_SPEF_FF) LANE_SPEF=$(CHECK_LANE_SPEF_FF) REPORT=$(CHECK_OUT)/flat_timing \
	  $(CHECK_STA) checks/flat_timing.tcl > $(CHECK_OUT)/flat_timing_ff.log 2>&1 || status=1; \
	grep '^flat_timing:' $(CHECK_OUT)/flat_timing_ff.log || tail -n 5 $(CHECK_OUT)/flat_timing_ff.log; \
	exit $$status

# TIMING MODELS
# Two sta sessions a corner and level: the routed level flat with its
# parasitics, then its own late and early timing models of that corner, each
# port's figures compared.
check-model:
	mkdir -p $(CHECK_OUT)
	status=0; \
	for design in cve_lane cve_top; do \
	  views=$(CHECK_TOP_VIEWS); [ $$design = cve_lane ] && views=$(CHECK_LANE_VIEWS); \
	  for corner in ss tt ff; do \
	    DESIGN=$$design CORNER=$$corner SIDE=flat VIEWS=$$views LANE_VIEWS=$(CHECK_LANE_VIEWS) \
	      REPORT=$(CHECK_OUT)/model_check/$$design \
	      $(CHECK_STA) checks/model_check.tcl > $(CHECK_OUT)/model_check_flat_$${design}_$$corner.log 2>&1 || status=1; \
	    grep '^model_check:' $(CHECK_OUT)/model_check_flat_$${design}_$$corner.log \
	      || tail -n 5 $(CHECK_OUT)/model_check_flat_$${design}_$$corner.log; \
	    DESIGN=$$design CORNER=$$corner SIDE=model VIEWS=$$views REPORT=$(CHECK_OUT)/model_check/$$design \
	      $(CHECK_STA) checks/model_check.tcl > $(CHECK_OUT)/model_check_$${design}_$$corner.log 2>&1 || status=1; \
	    grep '^model_check:' $(CHECK_OUT)/model_check_$${design}_$$corner.log \
	      || tail -n 5 $(CHECK_OUT)/model_check_$${design}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# HOLD BY CLASS
# Hold slack of each endpoint class at each level alone and flat, on
# sign-off's netlists and parasitics, and flat timing's loss per class.
hold-classes:
	mkdir -p $(CHECK_OUT)/hold
	status=0; \
	for corner in ss ff; do \
	  case $$corner in ss) lane_spef=$(CHECK_LANE_SPEF_SS); top_spef=$(CHECK_TOP_SPEF_SS);; \
	    ff) lane_spef=$(CHECK_LANE_SPEF_FF); top_spef=$(CHECK_TOP_SPEF_FF);; esac; \
	  for level in cve_lane cve_top flat; do \
	    for mode in func shift; do \
	      [ $$level = flat ] && [ $$mode = shift ] && continue; \
	      LEVEL=$$level CORNER=$$corner MODE=$$mode TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	        TOP_SPEF=$$top_spef LANE_SPEF=$$lane_spef LANE_VIEWS=$(CHECK_LANE_VIEWS) \
	        REPORT=$(CHECK_OUT)/hold/$${level}_$${mode}_$$corner.txt \
	        $(CHECK_STA) checks/hold_classes.tcl > $(CHECK_OUT)/hold/$${level}_$${mode}_$$corner.log 2>&1 || status=1; \
	      grep '^hold_classes:.*sorted' $(CHECK_OUT)/hold/$${level}_$${mode}_$$corner.log \
	        || tail -n 5 $(CHECK_OUT)/hold/$${level}_$${mode}_$$corner.log; \
	    done; \
	  done; \
	done; \
	python3 checks/hold_table.py $(CHECK_OUT)/hold --out $(CHECK_OUT)/hold/table.txt || status=1; \
	exit $$status
