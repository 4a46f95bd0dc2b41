# Proofs

FORMAL ?= build/formal

.PHONY: proof-beat-buffer proof-beat-buffer-bad

# The checker's buffered head beat never waits while a second beat comes
# (mutant 0 of the sign-off draw), and the cover shows that a beat is buffered
# under the same rules. A proof still open after 30 minutes fails.
proof-beat-buffer:
	@mkdir -p $(FORMAL)
	cd tb/formal && timeout 1800 sby -f -d $(abspath $(FORMAL))/beat_buffer beat_buffer.sby prove
	cd tb/formal && timeout 1800 sby -f -d $(abspath $(FORMAL))/beat_buffer_cover beat_buffer.sby cover

# A flit cut short with no gap after it must break the buffer assertion itself
proof-beat-buffer-bad:
	@mkdir -p $(FORMAL)
	@echo "== beat_buffer_bad (must fail on the buffer assertion)"
	@if (cd tests/cases && sby -f -d $(abspath $(FORMAL))/beat_buffer_bad bad_beat_buffer.sby) > $(FORMAL)/beat_buffer_bad.log 2>&1; then \
	  echo "== beat_buffer_bad: the proof passed a bad input"; exit 1; \
	fi; \
	line=$$(grep -n "assert (!(u_checker.beat_push" tb/formal/beat_buffer_proof.sv | cut -d: -f1); \
	if ! grep -E "summary: +failed assertion .*beat_buffer_proof.sv:$$line\." $(FORMAL)/beat_buffer_bad.log; then \
	  tail -n 20 $(FORMAL)/beat_buffer_bad.log; echo "== beat_buffer_bad: failed, but not on the buffer assertion"; exit 1; \
	fi

.PHONY: proof-receive-latency proof-receive-latency-bad

# The receive latency is at most 8 cycles for flits back to back with every
# half accepted. The proof is k-induction with its lemmas, and an hour without
# a result fails as undecided. The bounded runs from reset, one with idle
# cycles anywhere, and the cover that reaches a figure of 8 run either way.
proof-receive-latency:
	@mkdir -p $(FORMAL)
	@proved=1; \
	(cd tb/formal && timeout 3600 sby -f -d $(abspath $(FORMAL))/receive_latency receive_latency.sby prove) || proved=0; \
	(cd tb/formal && timeout 3600 sby -f -d $(abspath $(FORMAL))/receive_latency_bmc receive_latency.sby bmc) || exit 1; \
	(cd tb/formal && timeout 3600 sby -f -d $(abspath $(FORMAL))/receive_latency_gaps receive_latency.sby gaps) || exit 1; \
	(cd tb/formal && timeout 3600 sby -f -d $(abspath $(FORMAL))/receive_latency_cover receive_latency.sby cover) || exit 1; \
	if [ $$proved -eq 0 ]; then \
	  echo "== receive_latency: undecided, the induction did not close; the bounded runs and the cover passed"; exit 1; \
	fi

# A pair rule that keeps every BISnp apart from another BISnp and from a
# BIConflictAck, as before the second snoop port, must give a figure over 8
# on the latency assertion itself
proof-receive-latency-bad:
	@rm -rf $(FORMAL)/receive_latency_bad_tree
	@mkdir -p $(FORMAL)/receive_latency_bad_tree/tb
	@cp -r rtl $(FORMAL)/receive_latency_bad_tree/
	@cp -r tb/formal $(FORMAL)/receive_latency_bad_tree/tb/
	patch -s -d $(FORMAL)/receive_latency_bad_tree -p1 < tests/cases/bad_receive_latency.patch
	@echo "== receive_latency_bad (must fail on the latency assertion)"
	@if (cd $(FORMAL)/receive_latency_bad_tree/tb/formal && timeout 3600 sby -f -d $(abspath $(FORMAL))/receive_latency_bad receive_latency.sby bad) \
	    > $(FORMAL)/receive_latency_bad.log 2>&1; then \
	  echo "== receive_latency_bad: the proof passed the changed RTL"; exit 1; \
	fi; \
	line=$$(grep -n "assert (!latency_valid" tb/formal/receive_latency_proof.sv | cut -d: -f1); \
	if ! grep -E "summary: +failed assertion .*receive_latency_proof.sv:$$line\." $(FORMAL)/receive_latency_bad.log; then \
	  tail -n 20 $(FORMAL)/receive_latency_bad.log; echo "== receive_latency_bad: failed, but not on the latency assertion"; exit 1; \
	fi
