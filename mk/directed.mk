# Directed unit tests

UNIT ?= build/unit

.PHONY: test-record-state test-record-state-bad test-record-state-early test-record-state-early-bad
.PHONY: test-receive-latency test-receive-latency-bad

RECEIVE_LATENCY_CASES := half0 half0-ack half0-resolved half0-same-line half1-slot6 half1-same-line \
    full-drs full-drs-after half1-failed half1-lost pair-resolve pair-resolve-behind \
    ack-behind-drs-failed ack-behind-drs-lost

.PHONY: $(addprefix test-receive-latency-,$(RECEIVE_LATENCY_CASES)) test-receive-latency-cases test-receive-latency-half0-bad
.PHONY: test-checker-seeds test-checker-seeds-bad
.PHONY: test-receive-latency-half1-failed-bad test-receive-latency-half1-lost-bad test-receive-latency-pair-resolve-bad

# Record 2's line state after old copies and a completion ahead of its
# request, with that line issued as lane 0 frees line 2
test-record-state:
	tb/unit/tracker/run_directed.sh hex_record_state_tb $(abspath $(UNIT))/record_state

# Record 2 blind to the issue of its own tag, and bit 1 of lane 0's retire
# line inverted in its issue case, must break the meta update check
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

# The same case with the early read on line 40: the record of the completion
# ahead of its request must follow the issue of its tag, not keep the resolved
# state of its previous line
test-record-state-early:
	tb/unit/tracker/run_directed.sh hex_record_state_tb $(abspath $(UNIT))/record_state_early $(abspath rtl) +early_line=40

# Record 2 blind to the issue of its own tag must break the meta update check
test-record-state-early-bad:
	@rm -rf $(UNIT)/record_state_early_bad
	@mkdir -p $(UNIT)/record_state_early_bad
	@cp -r rtl $(UNIT)/record_state_early_bad/
	patch -s -d $(UNIT)/record_state_early_bad -p1 < tests/cases/bad_record_follow.patch
	@echo "== record_state_early_bad (must fail on the meta update check)"
	@if tb/unit/tracker/run_directed.sh hex_record_state_tb $(abspath $(UNIT))/record_state_early_bad \
	    $(abspath $(UNIT))/record_state_early_bad/rtl +early_line=40 > $(UNIT)/record_state_early_bad.log 2>&1; then \
	  echo "== record_state_early_bad: the bench passed the changed RTL"; exit 1; \
	fi; \
	if ! grep -E "^ERROR cycle [0-9]+: [0-9]+ meta updates" $(UNIT)/record_state_early_bad.log; then \
	  tail -n 20 $(UNIT)/record_state_early_bad.log; echo "== record_state_early_bad: failed, but not on the meta update check"; exit 1; \
	fi

# Receive latency of the worst legal half: eight completions on tracker macro 0,
# then a flit whose half 1 holds three BISnps ahead of a BIConflictAck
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

# The other sequences of the commit queue count, one case each: half 0 timed
# at slot 3 behind three BISnps (a Cmp, the held snoop's BIConflictAck, the
# resolved DRS, and that DRS behind a new BISnp of its own line), and half 1
# timed at slot 6, and at slot 7 behind a BISnp of the resolved DRS's line.
# Then half 1 timed at slot 7 behind three DRS and three BISnps, half 0
# timed at slot 3 behind three full flits on macro 0, half 1 failing or
# lost and its flit replayed, and a BISnp, its line's DRS and a resolving
# BIConflictAck in one half, after an idle flit and behind eight retires.
# Last, a read served ahead of its line's BIConflictAck as the flit's second
# DRS, with the Ack in slot 3 and half 1 failing or lost: the read must
# commit first and be checked against S, with no record
$(addprefix test-receive-latency-,$(RECEIVE_LATENCY_CASES)): test-receive-latency-%:
	tb/unit/tracker/run_directed.sh hex_receive_latency_tb $(abspath $(UNIT))/receive_latency_$(subst -,_,$*) $(abspath rtl) \
	    +case=$(subst -,_,$*)

test-receive-latency-cases: test-receive-latency $(addprefix test-receive-latency-,$(RECEIVE_LATENCY_CASES))

# A budget of 7 cycles must fail the half 0 case on its first tag retire
test-receive-latency-half0-bad:
	@mkdir -p $(UNIT)
	@echo "== receive_latency_half0_bad (must fail on the first tag retire figure)"
	@if tb/unit/tracker/run_directed.sh hex_receive_latency_tb $(abspath $(UNIT))/receive_latency_half0_bad $(abspath rtl) \
	    +case=half0 +budget=7 > $(UNIT)/receive_latency_half0_bad.log 2>&1; then \
	  echo "== receive_latency_half0_bad: the bench passed"; exit 1; \
	fi; \
	if ! grep -E "^ERROR cycle [0-9]+: receive latency [0-9]+ cycles to the first tag retire" $(UNIT)/receive_latency_half0_bad.log; then \
	  tail -n 20 $(UNIT)/receive_latency_half0_bad.log; echo "== receive_latency_half0_bad: failed, but not on the first tag retire figure"; exit 1; \
	fi

