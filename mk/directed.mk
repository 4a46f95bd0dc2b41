# Directed unit tests

UNIT ?= build/unit

.PHONY: test-record-state test-record-state-bad test-receive-latency test-receive-latency-bad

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

# Receive latency of the worst legal half: eight completions on tracker macro 0,
# then a flit whose half 1 holds three BISnps ahead of a BIConflictAck. It
# fails while the commit queue takes 10 cycles against the budget of 8.
test-receive-latency:
	tb/unit/tracker/run_directed.sh hex_receive_latency_tb $(abspath $(UNIT))/receive_latency

# A budget of 6 cycles must fail the first message figure, and verdict stamps
# one cycle early must fail the compare with the LATENCY figures
test-receive-latency-bad:
	@mkdir -p $(UNIT)
	@echo "== receive_latency_bad (must fail on the first message figure and the LATENCY compare)"
	@if tb/unit/tracker/run_directed.sh hex_receive_latency_tb $(abspath $(UNIT))/receive_latency_bad $(abspath rtl) \
	    +budget=6 +stamp_early=1 > $(UNIT)/receive_latency_bad.log 2>&1; then \
	  echo "== receive_latency_bad: the bench passed"; exit 1; \
	fi; \
	if ! grep -E "^ERROR cycle [0-9]+: receive latency [0-9]+ cycles to the first message" $(UNIT)/receive_latency_bad.log || \
	   ! grep -m 1 -E "^ERROR cycle [0-9]+: copy [0-9]+ half [01]: LATENCY figure" $(UNIT)/receive_latency_bad.log; then \
	  tail -n 20 $(UNIT)/receive_latency_bad.log; echo "== receive_latency_bad: failed, but not on both checks"; exit 1; \
	fi
