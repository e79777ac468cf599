# Obelisk-OFM 135 MHz speed grade: flow settings

# The level is laid out from its own synthesis at 135 MHz with the base's settings, and drops into the ECO
# revision's slot of the chip: the same outline, and the ECO revision's pins in the same places, layers and
# order. Only what differs from the base is set here.
include $(dir $(DESIGN_CONFIG))config.mk

# The level's own hooks
export LEVEL_DIR = $(FLOW_DIR)/l135
export BASE_FLOW_DIR = $(FLOW_DIR)

# Constraints at the level's core period, with the ECO revision's port budgets
export SDC_FILE = $(PROJECT_DIR)/constraints/l135/func.sdc
export BLOCK_SDC = $(PROJECT_DIR)/constraints/l135/func.sdc

# Outline of the released block, which the chip's slot keeps
export DIE_AREA = 0 0 2726.40 1825.74
export CORE_AREA = 10.08 11.34 2716.32 1814.40

# Pins from the ECO revision's pin table (flow/l135/pin_plan.csv, written by scripts/pin_order.py from that
# revision's routed DEF; make pin-plan-check writes it again and compares), placed in the floorplan as
# the base's are
export PIN_PLAN = $(LEVEL_DIR)/pin_plan.csv

# Input diodes, then the trunk
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl

# Clock balance with each macro clocked ahead of its own capture registers
# At a lead of 0.25 ns the macros stayed at the base's aim, 0.25 ns ahead of the latest tap, and the read
# paths kept +0.125 ns at sign-off; at 0.35 ns they keep +0.177 ns, with the skew still inside 0.6 ns.
export CLOCK_BALANCE_TCL = $(LEVEL_DIR)/clock_balance.tcl
export CAPTURE_LEAD = 0.35

# Grid with narrower via stacks under the TopMetal1 straps (flow/l135/pdn.tcl)
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement density
# The base's 0.60 left the lane band up to 0.8 full in 50 um windows; at 0.55 the global route's overflow fell
# from 15 to 9 tracks on the base's grid, and to 3 with the narrower via stacks.
export PLACE_DENSITY = 0.55

# Diodes on the clock inputs, then the base's repair after the tree
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
