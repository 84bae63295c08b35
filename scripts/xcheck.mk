# Four-state reset check of the top, included by the Makefile

XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_FILES ?= $(RTL) $(sort $(wildcard rtl/models/*.sv)) tb/iocu_xcheck_tb.sv

# The run passes only on the testbench's own verdict line.
xcheck:
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(abspath $(XCHECK_FILES)) > $(XCHECK_DIR)/files.f
	$(SIM) $(XCHECK_DIR)/files.f iocu_xcheck_tb $(XCHECK_DIR)/simulation.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/simulation.log

.PHONY: xcheck
