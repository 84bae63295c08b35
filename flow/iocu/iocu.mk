# Top-level layout stages and the partitions' views, included by the Makefile

IOCU_BUILD := $(BUILD)/iocu
IOCU_NETLIST ?= $(IOCU_BUILD)/synth.v
IOCU_BLOCK_LEFS ?= $(BUILD)/iocu_slice/iocu_slice.lef $(BUILD)/iocu_order/iocu_order.lef
IOCU_BLOCK_LIBS ?= $(BUILD)/iocu_slice/view_slow.lib $(BUILD)/iocu_order/view_slow.lib
FAST_LIB_FILES ?= $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
TYPICAL_LIB_FILES ?= $(subst _SS_,_TT_,$(SLOW_LIB_FILES))

IOCU_ENV = LEVEL=iocu BUILD_DIR=$(IOCU_BUILD) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VT_TAGS="$(VT_TAGS)" \
  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE="$(DONT_USE)" SDC_FILE=$(SDC_iocu) \
  IOCU_NETLIST=$(IOCU_NETLIST) IOCU_BLOCK_LEFS="$(IOCU_BLOCK_LEFS)" IOCU_BLOCK_LIBS="$(IOCU_BLOCK_LIBS)"
IOCU_COMMON = flow/iocu/settings.tcl flow/iocu/common.tcl tools/layout_hooks.tcl
# Stages from the clock tree on also time the fast corner.
IOCU_CORNERS_ENV = FAST_LIB_FILES="$(FAST_LIB_FILES)" \
  IOCU_FAST_BLOCK_LIBS="$(subst view_slow,view_fast,$(IOCU_BLOCK_LIBS))"

.PHONY: floorplan-iocu pdn-iocu place-iocu route-estimate-iocu cts-iocu groute-iocu route-iocu eco-iocu spef-iocu \
  gds-iocu images-iocu

floorplan-iocu: $(IOCU_BUILD)/floorplan.odb ;
pdn-iocu: $(IOCU_BUILD)/pdn.odb ;
place-iocu: $(IOCU_BUILD)/place.odb ;
route-estimate-iocu: $(IOCU_BUILD)/route_estimate.guide ;
cts-iocu: $(IOCU_BUILD)/cts.odb ;
groute-iocu: $(IOCU_BUILD)/groute.odb ;
route-iocu: $(IOCU_BUILD)/route.odb ;
eco-iocu: $(IOCU_BUILD)/final.odb ;
spef-iocu: $(IOCU_BUILD)/final_slow.spef $(IOCU_BUILD)/final_fast.spef ;
gds-iocu: $(IOCU_BUILD)/final.gds ;

$(IOCU_BUILD)/floorplan.odb: FORCE | $(IOCU_NETLIST) $(IOCU_BLOCK_LEFS) $(IOCU_BLOCK_LIBS)
	$(call stage,$(IOCU_NETLIST) $(IOCU_BLOCK_LEFS) $(IOCU_BLOCK_LIBS) $(SDC_iocu) \
	  flow/iocu/floorplan.tcl flow/iocu/pins.tcl $(IOCU_COMMON),$(SLOW_LIB_FILES),\
	  $(IOCU_ENV) $(LAYOUT) flow/iocu/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log)

$(IOCU_BUILD)/pdn.odb: FORCE | $(IOCU_BUILD)/scan_swap.odb
	$(call stage,$(IOCU_BUILD)/scan_swap.odb.sum flow/iocu/pdn.tcl $(IOCU_COMMON),,\
	  $(IOCU_ENV) $(LAYOUT) flow/iocu/pdn.tcl 2>&1 | tee $(@D)/pdn.log)

$(IOCU_BUILD)/place.odb: FORCE | $(IOCU_BUILD)/scan_stitch.odb
	$(call stage,$(IOCU_BUILD)/scan_stitch.odb.sum flow/iocu/place.tcl $(IOCU_COMMON),$(DONT_USE),\
	  $(IOCU_ENV) $(LAYOUT) flow/iocu/place.tcl 2>&1 | tee $(@D)/place.log)

$(IOCU_BUILD)/route_estimate.guide: FORCE | $(IOCU_BUILD)/place.odb
	$(call stage,$(IOCU_BUILD)/place.odb.sum flow/iocu/route_estimate.tcl $(IOCU_COMMON),,\
	  $(IOCU_ENV) $(LAYOUT) flow/iocu/route_estimate.tcl 2>&1 | tee $(@D)/route_estimate.log)

$(IOCU_BUILD)/cts.odb: FORCE | $(IOCU_BUILD)/place.odb $(subst view_slow,view_fast,$(IOCU_BLOCK_LIBS))
	$(call stage,$(IOCU_BUILD)/place.odb.sum $(subst view_slow,view_fast,$(IOCU_BLOCK_LIBS)) \
	  flow/iocu/cts.tcl flow/iocu/clock_checks.tcl $(IOCU_COMMON),$(DONT_USE) $(FAST_LIB_FILES),\
	  $(IOCU_ENV) $(IOCU_CORNERS_ENV) $(LAYOUT) flow/iocu/cts.tcl 2>&1 | tee $(@D)/cts.log)

