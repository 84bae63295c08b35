# Own checks of the routed layout, included by the Makefile

# Layout report of one level on its final database, or another one of the
# same folder (DB=place.odb).
DB ?= final.odb

layout-report-%: FORCE
	@mkdir -p $(BUILD)/$*/checks
	LEVEL=$* DB_FILE=$(BUILD)/$*/$(DB) REPORT_FILE=$(BUILD)/$*/checks/layout_report.rpt \
	  $(LAYOUT) scripts/layout_report.tcl 2>&1 | tee $(BUILD)/$*/checks/layout_report.log

layout-report: FORCE
	@status=0; for level in $(PARTITIONS) iocu; do \
	  $(MAKE) --no-print-directory layout-report-$$level || status=1; \
	done; exit $$status

# Flat checks of the whole hierarchy, one corner a session, since a session
# that loads several corners mixes their delays.
# NO_SPEF=1 leaves the parasitics out, and IDEAL_CLOCKS=1 with it the clock
# trees too. Both are for development on unrouted netlists only.
CORNER_LIB_FILES_slow = $(SLOW_LIB_FILES)
CORNER_LIB_FILES_fast = $(FAST_LIB_FILES)

# parasitics in each level's build folder; a partition has one SPEF for both corners,
# since the kit has one set of extraction rules
SPEF_slow ?= final_slow.spef
SPEF_fast ?= final_fast.spef
PARTITION_SPEF_slow ?= final.spef
PARTITION_SPEF_fast ?= final.spef

flat_env = BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) VT_TAGS="$(VT_TAGS)" \
  NO_SPEF=$(NO_SPEF) IDEAL_CLOCKS=$(IDEAL_CLOCKS)
corner_env = CORNER=$(1) LIB_FILES="$(CORNER_LIB_FILES_$(1))" \
  SPEF_NAME=$(SPEF_$(1)) PARTITION_SPEF_NAME=$(PARTITION_SPEF_$(1))

# The top's parasitics come from its own extraction stage, one corner a session.
clock-report-%: spef-iocu FORCE
	@mkdir -p $(BUILD)/iocu/checks
	$(flat_env) $(call corner_env,$*) REPORT_FILE=$(BUILD)/iocu/checks/clock_report_$*.rpt \
	  $(LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/iocu/checks/clock_report_$*.log

clock-report: FORCE
	@status=0; for corner in slow fast; do \
	  $(MAKE) --no-print-directory clock-report-$$corner || status=1; \
	done; exit $$status

# flat-timing-MODE-CORNER, for example flat-timing-func-slow
flat-timing-%: spef-iocu FORCE
	@mkdir -p $(BUILD)/iocu/checks
	$(flat_env) MODE=$(word 1,$(subst -, ,$*)) $(call corner_env,$(word 2,$(subst -, ,$*))) \
	  REPORT_FILE=$(BUILD)/iocu/checks/flat_timing_$(subst -,_,$*).rpt \
	  $(LAYOUT) scripts/flat_timing.tcl 2>&1 | tee $(BUILD)/iocu/checks/flat_timing_$(subst -,_,$*).log

flat-timing: FORCE
	@status=0; for run in func-slow func-fast shift-slow shift-fast; do \
	  $(MAKE) --no-print-directory flat-timing-$$run || status=1; \
	done; exit $$status

# The memories' paths with their typical views scaled to the corner, an estimate
# (MEMORY_SCALE in scripts/flat_timing.tcl).
memory-timing-%: spef-iocu FORCE
	@mkdir -p $(BUILD)/iocu/checks
	$(flat_env) MODE=func MEMORY_SCALE=corner $(call corner_env,$*) \
	  REPORT_FILE=$(BUILD)/iocu/checks/memory_timing_$*.rpt \
	  $(LAYOUT) scripts/flat_timing.tcl 2>&1 | tee $(BUILD)/iocu/checks/memory_timing_$*.log

memory-timing: FORCE
	@status=0; for corner in slow fast; do \
	  $(MAKE) --no-print-directory memory-timing-$$corner || status=1; \
	done; exit $$status

.PHONY: layout-report clock-report flat-timing memory-timing
