Worst paths of the base layout (run S4)
=======================================

These are the worst setup and hold paths of the base layout, group by group, as the ECO's
"before" figures. S4 is the whole sign-off run of the base layout, the same layout as run
R8. The paths were read with ``scripts/worst_paths.tcl`` in the static timer, one mode
and corner per session, on the routed netlist of R8 with the parasitics that S4 extracted
for each corner. The figures agree with S4's own timing output: the worst setup slack
(1.076 ns), the worst hold slack of each mode (0.060 ns in func, 0.017 ns in shift), the
slacks of the groups compared (for example ``vm_data[61]``, 2.936 ns) and the lists of
hold endpoints below 0.1 ns, endpoint for endpoint.

Inputs
------

A session of the setup table was run from the repository's root as::

   NETLIST=build/orfs/results/ihp-sg13g2/obelisk_ofm/base/6_final.v \
   SPEF=build/signoff/obelisk_ofm/parasitics/slow_1p08V_125C.spef \
   LIBERTY="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
   SDC=constraints/func.sdc CORNER=slow_1p08V_125C REPORT=func.slow_1p08V_125C.rpt \
   sta -no_splash -exit scripts/worst_paths.tcl

Every session read the netlist ``6_final.v`` of R8, the parasitics of its corner, the
standard cells and both SRAM views at that corner, and one mode's constraints, with
``::clock_tree_built`` set. The kit has no fast SRAM view at -40 C, so the fast corner
takes the SRAMs at 1.32 V and -55 C, as sign-off does. The hold sessions also read
``6_final.def`` and the two SRAM LEF files to place the endpoints (``DEF``, ``LEF`` and
``REGION``). ``SUMMARY=1`` times the interfaces alone and prints only their summary.

.. list-table::
   :header-rows: 1

   * - Table
     - Mode and constraints
     - Corner and parasitics
     - Liberty
   * - Setup, top five and per group
     - func, ``constraints/func.sdc``
     - ``slow_1p08V_125C.spef`` of S4
     - ``sg13g2_stdcell_slow_1p08V_125C``, SRAMs ``slow_1p08V_125C``
   * - Hold per group, func
     - func, ``constraints/func.sdc``
     - ``fast_1p32V_m40C.spef`` of S4
     - ``sg13g2_stdcell_fast_1p32V_m40C``, SRAMs ``fast_1p32V_m55C``
   * - Hold per group, shift
     - shift, ``constraints/shift.sdc``
     - ``fast_1p32V_m40C.spef`` of S4
     - as for func hold
   * - Interfaces
     - both
     - both corners, with shift setup at the slow corner added
     - as above

Each excerpt names the part that dominates the path. For setup that is the largest of the
clock skew (when the capture clock arrives earlier than the launch clock), the port's
external delay, the clock-to-output of the launching register or macro, and the summed
cell or wire delay of the data path. For hold it is the larger of the skew (when the
capture clock arrives later) and the library hold time, or else the hold uncertainty
alone. For a port, the latency is that of the register that the port delay refers to.
Recovery and removal checks are left out. The worst path of the whole design looks like
this in the report::

   overall 1        slack   1.076 ns  path group clk_core
       from u_prev_bank[4].u_macro to u_window_fetch.dout_q[4][39]$_DFF_P_
       launch 2.290, capture 2.100, skew -0.190, setup 0.325
       data 6.773, 0 cells, macro clock-to-output 6.773
       dominant: macro clock-to-output, 6.773 ns

Setup at the slow corner, func
------------------------------

The five worst paths all run from the read data of ``u_prev_bank[4]`` straight into the
window fetch's capture registers, with no cell between them. The macro's clock-to-output
of 6.76 to 6.77 ns takes 80% of the 8.511 ns period, and the capture clock arrives
0.19 ns before the macro's clock.

