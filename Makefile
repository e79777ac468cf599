# Obelisk-OFM

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Content stamps
# A stage depends on a stamp that holds the SHA-256 of its inputs. The stamp is rewritten only when that
# content changes, so a new checkout or a touched file redoes nothing.
content_stamp = mkdir -p $(@D) && { $(1); } > $@.new && if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

include tools/flow.mk
include tools/netlist_sim.mk

# View rules of every revision, once every level's results folder is set
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call VIEW_RULES,$(revision))))

SIGNOFF_CONFIG ?= signoff/obelisk_ofm.toml
FLOORPLAN_CHECK := scripts/check_floorplan.tcl

.PHONY: signoff-run-m1 release-run-m1 record-m1 mask-xor picture-m1 clock-check-m1 pin-match-m1
.PHONY: all paths-135 early-135 clock-check-135 pin-plan-check pin-match-135 picture-135 signoff-run-135 release-run-135 record-135 fill-trial fill-trial-config antenna-strict antenna-views pin-tables scan-views scan-views-check gating-timing gate-activity power-groups paths paths-eco signoff signoff-run signoff-run-eco signoff-runs release release-run release-run-eco record-eco eco-sdc-check clock-check-eco picture-eco ci own-checks floorplan-faults eco-budgets model-check rtl-lint bench early check-floorplan placed-timing clock-check picture clean FORCE

all: signoff

# RTL lint
rtl-lint: $(LINT_CELLS)
	$(RTL_LINT)

# Testbench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Reference model self-tests and the stored cases against the model
model-check:
	python3 model/test_model.py
	python3 model/ofm_model.py case --check

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOORPLAN_CHECK)
	$(FLOORPLAN_CHECK_RUN)

# The floorplan check on broken inputs
# A synthesis report with 10% more cell area must fail the utilization check, and a DEF whose die is 200 um
# narrower than its core must fail the outline check.
FLOORPLAN_FAULTS := $(BUILD)/floorplan_faults

floorplan-faults: $(PLACED_DEF) $(FLOORPLAN_CHECK)
	rm -rf $(FLOORPLAN_FAULTS)
	mkdir -p $(FLOORPLAN_FAULTS)
	awk '$$1 == "stdcell_area_um2" {$$2 = $$2 * 1.1} {print}' $(SYNTH_DIR)/report.txt > $(FLOORPLAN_FAULTS)/report.txt
	awk '/^DIEAREA/ {$$7 = $$7 - 200000} {print}' $(PLACED_DEF) > $(FLOORPLAN_FAULTS)/narrow.def
	! SYNTH_REPORT=$(abspath $(FLOORPLAN_FAULTS))/report.txt $(FLOORPLAN_CHECK_RUN) > $(FLOORPLAN_FAULTS)/utilization.log 2>&1
	grep 'check_floorplan: FAIL utilization: starting utilization' $(FLOORPLAN_FAULTS)/utilization.log
	! FLOORPLAN_CHECK_INPUT=$(abspath $(FLOORPLAN_FAULTS))/narrow.def $(FLOORPLAN_CHECK_RUN) > $(FLOORPLAN_FAULTS)/outline.log 2>&1
	grep 'check_floorplan: FAIL outline: core outside the die' $(FLOORPLAN_FAULTS)/outline.log
	@echo "floorplan-faults: both broken inputs fail their check"

# Setup slack of the detailed placement, before and after repair
placed-timing: $(FLOW_RESULTS)/3_place.odb scripts/placed_timing.tcl
	$(PLACED_TIMING_RUN) | grep placed_timing:

# Clock insertion delay and skew of the final layout
clock-check: $(FLOW_RESULTS)/6_final.gds scripts/clock_tree.tcl
	$(CLOCK_CHECK_RUN) | grep clock_tree:

# The ECO revision's port budgets on the base layout, and the same at 90%, which must fail
PLATFORM_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_BUDGETS_RUN = FINAL_NETLIST=$(FLOW_RESULTS)/6_final.v FINAL_SPEF=$(FLOW_RESULTS)/6_final.spef \
  SLOW_LIBS="$(PLATFORM_SLOW_LIB) $(SRAM_SLOW_LIBS)" sta -no_splash -exit scripts/eco_budgets.tcl

eco-budgets: $(FLOW_RESULTS)/6_final.gds scripts/eco_budgets.tcl
	mkdir -p $(BUILD)/eco_budgets
	$(ECO_BUDGETS_RUN) > $(BUILD)/eco_budgets/base.log 2>&1 || { tail -3 $(BUILD)/eco_budgets/base.log; exit 1; }
	grep eco_budgets: $(BUILD)/eco_budgets/base.log
	! VM_PCT=90 FAULT_PCT=90 $(ECO_BUDGETS_RUN) > $(BUILD)/eco_budgets/tight.log 2>&1
	grep 'eco_budgets: FAIL .* groups miss the ECO budgets' $(BUILD)/eco_budgets/tight.log

# Worst paths per group and interface, from sign-off's parasitics
# Run a whole sign-off first, which writes the parasitics of each corner. paths-eco times the ECO
# revision the same way, with its own netlist, parasitics and constraints, and paths-135 the 135 MHz level.
PATHS_DIR ?= $(BUILD)/paths
PATHS_NETLIST ?= $(FLOW_RESULTS)/6_final.v
PATHS_DEF ?= $(FLOW_RESULTS)/6_final.def
PATHS_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)/parasitics
PATHS_SDC_DIR ?= constraints
PATHS_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PATHS_RUNS := func.slow_1p08V_125C shift.slow_1p08V_125C func.fast_1p32V_m40C shift.fast_1p32V_m40C

# The kit has no fast SRAM view at -40 C, so the fast corner takes the one at -55 C.
paths_sram_corner = $(if $(filter fast%,$(1)),fast_1p32V_m55C,$(1))
paths_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(PATHS_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(call paths_sram_corner,$(1)).lib)

# The ECO's reroute, the east half of the die along the south edge up to the vehicle-motion port registers
ECO_REGION = $(shell awk '/^DIEAREA/ {printf "%.2f 0 %.2f 210", $$7 / 2000.0, $$7 / 1000.0}' $(PATHS_DEF))

