# Repair on the routed layout

# The flow's hold repair runs on estimated wires, and sign-off found SRAM address inputs
# 37 ps short of hold at the fast corner once the layout was extracted. The router's own
# routed repair extracts the wires, repairs hold with a margin, routes the changes and
# extracts again.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