.. list-table::
   :header-rows: 1

   * - Rank
     - Slack (ns)
     - Start
     - End
     - Dominant part
   * - 1
     - 1.076
     - ``u_prev_bank[4].u_macro``
     - ``u_window_fetch.dout_q[4][39]``
     - macro clock-to-output 6.773 ns
   * - 2
     - 1.086
     - ``u_prev_bank[4].u_macro``
     - ``u_window_fetch.dout_q[4][41]``
     - macro clock-to-output 6.765 ns
   * - 3
     - 1.088
     - ``u_prev_bank[4].u_macro``
     - ``u_window_fetch.dout_q[4][43]``
     - macro clock-to-output 6.764 ns
   * - 4
     - 1.089
     - ``u_prev_bank[4].u_macro``
     - ``u_window_fetch.dout_q[4][37]``
     - macro clock-to-output 6.762 ns
   * - 5
     - 1.089
     - ``u_prev_bank[4].u_macro``
     - ``u_window_fetch.dout_q[4][36]``
     - macro clock-to-output 6.762 ns

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Start
     - End
     - Dominant part
   * - ``clk_core`` register to register
     - 1.128
     - ``u_flow_predictor.multiplier_q[0]``
     - ``u_flow_predictor.product_q[41]``
     - 36 cells, 6.065 ns
   * - SRAM output to register
     - 1.076
     - ``u_prev_bank[4].u_macro``
     - ``u_window_fetch.dout_q[4][39]``
     - macro clock-to-output 6.773 ns
   * - register to SRAM input
     - 4.669
     - ``u_line_writer.prev_write_data[7]``
     - ``u_prev_bank[3].u_macro/A_DIN[7]``
     - 8 cells, 3.735 ns (one ``sg13g2_buf_1`` alone 0.807 ns)
   * - ``clk_axi`` registers
     - 2.932
     - ``fault_q[2]``
     - ``u_axi_regs.axi_rdata[2]``
     - 6 cells, 3.991 ns; the clock gate adds 0.163 ns to the capture latency
   * - ``clk_axi`` clock gate enable
     - 4.568
     - ``u_clock_reset.u_core_reset_sync.stage_q[1]``
     - ``u_clock_reset.u_axi_clock_gate.u_cell/GATE``
     - 11 cells, 2.318 ns; the gate's clock arrives 0.869 ns before the launch clock
   * - ``clk_video`` register to register
     - 8.528
     - ``u_live_fifo.ready_seen_q``
     - ``u_live_fifo.in_ready``
     - 16 cells, 3.752 ns
   * - vm inputs
     - 2.936
     - ``vm_data[61]``
     - ``vm_data_q[61]``
     - input delay 3.830 ns
   * - ``vm_ready``
     - 3.609
     - ``vm_ready_q``
     - ``vm_ready``
     - output delay 3.830 ns
   * - fault and status outputs
     - 3.690
     - ``irq_q``
     - ``sts_irq``
     - output delay 3.404 ns
   * - AXI4-Lite inputs
     - 7.280
     - ``axi_rready``
     - ``u_axi_regs.state_q[0]``
     - input delay 7.660 ns
   * - AXI4-Lite outputs
     - 8.086
     - ``u_axi_regs.axi_rdata[21]``
     - ``axi_rdata[21]``
     - output delay 7.660 ns
   * - video inputs
     - 6.878
     - ``vid_prev_data[1]``
     - ``u_prev_fifo.in_data_q[1]``
     - input delay 5.387 ns
   * - video outputs
     - 6.744
     - ``u_prev_fifo.in_ready``
     - ``vid_prev_ready``
     - output delay 5.387 ns
   * - scan inputs
     - 3.169
     - ``scan_in[5]``
     - ``u_template.g_row[8].row_q[48]/SCD``
     - input delay 3.404 ns
   * - ``axi_phase``
     - 2.883
     - ``u_clock_reset.phase_q``
     - ``axi_phase``
     - output delay 3.830 ns
   * - ``clk_video`` to ``clk_core`` and ``clk_axi`` (8.511 ns bound)
     - 5.997
     - ``u_prev_fifo.g_entry[4].entry_q[15]``
     - ``u_prev_fifo.out_data[15]``
     - 5 cells, 1.765 ns
   * - ``clk_core`` and ``clk_axi`` to ``clk_video`` (8.511 ns bound)
     - 6.890
     - ``u_live_fifo.core_alive_q``
     - ``u_live_fifo.u_alive_sync.stage_q[0]``
     - register clock-to-output 1.043 ns
   * - ``rst_core_n``, ``rst_video_n`` (8.511 ns bound)
     - 3.858
     - ``rst_core_n``
     - ``u_clock_reset.u_core_reset_sync.stage_q[0]``
     - 28 cells, 4.238 ns

The scan outputs have no path in func, since ``scan_mode`` gates them off. Every port path
is led by its external delay, and the vehicle-motion input path leaves 2.936 ns, which is
what the ECO's 55% budget (a further 0.851 ns) draws on.

Hold at the fast corner
-----------------------

The same groups are timed in both modes, except the ``clk_axi`` group, which exists only
in func (its registers shift on ``clk_core``), and the scan outputs, which exist only in
shift. The crossings and resets carry no hold check in either mode. Where the shift path
differs from the func path, the table says so.

