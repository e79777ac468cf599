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
# revision's routed DEF; make pin-plan-check writes it again and compares), placed in the floorplan
export FOOTPRINT_TCL = $(LEVEL_DIR)/pin_plan.tcl
export PIN_PLAN = $(LEVEL_DIR)/pin_plan.csv
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/first_place.tcl

# Input diodes, then the trunk
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl

# Clock balance with each macro clocked ahead of its own capture registers
export CLOCK_BALANCE_TCL = $(LEVEL_DIR)/clock_balance.tcl
