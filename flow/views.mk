# HAND-OFF VIEWS
# Each level's views are written from its final database into
# build/LEVEL/views: layout, abstract, a late and an early timing model and
# parasitics for each corner, netlist, and the constraints of each mode. The
# lane's abstract, late timing models and insertion delay also feed the top's
# own flow.
VIEW_LEVELS := cve_lane cve_top
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

views_of = build/$(1)/views/$(1).gds build/$(1)/views/$(1).lef build/$(1)/views/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner)_early.lib \
    build/$(1)/views/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),build/$(1)/views/$(1).$(mode).sdc)

build/%/final.v: build/%/final.odb
	test -s $@

build/%/final.spef: build/%/final.odb
	test -s $@

# One OpenROAD session for each corner and one for each mode. ASAP7 has a
# single extraction rule set, so each corner's parasitics are the flow's one
# extraction under the corner's name, and each corner's session reads its own.
define level_views
build/$(1)/views/views.inputs: build/$(1)/final.odb build/$(1)/final.spef $(VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/views.tcl flow/early_model.tcl flow/abstract.tcl flow/pins.tcl \
	  $(wildcard flow/pins/$(1).pins) constraints/$(1).func.sdc \
	  flow/settings/common.tcl flow/settings/$(1).tcl flow/common.tcl $$(PLATFORM)

build/$(1)/views/sdc.inputs: build/$(1)/final.odb build/$(1)/final.spef $(VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/views_sdc.tcl constraints/$(1).func.sdc \
	  constraints/$(1).shift.sdc flow/settings/common.tcl flow/settings/$(1).tcl flow/common.tcl \
	  $$(PLATFORM)

build/$(1)/views/$(1)_%.spef: build/$(1)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/$(1)_%.lib: build/$(1)/views/views.inputs | build/$(1)/views/$(1)_%.spef
	DESIGN=$(1) OUT_DIR=build/$(1) CORNER=$$* $$(OPENROAD) flow/views.tcl > build/$(1)/views/$$*.log 2>&1 \
	  || (tail -n 20 build/$(1)/views/$$*.log; exit 1)

build/$(1)/views/$(1).lef build/$(1)/views/$(1)_ss.insertion: build/$(1)/views/$(1)_ss.lib
	test -s $$@

# The early model comes from the same session as the corner's model.
build/$(1)/views/$(1)_%_early.lib: build/$(1)/views/$(1)_%.lib
	test -s $$@

build/$(1)/views/$(1).%.sdc: build/$(1)/views/sdc.inputs | build/$(1)/views/$(1)_ss.spef
	DESIGN=$(1) OUT_DIR=build/$(1) MODE=$$* $$(OPENROAD) flow/views_sdc.tcl > build/$(1)/views/$$*.log 2>&1 \
	  || (tail -n 20 build/$(1)/views/$$*.log; exit 1)

build/$(1)/views/$(1).v: build/$(1)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/$(1).gds: build/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))

# TARGETS
.PHONY: views views-lane views-top
views-lane: $(call views_of,cve_lane)
views-top: $(call views_of,cve_top)
views: views-lane views-top
