# Checks run by CI on every landing, from a clean checkout

CI_OUT := $(BUILD)/ci

# The parts run side by side, and each runs to its end even when another fails. The sign-off
# command's bench and mutants take the cores that the layout stages leave.
CI_PARTS := ci-bench ci-xcheck ci-flow ci-equiv ci-early ci-floorplan ci-stage-order
CI_BENCH_JOBS ?= $(shell n=$$(nproc); echo $$(( n > $(THREADS) + 4 ? n - $(THREADS) : 4 )))

ci:
	$(MAKE) --no-print-directory -k -j 4 $(CI_PARTS)

# Coverage joins the bench from RTL freeze on.
ci-bench:
	signoff run signoff/iocu.toml --only lock,design,bench,mutants,coverage -j $(CI_BENCH_JOBS) --out $(CI_OUT)/bench

ci-xcheck:
	$(MAKE) xcheck

ci-flow: place-iocu_slice

ci-equiv: ci-flow
	$(MAKE) equiv-iocu_slice

ci-early: ci-flow synth-iocu_order synth-iocu
	signoff run signoff/iocu_slice.toml --early $(BUILD)/iocu_slice/place.def -j 4 --out $(CI_OUT)/early_iocu_slice
	signoff run signoff/iocu_order.toml --early $(BUILD)/iocu_order/synth.v -j 4 --out $(CI_OUT)/early_iocu_order
	signoff run signoff/iocu.toml --early $(BUILD)/iocu/synth.v -j 4 --out $(CI_OUT)/early_iocu

ci-floorplan: ci-flow
	$(MAKE) check-floorplan-iocu_slice

# Every stage's inputs come from its own prerequisites, as make -j1 and make -j both need.
ci-stage-order:
	python3 scripts/check_stage_order.py

.PHONY: ci-stage-order ci ci-bench ci-xcheck ci-flow ci-equiv ci-early ci-floorplan
