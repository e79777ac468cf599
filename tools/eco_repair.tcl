# Repair of the ECO on the routed layout

# The router's routed repair extracts the wires, repairs limits, setup and hold, routes the
# changes and extracts again. The ECO may only buffer and size: no logic is rebuilt, no
# pin is swapped, no gate cloned, no cell moved and no other net moved to a faster layer.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves -skip_last_gasp -skip_vt_swap} \
  -hold_args {-skip_cell_moves} \
  -skip_layers
