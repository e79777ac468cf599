# Hand-off views, included by tools/flow.mk

# Revisions
# Each revision's views come from its own final layout and constraints. The ECO revision's layout lands in
# the flow's eco results folder, the 135 MHz level's (l135) in its own flow's folder and the metal revision's
# (m1) in the flow's eco_m1 folder. The metal revision keeps the ECO revision's constraints. VIEW_RESULTS_eco,
# VIEW_CONSTRAINTS_eco and the like can name other folders.
VIEWS_DIR := $(BUILD)/views
VIEW_REVISIONS := base eco l135 m1
VIEW_RESULTS_base ?= $(FLOW_RESULTS)
VIEW_RESULTS_eco ?= $(ECO_RESULTS)
VIEW_RESULTS_l135 ?= $(L135_RESULTS)
VIEW_RESULTS_m1 ?= $(M1_RESULTS)
VIEW_CONSTRAINTS_base ?= constraints
VIEW_CONSTRAINTS_eco ?= constraints/eco
VIEW_CONSTRAINTS_l135 ?= constraints/l135
VIEW_CONSTRAINTS_m1 ?= constraints/eco
VIEW_MODES := func shift
VIEW_THREADS ?= 4

# Corners
# The kit's extraction rules are nominal only. The slow and fast corners take the capacitance 12% above and
# below it, as sign-off extracts them.
VIEW_CORNERS := slow typ fast
VIEW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_TECH_LEF := $(VIEW_PLATFORM)/lef/sg13g2_tech.lef
VIEW_RCX_RULES := $(VIEW_PLATFORM)/rcx_patterns.rules
VIEW_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_CORNER_slow := slow_1p08V_125C
VIEW_CORNER_typ := typ_1p20V_25C
VIEW_CORNER_fast := fast_1p32V_m40C
VIEW_MACRO_CORNER_slow := slow_1p08V_125C
VIEW_MACRO_CORNER_typ := typ_1p20V_25C
VIEW_MACRO_CORNER_fast := fast_1p32V_m55C
VIEW_CAPACITANCE_slow := 1.12
VIEW_CAPACITANCE_typ := 1.0
VIEW_CAPACITANCE_fast := 0.88
view_libs = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_$(VIEW_CORNER_$(1)).lib \
  $(foreach macro,$(VIEW_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(VIEW_MACRO_CORNER_$(1)).lib)

# Tools
VIEW_PNR = $(PNR_EXE) -threads $(VIEW_THREADS) -exit -no_init -no_splash
VIEW_STA = sta -threads $(VIEW_THREADS) -no_splash -exit

# Parasitics
# The views' parasitics are extracted by OpenROAD from the routed DEF, as sign-off extracts them. The layout
# tool's own extraction gave the nets about 7% more capacitance (9% on the clock nets), which put four
# shift-mode port paths of the SDC views 32 to 66 ps off sign-off at the slow corner.
VIEW_EXTRACT = openroad -threads $(VIEW_THREADS) -exit -no_init -no_splash
VIEW_LEFS := $(VIEW_TECH_LEF) $(VIEW_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(VIEW_MACROS),$(VIEW_PLATFORM)/lef/$(macro).lef)

# Margin of the timing models against the flat layout
MODEL_MARGIN_NS ?= 0.030

# Model comparison of revision $(1) at corner $(2), with the model $(3), logged to $(4)
compare_models = VIEW_ROLE=model VIEW_CORNER=$(2) VIEW_LIBS="$(call view_libs,$(2))" VIEW_SDC=$(VIEW_WORK_$(1))/func_$(2).sdc \
  VIEW_NETLIST=$(VIEW_$(1))/$(DESIGN).v VIEW_FLAT=$(VIEW_WORK_$(1))/flat_$(2).txt VIEW_MODEL=$(3) \
  VIEW_MARGIN=$(MODEL_MARGIN_NS) $(VIEW_STA) scripts/compare_models.tcl > $(4) 2>&1

# Constraint views timed flat against sign-off
# The routed netlist is timed with the view and the delivered parasitics, with the timer's default settings, as
# a chip-level run would. Every port path that sign-off lists, in both modes, must come within the model margin
# of sign-off's slack at the slow and fast corners. The slow corner takes the delivered view and the fast corner
# one resolved at the fast corner. Two copies must fail: one whose AXI delays count from the AXI clock itself,
# as the views of release 1.0 did, and one whose vm_valid input delay is 100 ps late. Run a whole sign-off of the
# revision first.
VIEW_SIGNOFF_base := $(BUILD)/signoff/$(DESIGN)
VIEW_SIGNOFF_eco := $(BUILD)/signoff/$(DESIGN)_eco
VIEW_SIGNOFF_l135 := $(BUILD)/signoff/$(DESIGN)_135
VIEW_SIGNOFF_m1 := $(BUILD)/signoff/$(DESIGN)_eco_m1
VIEW_TIMING_PORTS := *
VIEW_TIMING_CORNERS := slow fast

# The view of revision $(1) in mode $(2) at corner $(3)
timing_view = $(if $(filter slow,$(3)),$(VIEW_$(1))/$(DESIGN)_$(2).sdc,$(VIEW_WORK_$(1))/$(2)_$(3).sdc)

# Revision $(1) in mode $(2) at corner $(3), with the view $(4), logged to $(5)
view_timing = VIEW_TOP=$(DESIGN) VIEW_PORTS='$(VIEW_TIMING_PORTS)' VIEW_MARGIN=$(MODEL_MARGIN_NS) \
  SIGNOFF_PATHS=$(VIEW_SIGNOFF_$(1))/timing/$(2)/$(VIEW_CORNER_$(3))/sta.tsv VIEW_LIBS="$(call view_libs,$(3))" \
  VIEW_NETLIST=$(VIEW_$(1))/$(DESIGN).v VIEW_SPEF=$(VIEW_$(1))/$(DESIGN)_$(3).spef VIEW_SDC=$(4) \
  $(VIEW_STA) scripts/sdc_view_timing.tcl > $(5) 2>&1

# One comparison of revision $(1) in mode $(2) at corner $(3), as a step of a shell line that sets status
timing_run = echo "sdc-views-timing: $(1) $(2) $(3)"; \
  $(call view_timing,$(1),$(2),$(3),$(call timing_view,$(1),$(2),$(3)),$(VIEW_WORK_$(1))/timing_$(2)_$(3).log) || status=1; \
  grep sdc_view_timing: $(VIEW_WORK_$(1))/timing_$(2)_$(3).log;

# View of revision $(1) in mode $(2) at corner $(3), written to $(4) and logged to $(5)
write_sdc_view = VIEW_MODE=$(2) VIEW_REVISION=$(1) VIEW_CORNER=$(3) VIEW_LIBS="$(call view_libs,$(3))" \
  VIEW_NETLIST=$(VIEW_$(1))/$(DESIGN).v VIEW_SPEF=$(VIEW_$(1))/$(DESIGN)_$(3).spef \
  VIEW_SDC=$(VIEW_CONSTRAINTS_$(1))/$(2).sdc VIEW_OUT=$(4) \
  $(VIEW_STA) scripts/sdc_view.tcl > $(5) 2>&1 || { tail -5 $(5); exit 1; }

# Rules of one revision
# The layout session writes the abstract, with the antenna figures of each signal pin counted from the routed
# database, both netlists and the parasitics. Each timing model and each constraint view is then written in a
# session of its own, with one corner loaded.
# The top Makefile evaluates these rules for every revision after tools/flow.mk is read whole, because the
# metal revision's results folder is set there after this file is included.
define VIEW_RULES
VIEW_$(1) := $(VIEWS_DIR)/$(1)
VIEW_WORK_$(1) := $(VIEWS_DIR)/$(1)/work
VIEW_FILES_$(1) := $$(VIEW_$(1))/$(DESIGN).gds $$(VIEW_$(1))/$(DESIGN)_pins.csv \
  $$(foreach corner,$(VIEW_CORNERS),$$(VIEW_$(1))/$(DESIGN)_$$(corner).lib) \
  $$(foreach mode,$(VIEW_MODES),$$(VIEW_$(1))/$(DESIGN)_$$(mode).sdc)

$$(VIEW_WORK_$(1))/layout.done: $$(VIEW_RESULTS_$(1))/6_final.odb $$(VIEW_RESULTS_$(1))/6_final.def \
  scripts/abstract_views.tcl scripts/view_parasitics.tcl
	mkdir -p $$(VIEW_WORK_$(1))
	rm -f $$@
	VIEW_STEP=layout VIEW_ODB=$$(VIEW_RESULTS_$(1))/6_final.odb VIEW_DIR=$$(VIEW_$(1)) VIEW_WORK=$$(VIEW_WORK_$(1)) \
	  $(VIEW_PNR) scripts/abstract_views.tcl > $$(VIEW_WORK_$(1))/layout.log 2>&1 \
	  || { tail -5 $$(VIEW_WORK_$(1))/layout.log; exit 1; }
	grep abstract_views: $$(VIEW_WORK_$(1))/layout.log
	grep -q 'abstract_views: antenna figures on' $$(VIEW_WORK_$(1))/layout.log
	VIEW_DEF=$$(VIEW_RESULTS_$(1))/6_final.def VIEW_LEFS="$(VIEW_LEFS)" VIEW_DIR=$$(VIEW_$(1)) VIEW_WORK=$$(VIEW_WORK_$(1)) \
	  VIEW_RCX_RULES=$(VIEW_RCX_RULES) VIEW_CAPACITANCE="$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEW_CAPACITANCE_$(corner)))" \
	  $(VIEW_EXTRACT) scripts/view_parasitics.tcl > $$(VIEW_WORK_$(1))/parasitics.log 2>&1 \
	  || { tail -5 $$(VIEW_WORK_$(1))/parasitics.log; exit 1; }
	grep view_parasitics: $$(VIEW_WORK_$(1))/parasitics.log
	touch $$@

$$(VIEW_$(1))/$(DESIGN)_%.lib: $$(VIEW_WORK_$(1))/layout.done $$(VIEW_CONSTRAINTS_$(1))/func.sdc
	VIEW_STEP=model VIEW_CORNER=$$* VIEW_LIBS="$$(call view_libs,$$*)" VIEW_ODB=$$(VIEW_RESULTS_$(1))/6_final.odb \
	  VIEW_DIR=$$(VIEW_$(1)) VIEW_SDC=$$(VIEW_CONSTRAINTS_$(1))/func.sdc \
	  $(VIEW_PNR) scripts/abstract_views.tcl > $$(VIEW_WORK_$(1))/model_$$*.log 2>&1 \
	  || { tail -5 $$(VIEW_WORK_$(1))/model_$$*.log; exit 1; }
	grep abstract_views: $$(VIEW_WORK_$(1))/model_$$*.log
	test -s $$@

$$(VIEW_$(1))/$(DESIGN)_%.sdc: $$(VIEW_WORK_$(1))/layout.done $$(VIEW_CONSTRAINTS_$(1))/%.sdc scripts/sdc_view.tcl
	$$(call write_sdc_view,$(1),$$*,slow,$$@,$$(VIEW_WORK_$(1))/sdc_$$*.log)
	grep sdc_view: $$(VIEW_WORK_$(1))/sdc_$$*.log

$$(VIEW_$(1))/$(DESIGN)_pins.csv: $$(VIEW_RESULTS_$(1))/6_final.def scripts/pin_order.py
	mkdir -p $$(@D)
	python3 scripts/pin_order.py $$< $$@

$$(VIEW_$(1))/$(DESIGN).gds: $$(VIEW_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

.PHONY: views-$(1)
views-$(1): $$(VIEW_WORK_$(1))/layout.done $$(VIEW_FILES_$(1))
	@echo "views-$(1): views in $$(VIEW_$(1))"
	@ls -l $$(VIEW_$(1)) | awk 'NR > 1 && $$$$1 !~ /^d/ {print "  " $$$$9, $$$$5}'

# Constraint views in a fresh session, and a copy that names a missing port, which must fail
.PHONY: sdc-views-check-$(1)
sdc-views-check-$(1): $$(foreach mode,$(VIEW_MODES),$$(VIEW_$(1))/$(DESIGN)_$$(mode).sdc)
	for mode in $(VIEW_MODES); do \
	  view=$$(VIEW_$(1))/$(DESIGN)_$$$$mode.sdc; \
	  broken=$$(VIEW_WORK_$(1))/missing_port_$$$$mode.sdc; \
	  { cat $$$$view; echo 'set_input_delay 1.0 -clock [get_clocks {clk_core}] [get_ports {vm_parity}]'; } > $$$$broken; \
	  VIEW_SDC=$$$$view VIEW_LIBS="$$(call view_libs,slow)" VIEW_NETLIST=$$(VIEW_$(1))/$(DESIGN).v \
	    $(VIEW_STA) scripts/sdc_view_check.tcl > $$(VIEW_WORK_$(1))/check_$$$$mode.log 2>&1 \
	    || { cat $$(VIEW_WORK_$(1))/check_$$$$mode.log | grep -v '^$$$$' | tail -20; echo "sdc-views-check: FAIL $(1) $$$$mode view"; exit 1; }; \
	  grep sdc_view_check: $$(VIEW_WORK_$(1))/check_$$$$mode.log; \
	  if VIEW_SDC=$$$$broken VIEW_LIBS="$$(call view_libs,slow)" VIEW_NETLIST=$$(VIEW_$(1))/$(DESIGN).v \
	    $(VIEW_STA) scripts/sdc_view_check.tcl > $$(VIEW_WORK_$(1))/check_broken_$$$$mode.log 2>&1; then \
	    echo "sdc-views-check: FAIL $(1) $$$$mode copy with a missing port was read cleanly"; exit 1; \
	  fi; \
	  grep "port 'vm_parity' not found" $$(VIEW_WORK_$(1))/check_broken_$$$$mode.log; \
	  grep sdc_view_check: $$(VIEW_WORK_$(1))/check_broken_$$$$mode.log; \
	done
	@echo "sdc-views-check: $(1) views read cleanly, and the copies with a missing port fail"

# Views resolved at one corner, for the comparisons
# The timing models' check takes the functional view at the slow and fast corners, and the check against
# sign-off takes both modes' views at the fast corner.
.PRECIOUS: $$(VIEW_WORK_$(1))/func_%.sdc $$(VIEW_WORK_$(1))/shift_%.sdc $$(VIEW_WORK_$(1))/flat_%.txt

$$(VIEW_WORK_$(1))/func_%.sdc: $$(VIEW_WORK_$(1))/layout.done $$(VIEW_CONSTRAINTS_$(1))/func.sdc scripts/sdc_view.tcl
	$$(call write_sdc_view,$(1),func,$$*,$$@,$$(VIEW_WORK_$(1))/sdc_func_$$*.log)

$$(VIEW_WORK_$(1))/shift_%.sdc: $$(VIEW_WORK_$(1))/layout.done $$(VIEW_CONSTRAINTS_$(1))/shift.sdc scripts/sdc_view.tcl
	$$(call write_sdc_view,$(1),shift,$$*,$$@,$$(VIEW_WORK_$(1))/sdc_shift_$$*.log)

# Timing models against the flat layout, setup at the slow corner and hold at the fast one
# The fast corner's comparison takes a functional view resolved at the fast corner. A model whose
# vm_ready arc is 100 ps slower must fail first. Both corners then run, and either one fails the target.

$$(VIEW_WORK_$(1))/flat_%.txt: $$(VIEW_WORK_$(1))/func_%.sdc scripts/compare_models.tcl
	VIEW_ROLE=flat VIEW_CORNER=$$* VIEW_LIBS="$$(call view_libs,$$*)" VIEW_SDC=$$< \
	  VIEW_NETLIST=$$(VIEW_$(1))/$(DESIGN).v VIEW_SPEF=$$(VIEW_$(1))/$(DESIGN)_$$*.spef VIEW_OUT=$$@ \
	  $(VIEW_STA) scripts/compare_models.tcl > $$(VIEW_WORK_$(1))/flat_$$*.log 2>&1 \
	  || { tail -5 $$(VIEW_WORK_$(1))/flat_$$*.log; exit 1; }
	grep compare_models: $$(VIEW_WORK_$(1))/flat_$$*.log

# Every port path of both modes against sign-off at the slow and fast corners
# The two broken copies of the slow functional view must fail first. Every mode and corner then runs, and any
# one fails the target.
VIEW_TIMING_VIEWS_$(1) := $$(foreach mode,$(VIEW_MODES),$$(foreach corner,$(VIEW_TIMING_CORNERS),$$(call timing_view,$(1),$$(mode),$$(corner))))

.PHONY: sdc-views-timing-$(1)
sdc-views-timing-$(1): $$(VIEW_TIMING_VIEWS_$(1)) scripts/sdc_view_timing.tcl
	sed 's/-clock \[get_clocks {clk_axi_virtual}\]/-clock [get_clocks {clk_axi}] -source_latency_included/' \
	  $$(VIEW_$(1))/$(DESIGN)_func.sdc > $$(VIEW_WORK_$(1))/func_axi_credit.sdc
	! $$(call view_timing,$(1),func,slow,$$(VIEW_WORK_$(1))/func_axi_credit.sdc,$$(VIEW_WORK_$(1))/timing_credit.log)
	grep 'sdc_view_timing: FAIL .* paths differ from sign-off' $$(VIEW_WORK_$(1))/timing_credit.log
	grep 'sdc_view_timing: axi .* largest difference' $$(VIEW_WORK_$(1))/timing_credit.log
	awk '$$$$1 == "set_input_delay" && index($$$$0, "-max -add_delay [get_ports {vm_valid}]") {$$$$2 = sprintf("%.4f", $$$$2 + 0.100)} {print}' \
	  $$(VIEW_$(1))/$(DESIGN)_func.sdc > $$(VIEW_WORK_$(1))/func_vm_late.sdc
	! cmp -s $$(VIEW_$(1))/$(DESIGN)_func.sdc $$(VIEW_WORK_$(1))/func_vm_late.sdc
	! $$(call view_timing,$(1),func,slow,$$(VIEW_WORK_$(1))/func_vm_late.sdc,$$(VIEW_WORK_$(1))/timing_vm_late.log)
	grep 'sdc_view_timing: MISS max vm_valid -> ' $$(VIEW_WORK_$(1))/timing_vm_late.log
	grep 'sdc_view_timing: FAIL .* paths differ from sign-off' $$(VIEW_WORK_$(1))/timing_vm_late.log
	status=0; \
	$$(foreach mode,$(VIEW_MODES),$$(foreach corner,$(VIEW_TIMING_CORNERS),$$(call timing_run,$(1),$$(mode),$$(corner)))) \
	if [ $$$$status != 0 ]; then echo "sdc-views-timing: FAIL $(1)"; exit 1; fi
	@echo "sdc-views-timing: $(1) port paths of both modes within $(MODEL_MARGIN_NS) ns of sign-off at both corners, and both broken copies fail"

.PHONY: model-check-views-$(1)
model-check-views-$(1): $$(foreach corner,slow fast,$$(VIEW_$(1))/$(DESIGN)_$$(corner).lib $$(VIEW_WORK_$(1))/flat_$$(corner).txt)
	VIEW_ROLE=fault VIEW_MODEL=$$(VIEW_$(1))/$(DESIGN)_slow.lib VIEW_OUT=$$(VIEW_WORK_$(1))/slow_vm_ready_late.lib \
	  VIEW_PIN=vm_ready VIEW_SHIFT_NS=0.100 tclsh scripts/compare_models.tcl
	! $$(call compare_models,$(1),slow,$$(VIEW_WORK_$(1))/slow_vm_ready_late.lib,$$(VIEW_WORK_$(1))/models_broken.log)
	grep 'compare_models: vm_ready .* MISS' $$(VIEW_WORK_$(1))/models_broken.log
	grep 'compare_models: FAIL' $$(VIEW_WORK_$(1))/models_broken.log
	status=0; \
	$$(call compare_models,$(1),slow,$$(VIEW_$(1))/$(DESIGN)_slow.lib,$$(VIEW_WORK_$(1))/models_slow.log) || status=1; \
	grep compare_models: $$(VIEW_WORK_$(1))/models_slow.log; \
	$$(call compare_models,$(1),fast,$$(VIEW_$(1))/$(DESIGN)_fast.lib,$$(VIEW_WORK_$(1))/models_fast.log) || status=1; \
	grep compare_models: $$(VIEW_WORK_$(1))/models_fast.log; \
	if [ $$$$status != 0 ]; then echo "model-check-views: FAIL $(1)"; exit 1; fi
	@echo "model-check-views: $(1) models within $(MODEL_MARGIN_NS) ns of the layout, and the broken model fails"
endef

.PHONY: views sdc-views-check sdc-views-timing model-check-views
views: $(foreach revision,$(VIEW_REVISIONS),views-$(revision))

sdc-views-check: $(foreach revision,$(VIEW_REVISIONS),sdc-views-check-$(revision))

sdc-views-timing: $(foreach revision,$(VIEW_REVISIONS),sdc-views-timing-$(revision))

model-check-views: $(foreach revision,$(VIEW_REVISIONS),model-check-views-$(revision))

# Metal fill trial layouts
# A copy of each revision's routed database gets the platform's fill on Metal1 to Metal5, the layers that the
# abstract blocks, inside the core. The filled DEF is then streamed to GDS by the flow's own merge step, in a
# work folder of the trial, so the delivered layout and views stay unfilled. FILL_TRIAL_SOURCE_base and
# FILL_TRIAL_SOURCE_eco can name another folder of routed results.
FILL_TRIAL_DIR := $(BUILD)/fill_trial
FILL_TRIAL_WORK := $(abspath $(FILL_TRIAL_DIR))/orfs
FILL_TRIAL_RESULTS := $(FILL_TRIAL_WORK)/results/ihp-sg13g2/$(DESIGN)
FILL_TRIAL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
FILL_TRIAL_RULES := $(FILL_TRIAL_DIR)/fill_rules.json
FILL_TRIAL_SOURCE_base ?= $(FLOW_RESULTS)
FILL_TRIAL_SOURCE_eco ?= $(ECO_RESULTS)
FILL_TRIAL_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(FILL_TRIAL_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(VIEW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

$(FILL_TRIAL_RULES): $(VIEW_PLATFORM)/fill.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules["layers"] = {name: rules["layers"][name] for name in sys.argv[3:]}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@ $(FILL_TRIAL_LAYERS)

define FILL_TRIAL_RULES_OF
$(FILL_TRIAL_RESULTS)/$(1)/6_final.def: $(FILL_TRIAL_SOURCE_$(1))/6_final.odb $(FILL_TRIAL_RULES) scripts/fill_trial.tcl
	rm -rf $(FILL_TRIAL_RESULTS)/$(1) $(FILL_TRIAL_WORK)/objects/ihp-sg13g2/$(DESIGN)/$(1)
	mkdir -p $$(@D) $(FILL_TRIAL_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(1)
	FILL_ODB=$$< FILL_RULES=$(abspath $(FILL_TRIAL_RULES)) FILL_LAYERS="$(FILL_TRIAL_LAYERS)" FILL_DEF=$$@.new \
	  $(VIEW_PNR) scripts/fill_trial.tcl > $(FILL_TRIAL_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(1)/6_fill_trial.log 2>&1 \
	  || { tail -5 $(FILL_TRIAL_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(1)/6_fill_trial.log; exit 1; }
	grep fill_trial: $(FILL_TRIAL_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(1)/6_fill_trial.log
	cp $(FILL_TRIAL_SOURCE_$(1))/6_final.v $(FILL_TRIAL_SOURCE_$(1))/6_final.sdc $$(@D)/
	mv $$@.new $$@

$(FILL_TRIAL_RESULTS)/$(1)/6_final.gds: $(FILL_TRIAL_RESULTS)/$(1)/6_final.def
	$(FILL_TRIAL_FLOW_MAKE) FLOW_VARIANT=$(1) do-gds
	test -s $$@
endef

$(foreach revision,base eco,$(eval $(call FILL_TRIAL_RULES_OF,$(revision))))

.PHONY: fill-trial-layouts
fill-trial-layouts: $(foreach revision,base eco,$(FILL_TRIAL_RESULTS)/$(revision)/6_final.gds)
