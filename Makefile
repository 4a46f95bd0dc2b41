# Sousaphone-HEX build

SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN := sousaphone_hex
BUILD := build/flow
LOGS := $(BUILD)/logs

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/func.sdc
SDC_INPUTS := $(SDC_FILE) $(wildcard constraints/*.tcl)

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit

FLOW_ENV := BUILD_DIR=$(BUILD) SDC_FILE=$(SDC_FILE) RTL_FILES="$(RTL_FILES)"
SETTINGS := flow/settings.tcl flow/load_kit.tcl

ROUTE_SETTINGS := $(SETTINGS) flow/settings_route.tcl
SHIFT_SDC := constraints/shift.sdc
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: synth floorplan stitch place cts route eco final gds ci-place check-floorplan scan-shift FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/3_floorplan.odb
stitch: $(BUILD)/5_scan.odb
place: $(BUILD)/6_dplace.odb
cts: $(BUILD)/7_repair.odb
route: $(BUILD)/9_droute.odb
eco: $(BUILD)/10_eco_route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

ci-place: $(BUILD)/5_scan.odb
	$(call run_tool,ci_checks,$(FLOW_ENV) CHECK_ODB=$(BUILD)/5_scan.odb $(OPENROAD) flow/ci_checks.tcl)
	@grep -E "(PASS|FAIL)" $(LOGS)/ci_checks.log
	$(call run_tool,check_floorplan_scan,$(FLOW_ENV) CHECK_ODB=$(BUILD)/5_scan.odb CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -E "(PASS|FAIL)" $(LOGS)/check_floorplan_scan.log

check-floorplan: $(BUILD)/6_dplace.odb
	$(call run_tool,check_floorplan,$(FLOW_ENV) CHECK_ODB=$(BUILD)/6_dplace.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -E "(PASS|FAIL)" $(LOGS)/check_floorplan.log

# Shift a pattern through every chain of the placed netlist
scan-shift: $(BUILD)/6_dplace.odb
	BUILD=$(BUILD) scripts/scan_shift_sim.sh

# Run one tool with its log, and print the wall time
define run_tool
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	  tail -n 30 $(LOGS)/$(1).log; \
	  echo "== $(1) failed, see $(LOGS)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "== $(1) took $$(( $$(date +%s) - start )) s"
endef

# A stage's digest file changes only when the content of its inputs changes,
# so stages rebuild on content, never on dates
define digest
	@mkdir -p $(BUILD)
	@{ echo "$(1)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.digest: FORCE
	$(call digest,$(RTL_FILES) $(SDC_INPUTS) $(SETTINGS) flow/synth.tcl flow/abc_speed.script flow/synth_vt.tcl)

$(BUILD)/scan.digest: $(BUILD)/1_synth.v FORCE
	$(call digest,$(BUILD)/1_synth.v $(BUILD)/synth/plain_flops.txt $(SETTINGS) flow/scan_replace.tcl)

$(BUILD)/floorplan.digest: $(BUILD)/2_scan.odb FORCE
	$(call digest,$(BUILD)/2_scan.odb $(SETTINGS) flow/floorplan.tcl)

$(BUILD)/pdn.digest: $(BUILD)/3_floorplan.odb FORCE
	$(call digest,$(BUILD)/3_floorplan.odb $(SETTINGS) flow/pdn.tcl)

$(BUILD)/gplace.digest: $(BUILD)/4_pdn.odb FORCE
	$(call digest,$(BUILD)/4_pdn.odb $(SDC_INPUTS) $(SETTINGS) flow/place_global.tcl)

$(BUILD)/stitch.digest: $(BUILD)/5_gplace.odb FORCE
	$(call digest,$(BUILD)/5_gplace.odb $(BUILD)/synth/plain_flops.txt $(SETTINGS) flow/scan_stitch.tcl)

$(BUILD)/dplace.digest: $(BUILD)/5_scan.odb FORCE
	$(call digest,$(BUILD)/5_scan.odb $(SDC_INPUTS) $(SETTINGS) flow/place_detail.tcl)

$(BUILD)/cts.digest: $(BUILD)/6_dplace.odb FORCE
	$(call digest,$(BUILD)/6_dplace.odb $(SDC_INPUTS) $(ROUTE_SETTINGS) flow/cts.tcl)

$(BUILD)/repair.digest: $(BUILD)/7_hold.odb FORCE
	$(call digest,$(BUILD)/7_hold.odb $(SDC_INPUTS) $(ROUTE_SETTINGS) flow/cts_repair.tcl)

$(BUILD)/hold.digest: $(BUILD)/7_cts.odb FORCE
	$(call digest,$(BUILD)/7_cts.odb $(SHIFT_SDC) $(SDC_INPUTS) $(ROUTE_SETTINGS) flow/repair_shift.tcl)

$(BUILD)/groute.digest: $(BUILD)/7_repair.odb FORCE
	$(call digest,$(BUILD)/7_repair.odb $(SDC_INPUTS) $(ROUTE_SETTINGS) flow/route_global.tcl)

$(BUILD)/droute.digest: $(BUILD)/8_groute.odb FORCE
	$(call digest,$(BUILD)/8_groute.odb $(ROUTE_SETTINGS) flow/route_detail.tcl)

$(BUILD)/eco.digest: $(BUILD)/9_droute.odb FORCE
	$(call digest,$(BUILD)/9_droute.odb $(SDC_INPUTS) $(ROUTE_SETTINGS) flow/eco_extract.tcl flow/eco.tcl)

$(BUILD)/eco_route.digest: $(BUILD)/10_eco.odb FORCE
	$(call digest,$(BUILD)/10_eco.odb $(BUILD)/9_droute.spef $(SDC_INPUTS) $(SHIFT_SDC) $(ROUTE_SETTINGS) flow/eco_route.tcl scripts/eco_route.sh)

$(BUILD)/final.digest: $(BUILD)/10_eco_route.odb FORCE
	$(call digest,$(BUILD)/10_eco_route.odb $(ROUTE_SETTINGS) flow/final.tcl)

$(BUILD)/gds.digest: $(BUILD)/final.odb FORCE
	$(call digest,$(BUILD)/final.def flow/gds.sh)

# Stages
$(BUILD)/1_synth.v: $(BUILD)/synth.digest
	$(call run_tool,1_synth,$(FLOW_ENV) $(YOSYS) -c flow/synth.tcl)
	$(call run_tool,1_synth_vt,$(FLOW_ENV) $(OPENROAD) flow/synth_vt.tcl)
	@cat $(BUILD)/synth/cell_count.txt
	cp $(BUILD)/synth/$(DESIGN).v $@

$(BUILD)/2_scan.odb: $(BUILD)/scan.digest
	$(call run_tool,2_scan,$(FLOW_ENV) $(OPENROAD) flow/scan_replace.tcl)

$(BUILD)/3_floorplan.odb: $(BUILD)/floorplan.digest
	$(call run_tool,3_floorplan,$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl)

$(BUILD)/4_pdn.odb: $(BUILD)/pdn.digest
	$(call run_tool,4_pdn,$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl)

$(BUILD)/5_gplace.odb: $(BUILD)/gplace.digest
	$(call run_tool,5_gplace,$(FLOW_ENV) $(OPENROAD) flow/place_global.tcl)
	@sed -n '/^Worst setup slack per clock (global placement, SS)/,/^wns/p' $(LOGS)/5_gplace.log

$(BUILD)/5_scan.odb: $(BUILD)/stitch.digest
	$(call run_tool,5_scan,$(FLOW_ENV) $(OPENROAD) flow/scan_stitch.tcl)
	@sed -n '/^Scan chains:/p' $(LOGS)/5_scan.log

$(BUILD)/6_dplace.odb: $(BUILD)/dplace.digest
	$(call run_tool,6_dplace,$(FLOW_ENV) $(OPENROAD) flow/place_detail.tcl)
	@sed -n '/^Worst setup slack per clock/,/^wns/p' $(LOGS)/6_dplace.log

$(BUILD)/7_cts.odb: $(BUILD)/cts.digest
	$(call run_tool,7_cts,$(FLOW_ENV) $(OPENROAD) flow/cts.tcl)
	@grep -E "^Clock .* gates|Memory clock|Clock cells" $(LOGS)/7_cts.log

# Repair of the shift paths first, in a session of its own with the shift
# constraints: it cannot see the functional setup, so the functional repair
# after it takes out what hurts setup and repairs hold behind the split
$(BUILD)/7_hold.odb: $(BUILD)/hold.digest
	$(call run_tool,7_hold,$(FLOW_ENV) SDC_FILE=$(SHIFT_SDC) $(OPENROAD) flow/repair_shift.tcl)
	@sed -n '/^Worst hold slack per clock (shift, after repair/,/^  scan_clk/p' $(LOGS)/7_hold.log

$(BUILD)/7_repair.odb: $(BUILD)/repair.digest
	$(call run_tool,7_repair,$(FLOW_ENV) REPAIR_INPUT=7_hold.odb REPAIR_OUTPUT=7_repair.odb $(OPENROAD) flow/cts_repair.tcl)
	@sed -n '/^Worst setup slack per clock (func, after repair/,/^wns/p' $(LOGS)/7_repair.log

$(BUILD)/8_groute.odb: $(BUILD)/groute.digest
	$(call run_tool,8_groute,$(FLOW_ENV) $(OPENROAD) flow/route_global.tcl)
	@sed -n '/^Worst setup slack per clock (global route after repair/,/^wns/p' $(LOGS)/8_groute.log

$(BUILD)/9_droute.odb: $(BUILD)/droute.digest
	$(call run_tool,9_droute,$(FLOW_ENV) $(OPENROAD) flow/route_detail.tcl)
	@grep -E "DRT-0199|Total wire length|Number of violations" $(LOGS)/9_droute.log | tail -n 3

# The last violations, by script on the routed database
$(BUILD)/10_eco.odb: $(BUILD)/eco.digest
	$(call run_tool,10_eco_extract,$(FLOW_ENV) $(OPENROAD) flow/eco_extract.tcl)
	$(call run_tool,10_eco,$(FLOW_ENV) $(OPENROAD) flow/eco.tcl)
	@grep -E "^ECO" $(LOGS)/10_eco.log

# Hold buffers where the flavour ECO could not mend hold, placed and routed
$(BUILD)/10_eco_route.odb: $(BUILD)/eco_route.digest
	$(call run_tool,10_eco_route,$(FLOW_ENV) OPENROAD="$(OPENROAD)" scripts/eco_route.sh)
	@grep -E "^(ECO route|eco_route)" $(LOGS)/10_eco_route.log

$(BUILD)/final.odb: $(BUILD)/final.digest
	$(call run_tool,final,$(FLOW_ENV) FINAL_INPUT=10_eco_route.odb $(OPENROAD) flow/final.tcl)

$(BUILD)/final.gds: $(BUILD)/gds.digest
	$(call run_tool,gds,BUILD_DIR=$(BUILD) KLAYOUT=$(KLAYOUT) flow/gds.sh)

# Hand-off views. To try the scripts on a placed database, point VIEW_ODB
# and VIEW_GDS at it and set VIEW_PARASITICS=estimate
VIEW_DIR := $(BUILD)/views
VIEW_ODB ?= $(BUILD)/final.odb
VIEW_GDS ?= $(BUILD)/final.gds
VIEW_PARASITICS ?= extract
VIEW_ENV := $(FLOW_ENV) VIEW_ODB=$(VIEW_ODB) VIEW_PARASITICS=$(VIEW_PARASITICS)
VIEW_FILES := sousaphone_hex.gds sousaphone_hex.lef sousaphone_hex.v sousaphone_hex_physical.v \
  sousaphone_hex_SS.lib sousaphone_hex_TT.lib sousaphone_hex_FF.lib \
  sousaphone_hex_SS.spef sousaphone_hex_FF.spef sousaphone_hex_func.sdc sousaphone_hex_shift.sdc

# Netlists, abstract and parasitics, then the constraints by mode, then
# Liberty for each corner in a session of its own
.PHONY: views
views: $(VIEW_ODB) $(VIEW_GDS)
	rm -rf $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) $(BUILD)/views_work
	$(call run_tool,views_layout,$(VIEW_ENV) $(OPENROAD) flow/views_layout.tcl)
	@grep -E "^(Netlists|Abstract|  VDD|  VSS)" $(LOGS)/views_layout.log
	$(call run_tool,views_sdc_func,$(VIEW_ENV) VIEW_MODE=func $(OPENROAD) flow/views_sdc.tcl)
	$(call run_tool,views_sdc_shift,$(VIEW_ENV) VIEW_MODE=shift $(OPENROAD) flow/views_sdc.tcl)
	$(call run_tool,views_SS,$(VIEW_ENV) VIEW_CORNER=SS $(OPENROAD) flow/views.tcl)
	$(call run_tool,views_TT,$(VIEW_ENV) VIEW_CORNER=TT $(OPENROAD) flow/views.tcl)
	$(call run_tool,views_FF,$(VIEW_ENV) VIEW_CORNER=FF $(OPENROAD) flow/views.tcl)
	cp $(VIEW_GDS) $(VIEW_DIR)/sousaphone_hex.gds
	@for view in $(VIEW_FILES); do \
	  if [ ! -s $(VIEW_DIR)/$$view ]; then echo "== views: $$view is missing or empty"; exit 1; fi; \
	done
	@echo "== views: $(words $(VIEW_FILES)) views in $(VIEW_DIR)"

FORCE:

# Own checks on bad inputs. Each target passes only when the check fails,
# and fails on the item that was planted
define expect_failure
	@mkdir -p $(LOGS)
	@echo "== $(1) (must fail on $(3))"
	@if $(2) > $(LOGS)/$(1).log 2>&1; then \
	  echo "== $(1): the check passed a bad input"; exit 1; \
	fi; \
	for item in $(3); do \
	  if ! grep -E -q "^$$item +FAIL" $(LOGS)/$(1).log; then \
	    tail -n 20 $(LOGS)/$(1).log; echo "== $(1): failed, but not on $$item"; exit 1; \
	  fi; \
	  grep -E "^$$item +FAIL" $(LOGS)/$(1).log; \
	done
endef

.PHONY: check-floorplan-bad check-ci-bad scan-shift-bad
check-floorplan-bad: $(BUILD)/5_scan.odb
	$(call run_tool,bad_macro_orientation,SOURCE_ODB=$(BUILD)/5_scan.odb TARGET_ODB=$(BUILD)/bad/macro_r180.odb $(OPENROAD) tests/cases/bad_macro_orientation.tcl)
	$(call expect_failure,check_floorplan_bad,$(FLOW_ENV) CHECK_ODB=$(BUILD)/bad/macro_r180.odb CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl,macro_orientation)
	$(call run_tool,bad_scan_chains,BUILD_DIR=$(BUILD) TARGET_ODB=$(BUILD)/bad/scan_chains.odb $(OPENROAD) tests/cases/bad_scan_chains.tcl)
	$(call expect_failure,check_floorplan_bad_chains,$(FLOW_ENV) CHECK_ODB=$(BUILD)/bad/scan_chains.odb CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl,chain_ports chain_domains chain_lengths chain_synchronizers chain_ends)

check-ci-bad: $(BUILD)/5_scan.odb
	$(call run_tool,bad_ci_database,SOURCE_ODB=$(BUILD)/5_scan.odb TARGET_ODB=$(BUILD)/bad/overlap_loose_supply.odb $(OPENROAD) tests/cases/bad_ci_database.tcl)
	$(call expect_failure,ci_checks_bad,$(FLOW_ENV) CHECK_ODB=$(BUILD)/bad/overlap_loose_supply.odb $(OPENROAD) flow/ci_checks.tcl,macros_legal supply_pins)
	$(call expect_failure,ci_checks_bad_constraints,BUILD_DIR=$(BUILD) SDC_FILE=tests/cases/bad_constraints.sdc CHECK_ODB=$(BUILD)/5_scan.odb $(OPENROAD) flow/ci_checks.tcl,sdc_matches check_setup)

scan-shift-bad: $(BUILD)/6_dplace.odb
	$(call run_tool,bad_scan_netlist,BUILD_DIR=$(BUILD) TARGET_NETLIST=$(BUILD)/bad/scan_swapped.v $(OPENROAD) tests/cases/bad_scan_netlist.tcl)
	@if BUILD=$(BUILD) SCAN_NETLIST=$(BUILD)/bad/scan_swapped.v SCAN_SIM_DIR=$(BUILD)/bad/scan_sim scripts/scan_shift_sim.sh > $(LOGS)/scan_shift_bad.log 2>&1; then \
	  echo "== scan_shift_bad: the simulation passed a bad netlist"; exit 1; \
	fi; \
	if ! grep -E -q "^chain +7 .*FAIL$$" $(LOGS)/scan_shift_bad.log; then \
	  tail -n 20 $(LOGS)/scan_shift_bad.log; echo "== scan_shift_bad: failed, but not on chain 7"; exit 1; \
	fi; \
	grep -E "FAIL" $(LOGS)/scan_shift_bad.log

# Testbench, outside signoff
.PHONY: bench
bench:
	scripts/run_bench.sh

# Protocol models, outside CI
include model/murphi/Makefile.inc

# Every stage to GDS, the views, then the whole sign-off run and the own reports (hours)
.PHONY: signoff
signoff: $(BUILD)/final.gds views
	BUILD=$(BUILD) scripts/release_checks.sh

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh
include $(sort $(wildcard mk/*.mk))
