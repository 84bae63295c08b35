# Equivalence of each level's placed netlist to the RTL, included by the Makefile

EQUIV_REF := gatesyn ref
EQUIV_WALL_S ?= 300
EQUIV_THREADS ?= 4

# The checker refuses paths through symbolic links, and build/ is one.
EQUIV_DIR = $(realpath $(BUILD))/equiv

# scan held off
# The RTL ties scan_out to zero and the layout stitches the chains, so the
# outputs leave both designs and scan_en is held at 0.
$(foreach level,$(PARTITIONS) iocu,$(eval EQUIV_CONSTANTS_$(level) ?= scan_en=0))
$(foreach level,$(PARTITIONS) iocu,$(eval EQUIV_REMOVE_PORTS_$(level) ?= scan_out))

comma := ,
space := $(eval) $(eval)
equiv_libs = $(SLOW_LIB_FILES) $(foreach macro,$(MACROS_$*),$(LIB_DIR)/$(macro).lib)
equiv_quote = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

equiv-%: FORCE
	@test -f $(BUILD)/$*/place.odb || { echo "equiv: $(BUILD)/$*/place.odb is missing, run place-$* first"; exit 1; }
	@test -n "$(EQUIV_DIR)" || { echo "equiv: $(BUILD) does not exist"; exit 1; }
	@cmp -s <(sha256sum $(RTL) | sort) <(awk '$$2 ~ /\.sv$$/' $(BUILD)/$*/synth.v.sum 2>/dev/null | sort) \
	  || { echo "equiv: the RTL has changed since $* was synthesized, run place-$* again"; exit 1; }
	rm -rf $(EQUIV_DIR)/$* && mkdir -p $(EQUIV_DIR)/$*/in

# placed netlist
	DB_FILE=$(BUILD)/$*/place.odb NETLIST_FILE=$(EQUIV_DIR)/$*/in/net.v \
	  REMOVE_PORTS="$(EQUIV_REMOVE_PORTS_$*)" \
	  $(LAYOUT) flow/write_netlist.tcl > $(EQUIV_DIR)/$*/write_netlist.log 2>&1 \
	  || { cat $(EQUIV_DIR)/$*/write_netlist.log; exit 1; }

# reference
	$(EQUIV_REF) --top $* $(addprefix --lib ,$(equiv_libs)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS_$*)) --findings $(EQUIV_DIR)/$*/in/ref.findings \
	  -o $(EQUIV_DIR)/$*/in/ref.v $(RTL) > $(EQUIV_DIR)/$*/ref.log 2>&1 \
	  || { cat $(EQUIV_DIR)/$*/ref.log; exit 1; }

# job
	@cd $(EQUIV_DIR)/$* && \
	clocks=$$(sed -n 's/.*create_clock.*get_ports *\([A-Za-z0-9_]*\).*/\1/p' $(abspath $(SDC_$*)) | sort -u); \
	if [ -z "$$clocks" ]; then echo "equiv: no clock in $(SDC_$*)"; exit 1; fi; \
	if grep -q '^stop ' in/ref.findings; then cat in/ref.findings; exit 1; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(call equiv_quote,$(equiv_libs))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(printf "'%s', " $$clocks | sed 's/, $$//')]"; \
	  if [ $$(echo $$clocks | wc -w) -gt 1 ]; then echo "control_rule: off"; fi; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then echo "golden_x: dont_care"; fi; \
	  if [ -n "$(strip $(EQUIV_CONSTANTS_$*))" ]; then \
	    echo "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(EQUIV_CONSTANTS_$*))))}"; fi; \
	  if [ -d $(abspath $(BUILD))/$*/stages ]; then \
	    cp -r $(abspath $(BUILD))/$*/stages in/stages; echo "hints: ['in/stages']"; \
	  else echo "equiv: no synthesis stages of $*, so the search runs without hints" >&2; fi; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: equiv.json"; \
	  echo "log_file: eqcheck.log"; \
	} > job.yaml

# check
	@echo "equiv: $* in $(EQUIV_DIR)/$*"
	@cd $(EQUIV_DIR)/$* && start=$$(date +%s); \
	status=0; timeout $$(( $(EQUIV_WALL_S) + 120 )) $(EQUIV) job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -E 'Verdict|Found difference' eqcheck.out | grep -v '\[debug\]' | cut -c1-2000 || true; \
	echo "equiv: $* exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then \
	  echo "equiv: $* FAILED, see $(EQUIV_DIR)/$*/eqcheck.out"; exit 1; fi
