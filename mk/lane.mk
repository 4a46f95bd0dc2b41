# Lane unit tests

LANE_BUILD := build/lane_late_clock

.PHONY: test-lane-late-clock test-lane-late-clock-read-bad test-lane-late-clock-write-bad

# A lane clock that first starts 630 core cycles after its reset was released,
# from a power-up state that the pointer crossing checks would take for a crossing
test-lane-late-clock:
	tb/unit/lane/run_late_clock.sh $(LANE_BUILD)/rtl

# Each crossing check armed on its flags alone must fire on the first edge
# that samples the power-up contents
define lane_late_clock_bad
	@rm -rf $(LANE_BUILD)/$(1)
	@mkdir -p $(LANE_BUILD)/$(1)
	@cp -r rtl $(LANE_BUILD)/$(1)/
	patch -s -d $(LANE_BUILD)/$(1) -p1 < tests/cases/$(2)
	@echo "== lane_late_clock_$(1) (must stop on the assertion $(3))"
	@if tb/unit/lane/run_late_clock.sh $(abspath $(LANE_BUILD))/$(1) $(abspath $(LANE_BUILD))/$(1)/rtl \
	    > $(LANE_BUILD)/$(1).log 2>&1; then \
	  echo "== lane_late_clock_$(1): the bench passed the changed RTL"; exit 1; \
	fi; \
	if ! grep -E "Assertion failed in .*u_lane: $(3)" $(LANE_BUILD)/$(1)/late_clock_*.log; then \
	  tail -n 20 $(LANE_BUILD)/$(1).log; echo "== lane_late_clock_$(1): failed, but not on $(3)"; exit 1; \
	fi
endef

test-lane-late-clock-read-bad:
	$(call lane_late_clock_bad,read_bad,bad_read_check_arm.patch,read_gray crossed from 11111 to 01011 over 0 core_clk edges)

test-lane-late-clock-write-bad:
	$(call lane_late_clock_bad,write_bad,bad_write_check_arm.patch,write_gray crossed from 11111 to 01011 over 0 rx_clk edges)

LANE_RESTART_BUILD := build/lane_restart

.PHONY: test-lane-restart test-lane-restart-bad

# Lanes that restart on one SKP ordered set soon after a flush, EB_DEPTH 7 to 12
test-lane-restart:
	tb/unit/lane/run_restart.sh $(LANE_RESTART_BUILD)/rtl

# An alignment that waits for the hold after a flush must fail the restart
# case at every depth
test-lane-restart-bad:
	@rm -rf $(LANE_RESTART_BUILD)/bad
	@mkdir -p $(LANE_RESTART_BUILD)/bad
	@cp -r rtl $(LANE_RESTART_BUILD)/bad/
	patch -s -d $(LANE_RESTART_BUILD)/bad -p1 < tests/cases/bad_align_hold.patch
	@echo "== lane_restart_bad (must fail on the realign events of a restart at every depth)"
	@if tb/unit/lane/run_restart.sh $(abspath $(LANE_RESTART_BUILD))/bad/run $(abspath $(LANE_RESTART_BUILD))/bad/rtl \
	    > $(LANE_RESTART_BUILD)/bad.log 2>&1; then \
	  echo "== lane_restart_bad: the bench passed the changed RTL"; exit 1; \
	fi; \
	for depth in 7 8 9 10 11 12; do \
	  line=$$(grep -h -m 1 -E "^FAIL at .*: restart [0-9]+: .* realign events, [01] expected" \
	    $(LANE_RESTART_BUILD)/bad/run/restart_$${depth}_*.log | head -n 1); \
	  if [ -z "$$line" ]; then \
	    tail -n 20 $(LANE_RESTART_BUILD)/bad.log; echo "== lane_restart_bad: EB_DEPTH $$depth did not fail on a restart"; exit 1; \
	  fi; \
	  echo "EB_DEPTH $$depth: $$line"; \
	done
