# Murphi models, checked with rumur

RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/model
RUMUR_FLAGS := --threads 2 --deadlock-detection off
LIMIT := 300
PARK_LIMIT := 900
RUNS := messages pipeline pipeline_drain pipeline_park

.PHONY: all check seeded tool clean

all: check

check: $(RUNS:%=$(BUILD)/%.log)

tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (apt-get install rumur)" >&2; exit 1; }

$(BUILD):
	mkdir -p $@

# Model variants. The order run takes three requests, one line per slice and
# no liveness property, because proving liveness at that size, or order with
# a second line in a slice, takes far beyond the time limit. The drain run
# proves liveness with two requests. The park run proves liveness with four
# strict writes, the smallest case of a write parked behind a younger row,
# with deeper queues and no fills.
$(BUILD)/messages.m: iocu_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: iocu_pipeline.m | $(BUILD)
	sed -e '/^liveness/,$$d' -e 's/^  LINES: 3;$$/  LINES: 2;/' $< > $@
	grep -q '^  LINES: 2;$$' $@

$(BUILD)/pipeline_drain.m: iocu_pipeline.m | $(BUILD)
	sed 's/^  REQUESTS: 3;$$/  REQUESTS: 2;/' $< > $@
	grep -q '^  REQUESTS: 2;$$' $@

$(BUILD)/pipeline_park.m: iocu_pipeline.m | $(BUILD)
	sed -e 's/^  REQUESTS: 3;$$/  REQUESTS: 4;/' -e 's/^  DEPTH: 2;$$/  DEPTH: 4;/' \
	  -e 's/^  FILLS: 1;$$/  FILLS: 0;/' -e 's/^  MIXED: true;$$/  MIXED: false;/' $< > $@
	test $$(grep -c -e '^  REQUESTS: 4;$$' -e '^  DEPTH: 4;$$' -e '^  FILLS: 0;$$' -e '^  MIXED: false;$$' $@) = 4

# grant a fill at once although its line has a pending row
$(BUILD)/seed_messages.m: iocu_messages.m | $(BUILD)
	sed 's/^    pending\[r\]\.deferred\[c\] := true;$$/    send_grant(c, l, GRANT_CACHED);/' $< > $@
	! cmp -s $< $@

# drop the line pointer between bypass entries
$(BUILD)/seed_pipeline.m: $(BUILD)/pipeline.m
	sed 's/^      bypass\[free\]\.line_pointer := target;$$/      bypass[free].line_pointer := DEPTH;/' $< > $@
	! cmp -s $< $@

$(BUILD)/%: $(BUILD)/%.m | tool
	$(RUMUR) $(RUMUR_FLAGS) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

# A run fails on an error, a liveness failure, a time-out or a missing verdict.
$(BUILD)/pipeline_park.log: LIMIT := $(PARK_LIMIT)

$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.tmp 2>&1 || { grep -v "further liveness" $@.tmp | tail -40; echo "model: $* failed" >&2; exit 1; }
	grep -q "No error found" $@.tmp || { echo "model: $* gave no verdict" >&2; exit 1; }
	mv $@.tmp $@
	grep -A2 "State Space Explored" $@

# release again on mreq_ord_ready[0] while the last release is still on the pin
$(BUILD)/seed_release.m: $(BUILD)/pipeline.m
	sed 's/^    if (old_release_pin\[kk\] & old_ord_ready\[kk\]\[1\]) | (!old_release_pin\[kk\] & old_ord_ready\[kk\]\[0\]) then$$/    if old_ord_ready[kk][0] then/' $< > $@
	! cmp -s $< $@

# hold the order head like any other write, with the two park entries that
# were enough before
$(BUILD)/seed_hold.m: $(BUILD)/pipeline_park.m
	sed -e 's/ | order\[s\]\.id = order_head |$$/ |/' -e 's/^  PARK: 3;$$/  PARK: 2;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') = 2

# Each seeded fault must make its model fail with the expected message.
seeded: $(BUILD)/seed_messages $(BUILD)/seed_pipeline $(BUILD)/seed_release $(BUILD)/seed_hold
	! timeout $(LIMIT) $(BUILD)/seed_messages > $(BUILD)/seed_messages.log 2>&1
	grep -q 'invariant "ownership' $(BUILD)/seed_messages.log
	! timeout $(LIMIT) $(BUILD)/seed_pipeline > $(BUILD)/seed_pipeline.log 2>&1
	grep -q "same-line requests out of acceptance order" $(BUILD)/seed_pipeline.log
	! timeout $(LIMIT) $(BUILD)/seed_release > $(BUILD)/seed_release.log 2>&1
	grep -q "release of a request that is not ready" $(BUILD)/seed_release.log
	! timeout $(PARK_LIMIT) $(BUILD)/seed_hold > $(BUILD)/seed_hold.log 2>&1
	grep -q 'liveness property "every accepted request reaches memory' $(BUILD)/seed_hold.log

clean:
	rm -f $(foreach r,$(RUNS) seed_messages seed_pipeline seed_release seed_hold,$(BUILD)/$(r) $(BUILD)/$(r).c $(BUILD)/$(r).m $(BUILD)/$(r).log)