.. list-table::
   :header-rows: 1

   * - Group
     - Func (ns)
     - Shift (ns)
     - Worst path
     - Dominant part
   * - ``clk_core`` register to register
     - 0.110
     - 0.110
     - ``u_window_fetch.window_q[159]`` to ``group_window[327]/SCD``
     - skew 0.107 ns
   * - SRAM output to register
     - 1.642
     - 1.642
     - ``u_log_ram.u_macro`` to ``u_outlier_log.dout_q[54]``
     - skew 0.210 ns
   * - register to SRAM input
     - 0.075
     - 0.075
     - ``u_window_fetch.bank_enable[4]`` to ``u_prev_bank[4].u_macro/A_MEN``
     - library hold time 0.154 ns
   * - ``clk_axi`` registers
     - 0.110
     -
     - ``u_vote.thresholds_q[23]`` to ``u_axi_regs.wdata_q[1]/SCD``
     - skew 0.150 ns; the clock gate adds 0.063 ns to the capture latency
   * - ``clk_axi`` clock gate enable
     - 0.524
     - 0.524
     - ``u_clock_reset.phase_q`` to the gate's ``GATE``
     - hold uncertainty alone
   * - ``clk_video`` register to register
     - 0.131
     - 0.131
     - ``u_live_fifo.u_alive_sync.stage_q[1]`` to ``u_live_fifo.in_ready/SCD``
     - skew 0.060 ns
   * - vm inputs
     - 0.162
     - 0.164
     - ``vm_data[55]`` to ``vm_data_q[55]``
     - skew 0.060 ns (func), 0.058 ns (shift)
   * - ``vm_ready``
     - 0.244
     - 0.242
     - ``vm_ready_q`` to ``vm_ready``
     - skew 0.067 ns (func), 0.069 ns (shift)
   * - fault and status outputs
     - 0.247
     - 0.245
     - ``fault_q[1]`` to ``flt_misaligned``
     - skew 0.067 ns (func), 0.069 ns (shift)
   * - AXI4-Lite inputs
     - 0.147
     - 0.017
     - ``axi_wdata[9]`` to ``u_axi_regs.wdata_q[9]``
     - skew 0.110 ns (func), 0.158 ns (shift)
   * - AXI4-Lite outputs
     - 0.169
     - 0.217
     - ``u_axi_regs.axi_rdata[28]`` to ``axi_rdata[28]``
     - skew 0.086 ns (func), hold uncertainty alone (shift)
   * - video inputs
     - 0.074
     - 0.074
     - ``vid_prev_data[3]`` to ``u_prev_fifo.in_data_q[3]``
     - skew 0.045 ns
   * - video outputs
     - 0.247
     - 0.247
     - ``u_live_fifo.in_ready`` to ``vid_live_ready``
     - hold uncertainty alone
   * - scan inputs
     - 0.060
     - 0.062
     - ``scan_in[3]`` to ``u_window_fetch.dout_q[5][0]/SCD``
     - skew 0.131 ns (func), 0.129 ns (shift)
   * - scan outputs
     -
     - 0.272
     - ``u_window_fetch.dout_q[3][0]`` to ``scan_out[0]``
     - skew 0.019 ns
   * - ``axi_phase``
     - 0.433
     - 0.431
     - ``u_clock_reset.phase_q`` to ``axi_phase``
     - hold uncertainty alone

Most short paths are led by skew: the capture register's clock arrives later than the
launch clock, or, at an input, later than the mean arrival that the port delay refers
to. The worst of all is the shift-mode AXI input. In shift, the AXI inputs count from
``clk_core``'s mean arrival (0.964 ns), while their registers are clocked through the AXI
clock gate and arrive at 1.122 ns. In func the same inputs count from ``clk_axi``'s own
mean arrival, and the skew drops to 0.110 ns. The SRAM inputs are led by the macro's own
hold time instead.

Interfaces, the ECO's before figures
------------------------------------

These lines come from the script's summary, one per interface, mode and corner (for
example ``worst_paths: SUMMARY vm_inputs func slow_1p08V_125C setup 2.936``). The ECO
revision is to be timed the same way.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, func, slow (ns)
     - Setup, shift, slow (ns)
     - Hold, func, fast (ns)
     - Hold, shift, fast (ns)
   * - vm inputs (``vm_valid``, ``vm_data``)
     - 2.936
     - 21.308
     - 0.162
     - 0.164
   * - ``vm_ready``
     - 3.609
     - 21.987
     - 0.244
     - 0.242
   * - fault and status (``flt_*``, ``sts_*``)
     - 3.690
     - 21.642
     - 0.247
     - 0.245
   * - AXI4-Lite inputs
     - 7.280
     - 21.135
     - 0.147
     - 0.017
   * - AXI4-Lite outputs
     - 8.086
     - 21.949
     - 0.169
     - 0.217
   * - video inputs
     - 6.878
     - 22.001
     - 0.074
     - 0.074
   * - video outputs
     - 6.744
     - 21.868
     - 0.247
     - 0.247
   * - scan inputs
     - 3.169
     - 21.115
     - 0.060
     - 0.062
   * - scan outputs
     - no path
     - 19.565
     - no path
     - 0.272
   * - ``axi_phase``
     - 2.883
     - 21.260
     - 0.433
     - 0.431

