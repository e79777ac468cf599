# Tools and flow rules, included by the top Makefile

# Tools
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck

# Threads of the flow and the proof; synthesis pins its own
FLOW_CORES ?= 8
EQUIV_THREADS ?= 8

# Design
BUILD ?= build
DESIGN := obelisk_ofm
DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# RTL lint
# The RTL is read against port-only copies of the kit's cell and macro models, whose behaviour the reader can't build.
LINT_DIR := $(BUILD)/lint
LINT_CELLS := $(LINT_DIR)/cells.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
RTL_LINT = $(SYNTH_EXE) lint --top $(DESIGN) --rules chip --empty-blackboxes --ours $(LINT_CELLS) $(RTL_FILES)

$(LINT_CELLS): tools/cell_ports.py
	mkdir -p $(@D)
	python3 tools/cell_ports.py $@ $(CELL_MODELS)

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(call content_stamp,sha256sum $(SYNTH_INPUTS) && $(SYNTH_EXE) --version)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	$(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@
	! grep '\[SDC-002\]' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Flow from the synthesized netlist
# The flow's own synthesis step only copies SYNTH_NETLIST_FILES. The copies are put in place here, and -o keeps
# make from running that step again on every call. A change of content in any input starts the flow afresh.
FLOW_CONFIG ?= flow/config.mk
FLOW_WORK := $(abspath $(BUILD))/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
FLOW_INPUTS = $(SYNTH_NETLIST) $(FLOW_CONFIG) $(wildcard flow/*.tcl) flow/pin_plan.csv constraints/func.sdc constraints/shift.sdc \
  tools/routed_repair.tcl
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v \
  -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_WORK)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@$(call content_stamp,sha256sum $(FLOW_INPUTS) && $(PNR_EXE) --version)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_WORK)/inputs.sha256
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) $@

# Floorplan and scan check, in the flow's environment, since only the router reads its own database
FLOORPLAN_CHECK_RUN = $(FLOW_MAKE) run RUN_SCRIPT=$(abspath $(FLOORPLAN_CHECK)) RUN_LOG_NAME_STEM=check_floorplan

# Detailed placement and its timing, for judging the RTL at placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) $@

CLOCK_CHECK_RUN = $(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/clock_tree.tcl) RUN_LOG_NAME_STEM=clock_tree

# Clock gate timing of one case; the shell sets revision (the flow variant), mode, corner, sdc, spef and out
GATING_RUN = $(FLOW_MAKE) FLOW_VARIANT=$$revision run RUN_SCRIPT=$(abspath scripts/gating_timing.tcl) \
  RUN_LOG_NAME_STEM=gating_$$(basename $$out .tsv) GATING_REVISION=$$revision GATING_STAGE=6_final \
  GATING_MODE=$$mode GATING_CORNER=$$corner GATING_SDC=$$sdc GATING_SPEF=$$spef GATING_OUT=$$out

PLACED_TIMING_RUN = $(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/placed_timing.tcl) RUN_LOG_NAME_STEM=placed_timing

.PHONY: floorplan place cts route final
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_3_place_gp.odb

cts route: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) $@

$(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.odb &: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) finish

final: $(FLOW_RESULTS)/6_final.gds

# ECO revision
# The ECO script starts from the base's routed database and writes the fill stage of the
# flow's variant eco, whose final report and GDS steps then run as for the base. It is
# redone when its own inputs or the base's routed layout change in content.
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_INPUTS = eco/eco.tcl eco/pin_order.csv constraints/func.sdc constraints/eco/func.sdc tools/eco_repair.tcl \
  $(FLOW_RESULTS)/6_final.def
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco

$(FLOW_WORK)/eco_inputs.sha256: $(FLOW_RESULTS)/6_final.def FORCE
	@$(call content_stamp,sha256sum $(ECO_INPUTS) && $(PNR_EXE) --version)

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_WORK)/eco_inputs.sha256
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/eco $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/eco \
	  $(FLOW_WORK)/objects/ihp-sg13g2/$(DESIGN)/eco
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/eco $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/eco
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(abspath constraints/eco/func.sdc) \
	  ECO_PIN_ORDER=$(abspath eco/pin_order.csv) ECO_REPAIR_TCL=$(abspath tools/eco_repair.tcl)
	grep -q '^eco: cells added' $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/eco/6_0_eco.log
	test -s $@

$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.odb &: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# Placed views
# The database format is the router's own, so the placed design leaves it as DEF and Verilog.
PLACED_DIR := $(BUILD)/orfs/placed
PLACED_DEF := $(PLACED_DIR)/$(DESIGN).def
PLACED_NETLIST := $(PLACED_DIR)/$(DESIGN).v

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_RESULTS)/3_3_place_gp.odb tools/write_views.tcl
	mkdir -p $(PLACED_DIR)
	rm -f $(PLACED_DEF) $(PLACED_NETLIST)
	VIEWS_ODB=$< VIEWS_DEF=$(PLACED_DEF) VIEWS_NETLIST=$(PLACED_NETLIST) \
	  $(PNR_EXE) -exit -no_init -no_splash tools/write_views.tcl 2>&1 | tee $(PLACED_DIR)/write_views.log

# Equivalence of the placed netlist with the RTL
EQUIV_DIR := $(BUILD)/eqcheck
EQUIV_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(PLACED_NETLIST) $(SYNTH_DIR)/inputs.sha256 tools/eqcheck.sh

$(EQUIV_DIR)/inputs.sha256: $(PLACED_NETLIST) FORCE
	@$(call content_stamp,sha256sum $(EQUIV_INPUTS) && $(EQUIV_EXE) --version)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	EQUIV_THREADS=$(EQUIV_THREADS) tools/eqcheck.sh $(EQUIV_DIR) $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES)
	touch $@

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/passed

# Longer regression in the four-state simulator
# Runs that do not fit the sign-off bench's time: whole frames of every case and the stale-sample run.
SIM_EXE := poppy
REGRESS_DIR := $(BUILD)/regress
REGRESS_CASES := healthy_100kmh frozen untextured mixed grey_lower_highway frozen_lower_highway
REGRESS_RUNS := $(foreach case,$(REGRESS_CASES),all_frames.$(case)) stale
REGRESS_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

$(REGRESS_DIR)/%.log: $(RTL_FILES) $(BENCH_FILES) FORCE
	mkdir -p $(@D)
	$(SIM_EXE) sim +define+FUNCTIONAL --top ofm_tb $(REGRESS_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  +test=$(word 1,$(subst ., ,$*)) $(if $(word 2,$(subst ., ,$*)),+case=$(word 2,$(subst ., ,$*))) \
	  +period_ns=8.5106 > $@ 2>&1 || { tail -5 $@; echo "regress: $* FAILED"; exit 1; }
	grep -q '^BENCH PASS' $@ && ! grep -q 'BENCH FAIL' $@ || { tail -5 $@; echo "regress: $* FAILED"; exit 1; }
	@echo "regress: $* passed"

.PHONY: regress
regress: $(foreach run,$(REGRESS_RUNS),$(REGRESS_DIR)/$(run).log)

# Clock gate activity of the workload run
# Every clock gate and a few ungated register groups count their loads from the end of reset to the end of
# the run. The table groups them by generate family, with the flip-flops that each gate clocks in the
# synthesized netlist. The seed is fixed so that the table repeats.
ACTIVITY_DIR := $(BUILD)/gate_activity
ACTIVITY_THREADS ?= 4
ACTIVITY_SEED ?= 1
ACTIVITY_INPUTS = $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/cases/workload/*) scripts/gate_activity.sv

$(ACTIVITY_DIR)/workload.log: $(ACTIVITY_INPUTS)
	mkdir -p $(@D)
	$(SIM_EXE) sim --threads $(ACTIVITY_THREADS) --build-threads $(ACTIVITY_THREADS) +define+FUNCTIONAL --top ofm_tb \
	  $(REGRESS_MODELS) $(RTL_FILES) $(BENCH_FILES) scripts/gate_activity.sv \
	  +test=workload +seed=$(ACTIVITY_SEED) +period_ns=8.5106 > $@ 2>&1 || { tail -5 $@; echo "gate-activity: simulation FAILED"; exit 1; }

$(ACTIVITY_DIR)/table.rst: $(ACTIVITY_DIR)/workload.log $(SYNTH_NETLIST) scripts/gate_activity.py
	python3 scripts/gate_activity.py $< $@ --netlist $(SYNTH_NETLIST)

.PHONY: gate-activity gate-activity-faults
gate-activity: $(ACTIVITY_DIR)/table.rst
	cat $<

# The table on broken logs
# A log without BENCH PASS, one with a gate that saw no clock edge and one without activity lines must fail.
gate-activity-faults: $(ACTIVITY_DIR)/workload.log $(SYNTH_NETLIST) scripts/gate_activity.py
	rm -rf $(ACTIVITY_DIR)/faults
	mkdir -p $(ACTIVITY_DIR)/faults
	grep -v '^BENCH PASS' $< > $(ACTIVITY_DIR)/faults/no_pass.log
	sed '0,/^GATE_ACTIVITY gate /s/ clocks=[0-9]* / clocks=0 /' $< > $(ACTIVITY_DIR)/faults/zero_clocks.log
	grep -v '^GATE_ACTIVITY' $< > $(ACTIVITY_DIR)/faults/no_lines.log
	! python3 scripts/gate_activity.py $(ACTIVITY_DIR)/faults/no_pass.log $(ACTIVITY_DIR)/faults/no_pass.rst 2> $(ACTIVITY_DIR)/faults/no_pass.txt
	grep 'gate_activity: FAIL the simulation did not print BENCH PASS' $(ACTIVITY_DIR)/faults/no_pass.txt
	! python3 scripts/gate_activity.py $(ACTIVITY_DIR)/faults/zero_clocks.log $(ACTIVITY_DIR)/faults/zero_clocks.rst 2> $(ACTIVITY_DIR)/faults/zero_clocks.txt
	grep 'gate_activity: FAIL gate .* reports zero clock cycles' $(ACTIVITY_DIR)/faults/zero_clocks.txt
	! python3 scripts/gate_activity.py $(ACTIVITY_DIR)/faults/no_lines.log $(ACTIVITY_DIR)/faults/no_lines.rst 2> $(ACTIVITY_DIR)/faults/no_lines.txt
	grep 'gate_activity: FAIL the log holds no gate or register lines' $(ACTIVITY_DIR)/faults/no_lines.txt
	@echo "gate-activity-faults: every broken log fails"

# Hand-off views: included at the end, after the 135 MHz level's folders

# Power feed points for sign-off
$(BUILD)/signoff_inputs/power_sources.toml: $(FLOW_RESULTS)/6_final.def scripts/power_sources.py
	mkdir -p $(@D)
	python3 scripts/power_sources.py $< $@

$(BUILD)/signoff_inputs/eco/power_sources.toml: $(ECO_RESULTS)/6_final.def scripts/power_sources.py
	mkdir -p $(@D)
	python3 scripts/power_sources.py $< $@

# 135 MHz speed grade
# Its own synthesis at the level's core period, and its own flow in a work folder apart from the base's, whose
# floorplan step empties that folder. The level starts from the same RTL and takes the ECO revision's outline
# and pins (flow/config_135.mk).
SYNTH_135_DIR := $(BUILD)/synth_135
SYNTH_135_NETLIST := $(SYNTH_135_DIR)/$(DESIGN).v
SYNTH_135_SDC := constraints/l135/func.sdc
SYNTH_135_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_135_SDC) tools/synth.tcl

$(SYNTH_135_DIR)/inputs.sha256: FORCE
	@$(call content_stamp,sha256sum $(SYNTH_135_INPUTS) && $(SYNTH_EXE) --version)

$(SYNTH_135_NETLIST): $(SYNTH_135_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_135_DIR)/stages
	SYNTH_SDC=$(SYNTH_135_SDC) $(SYNTH_EXE) tools/synth.tcl $(SYNTH_135_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_135_DIR)/synth.log
	test -s $@
	! grep '\[SDC-002\]' $(SYNTH_135_DIR)/synth.log

.PHONY: synth-135
synth-135: $(SYNTH_135_NETLIST)

L135_CONFIG := flow/config_135.mk
L135_WORK := $(abspath $(BUILD))/orfs_135
L135_RESULTS := $(L135_WORK)/results/ihp-sg13g2/$(DESIGN)/l135
L135_INPUTS = $(SYNTH_135_NETLIST) $(SYNTH_135_DIR)/report.txt $(FLOW_CONFIG) $(L135_CONFIG) $(wildcard flow/*.tcl) \
  $(wildcard flow/l135/*) constraints/l135/func.sdc constraints/l135/shift.sdc constraints/shift.sdc tools/routed_repair.tcl
L135_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(L135_CONFIG)) \
  WORK_HOME=$(L135_WORK) \
  FLOW_VARIANT=l135 \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_135_NETLIST)) \
  SYNTH_REPORT=$(abspath $(SYNTH_135_DIR))/report.txt \
  -o $(L135_RESULTS)/1_2_yosys.v \
  -o $(L135_RESULTS)/1_2_yosys.sdc

$(L135_WORK)/inputs.sha256: $(SYNTH_135_NETLIST) FORCE
	@$(call content_stamp,sha256sum $(L135_INPUTS) && $(PNR_EXE) --version)

$(L135_RESULTS)/2_floorplan.odb: $(L135_WORK)/inputs.sha256
	rm -rf $(L135_WORK)/results $(L135_WORK)/logs $(L135_WORK)/reports $(L135_WORK)/objects
	mkdir -p $(L135_RESULTS)
	cp $(SYNTH_135_NETLIST) $(L135_RESULTS)/1_2_yosys.v
	cp $(SYNTH_135_SDC) $(L135_RESULTS)/1_2_yosys.sdc
	$(L135_MAKE) floorplan

$(L135_RESULTS)/3_3_place_gp.odb: $(L135_RESULTS)/2_floorplan.odb
	$(L135_MAKE) $@

$(L135_RESULTS)/3_place.odb: $(L135_RESULTS)/3_3_place_gp.odb
	$(L135_MAKE) $@

$(L135_RESULTS)/6_final.gds $(L135_RESULTS)/6_final.def $(L135_RESULTS)/6_final.v $(L135_RESULTS)/6_final.odb &: \
  $(L135_RESULTS)/3_3_place_gp.odb
	$(L135_MAKE) finish

.PHONY: floorplan-135 place-135 cts-135 route-135 final-135
floorplan-135: $(L135_RESULTS)/2_floorplan.odb

place-135: $(L135_RESULTS)/3_place.odb

cts-135 route-135: $(L135_RESULTS)/3_3_place_gp.odb
	$(L135_MAKE) $(subst -135,,$@)

final-135: $(L135_RESULTS)/6_final.gds

# The level's placed views, its equivalence proof and its runs in the flow's environment
PLACED_135_DIR := $(BUILD)/orfs_135/placed
PLACED_135_DEF := $(PLACED_135_DIR)/$(DESIGN).def
PLACED_135_NETLIST := $(PLACED_135_DIR)/$(DESIGN).v

$(PLACED_135_DEF) $(PLACED_135_NETLIST) &: $(L135_RESULTS)/3_3_place_gp.odb tools/write_views.tcl
	mkdir -p $(PLACED_135_DIR)
	rm -f $(PLACED_135_DEF) $(PLACED_135_NETLIST)
	VIEWS_ODB=$< VIEWS_DEF=$(PLACED_135_DEF) VIEWS_NETLIST=$(PLACED_135_NETLIST) \
	  $(PNR_EXE) -exit -no_init -no_splash tools/write_views.tcl 2>&1 | tee $(PLACED_135_DIR)/write_views.log

EQUIV_135_DIR := $(BUILD)/eqcheck_135
EQUIV_135_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(PLACED_135_NETLIST) $(SYNTH_135_DIR)/inputs.sha256 tools/eqcheck.sh

$(EQUIV_135_DIR)/inputs.sha256: $(PLACED_135_NETLIST) FORCE
	@$(call content_stamp,sha256sum $(EQUIV_135_INPUTS) && $(EQUIV_EXE) --version)

$(EQUIV_135_DIR)/passed: $(EQUIV_135_DIR)/inputs.sha256
	rm -f $@
	EQUIV_THREADS=$(EQUIV_THREADS) tools/eqcheck.sh $(EQUIV_135_DIR) $(PLACED_135_NETLIST) $(SYNTH_135_DIR)/stages $(RTL_FILES)
	touch $@

.PHONY: equivalence-135
equivalence-135: $(EQUIV_135_DIR)/passed

CLOCK_CHECK_135_RUN = $(L135_MAKE) run RUN_SCRIPT=$(abspath scripts/clock_tree.tcl) RUN_LOG_NAME_STEM=clock_tree
GATING_RUN_l135 = $(L135_MAKE) run RUN_SCRIPT=$(abspath scripts/gating_timing.tcl) \
  RUN_LOG_NAME_STEM=gating_$$(basename $$out .tsv) GATING_REVISION=$$revision GATING_STAGE=6_final \
  GATING_MODE=$$mode GATING_CORNER=$$corner GATING_SDC=$$sdc GATING_SPEF=$$spef GATING_OUT=$$out
GATING_RUN_base = $(GATING_RUN)
GATING_RUN_eco = $(GATING_RUN)

# Hand-off views of every revision
include tools/views.mk

# Metal revision of the ECO revision
# The RTL with the option OFM_CONFIRM_FAULTS on is synthesized apart. Its changed registers' cones are mapped
# onto the spare cells of the ECO revision's routed layout, the patched nets alone are routed below Metal4
# in a scratch layout, and their wiring is spliced into the ECO revision's (eco/m1).
SYNTH_M1_DIR := $(BUILD)/synth_m1
SYNTH_M1_NETLIST := $(SYNTH_M1_DIR)/$(DESIGN).v
SYNTH_M1_DEFINES := OFM_CONFIRM_FAULTS
SYNTH_M1_INPUTS = design_m1.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl

$(SYNTH_M1_DIR)/inputs.sha256: FORCE
	@$(call content_stamp,sha256sum $(SYNTH_M1_INPUTS) && echo $(SYNTH_M1_DEFINES) && $(SYNTH_EXE) --version)

$(SYNTH_M1_NETLIST): $(SYNTH_M1_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_M1_DIR)/stages
	SYNTH_DEFINES="$(SYNTH_M1_DEFINES)" $(SYNTH_EXE) tools/synth.tcl $(SYNTH_M1_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_M1_DIR)/synth.log
	test -s $@
	! grep '\[SDC-002\]' $(SYNTH_M1_DIR)/synth.log

.PHONY: synth-m1
synth-m1: $(SYNTH_M1_NETLIST)

M1_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/eco_m1
M1_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/eco_m1
M1_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/eco_m1
M1_INPUTS = eco/m1/patch.tcl eco/m1/route.tcl eco/m1/finish.tcl scripts/m1_plan.py scripts/m1_scratch.py \
  scripts/m1_splice.py constraints/eco/func.sdc
M1_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco_m1
M1_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Clock gate timing of the metal revision, in its own flow variant
GATING_RUN_m1 = $(M1_MAKE) run RUN_SCRIPT=$(abspath scripts/gating_timing.tcl) \
  RUN_LOG_NAME_STEM=gating_$$(basename $$out .tsv) GATING_REVISION=$$revision GATING_STAGE=6_final \
  GATING_MODE=$$mode GATING_CORNER=$$corner GATING_SDC=$$sdc GATING_SPEF=$$spef GATING_OUT=$$out

$(FLOW_WORK)/m1_inputs.sha256: $(ECO_RESULTS)/6_final.def $(SYNTH_NETLIST) $(SYNTH_M1_NETLIST) FORCE
	@$(call content_stamp,sha256sum $(M1_INPUTS) $(SYNTH_NETLIST) $(SYNTH_M1_NETLIST) $(ECO_RESULTS)/6_final.def && $(PNR_EXE) --version)

# Plan, patch, scratch route, splice and final layout, each stage writing its own files
# The flow's run target does not pass on a script's exit code, so each step checks its log line and its file.
$(M1_RESULTS)/6_1_fill.odb: $(FLOW_WORK)/m1_inputs.sha256
	rm -rf $(M1_RESULTS) $(M1_LOGS) $(M1_REPORTS) $(FLOW_WORK)/objects/ihp-sg13g2/$(DESIGN)/eco_m1
	mkdir -p $(M1_RESULTS) $(M1_LOGS) $(M1_REPORTS)
	python3 scripts/m1_plan.py --liberty $(M1_LIBERTY) --released $(SYNTH_NETLIST) --changed $(SYNTH_M1_NETLIST) \
	  --layout $(ECO_RESULTS)/6_final.v --def $(ECO_RESULTS)/6_final.def --out $(M1_RESULTS)/6_0_plan.tcl \
	  > $(M1_LOGS)/6_0_plan.log || { cat $(M1_LOGS)/6_0_plan.log; exit 1; }
	cat $(M1_LOGS)/6_0_plan.log
	$(M1_MAKE) run RUN_SCRIPT=$(abspath eco/m1/patch.tcl) RUN_LOG_NAME_STEM=6_0_patch \
	  M1_START_ODB=$(ECO_RESULTS)/6_final.odb M1_PLAN=$(M1_RESULTS)/6_0_plan.tcl
	grep -q '^m1: .* pins rewired' $(M1_LOGS)/6_0_patch.log && test -s $(M1_RESULTS)/6_0_patch.def
	python3 scripts/m1_scratch.py --start $(ECO_RESULTS)/6_final.def --patched $(M1_RESULTS)/6_0_patch.def \
	  --plan $(M1_RESULTS)/6_0_plan.tcl --scratch $(M1_RESULTS)/6_0_scratch.def --held $(M1_RESULTS)/6_0_held.txt \
	  > $(M1_LOGS)/6_0_scratch.log || { cat $(M1_LOGS)/6_0_scratch.log; exit 1; }
	cat $(M1_LOGS)/6_0_scratch.log
	$(M1_MAKE) run RUN_SCRIPT=$(abspath eco/m1/route.tcl) RUN_LOG_NAME_STEM=6_0_route \
	  M1_SCRATCH_DEF=$(M1_RESULTS)/6_0_scratch.def M1_ROUTED_DEF=$(M1_RESULTS)/6_0_routed.def
	grep -q '^m1: .* router violations, all on held wiring' $(M1_LOGS)/6_0_route.log && test -s $(M1_RESULTS)/6_0_routed.def
	python3 scripts/m1_splice.py --patched $(M1_RESULTS)/6_0_patch.def --held $(M1_RESULTS)/6_0_held.txt \
	  --routed $(M1_RESULTS)/6_0_routed.def --plan $(M1_RESULTS)/6_0_plan.tcl --out $(M1_RESULTS)/6_1_spliced.def \
	  > $(M1_LOGS)/6_1_splice.log || { cat $(M1_LOGS)/6_1_splice.log; exit 1; }
	cat $(M1_LOGS)/6_1_splice.log
	$(M1_MAKE) run RUN_SCRIPT=$(abspath eco/m1/finish.tcl) RUN_LOG_NAME_STEM=6_1_finish \
	  M1_SPLICED_DEF=$(M1_RESULTS)/6_1_spliced.def M1_SDC=$(abspath constraints/eco/func.sdc)
	grep -q 'ANT-0002\] Found 0 net violations' $(M1_LOGS)/6_1_finish.log
	test -s $@

$(M1_RESULTS)/6_final.gds $(M1_RESULTS)/6_final.def $(M1_RESULTS)/6_final.v $(M1_RESULTS)/6_final.odb &: $(M1_RESULTS)/6_1_fill.odb
	cp $(M1_RESULTS)/6_1_fill.sdc $(M1_RESULTS)/6_final.sdc
	$(M1_MAKE) do-6_report do-gds
	test -s $(M1_RESULTS)/6_final.gds

.PHONY: eco-m1
eco-m1: $(M1_RESULTS)/6_final.gds

$(BUILD)/signoff_inputs/eco_m1/power_sources.toml: $(M1_RESULTS)/6_final.def scripts/power_sources.py
	mkdir -p $(@D)
	python3 scripts/power_sources.py $< $@