$(PATHS_DIR)/%.rpt: $(PATHS_NETLIST) $(PATHS_DEF) scripts/worst_paths.tcl
	mkdir -p $(@D)
	NETLIST=$(PATHS_NETLIST) SPEF=$(PATHS_PARASITICS)/$(lastword $(subst ., ,$*)).spef \
	  LIBERTY="$(call paths_liberty,$(lastword $(subst ., ,$*)))" SDC=$(PATHS_SDC_DIR)/$(firstword $(subst ., ,$*)).sdc \
	  CORNER=$(lastword $(subst ., ,$*)) REPORT=$@ DEF=$(PATHS_DEF) REGION="$(ECO_REGION)" \
	  LEF="$(foreach macro,$(PATHS_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)" \
	  sta -no_splash -exit scripts/worst_paths.tcl > $(PATHS_DIR)/$*.log 2>&1 \
	  || { grep 'worst_paths: FAIL' $(PATHS_DIR)/$*.log || tail -3 $(PATHS_DIR)/$*.log; exit 1; }

paths: $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(run).rpt)
	grep -h 'worst_paths: SUMMARY' $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(run).log)

paths-eco:
	$(MAKE) --no-print-directory paths PATHS_DIR=$(BUILD)/paths/eco PATHS_NETLIST=$(ECO_RESULTS)/6_final.v \
	  PATHS_DEF=$(ECO_RESULTS)/6_final.def PATHS_PARASITICS=$(BUILD)/signoff/$(DESIGN)_eco/parasitics \
	  PATHS_SDC_DIR=constraints/eco

paths-135:
	$(MAKE) --no-print-directory paths PATHS_DIR=$(BUILD)/paths/l135 PATHS_NETLIST=$(L135_RESULTS)/6_final.v \
	  PATHS_DEF=$(L135_RESULTS)/6_final.def PATHS_PARASITICS=$(BUILD)/signoff/$(DESIGN)_135/parasitics \
	  PATHS_SDC_DIR=constraints/l135

# The ECO's constraints against the base's
# Both are written back by the timer with their values resolved. They must be equal but for the
# vehicle-motion delays at 55% and the fault and status delays at 50% of the core period, and a
# copy with the vehicle-motion delays at 45% must fail.
ECO_SDC_DIR := $(BUILD)/eco_sdc
SDC_WRITE = SLOW_LIBS="$(PLATFORM_SLOW_LIB) $(SRAM_SLOW_LIBS)" NETLIST=$(ECO_RESULTS)/6_final.v \
  sta -no_splash -exit scripts/sdc_write.tcl

eco-sdc-check: $(ECO_RESULTS)/6_final.v scripts/sdc_write.tcl scripts/eco_sdc_check.py
	rm -rf $(ECO_SDC_DIR)
	mkdir -p $(ECO_SDC_DIR)
	for mode in func shift; do \
	  SDC=constraints/$$mode.sdc OUT=$(ECO_SDC_DIR)/base_$$mode.sdc $(SDC_WRITE) || exit 1; \
	  SDC=constraints/eco/$$mode.sdc OUT=$(ECO_SDC_DIR)/eco_$$mode.sdc $(SDC_WRITE) || exit 1; \
	done
	sed -e 's|^source .*|source $(abspath constraints/func.sdc)|' -e 's|0\.55 \*|0.45 *|' constraints/eco/func.sdc \
	  > $(ECO_SDC_DIR)/tight_source.sdc
	SDC=$(ECO_SDC_DIR)/tight_source.sdc OUT=$(ECO_SDC_DIR)/tight_func.sdc $(SDC_WRITE)
	python3 scripts/eco_sdc_check.py --func $(ECO_SDC_DIR)/base_func.sdc $(ECO_SDC_DIR)/eco_func.sdc \
	  --shift $(ECO_SDC_DIR)/base_shift.sdc $(ECO_SDC_DIR)/eco_shift.sdc
	! python3 scripts/eco_sdc_check.py --func $(ECO_SDC_DIR)/base_func.sdc $(ECO_SDC_DIR)/tight_func.sdc \
	  --shift $(ECO_SDC_DIR)/base_shift.sdc $(ECO_SDC_DIR)/eco_shift.sdc > $(ECO_SDC_DIR)/tight.log
	grep 'eco_sdc_check: func: vm_data\[0\] input delay 3.8298 ns, not 4.6808 ns' $(ECO_SDC_DIR)/tight.log
	@echo "eco-sdc-check: the copy at 45% fails"

# Clock insertion delay and skew of the ECO layout
clock-check-eco: $(ECO_RESULTS)/6_final.gds scripts/clock_tree.tcl
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath scripts/clock_tree.tcl) RUN_LOG_NAME_STEM=clock_tree | grep clock_tree:

# Layout picture of the final layout: macros, port pins and the clock trunk
PICTURE_DEF := $(BUILD)/picture/$(DESIGN).def

picture: $(FLOW_RESULTS)/6_final.def scripts/picture_def.py scripts/layout_picture.tcl
	mkdir -p $(dir $(PICTURE_DEF))
	python3 scripts/picture_def.py $< $(PICTURE_DEF) --nets 'clk_trunk_*' 'clk_lane_*' 'clk_upper_*' 'clk_early_*' 'clk_axi_tap*' 'clk_gates_*'
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_PNG=doc/figures/layout.png \
	  openroad -exit -no_splash scripts/layout_picture.tcl

PICTURE_ECO_DEF := $(BUILD)/picture/$(DESIGN)_eco.def

picture-eco: $(ECO_RESULTS)/6_final.def scripts/picture_def.py scripts/layout_picture.tcl
	mkdir -p $(dir $(PICTURE_ECO_DEF))
	python3 scripts/picture_def.py $< $(PICTURE_ECO_DEF) --nets 'clk_trunk_*' 'clk_lane_*' 'clk_upper_*' 'clk_early_*' 'clk_axi_tap*' 'clk_gates_*' 'vm_valid' 'vm_ready' 'vm_data[[]*'
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_ECO_DEF) LAYOUT_PNG=doc/figures/layout_eco.png \
	  openroad -exit -no_splash scripts/layout_picture.tcl

# Pin tables of the integration notes against each revision's delivered abstract
# Every signal pin of the LEF must stand in the revision's table with its direction, edge, layer, centre and
# width, and the table may name no other. A copy of each abstract with one pin moved by a pin pitch must fail.
# The metal revision keeps the ECO revision's pins, so its abstract is held to the ECO revision's table.
PIN_TABLE_DIR := $(BUILD)/pin_tables
PIN_TABLE_REVISIONS := base:base:clk_core:104.160:106.080 ECO:eco:vm_valid:2544.000:2545.920 \
  ECO:m1:vm_valid:2544.000:2545.920

