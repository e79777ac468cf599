# Scan shift mode

# Clocks
set shift_period 40.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_video -period $shift_period [get_ports clk_video]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk_core clk_video}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_video}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
# Hold scan_mode high, which opens the AXI clock gate on every core pulse and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high, which selects the scan input of every flip-flop for the shift.
set_case_analysis 1 [get_ports scan_en]
# Hold both resets released. The tester keeps them high during the shift, and scan_mode
# takes the reset synchronizers out of their path, so a reset would reach the flops directly.
set_case_analysis 1 [get_ports {rst_core_n rst_video_n}]

# Boundary drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core clock ports
# The AXI registers shift on clk_core in this mode, so the AXI ports count against it too.
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports -filter {direction == input} {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] vm_* axi_*}]
set core_outputs [get_ports -filter {direction == output} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] vm_* flt_* sts_* axi_*}]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $core_outputs

# Video clock ports
set video_outside [at_mean_arrival clk_video]
set video_inputs [get_ports -filter {direction == input} {scan_in[7] vid_*}]
set video_outputs [get_ports -filter {direction == output} {scan_out[7] vid_*}]
set_input_delay {*}$video_outside -min 0 $video_inputs
set_input_delay {*}$video_outside -max [expr {0.40 * $shift_period}] $video_inputs
set_output_delay {*}$video_outside -min 0 $video_outputs
set_output_delay {*}$video_outside -max [expr {0.40 * $shift_period}] $video_outputs

# Crossings between the two shift clocks
# Every chain stays in one clock's domain, so no shift path crosses. The functional
# crossings (Gray pointers and FIFO words) still reach the D pins, which the scan flops
# ignore while scan_en is high. Bound them to one shift period and drop hold, as in the
# functional mode, since the tester's two clocks are not aligned.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_video] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_video]
set_false_path -hold -from [get_clocks clk_video] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_video]

