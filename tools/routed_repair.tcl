# Repair on the routed layout

# The flow's hold repair runs on estimated wires, and sign-off found SRAM address inputs
# 37 ps short of hold at the fast corner once the layout was extracted. The router's own
# routed repair extracts the wires, repairs hold with a margin, routes the changes and
# extracts again.
#
# Sign-off times the slow corner at 1.12 times the extracted capacitance, so slew and capacitance
# are repaired here with 15% of each limit in hand. A 3 mm scan_mode net, repaired at 0%, came out
# 6.5% over its slew limit at sign-off.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 15 -cap_margin 15]
