# Scan stages and the shift check of every level, included by the Makefile

scan-swap-%: $(BUILD)/%/scan_swap.odb ;
scan-stitch-%: $(BUILD)/%/scan_stitch.odb ;
scan-check-%: $(BUILD)/%/scan_check.log ;

scan-check: $(foreach level,$(PARTITIONS) $(if $(IOCU_BUILD),iocu),scan-check-$(level))

# partitions
$(BUILD)/%/scan_swap.odb: FORCE | $(BUILD)/%/floorplan.odb
	$(call stage,$(BUILD)/$*/floorplan.odb.sum flow/scan_swap.tcl $(FLOW_COMMON),,\
	  $(level_env) $(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(@D)/scan_swap.log)

$(BUILD)/%/scan_stitch.odb: FORCE | $(BUILD)/%/pdn.odb
	$(call stage,$(BUILD)/$*/pdn.odb.sum flow/scan_stitch.tcl $(FLOW_COMMON),$(DONT_USE),\
	  $(level_env) $(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(@D)/scan_stitch.log)

# written by the stitch stage beside its database
$(BUILD)/%/scan_chains.txt: $(BUILD)/%/scan_stitch.odb ;
$(BUILD)/%/scan_stitch.v: $(BUILD)/%/scan_stitch.odb ;

# top, once its own rules are read
# The top's chains run through the partitions' chains, so it reads their chain files.
ifneq ($(IOCU_BUILD),)
SCAN_PARTITION_CHAINS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/scan_chains.txt)

$(IOCU_BUILD)/scan_swap.odb: FORCE | $(IOCU_BUILD)/floorplan.odb
	$(call stage,$(IOCU_BUILD)/floorplan.odb.sum flow/scan_swap.tcl $(IOCU_COMMON),,\
	  $(IOCU_ENV) $(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(@D)/scan_swap.log)

$(IOCU_BUILD)/scan_stitch.odb: FORCE | $(IOCU_BUILD)/pdn.odb $(SCAN_PARTITION_CHAINS)
	$(call stage,$(IOCU_BUILD)/pdn.odb.sum $(SCAN_PARTITION_CHAINS) flow/scan_stitch.tcl $(IOCU_COMMON),$(DONT_USE),\
	  $(IOCU_ENV) $(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(@D)/scan_stitch.log)
endif

# shift check
# Each level is simulated from its stitched netlist, the top with its partitions' netlists.
scan_netlists = $(BUILD)/$(1)/scan_stitch.v $(if $(filter iocu,$(1)),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/scan_stitch.v))

$(BUILD)/%/scan_check.log: FORCE | $(BUILD)/%/scan_stitch.v $(BUILD)/%/scan_chains.txt
	$(call stage,$(call scan_netlists,$*) $(BUILD)/$*/scan_chains.txt scripts/scan_shift_check.sh scripts/scan_shift_check.sv tools/sim.sh,,\
	  PLATFORM_DIR=$(PLATFORM_DIR) SIM="$(SIM)" scripts/scan_shift_check.sh $* $(BUILD)/$*/scan_chains.txt \
	  $(BUILD)/$*/scan_check $(call scan_netlists,$*) 2>&1 | tee $@)

.PHONY: scan-check

ifneq ($(IOCU_BUILD),)
$(IOCU_BUILD)/scan_check.log: | $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/scan_stitch.v)
endif
