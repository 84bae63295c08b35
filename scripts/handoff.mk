# Handoff of every level to the integrator, included by the Makefile

HANDOFF := $(BUILD)/handoff
CORNERS := slow typical fast

# top's views
# The kit has one set of extraction rules, so the corners share their wires and differ only in
# their cells. The top was extracted at the slow and fast corners, and its typical view reads
# the slow corner's parasitics.
IOCU_SPEF_slow := $(IOCU_BUILD)/final_slow.spef
IOCU_SPEF_typical := $(IOCU_BUILD)/final_slow.spef
IOCU_SPEF_fast := $(IOCU_BUILD)/final_fast.spef
IOCU_VIEW_INPUTS = $(IOCU_BUILD)/final.odb.sum $(IOCU_SPEF_$(1)).sum \
  $(subst view_slow,view_$(1),$(IOCU_BLOCK_LIBS)) $(SDC_iocu) flow/iocu/top_views.tcl flow/iocu/common.tcl
IOCU_VIEW_ENV = $(IOCU_ENV) IOCU_BLOCK_LIBS="$(subst view_slow,view_$(1),$(IOCU_BLOCK_LIBS))" \
  SPEF_FILE=$(IOCU_SPEF_$(1)) CORNER=$(1)

views-iocu: $(foreach corner,$(CORNERS),$(IOCU_BUILD)/view_$(corner).lib) ;

$(IOCU_BUILD)/abstract.lef: $(IOCU_BUILD)/view_slow.lib ;

$(IOCU_BUILD)/view_slow.lib: FORCE | $(IOCU_SPEF_slow) views-iocu_slice views-iocu_order
	$(call stage,$(call IOCU_VIEW_INPUTS,slow),$(SLOW_LIB_FILES),\
	  rm -f $@ && $(call IOCU_VIEW_ENV,slow) $(LAYOUT) flow/iocu/top_views.tcl 2>&1 | tee $(@D)/view_slow.log)

$(IOCU_BUILD)/view_typical.lib: FORCE | $(IOCU_SPEF_typical) views-iocu_slice views-iocu_order
	$(call stage,$(call IOCU_VIEW_INPUTS,typical),$(TYPICAL_LIB_FILES),\
	  rm -f $@ && $(call IOCU_VIEW_ENV,typical) LIB_FILES="$(TYPICAL_LIB_FILES)" \
	  $(LAYOUT) flow/iocu/top_views.tcl 2>&1 | tee $(@D)/view_typical.log)

$(IOCU_BUILD)/view_fast.lib: FORCE | $(IOCU_SPEF_fast) views-iocu_slice views-iocu_order
	$(call stage,$(call IOCU_VIEW_INPUTS,fast),$(FAST_LIB_FILES),\
	  rm -f $@ && $(call IOCU_VIEW_ENV,fast) LIB_FILES="$(FAST_LIB_FILES)" \
	  $(LAYOUT) flow/iocu/top_views.tcl 2>&1 | tee $(@D)/view_fast.log)

# netlists with power pins
# Each level reads the libraries that its ECO stage read when it wrote final.v.
power-netlist-%: $(BUILD)/%/final_pg.v ;

NETLIST_LIBS = $(SLOW_LIB_FILES) $(if $(filter iocu,$*),$(IOCU_BLOCK_LIBS),\
  $(foreach macro,$(MACROS_$*),$(LIB_DIR)/$(macro).lib))

$(BUILD)/%/final_pg.v: FORCE | $(BUILD)/%/final.odb
	$(call stage,$(BUILD)/$*/final.odb.sum flow/power_netlist.tcl,$(NETLIST_LIBS),\
	  rm -f $@ && THREADS=$(THREADS) BUILD_DIR=$(BUILD)/$* LIB_FILES="$(NETLIST_LIBS)" \
	  $(LAYOUT) flow/power_netlist.tcl 2>&1 | tee $(@D)/final_pg.log)

# H-tree script
# The clock tree stage builds the H-tree from the flow's settings, the site centres that the
# floorplan wrote, and the part of its own script up to the register trees. The handoff joins
# these into one script, runs it on the placed top in a session of its own and compares its
# buffers and nets with the final layout, so the script that goes out is seen to rebuild the tree.
HTREE_PARTS := flow/iocu/settings.tcl tools/layout_hooks.tcl flow/iocu/clock_checks.tcl \
  $(IOCU_BUILD)/floorplan.htree.tcl

