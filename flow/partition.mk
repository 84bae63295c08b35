# Partition stages after placement: clock tree, routing, GDS and views for the top

# Partition views for the top: the abstract and each corner's timing view, written from the
# routed partition in one session a corner.
views-iocu_slice: $(foreach corner,slow typical fast,$(BUILD)/iocu_slice/view_$(corner).lib) ;
views-iocu_order: $(foreach corner,slow typical fast,$(BUILD)/iocu_order/view_$(corner).lib) ;

$(BUILD)/iocu_slice/iocu_slice.lef: $(BUILD)/iocu_slice/view_slow.lib ;
$(BUILD)/iocu_order/iocu_order.lef: $(BUILD)/iocu_order/view_slow.lib ;

$(BUILD)/%/view_slow.lib: FORCE | $(BUILD)/%/final.odb
	$(call stage,$(BUILD)/$*/final.odb.sum $(SDC_$*) flow/iocu/abstract.tcl tools/layout_steps.tcl,$(SLOW_LIB_FILES),\
	  $(level_env) CORNER=slow $(LAYOUT) flow/iocu/abstract.tcl 2>&1 | tee $(@D)/view_slow.log)

$(BUILD)/%/view_typical.lib: FORCE | $(BUILD)/%/final.odb
	$(call stage,$(BUILD)/$*/final.odb.sum $(SDC_$*) flow/iocu/abstract.tcl tools/layout_steps.tcl,$(TYPICAL_LIB_FILES),\
	  $(level_env) LIB_FILES="$(TYPICAL_LIB_FILES)" CORNER=typical $(LAYOUT) flow/iocu/abstract.tcl 2>&1 | tee $(@D)/view_typical.log)

$(BUILD)/%/view_fast.lib: FORCE | $(BUILD)/%/final.odb
	$(call stage,$(BUILD)/$*/final.odb.sum $(SDC_$*) flow/iocu/abstract.tcl tools/layout_steps.tcl,$(FAST_LIB_FILES),\
	  $(level_env) LIB_FILES="$(FAST_LIB_FILES)" CORNER=fast $(LAYOUT) flow/iocu/abstract.tcl 2>&1 | tee $(@D)/view_fast.log)

# clock tree
cts-%: $(BUILD)/%/cts.odb ;

$(BUILD)/%/cts.odb: FORCE | $(BUILD)/%/place.odb
	$(call stage,$(BUILD)/$*/place.odb.sum flow/cts.tcl $(FLOW_COMMON),$(DONT_USE) $(FAST_LIB_FILES),\
	  $(level_env) $(LAYOUT) flow/cts.tcl 2>&1 | tee $(@D)/cts.log)

# routing and the ECO
# The ECO stage restarts from the routed database, so that a change to its script redoes only
# that stage. It writes the final database, and fills the rows.
groute-%: $(BUILD)/%/groute.odb ;
route-%: $(BUILD)/%/route.odb ;
eco-%: $(BUILD)/%/final.odb ;

$(BUILD)/%/groute.odb: FORCE | $(BUILD)/%/cts.odb
	$(call stage,$(BUILD)/$*/cts.odb.sum flow/groute.tcl $(FLOW_COMMON),$(DONT_USE) $(FAST_LIB_FILES),\
	  $(level_env) $(LAYOUT) flow/groute.tcl 2>&1 | tee $(@D)/groute.log)

$(BUILD)/%/route.odb: FORCE | $(BUILD)/%/groute.odb
	$(call stage,$(BUILD)/$*/groute.odb.sum flow/route.tcl $(FLOW_COMMON),$(FAST_LIB_FILES),\
	  $(level_env) $(LAYOUT) flow/route.tcl 2>&1 | tee $(@D)/route.log)

$(BUILD)/%/final.odb: FORCE | $(BUILD)/%/route.odb
	$(call stage,$(BUILD)/$*/route.odb.sum flow/eco.tcl $(FLOW_COMMON),$(FAST_LIB_FILES),\
	  $(level_env) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(@D)/eco.log)

# written by the ECO stage beside its database
$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;
$(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# GDS
# The kit's memories have no layout of their own, so they stay empty cells.
PYTHON ?= python3
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
gds-%: $(BUILD)/%/final.gds ;

$(BUILD)/%/final.gds: FORCE | $(BUILD)/%/final.odb
	$(call stage,$(BUILD)/$*/final.odb.sum flow/gds_merge.py,$(CELL_GDS),\
	  $(PYTHON) flow/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/$*/final.def $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(macro).lef) \
	    --gds $(CELL_GDS) --empty 'fakeram*' 'fakeregfile*' 2>&1 | tee $(@D)/gds.log)

# picture of a routed level, drawn from its final DEF
images-final-%: FORCE
	BUILD_DIR=$(BUILD)/$* IOCU_STAGE=final TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  IOCU_BLOCK_LEFS="$(if $(filter iocu,$*),$(IOCU_BLOCK_LEFS),$(foreach macro,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(macro).lef))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/iocu/images.tcl