pin-tables: $(VIEW_WORK_base)/layout.done $(VIEW_WORK_eco)/layout.done $(VIEW_WORK_m1)/layout.done doc/integration.rst \
  scripts/pin_table.py
	rm -rf $(PIN_TABLE_DIR)
	mkdir -p $(PIN_TABLE_DIR)
	for entry in $(PIN_TABLE_REVISIONS); do \
	  IFS=: read -r title revision pin noted moved <<< "$$entry"; \
	  lef=$(VIEWS_DIR)/$$revision/$(DESIGN).lef; \
	  python3 scripts/pin_table.py check $$title doc/integration.rst $$lef; \
	  awk -v pin=$$pin '$$1 == "PIN" {move = ($$2 == pin)} move && $$1 == "RECT" {$$2 += 1.92; $$4 += 1.92; move = 0} {print}' \
	    $$lef > $(PIN_TABLE_DIR)/$$revision.moved.lef; \
	  ! python3 scripts/pin_table.py check $$title doc/integration.rst $(PIN_TABLE_DIR)/$$revision.moved.lef \
	    > $(PIN_TABLE_DIR)/$$revision.moved.log; \
	  grep "pin_table: FAIL $$title: $$pin: centre $$noted um in the notes, $$moved um in the abstract" \
	    $(PIN_TABLE_DIR)/$$revision.moved.log; \
	done
	@echo "pin-tables: every abstract matches its table, every moved pin fails"

# Scan chain views
# Each revision's chains, traced through its delivered netlist, as a DEF with only the SCANCHAINS section:
# ports, clock, length, and the flops in shift order with their scan input and output pins. The check traces
# the netlist again and fails on any difference from the view. A copy of each view with flops 100 and 101 of
# chain 3 swapped must fail.
SCAN_VIEW_CHAIN := 3
SCAN_VIEW_SWAP := 100

$(VIEWS_DIR)/%/$(DESIGN)_scan.def: $(VIEWS_DIR)/%/work/layout.done scripts/scan_view.py scripts/scan_chains.py
	python3 scripts/scan_view.py write $(VIEWS_DIR)/$*/$(DESIGN).v --view $@ --models $(CELL_MODELS) --revision $* \
	  > $(VIEWS_DIR)/$*/work/scan_view.log 2>&1 || { tail -3 $(VIEWS_DIR)/$*/work/scan_view.log; exit 1; }
	grep scan_view: $(VIEWS_DIR)/$*/work/scan_view.log

scan-views: $(foreach revision,$(VIEW_REVISIONS),$(VIEWS_DIR)/$(revision)/$(DESIGN)_scan.def)

views: scan-views

# Add the scan view to each revision's views
$(foreach revision,$(VIEW_REVISIONS),$(eval views-$(revision): $(VIEWS_DIR)/$(revision)/$(DESIGN)_scan.def))

scan-views-check: $(foreach revision,$(VIEW_REVISIONS),$(VIEWS_DIR)/$(revision)/$(DESIGN)_scan.def)
	for revision in $(VIEW_REVISIONS); do \
	  work=$(VIEWS_DIR)/$$revision/work; \
	  check="python3 scripts/scan_view.py check $(VIEWS_DIR)/$$revision/$(DESIGN).v --models $(CELL_MODELS) --revision $$revision"; \
	  $$check --view $(VIEWS_DIR)/$$revision/$(DESIGN)_scan.def > $$work/scan_check.log 2>&1 \
	    || { grep FAIL $$work/scan_check.log | head -5; echo "scan-views-check: FAIL $$revision view"; exit 1; }; \
	  grep "scan_view: $$revision: PASS" $$work/scan_check.log; \
	  awk -v chain=chain_$(SCAN_VIEW_CHAIN) -v first=$(SCAN_VIEW_SWAP) \
	    '$$1 == "-" {name = $$2; flop = -1} \
	     name == chain && /\( IN / {flop++; if (flop == first) {held = $$0; next} if (flop == first + 1) {print; print held; next}} \
	     {print}' $(VIEWS_DIR)/$$revision/$(DESIGN)_scan.def > $$work/scan_swapped.def; \
	  if $$check --view $$work/scan_swapped.def > $$work/scan_swapped.log 2>&1; then \
	    echo "scan-views-check: FAIL $$revision copy with two flops swapped passed"; exit 1; \
	  fi; \
	  grep -E "scan_view: $$revision: FAIL chain $(SCAN_VIEW_CHAIN): flop $(SCAN_VIEW_SWAP) is .+ in the view, .+ in the netlist" \
	    $$work/scan_swapped.log; \
	done
	@echo "scan-views-check: every view matches its netlist, every swapped copy fails"

# Antenna figures of each revision's abstract against its routed layout
# Every signal pin's figures are recounted from the routed DEF with the kit's technology, cell and SRAM
# abstracts, and must equal the abstract's to the last printed digit. A copy of each abstract with the gate
# area of one pin raised by 0.01 um2 must fail.
PYTHON_EXE ?= python3
ANTENNA_VIEWS_DIR := $(BUILD)/antenna_views
ANTENNA_VIEWS_PIN := axi_araddr[10]
ANTENNA_VIEWS_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ANTENNA_VIEWS_RUN = $(PYTHON_EXE) scripts/antenna_views.py --tech $(ANTENNA_VIEWS_LEF)/sg13g2_tech.lef \
  --cell $(ANTENNA_VIEWS_LEF)/sg13g2_stdcell.lef $(foreach macro,$(VIEW_MACROS),--cell $(KIT)/sg13g2_sram/lef/$(macro).lef)

antenna-views: $(foreach revision,$(VIEW_REVISIONS),$(VIEW_WORK_$(revision))/layout.done $(VIEW_RESULTS_$(revision))/6_final.def) \
  scripts/antenna_views.py
	rm -rf $(ANTENNA_VIEWS_DIR)
	mkdir -p $(ANTENNA_VIEWS_DIR)
	$(foreach revision,$(VIEW_REVISIONS), \
	  $(ANTENNA_VIEWS_RUN) --label $(revision) --def $(VIEW_RESULTS_$(revision))/6_final.def $(VIEW_$(revision))/$(DESIGN).lef \
	    > $(ANTENNA_VIEWS_DIR)/$(revision).log 2>&1 || { grep antenna_views: $(ANTENNA_VIEWS_DIR)/$(revision).log | tail -20; exit 1; }; \
	  grep antenna_views: $(ANTENNA_VIEWS_DIR)/$(revision).log; \
	  awk '$$1 == "PIN" {pin = $$2} pin == "$(ANTENNA_VIEWS_PIN)" && $$1 == "ANTENNAGATEAREA" {$$2 = sprintf("%.6f", $$2 + 0.01); $$0 = "    " $$0} {print}' \
	    $(VIEW_$(revision))/$(DESIGN).lef > $(ANTENNA_VIEWS_DIR)/$(revision).changed.lef; \
	  if $(ANTENNA_VIEWS_RUN) --label $(revision) --def $(VIEW_RESULTS_$(revision))/6_final.def $(ANTENNA_VIEWS_DIR)/$(revision).changed.lef \
	    > $(ANTENNA_VIEWS_DIR)/$(revision).changed.log 2>&1; then \
	    echo "antenna-views: FAIL $(revision) copy with a changed gate area was read cleanly"; exit 1; \
	  fi; \
	  grep -F 'antenna_views: FAIL $(revision): $(ANTENNA_VIEWS_PIN): ANTENNAGATEAREA' $(ANTENNA_VIEWS_DIR)/$(revision).changed.log;)
	@echo "antenna-views: every abstract matches its routed layout, every changed copy fails"