$(IOCU_BUILD)/htree.tcl: FORCE | $(IOCU_BUILD)/place.odb
	grep -q '^set_routing_layers' flow/iocu/cts.tcl
	grep -q '^# register trees' flow/iocu/cts.tcl
	{ echo "# H-tree of the top, run on its placed database with the libraries read and VT_TAGS set"; \
	  for part in $(HTREE_PARTS); do echo; echo "# from $$part"; cat $$part; done; \
	  echo; echo "# from flow/iocu/cts.tcl, up to the register trees"; \
	  sed -n '/^set_routing_layers/,/^# register trees/p' flow/iocu/cts.tcl | grep -v '^source ' | sed '$$d'; \
	} > $@.new
	mv $@.new $@

$(IOCU_BUILD)/htree_replay.def: FORCE | $(IOCU_BUILD)/htree.tcl
	$(call stage,$(IOCU_BUILD)/place.odb.sum $(IOCU_BUILD)/htree.tcl flow/iocu/htree_replay.tcl \
	  flow/iocu/common.tcl,$(SLOW_LIB_FILES),\
	  rm -f $@ && $(IOCU_ENV) HTREE_SCRIPT=$(IOCU_BUILD)/htree.tcl \
	  $(LAYOUT) flow/iocu/htree_replay.tcl 2>&1 | tee $(@D)/htree_replay.log)

# handoff
# Every file is named by level, corner and mode, as source=name. A partition has one SPEF,
# which goes out under each corner's name.
HANDOFF_FILES := $(foreach level,$(PARTITIONS),\
  $(BUILD)/$(level)/final.gds=$(level).gds \
  $(BUILD)/$(level)/abstract.lef=$(level).lef \
  $(foreach corner,$(CORNERS),$(BUILD)/$(level)/view_$(corner).lib=$(level)_$(corner).lib) \
  $(foreach corner,$(CORNERS),$(BUILD)/$(level)/final.spef=$(level)_$(corner).spef)) \
  $(IOCU_BUILD)/final.gds=iocu.gds \
  $(IOCU_BUILD)/abstract.lef=iocu.lef \
  $(foreach corner,$(CORNERS),$(IOCU_BUILD)/view_$(corner).lib=iocu_$(corner).lib) \
  $(foreach corner,$(CORNERS),$(IOCU_SPEF_$(corner))=iocu_$(corner).spef) \
  $(foreach level,$(PARTITIONS) iocu,\
    $(BUILD)/$(level)/final.v=$(level).v \
    $(BUILD)/$(level)/final_pg.v=$(level)_pg.v \
    $(foreach mode,func shift,constraints/$(level)_$(mode).sdc=$(level)_$(mode).sdc)) \
  $(IOCU_BUILD)/htree.tcl=iocu_htree.tcl

# A failed run leaves no handoff folder, so the folder goes before anything is built.
handoff: handoff-clear $(foreach level,$(PARTITIONS) iocu,gds-$(level) views-$(level) power-netlist-$(level)) \
  $(IOCU_BUILD)/htree_replay.def FORCE
	$(PYTHON) flow/iocu/htree_compare.py $(IOCU_BUILD)/final.def $(IOCU_BUILD)/htree_replay.def
	missing=0; for file in $(HANDOFF_FILES); do \
	  if [ ! -s $${file%%=*} ]; then echo "handoff: $${file%%=*} is missing or empty"; missing=1; fi; \
	done; exit $$missing
	mkdir -p $(HANDOFF)
	for file in $(HANDOFF_FILES); do cp $${file%%=*} $(HANDOFF)/$${file#*=}; done
	cd $(HANDOFF) && sha256sum $(foreach file,$(HANDOFF_FILES),$(lastword $(subst =, ,$(file)))) > manifest.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/manifest.sha256) files in $(HANDOFF)"

handoff-clear:
	rm -rf $(HANDOFF)

.PHONY: handoff handoff-clear views-iocu