# The checker unit bench at seeds 1 to 40, built once
test-checker-seeds:
	tb/unit/tracker/run_seeds.sh $(abspath $(UNIT))/checker_seeds

# A read whose BIConflictAck came first, expecting the opposite of the snoop's
# meta-state, must break the meta update check
test-checker-seeds-bad:
	@rm -rf $(UNIT)/checker_seeds_bad
	@mkdir -p $(UNIT)/checker_seeds_bad
	@cp -r rtl $(UNIT)/checker_seeds_bad/
	patch -s -d $(UNIT)/checker_seeds_bad -p1 < tests/cases/bad_checker_seeds.patch
	@echo "== checker_seeds_bad (must fail on the meta update check)"
	@if tb/unit/tracker/run_seeds.sh $(abspath $(UNIT))/checker_seeds_bad $(abspath $(UNIT))/checker_seeds_bad/rtl \
	    > $(UNIT)/checker_seeds_bad.log 2>&1; then \
	  echo "== checker_seeds_bad: the seeds passed the changed RTL"; exit 1; \
	fi; \
	tail -n 1 $(UNIT)/checker_seeds_bad.log; \
	if ! grep -q -E "^== hex_checker_tb seeds [0-9]+ to [0-9]+: [0-9]+ passed, [1-9][0-9]* failed" $(UNIT)/checker_seeds_bad.log || \
	   ! grep -q -E "^ERROR cycle [0-9]+: meta update line [0-9]+ state [0-9]+, expected" $(UNIT)/checker_seeds_bad/seed_*.log; then \
	  tail -n 20 $(UNIT)/checker_seeds_bad.log; echo "== checker_seeds_bad: failed, but not on the meta update check"; exit 1; \
	fi; \
	grep -h -m 1 -E "^ERROR cycle [0-9]+: meta update line" $(UNIT)/checker_seeds_bad/seed_*.log | head -n 3; \
	echo "== checker_seeds_bad: $$(grep -l -E "^ERROR cycle [0-9]+: meta update line" $(UNIT)/checker_seeds_bad/seed_*.log | wc -l) seeds fail on the meta update check"

# The second DRS committing on half 0's verdict must break the check that
# the items behind it wait for half 1's failing verdict
test-receive-latency-half1-failed-bad:
	@rm -rf $(UNIT)/receive_latency_half1_failed_bad
	@mkdir -p $(UNIT)/receive_latency_half1_failed_bad
	@cp -r rtl $(UNIT)/receive_latency_half1_failed_bad/
	patch -s -d $(UNIT)/receive_latency_half1_failed_bad -p1 < tests/cases/bad_second_drs_half.patch
	@echo "== receive_latency_half1_failed_bad (must fail on the Cmp behind the second DRS)"
	@if tb/unit/tracker/run_directed.sh hex_receive_latency_tb $(abspath $(UNIT))/receive_latency_half1_failed_bad \
	    $(abspath $(UNIT))/receive_latency_half1_failed_bad/rtl +case=half1_failed > $(UNIT)/receive_latency_half1_failed_bad.log 2>&1; then \
	  echo "== receive_latency_half1_failed_bad: the bench passed the changed RTL"; exit 1; \
	fi; \
	if ! grep -E "^ERROR cycle [0-9]+: Cmp of tag [0-9]+ \(slot 2\) at cycle [0-9]+, not after the failing verdict" \
	    $(UNIT)/receive_latency_half1_failed_bad.log; then \
	  tail -n 20 $(UNIT)/receive_latency_half1_failed_bad.log; \
	  echo "== receive_latency_half1_failed_bad: failed, but not on the Cmp behind the second DRS"; exit 1; \
	fi

# A returned copy accepted again, without the consumed flag, must break the
# check that the DRS ahead of its second DRS commits once. The BISnp behind
# the second DRS commits with half 1 and is rightly taken from that copy.
test-receive-latency-half1-lost-bad:
	@mkdir -p $(UNIT)
	@echo "== receive_latency_half1_lost_bad (must fail on the slot 0 DRS committed twice)"
	@if tb/unit/tracker/run_directed.sh hex_receive_latency_tb $(abspath $(UNIT))/receive_latency_half1_lost_bad $(abspath rtl) \
	    +case=half1_lost +replay_accepted > $(UNIT)/receive_latency_half1_lost_bad.log 2>&1; then \
	  echo "== receive_latency_half1_lost_bad: the bench passed"; exit 1; \
	fi; \
	if ! grep -E "^ERROR cycle [0-9]+: DRS of tag [0-9]+ \(slot 0\) committed 2 times" $(UNIT)/receive_latency_half1_lost_bad.log; then \
	  tail -n 20 $(UNIT)/receive_latency_half1_lost_bad.log; \
	  echo "== receive_latency_half1_lost_bad: failed, but not on the slot 0 DRS committed twice"; exit 1; \
	fi

