.PHONY: all FORCE

all: place-lane

# FLOW
# Stages run from the project's root and write only under build/. Each stage
# starts from the previous stage's database, and reruns when the content of
# its inputs changes: flow/stamp.py rewrites a stage's .inputs file only then,
# so new checkout dates alone rebuild nothing.

THREADS ?= 8
export THREADS
export TMPDIR ?= /tmp

YOSYS := yosys
OPENROAD := openroad -no_init -exit -threads $(THREADS)
STAMP := python3 flow/stamp.py

PLATFORM := build/platform/platform.tcl
LANE_VIEWS := build/cve_lane/views/cve_lane.lef \
              build/cve_lane/views/cve_lane_ss.lib \
              build/cve_lane/views/cve_lane_tt.lib \
              build/cve_lane/views/cve_lane_ff.lib

RTL_LANE_OWN := $(sort $(wildcard rtl/cve_lane*.sv))
RTL_TOP_OWN := $(sort $(wildcard rtl/cve_top*.sv))
RTL_SHARED := $(filter-out $(RTL_LANE_OWN) $(RTL_TOP_OWN),$(sort $(wildcard rtl/*.sv)))
RTL_cve_lane := $(RTL_LANE_OWN) $(RTL_SHARED)
RTL_cve_top := $(RTL_TOP_OWN) $(RTL_SHARED)

# The top elaborates the lane alone for its ports, then keeps it a black box.
BLACK_BOX_cve_lane :=
BLACK_BOX_cve_top := $(RTL_cve_lane)

# From the scan stage on, the top links the lane's abstract and timing model.
VIEWS_cve_lane :=
VIEWS_cve_top := $(LANE_VIEWS)

SETTINGS = flow/settings/common.tcl flow/settings/$*.tcl flow/common.tcl $(PLATFORM)

# Hold repair by class, from the clock tree on
HOLD = flow/hold_classes.tcl

.SECONDARY:
.SECONDEXPANSION:
FORCE:

define openroad_stage
DESIGN=$* OUT_DIR=build/$* $(OPENROAD) flow/$(2) > build/$*/$(1).log 2>&1 \
  || (tail -n 20 build/$*/$(1).log; exit 1)
endef

# TECHNOLOGY
$(PLATFORM): build/platform/platform.inputs
	python3 flow/platform.py --out build/platform

build/platform/platform.inputs: FORCE
	@$(STAMP) $@ flow/platform.py

# SYNTHESIS
build/%/1_synth.inputs: FORCE $(PLATFORM)
	@$(STAMP) $@ $(RTL_$*) $(BLACK_BOX_$*) flow/synth.tcl $(SETTINGS)

build/%/1_synth.v: build/%/1_synth.inputs
	DESIGN=$* OUT_DIR=build/$* RTL="$(RTL_$*)" BLACK_BOX_RTL="$(BLACK_BOX_$*)" \
	  $(YOSYS) -c flow/synth.tcl -l build/$*/1_synth.log > /dev/null \
	  || (tail -n 20 build/$*/1_synth.log; exit 1)
	python3 flow/check_macros.py $@

# SCAN REPLACEMENT
build/%/2_scan.inputs: build/%/1_synth.v $$(VIEWS_$$*) FORCE
	@$(STAMP) $@ $< $(VIEWS_$*) flow/scan.tcl $(SETTINGS)

build/%/2_scan.odb: build/%/2_scan.inputs
	$(call openroad_stage,2_scan,scan.tcl)

# FLOORPLAN
build/%/3_floorplan.inputs: build/%/2_scan.odb FORCE
	@$(STAMP) $@ $< flow/floorplan_$*.tcl flow/pins.tcl $(wildcard flow/pins/$**.pins) $(SETTINGS)

build/%/3_floorplan.odb: build/%/3_floorplan.inputs
	$(call openroad_stage,3_floorplan,floorplan_$*.tcl)

# POWER GRID
build/%/4_pdn.inputs: build/%/3_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pdn_$*.tcl $(SETTINGS)

build/%/4_pdn.odb: build/%/4_pdn.inputs
	$(call openroad_stage,4_pdn,pdn_$*.tcl)

# GLOBAL PLACEMENT
build/%/5_global_place.inputs: build/%/4_pdn.odb FORCE
	@$(STAMP) $@ $< flow/global_place.tcl constraints/$*.func.sdc $(SETTINGS)

build/%/5_global_place.odb: build/%/5_global_place.inputs
	$(call openroad_stage,5_global_place,global_place.tcl)

# REPAIR AND DETAILED PLACEMENT
build/%/6_place.inputs: build/%/5_global_place.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl $(wildcard flow/scan_stitch.tcl) constraints/$*.func.sdc $(SETTINGS)

build/%/6_place.odb: build/%/6_place.inputs
	$(call openroad_stage,6_place,place.tcl)

# CLOCK TREE AND REPAIR AT SS AND FF
# The top's tree is balanced against the lane's measured insertion delay.
INSERTION_cve_lane :=
INSERTION_cve_top := build/cve_lane/views/cve_lane_ss.insertion flow/lanes.tcl flow/cts_top.tcl

# The top builds an H-tree of its own above the builder's trees.
CTS_SCRIPT_cve_lane := cts.tcl
CTS_SCRIPT_cve_top := cts_top.tcl

build/%/7_cts.inputs: build/%/6_place.odb $$(INSERTION_$$*) FORCE
	@$(STAMP) $@ $< $(INSERTION_$*) flow/cts.tcl flow/clock.tcl constraints/$*.func.sdc $(SETTINGS) $(HOLD)

build/%/7_cts.odb: build/%/7_cts.inputs
	$(call openroad_stage,7_cts,$(CTS_SCRIPT_$*))

# SHIFT-MODE HOLD
# The top's resets reach its registers straight from the ports in shift, so
# its hold is repaired once more under the shift SDC, in a session of its own.
build/%/7_shift.inputs: build/%/7_cts.odb FORCE
	@$(STAMP) $@ $< flow/shift_hold.tcl constraints/$*.shift.sdc $(SETTINGS) $(HOLD)

build/%/7_shift.odb: build/%/7_shift.inputs
	$(call openroad_stage,7_shift,shift_hold.tcl)

# LANES ON ROUTED WIRES
# The top matches its lanes' clock feeds once more on global-route wires.
build/%/7_lanes.inputs: build/%/7_shift.odb FORCE
	@$(STAMP) $@ $< flow/lanes_route.tcl flow/lanes.tcl flow/clock.tcl constraints/$*.func.sdc $(SETTINGS)

build/%/7_lanes.odb: build/%/7_lanes.inputs
	$(call openroad_stage,7_lanes,lanes_route.tcl)

# GLOBAL ROUTE AND REPAIR ON ITS WIRES
ROUTE_FROM_cve_lane := 7_cts
ROUTE_FROM_cve_top := 7_lanes

build/%/8_global_route.inputs: build/%/$$(ROUTE_FROM_$$*).odb FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/clock.tcl constraints/$*.func.sdc $(SETTINGS) $(HOLD)

build/%/8_global_route.odb: build/%/8_global_route.inputs
	ROUTE_FROM=$(ROUTE_FROM_$*) $(call openroad_stage,8_global_route,global_route.tcl)

# DETAILED ROUTE
build/%/9_route.inputs: build/%/8_global_route.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl $(SETTINGS)

build/%/9_route.odb: build/%/9_route.inputs
	$(call openroad_stage,9_route,route.tcl)

# ECO ON THE ROUTED DATABASE
# The last setup, hold, slew and clock-pin slew misses on extracted wires are
# repaired in place, and only the nets that the repair touched are routed
# again. Shift-mode hold is judged after it in a session of its own. A clean
# database passes through unchanged.
build/%/9_eco.inputs: build/%/9_route.odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_shift.tcl flow/clock.tcl flow/lanes.tcl flow/taps.tcl $(INSERTION_$*) constraints/$*.func.sdc constraints/$*.shift.sdc $(SETTINGS) $(HOLD)

build/%/9_eco.odb: build/%/9_eco.inputs
	$(call openroad_stage,9_extract,extract.tcl)
	$(call openroad_stage,9_eco,eco.tcl)
	$(call openroad_stage,9_shift,eco_shift.tcl)

# FILL AND FINAL DATABASE
build/%/final.inputs: build/%/9_eco.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl flow/clock.tcl constraints/$*.func.sdc $(SETTINGS)

build/%/final.odb: build/%/final.inputs
	$(call openroad_stage,final,final.tcl)

build/%/final.def: build/%/final.odb
	test -s $@

# GDS
# The top streams the routed lane's own layout into each lane instance.
GDS_cve_lane :=
GDS_cve_top := build/cve_lane/final.gds

build/%/final.gds: build/%/final.def flow/stream.py $$(GDS_$$*) $(PLATFORM)
	klayout -zz -rd design=$* -rd def=$< -rd out=$@ -rd blocks="$(GDS_$*)" \
	  -r flow/stream.py > build/$*/gds.log 2>&1 || (tail -n 20 build/$*/gds.log; exit 1)

# LAYOUT PICTURES
# The README's pictures, drawn by flow/picture.py from each level's GDS.
doc/layout_cve_top.png: PICTURE_WIDTH = 700
doc/layout_cve_lane.png: PICTURE_WIDTH = 400
doc/layout_%.png: build/%/final.gds flow/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=$(PICTURE_WIDTH) -r flow/picture.py

# TARGETS
.PHONY: platform synth-lane place-lane cts-lane global-route-lane route-lane eco-lane final-lane gds-lane
.PHONY: synth-top place-top cts-top global-route-top route-top eco-top final-top gds-top cts route final gds

platform: $(PLATFORM)
synth-lane: build/cve_lane/1_synth.v
place-lane: build/cve_lane/6_place.odb
cts-lane: build/cve_lane/7_cts.odb
global-route-lane: build/cve_lane/8_global_route.odb
route-lane: build/cve_lane/9_route.odb
eco-lane: build/cve_lane/9_eco.odb
final-lane: build/cve_lane/final.odb
gds-lane: build/cve_lane/final.gds
synth-top: build/cve_top/1_synth.v
place-top: build/cve_top/6_place.odb
cts-top: build/cve_top/7_shift.odb
global-route-top: build/cve_top/8_global_route.odb
route-top: build/cve_top/9_route.odb
eco-top: build/cve_top/9_eco.odb
final-top: build/cve_top/final.odb
gds-top: build/cve_top/final.gds

cts: cts-lane cts-top
route: route-lane route-top
final: final-lane final-top
gds: gds-lane gds-top
pictures: doc/layout_cve_lane.png doc/layout_cve_top.png

# PIN TABLE
# The integration notes' pin tables, rewritten between their markers from the
# routed top.
.PHONY: pin-table
PIN_TABLE_DB ?= build/cve_top/final.odb

pin-table:
	openroad -python -exit flow/pin_table.py $(PIN_TABLE_DB) --doc doc/integration.rst

# SIGN-OFF
# Every level from a clean checkout to GDS and its hand-off views, then the
# whole sign-off run at each level, lane first, since the top's levels check
# reads the lane's run.
# The project's own checks follow, on what the runs wrote. Every step runs,
# and the target fails if any of them failed.
.PHONY: signoff pictures
signoff:
	$(MAKE) gds-lane views-lane
	$(MAKE) gds-top views-top
	status=0; \
	signoff run signoff/cve_lane.toml --out build/signoff/cve_lane || status=1; \
	signoff run signoff/cve_top.toml --out build/signoff/cve_top || status=1; \
	tests/scan/run.sh cve_lane || status=1; \
	tests/scan/run.sh cve_top || status=1; \
	for step in fourstate latency reset-order latency-netlist throughput throughput-netlist check-floorplan check-targets check-clock flat-timing check-model; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

# CHECKS
.PHONY: ci-flow check-floorplan

# The lane runs through global placement, where the flow's own check fails on
# an unconstrained endpoint, an SDC object that matches nothing, an illegal
# macro or an unconnected supply. sign-off's early run then judges each level,
# the lane on its placed database and the top on its netlist.
ci-flow: build/cve_lane/5_global_place.odb build/cve_top/1_synth.v
	DESIGN=cve_lane OUT_DIR=build/cve_lane DB=build/cve_lane/5_global_place.odb MODE=func \
	  $(OPENROAD) flow/check_flow.tcl > build/cve_lane/check_flow.log 2>&1 \
	  || (grep check_flow build/cve_lane/check_flow.log; tail -n 5 build/cve_lane/check_flow.log; exit 1)
	grep check_flow: build/cve_lane/check_flow.log
	python3 flow/check_floorplan.py cve_lane build/cve_lane/5_global_place.odb --global-placement
	python3 flow/check_floorplan.py cve_top --settings-only
	signoff run signoff/cve_lane.toml --early build/cve_lane/5_global_place.odb --out build/signoff-early/cve_lane
	signoff run signoff/cve_top.toml --early build/cve_top/1_synth.v --out build/signoff-early/cve_top

# Each level's placed database against the outline fixed at RTL freeze, and
# the lane's utilization, macros, pins, grid and scan flops.
check-floorplan: build/cve_lane/6_place.odb build/cve_top/6_place.odb
	status=0; \
	python3 flow/check_floorplan.py cve_lane build/cve_lane/6_place.odb || status=1; \
	python3 flow/check_floorplan.py cve_top build/cve_top/6_place.odb || status=1; \
	exit $$status

include flow/views.mk
include tests/tests.mk
include checks/checks.mk
