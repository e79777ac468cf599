# First global placement and scan stitching

# The pins are fixed in the floorplan, so the flow skips its placement without pins. The scan
# stitch orders each chain by location, so that placement is run here first and the stitch follows.
log_cmd global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
source [file join [file dirname [info script]] scan_stitch.tcl]
