# Directed unit tests

UNIT ?= build/unit

.PHONY: test-record-state test-record-state-bad

# Record 2's line state after old copies and a completion ahead of its
# request, with that line issued as lane 0 frees line 2 (mutant 29 of the
# sign-off draw)
test-record-state:
	tb/unit/tracker/run_directed.sh hex_record_state_tb $(abspath $(UNIT))/record_state

# Bit 1 of lane 0's retire line inverted in record 2's issue case must break the meta update check
test-record-state-bad:
	@rm -rf $(UNIT)/record_state_bad
	@mkdir -p $(UNIT)/record_state_bad
	@cp -r rtl $(UNIT)/record_state_bad/
	patch -s -d $(UNIT)/record_state_bad -p1 < tests/cases/bad_record_state.patch
	@echo "== record_state_bad (must fail on the meta update check)"
	@if tb/unit/tracker/run_directed.sh hex_record_state_tb $(abspath $(UNIT))/record_state_bad $(abspath $(UNIT))/record_state_bad/rtl \
	    > $(UNIT)/record_state_bad.log 2>&1; then \
	  echo "== record_state_bad: the bench passed the changed RTL"; exit 1; \
	fi; \
	if ! grep -E "^ERROR cycle [0-9]+: [0-9]+ meta updates" $(UNIT)/record_state_bad.log; then \
	  tail -n 20 $(UNIT)/record_state_bad.log; echo "== record_state_bad: failed, but not on the meta update check"; exit 1; \
	fi
