# Top-level testbench on bad RTL

BENCH_BAD := build/bench_bad

.PHONY: bench-held-reads-bad bench-snoop-after-reset-bad
.PHONY: bench-counterexamples-ack-bad bench-align-hold-bad

# A MemRd that may take the last Req credit must stall the held-read item of
# the credits run with its BISnps unanswered
bench-held-reads-bad:
	@rm -rf $(BENCH_BAD)/held_reads
	@mkdir -p $(BENCH_BAD)/held_reads
	@cp -r rtl model tb scripts tests design.json $(BENCH_BAD)/held_reads/
	patch -s -d $(BENCH_BAD)/held_reads -p1 < tests/cases/bad_read_credit.patch
	@echo "== bench_held_reads_bad (must fail on the held-read item of the credits run)"
	@if $(BENCH_BAD)/held_reads/scripts/run_bench.sh credits > $(BENCH_BAD)/held_reads.log 2>&1; then \
	  echo "== bench_held_reads_bad: the bench passed the changed RTL"; exit 1; \
	fi; \
	log=$(BENCH_BAD)/held_reads/build/bench/test_credits.log; \
	if ! grep -E "held reads, Req 1: BISnp BI-ID [0-9]+ line [0-9]+ has no BIRsp" $$log || \
	   ! grep -E "held reads, Req 4: BISnp BI-ID [0-9]+ line [0-9]+ has no BIRsp" $$log || \
	   ! grep -m 1 -E "MemRd tag [0-9]+ line [0-9]+ spent the last Req credit" $$log; then \
	  tail -n 20 $(BENCH_BAD)/held_reads.log; echo "== bench_held_reads_bad: failed, but not on the held-read checks"; exit 1; \
	fi

# A BISnp dropped while the core is not ready must fail the core_reset run's
# item on BISnps after a core reset
bench-snoop-after-reset-bad:
	@rm -rf $(BENCH_BAD)/snoop_after_reset
	@mkdir -p $(BENCH_BAD)/snoop_after_reset
	@cp -r rtl model tb scripts tests design.json $(BENCH_BAD)/snoop_after_reset/
	patch -s -d $(BENCH_BAD)/snoop_after_reset -p1 < tests/cases/bad_snoop_in_wait.patch
	@echo "== bench_snoop_after_reset_bad (must fail on the BISnps after a core reset)"
	@if $(BENCH_BAD)/snoop_after_reset/scripts/run_bench.sh core_reset > $(BENCH_BAD)/snoop_after_reset.log 2>&1; then \
	  echo "== bench_snoop_after_reset_bad: the bench passed the changed RTL"; exit 1; \
	fi; \
	log=$(BENCH_BAD)/snoop_after_reset/build/bench/test_core_reset.log; \
	if ! grep -E "BISnp after a core reset: first, in the clear on line [0-9]+ BI-ID [0-9]+ got no BIRsp" $$log || \
	   ! grep -E "BISnp after a core reset: late in RESPONSE_WAIT on line [0-9]+ BI-ID [0-9]+ got no BIRsp" $$log || \
	   ! grep -E "BISnp after a core reset: SNOOPS 0, 3 expected" $$log; then \
	  tail -n 20 $(BENCH_BAD)/snoop_after_reset.log; echo "== bench_snoop_after_reset_bad: failed, but not on the BISnp checks"; exit 1; \
	fi

# The second DRS alone committing with half 1, so that a BIConflictAck behind
# it commits with half 0, must fail both items of a read ahead of its line's
# Ack in the counterexamples run
bench-counterexamples-ack-bad:
	@rm -rf $(BENCH_BAD)/ack_behind_drs
	@mkdir -p $(BENCH_BAD)/ack_behind_drs
	@cp -r rtl model tb scripts tests design.json $(BENCH_BAD)/ack_behind_drs/
	patch -s -d $(BENCH_BAD)/ack_behind_drs -p1 < tests/cases/bad_ack_behind_drs.patch
	@echo "== bench_counterexamples_ack_bad (must fail on the records of both ack behind DRS items)"
	@if $(BENCH_BAD)/ack_behind_drs/scripts/run_bench.sh counterexamples > $(BENCH_BAD)/ack_behind_drs.log 2>&1; then \
	  echo "== bench_counterexamples_ack_bad: the bench passed the changed RTL"; exit 1; \
	fi; \
	log=$(BENCH_BAD)/ack_behind_drs/build/bench/test_counterexamples.log; \
	if ! grep -E "ack behind DRS, half 1 failed: 1 error records" $$log || \
	   ! grep -E "ack behind DRS, half 1 lost: 1 error records" $$log; then \
	  tail -n 20 $(BENCH_BAD)/ack_behind_drs.log; echo "== bench_counterexamples_ack_bad: failed, but not on both items"; exit 1; \
	fi

# An alignment that waits for the hold after a flush must fail the core_reset
# and lane_reset runs' items on lanes that restart on one SKP ordered set soon
# after the release. Extra replay requests are shown where they come, since
# they follow only the latest placements.
bench-align-hold-bad:
	@rm -rf $(BENCH_BAD)/align_hold
	@mkdir -p $(BENCH_BAD)/align_hold
	@cp -r rtl model tb scripts tests design.json $(BENCH_BAD)/align_hold/
	patch -s -d $(BENCH_BAD)/align_hold -p1 < tests/cases/bad_align_hold.patch
	@echo "== bench_align_hold_bad (must fail on the alignments after a core reset and a lane reset)"
	@if $(BENCH_BAD)/align_hold/scripts/run_bench.sh core_reset lane_reset > $(BENCH_BAD)/align_hold.log 2>&1; then \
	  echo "== bench_align_hold_bad: the bench passed the changed RTL"; exit 1; \
	fi; \
	core=$(BENCH_BAD)/align_hold/build/bench/test_core_reset.log; \
	lane=$(BENCH_BAD)/align_hold/build/bench/test_lane_reset.log; \
	if ! grep -E "alignment after a core reset: release [0-9]+: REALIGNS [1-9][0-9]*, 0 expected" $$core || \
	   ! grep -E "alignment after a lane reset: release [0-9]+: REALIGNS rose by [2-9][0-9]*, 1 expected" $$lane; then \
	  tail -n 20 $(BENCH_BAD)/align_hold.log; echo "== bench_align_hold_bad: failed, but not on the alignment checks"; exit 1; \
	fi; \
	grep -h -E "alignment after a (core|lane) reset: release [0-9]+: [0-9]+ replay requests" $$core $$lane || true