# Stricter antenna deck on every layout
# A copy of the kit's antenna deck, made at run time, that excuses a gate only where a diode joins its net on
# the same level. The layouts run side by side on one thread each, about 15 minutes each. Every marker fails
# the target. A small layout with an inverter input on a 100 um2 Metal1 plate must give markers first.
ANTENNA_STRICT_DIR := $(BUILD)/antenna_strict
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_STRICT_LAYOUTS := base:$(FLOW_RESULTS)/6_final.gds eco:$(ECO_RESULTS)/6_final.gds l135:$(L135_RESULTS)/6_final.gds \
  m1:$(M1_RESULTS)/6_final.gds
ANTENNA_STRICT_THREADS ?= 1
antenna_deck = klayout -b -r $(ANTENNA_STRICT_DIR)/strict.drc -rd threads=$(ANTENNA_STRICT_THREADS) -rd input=$(1) \
  -rd topcell=$(2) -rd report=$(abspath $(ANTENNA_STRICT_DIR))/$(3).lyrdb > $(ANTENNA_STRICT_DIR)/$(3).log 2>&1

antenna-strict: $(foreach entry,$(ANTENNA_STRICT_LAYOUTS),$(lastword $(subst :, ,$(entry)))) scripts/antenna_strict.py
	rm -rf $(ANTENNA_STRICT_DIR)
	mkdir -p $(ANTENNA_STRICT_DIR)
	python3 scripts/antenna_strict.py deck $(ANTENNA_KIT_DECK) $(ANTENNA_STRICT_DIR)/strict.drc
	$(PYTHON_EXE) scripts/antenna_strict.py fault $(ANTENNA_STRICT_DIR)/fault.gds
	$(call antenna_deck,$(abspath $(ANTENNA_STRICT_DIR))/fault.gds,antenna_fault,fault) || { tail -3 $(ANTENNA_STRICT_DIR)/fault.log; exit 1; }
	python3 scripts/antenna_strict.py report fault $(ANTENNA_STRICT_DIR)/fault.lyrdb --expect-markers | tail -2
	start=$$SECONDS; \
	for entry in $(ANTENNA_STRICT_LAYOUTS); do \
	  { $(call antenna_deck,$${entry#*:},$(DESIGN),$${entry%%:*}) || echo "deck exit $$?" >> $(ANTENNA_STRICT_DIR)/$${entry%%:*}.log; } & \
	done; \
	wait; \
	status=0; \
	for entry in $(ANTENNA_STRICT_LAYOUTS); do \
	  revision=$${entry%%:*}; \
	  if grep -q '^deck exit' $(ANTENNA_STRICT_DIR)/$$revision.log; then tail -3 $(ANTENNA_STRICT_DIR)/$$revision.log; status=1; continue; fi; \
	  python3 scripts/antenna_strict.py report $$revision $(ANTENNA_STRICT_DIR)/$$revision.lyrdb || status=1; \
	done; \
	echo "antenna-strict: every layout in $$((SECONDS - start)) s"; \
	exit $$status

# Continuous integration, in order
# The sign-off groups on the RTL, the flow through global placement, the floorplan and scan check and its broken
# inputs, the early sign-off run on the placed design and the equivalence proof of the placed netlist, then the
# 135 MHz level's synthesis and its early run, which reads its constraints on its placed design. The final
# layouts, the ECO, the views and their checks run in make signoff.
CI_STEPS := bench synth place check-floorplan floorplan-faults early equivalence synth-135 early-135

ci:
	@for step in $(CI_STEPS); do echo "ci: $$step"; $(MAKE) --no-print-directory $$step || exit 1; done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# The project's own checks
# These measure what sign-off does not: the reference model, lint, floorplan and scan targets, clock insertion
# delay and skew, the scan shift through every chain, the control outputs after reset, the ECO's constraints, the
# hand-off views against the layout and sign-off, the integration notes' pin tables, the antenna figures and the
# scan chain views against the abstracts and netlists, the stricter antenna deck on every layout, the clock gates'
# load shares, their timing in every revision, the workload power by group and the metal revision's changed
# masks. The view timing, the gate timing and the power read the whole sign-off runs.
OWN_CHECKS := model-check rtl-lint check-floorplan floorplan-faults clock-check scan-shift x-check netlist-faults \
  eco-budgets eco-sdc-check clock-check-eco scan-shift-eco x-check-eco clock-check-135 scan-shift-135 x-check-135 \
  clock-check-m1 scan-shift-m1 x-check-m1 netlist-faults-m1 pin-plan-check pin-match-135 pin-match-m1 \
  sdc-views-check sdc-views-timing model-check-views pin-tables antenna-views scan-views-check antenna-strict \
  gate-activity gate-activity-faults gating-timing power-groups mask-xor

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: $(words $(OWN_CHECKS)) passed"

# The whole sign-off run on the final layout
SIGNOFF_CORES ?= 8

signoff-run: $(FLOW_RESULTS)/6_final.gds $(BUILD)/signoff_inputs/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

SIGNOFF_ECO_CONFIG ?= signoff/obelisk_ofm_eco.toml

signoff-run-eco: $(ECO_RESULTS)/6_final.gds $(BUILD)/signoff_inputs/eco/power_sources.toml
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES)

# Clock gate timing
# The enable checks of the data clock gates and the paths from free to gated registers, in every revision and
# both modes at the slow and fast corners, on the final layout with the parasitics of the revision's whole sign-off
# run, which must have run. A case fails on a negative slack or where a figure has no timed path. Constraints
# with 1 ns of hold uncertainty, and constraints that take every path to the gates' pins out of timing, must fail.
GATING_DIR := $(BUILD)/gating
GATING_SDC_base := $(abspath constraints)
GATING_SDC_eco := $(abspath constraints/eco)
GATING_SIGNOFF_base := $(abspath $(BUILD))/signoff/$(DESIGN)
GATING_SIGNOFF_eco := $(abspath $(BUILD))/signoff/$(DESIGN)_eco
GATING_SDC_l135 := $(abspath constraints/l135)
GATING_SIGNOFF_l135 := $(abspath $(BUILD))/signoff/$(DESIGN)_135
GATING_SDC_m1 := $(abspath constraints/eco)
GATING_SIGNOFF_m1 := $(abspath $(BUILD))/signoff/$(DESIGN)_eco_m1
GATING_REVISIONS := base eco l135 m1
GATING_CORNER_slow := slow_1p08V_125C
GATING_CORNER_fast := fast_1p32V_m40C

# One case: revision $(1), mode $(2), corner $(3), constraints $(4), figures $(5)
gating_case = revision=$(1) mode=$(2) corner=$(3) sdc=$(4) \
  spef=$(GATING_SIGNOFF_$(1))/parasitics/$(GATING_CORNER_$(3)).spef out=$(abspath $(5)).tsv; \
  $(GATING_RUN_$(1)) > $(5).log 2>&1

gating-timing: $(foreach revision,$(GATING_REVISIONS),$(VIEW_RESULTS_$(revision))/6_final.gds) scripts/gating_timing.tcl
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_DIR)/faults
	$(foreach revision,$(GATING_REVISIONS),$(foreach mode,func shift,$(foreach corner,slow fast, \
	  { $(call gating_case,$(revision),$(mode),$(corner),$(GATING_SDC_$(revision))/$(mode).sdc,$(GATING_DIR)/$(revision).$(mode).$(corner)) \
	    || { grep -h 'gating_timing:' $(GATING_DIR)/$(revision).$(mode).$(corner).log || tail -3 $(GATING_DIR)/$(revision).$(mode).$(corner).log; \
	         echo "gating-timing: FAIL $(revision) $(mode) $(corner)"; exit 1; }; }; \
	  grep -h '^gating_timing:' $(GATING_DIR)/$(revision).$(mode).$(corner).log;)))
	cat $(GATING_DIR)/*.tsv > $(GATING_DIR)/gating.tsv
	printf 'source %s\nset_clock_uncertainty -hold 1.0 [all_clocks]\n' $(GATING_SDC_base)/func.sdc > $(GATING_DIR)/faults/hold.sdc
	printf 'source %s\nset_false_path -to [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *]]\n' \
	  $(GATING_SDC_base)/func.sdc > $(GATING_DIR)/faults/no_gate.sdc
	! { $(call gating_case,base,func,fast,$(abspath $(GATING_DIR))/faults/hold.sdc,$(GATING_DIR)/faults/hold); }
	grep 'gating_timing: FAIL negative slack: gating_hold' $(GATING_DIR)/faults/hold.log
	! { $(call gating_case,base,func,fast,$(abspath $(GATING_DIR))/faults/no_gate.sdc,$(GATING_DIR)/faults/no_gate); }
	grep 'gating_timing: FAIL no timed path for gating_setup' $(GATING_DIR)/faults/no_gate.log
	@echo "gating-timing: 4 cases of each of $(words $(GATING_REVISIONS)) revisions passed, both broken constraints fail"

# Workload power by group
# Sign-off's power of each instance on the workload, by clock network, registers, combinational logic and
# macros, for every revision, from their whole sign-off runs, which must have run. It fails where the groups
# miss sign-off's total by more than 0.1%. A copy of the base run without its instance of the most power must fail.
POWER_GROUPS_DIR := $(BUILD)/power_groups

power-groups:
	rm -rf $(POWER_GROUPS_DIR)
	mkdir -p $(POWER_GROUPS_DIR)/faults/short/power
	python3 scripts/power_groups.py --run base $(BUILD)/signoff/$(DESIGN) $(FLOW_RESULTS)/6_final.def \
	  --run eco $(BUILD)/signoff/$(DESIGN)_eco $(ECO_RESULTS)/6_final.def \
	  --run l135 $(BUILD)/signoff/$(DESIGN)_135 $(L135_RESULTS)/6_final.def \
	  --run m1 $(BUILD)/signoff/$(DESIGN)_eco_m1 $(M1_RESULTS)/6_final.def --out $(POWER_GROUPS_DIR)/power_groups.tsv
	cp $(BUILD)/signoff/$(DESIGN)/report.json $(POWER_GROUPS_DIR)/faults/short/
	line=$$(awk -F'\t' 'NR > 1 && $$3 + $$4 + $$5 > most {most = $$3 + $$4 + $$5; line = NR} END {print line + 0}' \
	  $(BUILD)/signoff/$(DESIGN)/power/instances.tsv); \
	test $$line -gt 1; \
	awk -v line=$$line 'NR != line' $(BUILD)/signoff/$(DESIGN)/power/instances.tsv \
	  > $(POWER_GROUPS_DIR)/faults/short/power/instances.tsv
	! python3 scripts/power_groups.py --run base $(POWER_GROUPS_DIR)/faults/short $(FLOW_RESULTS)/6_final.def \
	  --out $(POWER_GROUPS_DIR)/faults/short.tsv > $(POWER_GROUPS_DIR)/faults/short.log 2>&1
	grep 'power_groups: FAIL base: the groups add up to' $(POWER_GROUPS_DIR)/faults/short.log
	@echo "power-groups: every revision adds up to sign-off's total, the short copy fails"

# The four whole sign-off runs, three side by side
# Most of a run is the single-threaded part of the rule decks, so three runs take little longer than one. Three
# runs used up to 40 GB of the machine's 47 GB, so the fourth starts when one of them ends.
signoff-runs:
	$(MAKE) --no-print-directory -j 3 --output-sync=target signoff-run signoff-run-eco signoff-run-135 signoff-run-m1 \
	  SIGNOFF_CORES=5

# Release runs of both revisions, after make signoff, with nothing open
release-run:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES)

release-run-eco:
	signoff run $(SIGNOFF_ECO_CONFIG) --release -j $(SIGNOFF_CORES)

release:
	$(MAKE) --no-print-directory -j 3 --output-sync=target release-run release-run-eco release-run-135 release-run-m1 \
	  SIGNOFF_CORES=5

# Record the ECO's figures in runs/signoff.csv
# Sign-off records only in a run of its own. Run this before the release runs, which compare with it.
record-eco:
	signoff run $(SIGNOFF_ECO_CONFIG) --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/record_eco

# Every result from the committed files
# The layouts of both revisions, of the 135 MHz level and of the metal revision, the views and the feed points
# are built first. The four whole sign-off runs go next, since the view timing check reads their figures, and
# the own checks last. Each part runs even where the other fails, and the target fails if either does.
signoff:
	$(MAKE) synth place early equivalence final eco synth-135 place-135 early-135 equivalence-135 final-135 \
	  synth-m1 eco-m1 views \
	  $(BUILD)/signoff_inputs/power_sources.toml $(BUILD)/signoff_inputs/eco/power_sources.toml \
	  $(BUILD)/signoff_inputs/l135/power_sources.toml $(BUILD)/signoff_inputs/eco_m1/power_sources.toml
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Metal fill trial
# Each revision's filled copy (tools/views.mk) goes through a sign-off run of its own with the kit's density
# rules, DRC and timing, from a trial configuration that is the revision's own with the filled layout and the
# density rules. The configurations are generated, and a committed copy that differs from a fresh one fails.
# The report compares parasitics and timing with the revision's whole sign-off run, which must have run, and
# gives no timing figure where the extraction does not see the fill.
FILL_TRIAL_CORES ?= 2
FILL_TRIAL_UNFILLED_base ?= $(BUILD)/signoff/$(DESIGN)
FILL_TRIAL_UNFILLED_eco ?= $(BUILD)/signoff/$(DESIGN)_eco
FILL_TRIAL_CONFIG_base := $(SIGNOFF_CONFIG)
FILL_TRIAL_CONFIG_eco := $(SIGNOFF_ECO_CONFIG)
FILL_TRIAL_NAME_base := $(DESIGN)_fill
FILL_TRIAL_NAME_eco := $(DESIGN)_eco_fill
FILL_TRIAL_LAYOUT = $(BUILD)/fill_trial/orfs/results/ihp-sg13g2/$(DESIGN)/$(1)
fill_trial_config = python3 scripts/fill_trial_config.py $(2) $(3) --name $(FILL_TRIAL_NAME_$(1)) \
  --layout $(call FILL_TRIAL_LAYOUT,$(1))
FILL_TRIAL_CONFIG_DIR := $(FILL_TRIAL_DIR)/config

fill-trial-config: scripts/fill_trial_config.py $(FILL_TRIAL_CONFIG_base) $(FILL_TRIAL_CONFIG_eco)
	rm -rf $(FILL_TRIAL_CONFIG_DIR)
	mkdir -p $(FILL_TRIAL_CONFIG_DIR)
	$(foreach revision,base eco, \
	  $(call fill_trial_config,$(revision),$(FILL_TRIAL_CONFIG_$(revision)),$(FILL_TRIAL_CONFIG_DIR)/$(revision).toml); \
	  cmp signoff/fill_trial/$(notdir $(FILL_TRIAL_CONFIG_$(revision))) $(FILL_TRIAL_CONFIG_DIR)/$(revision).toml \
	    || { echo "fill-trial-config: FAIL signoff/fill_trial/$(notdir $(FILL_TRIAL_CONFIG_$(revision))) is out of date"; exit 1; };)
	sed 's/^sdc = \["constraints\/func.sdc"\]/sdc = ["constraints\/func.sdc", "constraints\/extra.sdc"]/' $(FILL_TRIAL_CONFIG_base) \
	  > $(FILL_TRIAL_CONFIG_DIR)/changed_source.toml
	$(call fill_trial_config,base,$(FILL_TRIAL_CONFIG_DIR)/changed_source.toml,$(FILL_TRIAL_CONFIG_DIR)/changed.toml)
	! cmp -s signoff/fill_trial/$(notdir $(FILL_TRIAL_CONFIG_base)) $(FILL_TRIAL_CONFIG_DIR)/changed.toml
	@echo "fill-trial-config: both trial configurations are up to date, and one from a changed source differs"

# One revision's trial run; a FAIL verdict is a result of the trial, an ERROR or a missing report is not
$(FILL_TRIAL_DIR)/signoff/%/report.json: $(FILL_TRIAL_RESULTS)/%/6_final.gds signoff/fill_trial/$(DESIGN).toml signoff/fill_trial/$(DESIGN)_eco.toml
	mkdir -p $(FILL_TRIAL_DIR)/signoff
	status=0; \
	signoff run signoff/fill_trial/$(if $(filter eco,$*),$(DESIGN)_eco,$(DESIGN)).toml --only drc,timing \
	  -j $(FILL_TRIAL_CORES) --out $(@D) > $(FILL_TRIAL_DIR)/signoff/$*.log 2>&1 || status=$$?; \
	tail -1 $(FILL_TRIAL_DIR)/signoff/$*.log; \
	test $$status -le 1 && test -s $@

# Parasitics of one revision with its fill tied to ground, in sign-off's extractor
# Sign-off's extraction passes over fill shapes. The probe extracts the filled layout at nominal
# capacitance as it is, and again with every fill shape as a wire of VSS, which bounds the fill's
# capacitance from above. The router's own extractor reads 3% more on the unfilled layout than
# sign-off's, so it can't stand in.
FILL_TRIAL_LEFS := $(VIEW_TECH_LEF) $(VIEW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(VIEW_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

$(FILL_TRIAL_DIR)/probe/%/grounded.spef: $(FILL_TRIAL_RESULTS)/%/6_final.def scripts/fill_trial_probe.tcl
	mkdir -p $(@D)
	PROBE_LEFS="$(FILL_TRIAL_LEFS)" PROBE_DEF=$< PROBE_GROUND=VSS PROBE_RULES=$(VIEW_RCX_RULES) \
	  PROBE_UNFILLED_SPEF=$(@D)/unfilled.spef PROBE_SPEF=$@.new \
	  openroad -no_splash -no_init -threads 1 -exit scripts/fill_trial_probe.tcl > $(@D)/probe.log 2>&1 \
	  || { tail -5 $(@D)/probe.log; exit 1; }
	grep fill_trial_probe: $(@D)/probe.log
	mv $@.new $@

# The report, and a copy of the trial's parasitics without one net, which must fail
fill-trial: fill-trial-config fill-trial-layouts
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(FILL_TRIAL_DIR)/signoff/base/report.json \
	  $(FILL_TRIAL_DIR)/signoff/eco/report.json
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(FILL_TRIAL_DIR)/probe/base/grounded.spef \
	  $(FILL_TRIAL_DIR)/probe/eco/grounded.spef
	python3 scripts/fill_trial_report.py --out $(FILL_TRIAL_DIR)/report.rst \
	  $(foreach revision,base eco,--run $(revision) $(FILL_TRIAL_DIR)/signoff/$(revision) $(FILL_TRIAL_UNFILLED_$(revision)) \
	    $(FILL_TRIAL_RESULTS)/$(revision)/6_final.def $(FILL_TRIAL_DIR)/probe/$(revision))
	rm -rf $(FILL_TRIAL_DIR)/faults
	mkdir -p $(FILL_TRIAL_DIR)/faults/short/parasitics $(FILL_TRIAL_DIR)/faults/short/drc
	cp $(FILL_TRIAL_DIR)/signoff/base/report.json $(FILL_TRIAL_DIR)/faults/short/
	cp $(FILL_TRIAL_DIR)/signoff/base/drc/density.log $(FILL_TRIAL_DIR)/signoff/base/drc/density.lyrdb \
	  $(FILL_TRIAL_DIR)/faults/short/drc/
	cp $(FILL_TRIAL_DIR)/signoff/base/parasitics/fast_1p32V_m40C.spef $(FILL_TRIAL_DIR)/faults/short/parasitics/
	awk '/^\*D_NET/ && !done {skip = 1; done = 1} skip && /^\*END/ {skip = 0; next} !skip' \
	  $(FILL_TRIAL_DIR)/signoff/base/parasitics/slow_1p08V_125C.spef > $(FILL_TRIAL_DIR)/faults/short/parasitics/slow_1p08V_125C.spef
	! python3 scripts/fill_trial_report.py --out $(FILL_TRIAL_DIR)/faults/short.rst --run base $(FILL_TRIAL_DIR)/faults/short \
	  $(FILL_TRIAL_UNFILLED_base) $(FILL_TRIAL_RESULTS)/base/6_final.def $(FILL_TRIAL_DIR)/probe/base > $(FILL_TRIAL_DIR)/faults/short.log
	grep 'fill_trial_report: FAIL base: 1 nets are in one parasitics file only' $(FILL_TRIAL_DIR)/faults/short.log
	@echo "fill-trial: report in $(FILL_TRIAL_DIR)/report.rst, and the short parasitics fail"

clean:
	rm -rf $(LINT_DIR) $(SYNTH_DIR) $(FLOW_WORK) $(EQUIV_DIR) $(BUILD)/signoff $(BUILD)/signoff_inputs $(VIEWS_DIR) \
	  $(NETLIST_SIM_DIR)

# 135 MHz speed grade
# Feed points of the level's grid, which must equal the base's
$(BUILD)/signoff_inputs/l135/power_sources.toml: $(L135_RESULTS)/6_final.def scripts/power_sources.py
	mkdir -p $(@D)
	python3 scripts/power_sources.py $< $@

# The level's constraints and taps on its placed design
early-135: $(PLACED_135_DEF)
	signoff run signoff/obelisk_ofm_135.toml --early $(PLACED_135_DEF) --out $(BUILD)/signoff/early_135

# Clock insertion delay and skew of the level's final layout
clock-check-135: $(L135_RESULTS)/6_final.gds scripts/clock_tree.tcl
	$(CLOCK_CHECK_135_RUN) | grep clock_tree:

# The pin plans against the integration notes and the ECO revision's routed layout
# The base's plan must equal the one written afresh from the notes' table of the base revision. The 135 MHz
# level's plan must equal the pin table written afresh from the ECO revision's DEF, and a copy with one pin
# moved by a pitch must differ.
BASE_PIN_PLAN := flow/pin_plan.csv
PIN_PLAN := flow/l135/pin_plan.csv
PIN_PLAN_DIR := $(BUILD)/pin_plan

pin-plan-check: $(ECO_RESULTS)/6_final.def scripts/pin_order.py scripts/pin_table.py doc/integration.rst $(PIN_PLAN) $(BASE_PIN_PLAN)
	rm -rf $(PIN_PLAN_DIR)
	mkdir -p $(PIN_PLAN_DIR)
	python3 scripts/pin_table.py plan base doc/integration.rst $(PIN_PLAN_DIR)/base.csv
	cmp $(BASE_PIN_PLAN) $(PIN_PLAN_DIR)/base.csv || { echo "pin-plan-check: FAIL $(BASE_PIN_PLAN) differs from the notes"; exit 1; }
	python3 scripts/pin_order.py $< $(PIN_PLAN_DIR)/eco.csv
	cmp $(PIN_PLAN) $(PIN_PLAN_DIR)/eco.csv || { echo "pin-plan-check: FAIL $(PIN_PLAN) differs from the ECO revision's pins"; exit 1; }
	awk -F, -v OFS=, '$$1 == "vm_valid" {$$5 = sprintf("%.3f", $$5 + 1.92)} {print}' $(PIN_PLAN) > $(PIN_PLAN_DIR)/moved.csv
	! cmp -s $(PIN_PLAN_DIR)/moved.csv $(PIN_PLAN_DIR)/eco.csv
	@echo "pin-plan-check: the base's plan equals the notes, the level's plan equals the ECO revision's pins, and a copy with vm_valid moved differs"

# The level's abstract against the ECO revision's
# Every signal pin of the 135 MHz level's abstract must have the ECO revision's name, direction, layer and
# shape, and the outlines must be equal. A copy with vm_valid moved by a pin pitch must fail.
PIN_MATCH_DIR := $(BUILD)/pin_match

pin-match-135: $(VIEW_WORK_eco)/layout.done $(VIEW_WORK_l135)/layout.done scripts/pin_match.py
	rm -rf $(PIN_MATCH_DIR)
	mkdir -p $(PIN_MATCH_DIR)
	python3 scripts/pin_match.py $(VIEW_eco)/$(DESIGN).lef $(VIEW_l135)/$(DESIGN).lef
	awk '$$1 == "PIN" {move = ($$2 == "vm_valid")} move && $$1 == "RECT" {$$2 += 1.92; $$4 += 1.92; move = 0} {print}' \
	  $(VIEW_l135)/$(DESIGN).lef > $(PIN_MATCH_DIR)/moved.lef
	! python3 scripts/pin_match.py $(VIEW_eco)/$(DESIGN).lef $(PIN_MATCH_DIR)/moved.lef > $(PIN_MATCH_DIR)/moved.log
	grep 'pin_match: FAIL vm_valid: INPUT' $(PIN_MATCH_DIR)/moved.log
	@echo "pin-match-135: the level's pins and outline equal the ECO revision's, and the moved copy fails"

# Layout picture of the level
PICTURE_135_DEF := $(BUILD)/picture/$(DESIGN)_135.def

picture-135: $(L135_RESULTS)/6_final.def scripts/picture_def.py scripts/layout_picture.tcl
	mkdir -p $(dir $(PICTURE_135_DEF))
	python3 scripts/picture_def.py $< $(PICTURE_135_DEF) --nets 'clk_trunk_*' 'clk_lane_*' 'clk_upper_*' 'clk_early_*' 'clk_axi_tap*' 'clk_gates_*' 'clk_macro_*'
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_135_DEF) LAYOUT_PNG=doc/figures/layout_135.png \
	  openroad -exit -no_splash scripts/layout_picture.tcl

# Whole, release and record runs of the level
SIGNOFF_135_CONFIG ?= signoff/obelisk_ofm_135.toml

signoff-run-135: $(L135_RESULTS)/6_final.gds $(BUILD)/signoff_inputs/l135/power_sources.toml
	signoff run $(SIGNOFF_135_CONFIG) -j $(SIGNOFF_CORES)

release-run-135:
	signoff run $(SIGNOFF_135_CONFIG) --release -j $(SIGNOFF_CORES)

record-135:
	signoff run $(SIGNOFF_135_CONFIG) --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/record_135

# Metal revision of the ECO revision
SIGNOFF_M1_CONFIG ?= signoff/obelisk_ofm_eco_m1.toml

signoff-run-m1: $(M1_RESULTS)/6_final.gds $(SYNTH_M1_NETLIST) $(BUILD)/signoff_inputs/eco_m1/power_sources.toml
	signoff run $(SIGNOFF_M1_CONFIG) -j $(SIGNOFF_CORES)

release-run-m1:
	signoff run $(SIGNOFF_M1_CONFIG) --release -j $(SIGNOFF_CORES)

record-m1:
	signoff run $(SIGNOFF_M1_CONFIG) --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/record_m1

# Clock insertion delay and skew of the metal revision's layout
# The clock tree is the ECO revision's. The same check with a skew limit of 0.3 ns must fail.
CLOCK_CHECK_DIR := $(BUILD)/clock_check
CLOCK_CHECK_M1_RUN = $(M1_MAKE) run RUN_SCRIPT=$(abspath scripts/clock_tree.tcl)

clock-check-m1: $(M1_RESULTS)/6_final.gds scripts/clock_tree.tcl
	mkdir -p $(CLOCK_CHECK_DIR)
	$(CLOCK_CHECK_M1_RUN) RUN_LOG_NAME_STEM=clock_tree | grep clock_tree:
	! $(CLOCK_CHECK_M1_RUN) RUN_LOG_NAME_STEM=clock_tree_tight CLOCK_SKEW_LIMIT=0.3 > $(CLOCK_CHECK_DIR)/m1_tight.log 2>&1
	grep 'clock_tree: FAIL skew .* limit 0.3 ns' $(CLOCK_CHECK_DIR)/m1_tight.log
	@echo "clock-check-m1: within both limits, and the check at a skew limit of 0.3 ns fails"

# The metal revision's abstract against the ECO revision's
# A change in metal alone must leave every signal pin and the outline as they are. A copy with vm_valid moved
# by a pin pitch must fail.
PIN_MATCH_M1_DIR := $(BUILD)/pin_match_m1

pin-match-m1: $(VIEW_WORK_eco)/layout.done $(VIEW_WORK_m1)/layout.done scripts/pin_match.py
	rm -rf $(PIN_MATCH_M1_DIR)
	mkdir -p $(PIN_MATCH_M1_DIR)
	python3 scripts/pin_match.py $(VIEW_eco)/$(DESIGN).lef $(VIEW_m1)/$(DESIGN).lef
	awk '$$1 == "PIN" {move = ($$2 == "vm_valid")} move && $$1 == "RECT" {$$2 += 1.92; $$4 += 1.92; move = 0} {print}' \
	  $(VIEW_m1)/$(DESIGN).lef > $(PIN_MATCH_M1_DIR)/moved.lef
	! python3 scripts/pin_match.py $(VIEW_eco)/$(DESIGN).lef $(PIN_MATCH_M1_DIR)/moved.lef > $(PIN_MATCH_M1_DIR)/moved.log
	grep 'pin_match: FAIL vm_valid: INPUT' $(PIN_MATCH_M1_DIR)/moved.log
	@echo "pin-match-m1: the metal revision's pins and outline equal the ECO revision's, and the moved copy fails"

# Picture of the metal revision's patch
# The southeast pocket with the patched and extended nets, the tie nets of the spares and the fault and status ports.
PICTURE_M1_DEF := $(BUILD)/picture/$(DESIGN)_eco_m1.def

picture-m1: $(M1_RESULTS)/6_final.def scripts/picture_def.py scripts/layout_picture.tcl
	mkdir -p $(dir $(PICTURE_M1_DEF))
	python3 scripts/picture_def.py $< $(PICTURE_M1_DEF) --nets 'fault_verdict_n' 'fault_raised_*' 'fault_confirm_*' \
	  $$(sed -n 's/^set m1_held_nets //p' $(M1_RESULTS)/6_0_plan.tcl | tr -d '{}') 'spare_*_low' 'flt_*' 'sts_*'
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_M1_DEF) LAYOUT_PNG=doc/figures/layout_m1.png \
	  LAYOUT_AREA="2590 20 2740 250" openroad -exit -no_splash scripts/layout_picture.tcl

# Changed masks
# The metal revision's GDS is compared with the ECO revision's layer by layer, cell by cell. The list of masks
# with the shapes removed and added on each goes to the hand-off, and any change outside Metal1 to Metal3 and
# their vias fails, as a copy with one Activ shape moved must.
MASK_XOR_DIR := $(BUILD)/mask_xor
MASK_XOR_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_XOR_RUN = $(PYTHON_EXE) scripts/mask_xor.py --start $(ECO_RESULTS)/6_final.gds --layers $(MASK_XOR_LAYERS) \
  --allowed Metal1,Via1,Metal2,Via2,Metal3

mask-xor: $(M1_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds scripts/mask_xor.py
	mkdir -p $(MASK_XOR_DIR)
	$(MASK_XOR_RUN) --final $(M1_RESULTS)/6_final.gds --report $(MASK_XOR_DIR)/masks.csv
	$(MASK_XOR_RUN) --final $(M1_RESULTS)/6_final.gds --report $(MASK_XOR_DIR)/moved.csv \
	  --move Activ,$(MASK_XOR_DIR)/moved.gds
	! $(MASK_XOR_RUN) --final $(MASK_XOR_DIR)/moved.gds --report $(MASK_XOR_DIR)/moved.csv > $(MASK_XOR_DIR)/moved.log 2>&1
	grep 'mask_xor: FAIL changed outside .*Activ.drawing' $(MASK_XOR_DIR)/moved.log
	@echo "mask-xor: the copy with one Activ shape moved fails"