$(IOCU_BUILD)/groute.odb: FORCE | $(IOCU_BUILD)/cts.odb
	$(call stage,$(IOCU_BUILD)/cts.odb.sum flow/iocu/route.tcl flow/iocu/clock_checks.tcl $(IOCU_COMMON),\
	  $(FAST_LIB_FILES),\
	  $(IOCU_ENV) $(IOCU_CORNERS_ENV) ROUTE_STEP=global $(LAYOUT) flow/iocu/route.tcl 2>&1 | tee $(@D)/groute.log)

$(IOCU_BUILD)/route.odb: FORCE | $(IOCU_BUILD)/groute.odb
	$(call stage,$(IOCU_BUILD)/groute.odb.sum flow/iocu/route.tcl flow/iocu/clock_checks.tcl $(IOCU_COMMON),\
	  $(FAST_LIB_FILES),\
	  $(IOCU_ENV) $(IOCU_CORNERS_ENV) ROUTE_STEP=detailed $(LAYOUT) flow/iocu/route.tcl 2>&1 | tee $(@D)/route.log)

# The ECO restarts from the routed database, and writes the final one.
$(IOCU_BUILD)/final.odb: FORCE | $(IOCU_BUILD)/route.odb
	$(call stage,$(IOCU_BUILD)/route.odb.sum flow/iocu/eco.tcl flow/iocu/clock_checks.tcl $(IOCU_COMMON),\
	  $(FAST_LIB_FILES),\
	  $(IOCU_ENV) $(IOCU_CORNERS_ENV) $(LAYOUT) flow/iocu/eco.tcl 2>&1 | tee $(@D)/eco.log)

# Each corner is extracted and timed in a session of its own, with only its own libraries read.
$(IOCU_BUILD)/final_slow.spef: FORCE | $(IOCU_BUILD)/final.odb
	$(call stage,$(IOCU_BUILD)/final.odb.sum flow/iocu/extract.tcl flow/iocu/clock_checks.tcl $(IOCU_COMMON),\
	  $(SLOW_LIB_FILES),\
	  $(IOCU_ENV) CORNER=slow $(LAYOUT) flow/iocu/extract.tcl 2>&1 | tee $(@D)/final_slow.log)

$(IOCU_BUILD)/final_fast.spef: FORCE | $(IOCU_BUILD)/final.odb
	$(call stage,$(IOCU_BUILD)/final.odb.sum flow/iocu/extract.tcl flow/iocu/clock_checks.tcl $(IOCU_COMMON),\
	  $(FAST_LIB_FILES),\
	  $(IOCU_ENV) LIB_FILES="$(FAST_LIB_FILES)" IOCU_BLOCK_LIBS="$(subst view_slow,view_fast,$(IOCU_BLOCK_LIBS))" \
	  CORNER=fast $(LAYOUT) flow/iocu/extract.tcl 2>&1 | tee $(@D)/final_fast.log)

# The partitions' GDS files hold their routed layouts, and the kit's memories stay empty cells.
PYTHON_EXE ?= python3
IOCU_BLOCK_GDS ?= $(BUILD)/iocu_slice/final.gds $(BUILD)/iocu_order/final.gds

$(IOCU_BUILD)/final.gds: FORCE | $(IOCU_BUILD)/final.odb $(IOCU_BLOCK_GDS)
	$(call stage,$(IOCU_BUILD)/final.odb.sum $(IOCU_BLOCK_GDS) flow/gds_merge.py,$(CELL_GDS),\
	  $(PYTHON_EXE) flow/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(IOCU_BUILD)/final.def $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(IOCU_BLOCK_LEFS) --gds $(CELL_GDS) $(IOCU_BLOCK_GDS) \
	    --empty 'fakeram*' 'fakeregfile*' 2>&1 | tee $(@D)/gds.log)

# Pictures come from the DEF files, since the viewer cannot read the layout tool's database.
images-iocu: place-iocu route-estimate-iocu
	for stage in floorplan pdn place; do \
	  $(IOCU_ENV) IOCU_STAGE=$$stage QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/iocu/images.tcl; \
	done
	python3 flow/iocu/congestion_map.py $(IOCU_BUILD)/route_estimate.congestion.rpt $(IOCU_BUILD)/place.def \
	  $(IOCU_BUILD)/route_estimate.png $(IOCU_BLOCK_LEFS)
	python3 flow/placement_map.py $(IOCU_BUILD)/place.def $(IOCU_BUILD)/place_map.png 2 $(CELL_LEFS) $(IOCU_BLOCK_LEFS)
