# 135 MHz speed grade, functional mode
#
# The base's functional constraints at the level's core period, with the ECO revision's port budgets: the
# vehicle-motion interface at 55% and the fault and status outputs at 50% of the core period. The level drops
# into the ECO revision's slot of the chip, so it takes that revision's budgets.

# Clocks
set core_period 7.4074
set axi_period [expr {2 * $core_period}]
set video_period 13.468

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_video -period $video_period [get_ports clk_video]

# The AXI clock gate passes every second core pulse, so its output carries a clock of edges 1, 2 and 5 of clk_core.
create_generated_clock -name clk_axi -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
  [get_pins u_clock_reset.u_axi_clock_gate.u_cell/GCLK]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $axi_period}] [get_clocks clk_axi]
set_clock_uncertainty -setup [expr {0.03 * $video_period}] [get_clocks clk_video]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_axi clk_video}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
# Hold scan_mode low, which selects the reset synchronizers and the divided AXI clock.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low for sign-off, which times the capture paths. The flow sets SCAN_EN_FREE to leave it free,
# so that its repair also sees the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Boundary drivers and loads
# The abstract views leave the driver out, since the chip's own driver replaces it and would otherwise add its
# delay to every arc of the timing model.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Vehicle-motion interface at 55% of the core period
set core_outside [at_mean_arrival clk_core]
set vm_inputs [get_ports {vm_valid vm_data[*]}]
set_input_delay {*}$core_outside -min 0 $vm_inputs
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period}] $vm_inputs
set_output_delay {*}$core_outside -min 0 [get_ports vm_ready]
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] [get_ports vm_ready]

# Fault and status outputs at 50% of the core period
set verdict_outputs [get_ports {flt_* sts_*}]
set_output_delay {*}$core_outside -min 0 $verdict_outputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $verdict_outputs

# AXI phase output
set_output_delay {*}$core_outside -min 0 [get_ports axi_phase]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports axi_phase]

# Scan ports of the core chains
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs

# AXI4-Lite interface
set axi_outside [at_mean_arrival clk_axi]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_input_delay {*}$axi_outside -max [expr {0.45 * $axi_period}] $axi_inputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
set_output_delay {*}$axi_outside -max [expr {0.45 * $axi_period}] $axi_outputs

# Video interface
set video_outside [at_mean_arrival clk_video]
set video_inputs [get_ports {vid_live_valid vid_live_sof vid_live_eol vid_live_data[*] vid_prev_valid vid_prev_sof vid_prev_eol vid_prev_data[*]}]
set video_outputs [get_ports {vid_live_ready vid_prev_ready}]
set_input_delay {*}$video_outside -min 0 $video_inputs
set_input_delay {*}$video_outside -max [expr {0.40 * $video_period}] $video_inputs
set_output_delay {*}$video_outside -min 0 $video_outputs
set_output_delay {*}$video_outside -max [expr {0.40 * $video_period}] $video_outputs

# Scan port of the video chain
set_input_delay {*}$video_outside -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$video_outside -max [expr {0.40 * $video_period}] [get_ports {scan_in[7]}]
set_output_delay {*}$video_outside -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$video_outside -max [expr {0.40 * $video_period}] [get_ports {scan_out[7]}]

# Reset inputs
# Both resets are asserted asynchronously and reach only reset synchronizers. Bound them to one core period, so that
# every synchronizer sees an assertion within a cycle of the fastest clock, and leave removal to the synchronizers.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_video_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_video_n}]

# Video clock crossings
# The video clock is asynchronous to the core and AXI clocks. Its crossings are Gray pointers into two-flop
# synchronizers and FIFO words that those pointers qualify. Bound them to one core period, the shorter one, so that
# pointer bits arrive within one sample of each other and a word settles before its pointer is seen, and drop hold.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_video] -to [get_clocks {clk_core clk_axi}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_video]
set_false_path -hold -from [get_clocks clk_video] -to [get_clocks {clk_core clk_axi}]
set_false_path -hold -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_video]