# Two BIConflictAcks allowed to commit together, and a resolve for every
# ack, must break the resolve monitor twice
test-receive-latency-pair-resolve-bad:
	@rm -rf $(UNIT)/receive_latency_pair_resolve_bad
	@mkdir -p $(UNIT)/receive_latency_pair_resolve_bad
	@cp -r rtl $(UNIT)/receive_latency_pair_resolve_bad/
	patch -s -d $(UNIT)/receive_latency_pair_resolve_bad -p1 < tests/cases/bad_resolve_pair.patch
	@echo "== receive_latency_pair_resolve_bad (must fail on two resolves in a cycle and on a resolve with no request)"
	@if tb/unit/tracker/run_directed.sh hex_receive_latency_tb $(abspath $(UNIT))/receive_latency_pair_resolve_bad \
	    $(abspath $(UNIT))/receive_latency_pair_resolve_bad/rtl +case=pair_resolve > $(UNIT)/receive_latency_pair_resolve_bad.log 2>&1; then \
	  echo "== receive_latency_pair_resolve_bad: the bench passed the changed RTL"; exit 1; \
	fi; \
	if ! grep -E "^ERROR cycle [0-9]+: 2 resolves needed in one cycle" $(UNIT)/receive_latency_pair_resolve_bad.log || \
	   ! grep -E "^ERROR cycle [0-9]+: resolve of line [0-9]+, which has no request in flight" $(UNIT)/receive_latency_pair_resolve_bad.log; then \
	  tail -n 20 $(UNIT)/receive_latency_pair_resolve_bad.log; \
	  echo "== receive_latency_pair_resolve_bad: failed, but not on both resolve checks"; exit 1; \
	fi

.PHONY: test-receive-latency-ack-behind-drs-failed-bad

# The second DRS alone committing with half 1, so that the BIConflictAck
# behind it commits with half 0, must break the check of their order
test-receive-latency-ack-behind-drs-failed-bad:
	@rm -rf $(UNIT)/receive_latency_ack_behind_drs_failed_bad
	@mkdir -p $(UNIT)/receive_latency_ack_behind_drs_failed_bad
	@cp -r rtl $(UNIT)/receive_latency_ack_behind_drs_failed_bad/
	patch -s -d $(UNIT)/receive_latency_ack_behind_drs_failed_bad -p1 < tests/cases/bad_ack_behind_drs.patch
	@echo "== receive_latency_ack_behind_drs_failed_bad (must fail on the BIConflictAck ahead of DRS R)"
	@if tb/unit/tracker/run_directed.sh hex_receive_latency_tb $(abspath $(UNIT))/receive_latency_ack_behind_drs_failed_bad \
	    $(abspath $(UNIT))/receive_latency_ack_behind_drs_failed_bad/rtl +case=ack_behind_drs_failed \
	    > $(UNIT)/receive_latency_ack_behind_drs_failed_bad.log 2>&1; then \
	  echo "== receive_latency_ack_behind_drs_failed_bad: the bench passed the changed RTL"; exit 1; \
	fi; \
	if ! grep -E "^ERROR cycle [0-9]+: BIConflictAck C of tag [0-9]+ \(slot 3\) committed at cycle [0-9]+, ahead of DRS R" \
	    $(UNIT)/receive_latency_ack_behind_drs_failed_bad.log; then \
	  tail -n 20 $(UNIT)/receive_latency_ack_behind_drs_failed_bad.log; \
	  echo "== receive_latency_ack_behind_drs_failed_bad: failed, but not on the order of the Ack and DRS R"; exit 1; \
	fi

.PHONY: test-receive-latency-half1-order-bad

# The messages behind the second DRS committing with half 0, as the second
# DRS alone waits for half 1, must break the check that the returned copy
# brings them back behind that DRS
test-receive-latency-half1-order-bad:
	@rm -rf $(UNIT)/receive_latency_half1_order_bad
	@mkdir -p $(UNIT)/receive_latency_half1_order_bad
	@cp -r rtl $(UNIT)/receive_latency_half1_order_bad/
	patch -s -d $(UNIT)/receive_latency_half1_order_bad -p1 < tests/cases/bad_ack_behind_drs.patch
	@echo "== receive_latency_half1_order_bad (must fail on the Cmp ahead of the second DRS)"
	@if tb/unit/tracker/run_directed.sh hex_receive_latency_tb $(abspath $(UNIT))/receive_latency_half1_order_bad \
	    $(abspath $(UNIT))/receive_latency_half1_order_bad/rtl +case=half1_lost > $(UNIT)/receive_latency_half1_order_bad.log 2>&1; then \
	  echo "== receive_latency_half1_order_bad: the bench passed the changed RTL"; exit 1; \
	fi; \
	if ! grep -E "^ERROR cycle [0-9]+: Cmp of tag [0-9]+ \(slot 2\) committed at cycle [0-9]+ lane [01], not behind DRS of tag [0-9]+ \(slot 1\)" \
	    $(UNIT)/receive_latency_half1_order_bad.log; then \
	  tail -n 20 $(UNIT)/receive_latency_half1_order_bad.log; \
	  echo "== receive_latency_half1_order_bad: failed, but not on the Cmp ahead of the second DRS"; exit 1; \
	fi