Hold endpoints below 0.1 ns
---------------------------

Func has 66 hold endpoints below 0.1 ns at the fast corner and shift has 104, the same 66
and 38 AXI input registers. None is a vehicle-motion register. The script lists each
endpoint with its slack, start point, launching clock, location and distance. The table
groups them. Locations are cell origins from the DEF, in um, and distances count from the
outline of each macro.

The ECO's reroute is taken as the rectangle from x = 1383 to 2766.72 um and y = 0 to
210 um. It holds the new pins on the east half of the south edge, the band under and over
``u_prev_bank[2].u_macro`` (x 1752 to 2537, y 11 to 203 um), the port buffers and
capture registers at about x 2650 to 2700, y 190 um, and the old pins at the south end of
the east edge.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count (func, shift)
     - Slack (ns)
     - Launched by
     - Location (um)
     - Distance (um)
   * - ``u_axi_regs`` input registers (``wdata_q``, ``awaddr_q``, ``araddr_q``, ``wstrb_q``, valid flags)
     - 0, 38
     - 0.017 to 0.090
     - AXI inputs, ``clk_core``
     - x 1796 to 1940, y 1289 to 1803
     - 1079 or more
   * - ``u_window_fetch.dout_q[5][0]/SCD``
     - 1, 1
     - 0.060 (func), 0.062 (shift)
     - ``scan_in[3]``, ``clk_core``
     - 135, 979
     - 1466
   * - ``u_prev_fifo.in_data_q``
     - 12, 12
     - 0.074 to 0.096
     - ``vid_prev_*``, ``clk_video``
     - x 176 to 335, y 881 to 972
     - 1254 or more
   * - ``u_prev_bank[4].u_macro`` inputs (``A_DIN``, ``A_ADDR``, ``A_MEN``, ``A_REN``, ``A_WEN``)
     - 21, 21
     - 0.075 to 0.100
     - ``u_line_writer``, ``u_window_fetch``, ``clk_core``
     - macro at 1843, 605
     - 395
   * - ``u_prev_bank[7].u_macro`` inputs (``A_DIN``, ``A_ADDR``)
     - 18, 18
     - 0.076 to 0.099
     - ``u_line_writer``, ``u_window_fetch``, ``clk_core``
     - macro at 1972, 998
     - 788
   * - ``u_prev_bank[5].u_macro/A_ADDR[4]``
     - 1, 1
     - 0.093
     - ``u_window_fetch.bank_addr[49]``, ``clk_core``
     - macro at 139, 998
     - 912
   * - ``u_live_bank[0].u_macro/A_DIN[45]``
     - 1, 1
     - 0.100
     - ``u_line_writer.live_write_data[45]``, ``clk_core``
     - macro at 139, 1194
     - 1086
   * - ``u_live_fifo.in_data_q``
     - 12, 12
     - 0.089 to 0.100
     - ``vid_live_*``, ``clk_video``
     - x 32 to 244, y 1569 to 1588
     - 1776 or more

The ECO's reroute does not come near any of them. The nearest is ``u_prev_bank[4]``, whose
lower edge lies 395 um above the rectangle, and its low-slack inputs are driven from the
line writer and window fetch, not from anything that the ECO moves. Every other endpoint
lies 788 um or more away. The vehicle-motion paths that the ECO reroutes hold 0.162 ns
(func) and 0.164 ns (shift) at the capture registers and 0.242 ns or more at ``vm_ready``.
The longer routes add delay to those data paths, which raises their hold slack and uses up
setup slack, and the frozen clock tree leaves their clocks as they are.

Notes
-----

Read the parasitics before the constraints, and again after them, as sign-off does. The
port delays count from the mean clock arrival at the registers, which the constraints
compute as they are read. Read before the parasitics, that mean comes out early, and the
shift-mode AXI input above showed 0.034 ns instead of 0.017 ns. The ECO budget check
(``scripts/eco_budgets.tcl``) read the constraints first, and now reads the parasitics
first. Its three slacks (2.123, 2.773 and 2.867 ns) did not change, since it sets the ECO's
delays again after the parasitics are read.

The netlist lacks the 19 antenna diodes that the DEF and the parasitics carry, so the
timer warns about them while it reads the parasitics. It also reports 63 drivers without
parasitics, which are the spare cells' outputs and the AXI inputs that the register map
ignores. Neither moved a slack away from sign-off's. Coupling between the rerouted nets
and their neighbours is not timed here. The macro locations count from the macro outline
but the register locations from the cell origin, a few um off at most.

Each session took 25 to 55 s on one core, three at a time, and all four took about a
minute (``make paths``).
