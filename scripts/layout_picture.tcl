# Layout picture from a DEF

# Usage: openroad -exit scripts/layout_picture.tcl with LAYOUT_DEF and LAYOUT_PNG set.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# Draw the layout, or the part of it that LAYOUT_AREA gives in um (x1 y1 x2 y2)
if {[info exists ::env(LAYOUT_AREA)]} {
  save_image -area $::env(LAYOUT_AREA) -width 640 $::env(LAYOUT_PNG)
} else {
  save_image -width 640 $::env(LAYOUT_PNG)
}
puts "layout_picture: wrote $::env(LAYOUT_PNG)"
