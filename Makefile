# Kongur-IOCU implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

# open tools, for pictures of the layout
OPENROAD ?= openroad

BUILD ?= build
PARTITIONS := iocu_slice iocu_order

# kit
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := L R SL
SLOW_LIB_FILES := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
FAST_LIB_FILES := $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# sources and constraints of each level
RTL ?= rtl/iocu_pkg.sv $(filter-out rtl/iocu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_iocu_slice ?= constraints/iocu_slice_func.sdc
SDC_iocu_order ?= constraints/iocu_order_func.sdc
SDC_iocu ?= constraints/iocu_func.sdc
MACROS_iocu_slice := fakeram_256x64 fakeram7_64x256
MACROS_iocu_order := fakeregfile_128x64
BLACKBOXES_iocu := iocu_slice iocu_order
BLOCK_LIBS_iocu ?=

level_env = LEVEL=$* BUILD_DIR=$(BUILD)/$* THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) VT_TAGS="$(VT_TAGS)" \
  LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" DONT_USE="$(DONT_USE)" \
  MACROS="$(MACROS_$*)" SDC_FILE=$(SDC_$*)

# A stage is redone only when the checksum of its inputs changes, not when
# their dates do. Each product keeps the checksum it was made from in a .sum
# file beside it, and each stage counts the .sum of the stage before. The
# tools' command lines count among the settings, the rest of tools.mk doesn't.
define stage
@mkdir -p $(@D)
@{ sha256sum $(1); echo "settings $(strip $(2)) tools $(SYNTH) $(LAYOUT)" | sha256sum; } > $@.sum.new
@if [ -f $@ ] && cmp -s $@.sum.new $@.sum; then rm $@.sum.new; echo "up to date: $@"; exit 0; fi; \
  echo "making $@"; rm -f $@.sum; $(3); mv $@.sum.new $@.sum
endef

FLOW_COMMON = flow/setup.tcl flow/$*.tcl tools/layout_steps.tcl

# synthesis
synth-%: $(BUILD)/%/synth.v ;

$(BUILD)/%/synth.v: FORCE
	$(call stage,$(RTL) $(SDC_$*) $(SYNTH_SCRIPT),\
	  $(SLOW_LIB_FILES) $(DONT_USE) $(MACROS_$*) $(BLACKBOXES_$*) $(BLOCK_LIBS_$*),\
	  $(level_env) OUT_DIR=$(@D) RTL_FILES="$(RTL)" \
	  MACRO_LIB_FILES="$(foreach macro,$(MACROS_$*),$(LIB_DIR)/$(macro).lib)" \
	  BLACKBOXES="$(BLACKBOXES_$*)" BLOCK_LIB_FILES="$(BLOCK_LIBS_$*)" \
	  $(SYNTH) 2>&1 | tee $(@D)/synth.log)

# layout stages
floorplan-%: $(BUILD)/%/floorplan.odb ;
pdn-%: $(BUILD)/%/pdn.odb ;
place-%: $(BUILD)/%/place.odb ;

all-place: $(foreach level,$(PARTITIONS),place-$(level))

$(BUILD)/%/floorplan.odb: FORCE | $(BUILD)/%/synth.v
	$(call stage,$(BUILD)/$*/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_$*),\
	  $(SLOW_LIB_FILES) $(DONT_USE) $(MACROS_$*),\
	  $(level_env) $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log)

$(BUILD)/%/pdn.odb: FORCE | $(BUILD)/%/scan_swap.odb
	$(call stage,$(BUILD)/$*/scan_swap.odb.sum flow/pdn.tcl $(FLOW_COMMON),,\
	  $(level_env) $(LAYOUT) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log)

$(BUILD)/%/place.odb: FORCE | $(BUILD)/%/scan_stitch.odb
	$(call stage,$(BUILD)/$*/scan_stitch.odb.sum flow/place.tcl $(FLOW_COMMON),,\
	  $(level_env) $(LAYOUT) flow/place.tcl 2>&1 | tee $(@D)/place.log)

# congestion and a picture of each placed partition
route-estimate-%: $(BUILD)/%/route_estimate.guide ;
images-%: $(BUILD)/%/place.png ;

$(BUILD)/%/route_estimate.guide: FORCE | $(BUILD)/%/place.odb
	$(call stage,$(BUILD)/$*/place.odb.sum flow/route_estimate.tcl $(FLOW_COMMON),,\
	  $(level_env) $(LAYOUT) flow/route_estimate.tcl 2>&1 | tee $(@D)/route_estimate.log)

CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The picture is drawn from the DEF file, one square micron to 3 x 3 pixels.
$(BUILD)/%/place.png: FORCE | $(BUILD)/%/place.odb
	$(call stage,$(BUILD)/$*/place.odb.sum flow/placement_map.py,,\
	  python3 flow/placement_map.py $(BUILD)/$*/place.def $@ 3 $(CELL_LEFS) \
	  $(foreach macro,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(macro).lef))

include flow/partition.mk
include flow/iocu/iocu.mk
include flow/scan.mk
include tools/equiv.mk

clean:
	rm -rf $(foreach level,$(PARTITIONS),$(BUILD)/$(level))

FORCE:

.PHONY: all-place clean FORCE

# floorplan targets, checked on each level's placed database
check-floorplan: $(foreach level,$(PARTITIONS) iocu,check-floorplan-$(level))

check-floorplan-%: FORCE
	LEVEL=$* FLOORPLAN_DB=$(BUILD)/$*/place.odb $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/check_floorplan.log

.PHONY: check-floorplan

include scripts/ci.mk
include scripts/checks.mk
include scripts/signoff.mk
include scripts/xcheck.mk
include scripts/handoff.mk

# protocol models, run outside CI (needs Debian's rumur)
model:
	$(MAKE) -C model

.PHONY: model
