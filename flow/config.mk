# Obelisk-OFM flow settings

export DESIGN_NAME = obelisk_ofm
export DESIGN_NICKNAME = obelisk_ofm
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# Memory views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Corners: slow for setup, fast for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Functional-mode constraints (sign-off adds the shift mode)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Outline
# Size the core so that the synthesized cells (before scan replacement, without taps
# or fill) and the macros fill 52% of it, at an aspect ratio of 1.5. Synthesis writes
# the cell area as "stdcell_area_um2 VALUE" into its report.
export SYNTH_REPORT ?= $(PROJECT_DIR)/build/synth/report.txt
OUTLINE := $(shell tclsh $(FLOW_DIR)/outline.tcl $(SYNTH_REPORT) $(SYNTH_NETLIST_FILES) $(ADDITIONAL_LEFS))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Keep cells off the macros by the rows' halo only, since the DOUT capture registers
# must sit within 50 um of their pins.
export MACRO_PLACE_HALO = 10.08 7.56
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/guides.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Signal pins on Metal2 to Metal5 (TopMetal1 carries the supply pins)
# Every pin keeps the place that the integration notes give it. The plan (flow/pin_plan.csv) is written
# from the notes' table of the base revision by scripts/pin_table.py, and make pin-plan-check writes it
# again and compares.
export FOOTPRINT_TCL = $(FLOW_DIR)/pin_plan.tcl
export PIN_PLAN = $(FLOW_DIR)/pin_plan.csv

# Placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
# Place without the timing-driven pass. It removes every buffer first, the scan
# enable tree built after the first placement included.
export GPL_TIMING_DRIVEN = 0
# Buffer every port, so that the wire to the chip's driver or load ends on a buffer
# beside the pin.
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/finish.tcl
# Repair slew and capacitance with 20% of each limit in hand. Sign-off's slow corner takes 1.12 times
# the extracted capacitance, and a 3 mm scan_mode net repaired without margin came out 6.5% over its
# slew limit there.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# The trunk script places the trunk and gives the tree builder the nets below its taps.
# The cells' fanout limit of 8 binds the clock tree too.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
# Leave scan_en free in the flow's constraints, so that repair also sees the shift paths.
export SCAN_EN_FREE = 1
export BLOCK_SDC = $(PROJECT_DIR)/constraints/func.sdc
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/clock_balance.tcl
# Over-repair hold by 0.1 ns for the SRAM inputs, whose hold time at the slow corner
# is about 1 ns.
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Repair hold again on the extracted routed layout, with a margin for sign-off's minimum RC.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl
export ROUTED_HOLD_MARGIN = 0.05

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
