# Sign-off of every level from a clean checkout: layout to GDS, the sign-off
# command in both modes, and our own checks. Included by the Makefile.

SIGNOFF ?= signoff
# Cores for each sign-off run: all but three, so that a layout stage can run beside it.
SIGNOFF_JOBS ?= $(shell n=$$(nproc); echo $$(( n > 7 ? n - 3 : 4 )))
SIGNOFF_LOG := $(BUILD)/signoff-logs

# The partitions come first, because the top's levels check reads their runs.
# Each run is whole, one at a time, and its verdict is kept for the summary.
signoff-iocu_slice: gds-iocu_slice views-iocu_slice $(BUILD)/iocu_slice/final.def
signoff-iocu_order: gds-iocu_order views-iocu_order $(BUILD)/iocu_order/final.def
signoff-iocu: gds-iocu $(IOCU_BUILD)/final.def signoff-iocu_slice signoff-iocu_order
# Under make -j the layouts build side by side, but the runs stay one at a time.
signoff-iocu_order: | signoff-iocu_slice

signoff-%: FORCE
	@mkdir -p $(SIGNOFF_LOG)
	-$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(SIGNOFF_LOG)/$*.log
	@tail -n 1 $(SIGNOFF_LOG)/$*.log

# own checks, each with its log and exit status
OWN_CHECKS := scan-check xcheck layout-report clock-report flat-timing memory-timing

own-checks: FORCE
	@mkdir -p $(SIGNOFF_LOG)
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOG)/$$check.log 2>&1; then \
	    echo "$$check: pass"; echo pass > $(SIGNOFF_LOG)/$$check.status; \
	  else \
	    echo "$$check: FAIL ($(SIGNOFF_LOG)/$$check.log)"; echo fail > $(SIGNOFF_LOG)/$$check.status; \
	  fi; \
	done

# Only SIGNOFF PASS at every level and a pass of every own check pass here.
# The own checks follow the top's run, so that under make -j they build nothing beside it.
signoff: signoff-iocu
	@$(MAKE) --no-print-directory own-checks
	@status=0; \
	for level in iocu_slice iocu_order iocu; do \
	  verdict=$$(tail -n 1 $(SIGNOFF_LOG)/$$level.log); \
	  echo "$$level: $$verdict"; \
	  [ "$$verdict" = "SIGNOFF PASS" ] || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  [ "$$(cat $(SIGNOFF_LOG)/$$check.status)" = pass ] || status=1; \
	done; \
	exit $$status

.PHONY: signoff own-checks
