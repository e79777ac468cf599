Obelisk-OFM integration notes
=============================

These notes are for the chip team that places ``obelisk_ofm``. The block is handed over in
two revisions with the same outline, logic, clock tree and supplies, and in two further
levels of the ECO revision's slot: the 135 MHz level and the metal revision with confirmed
fault flags (The 135 MHz level, The metal revision).

* The ECO revision, ``obelisk_ofm_eco``, has the vehicle-motion bus on the south edge over
  the block's southeast pocket, for the chip's revised floorplan. The chip takes this
  revision.
* The base revision, ``obelisk_ofm``, has that bus at the southern end of the east edge. It
  is the fallback while the revised floorplan awaits the approval of the vehicle-bus
  controller's owner.

The ports and registers are described in the interface description (Obelisk-OFM
interface), and the function in the specification.

These notes describe release 1.2, whose registers are clocked through data clock gates.
Release 1.2 below says what the chip changes from release 1.1.

Views
-----

``make views`` writes the views of each revision into its own folder, ``build/views/base``
and ``build/views/eco``. Every file is named after the design, ``obelisk_ofm``, in both
folders, since both revisions are the same cell.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``obelisk_ofm.gds``
     - layout with the SRAM macros merged in
   * - ``obelisk_ofm.lef``
     - abstract: signal pins at their shapes on Metal2 to Metal5 with their antenna figures,
       the supply straps as pins on TopMetal1, and Metal1 to Metal5 blocked over the whole die
   * - ``obelisk_ofm_slow.lib``, ``obelisk_ofm_typ.lib``, ``obelisk_ofm_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C, each
       written in a session with only its own corner loaded, with the clock tree propagated,
       the extracted parasitics and no driver on the inputs
   * - ``obelisk_ofm.v``, ``obelisk_ofm_pg.v``
     - routed netlist without fill cells, and with every cell and the supply connections
   * - ``obelisk_ofm_slow.spef``, ``obelisk_ofm_typ.spef``, ``obelisk_ofm_fast.spef``
     - parasitics extracted by OpenROAD from the routed DEF with the kit's rules and the
       technology LEF's cut resistances, at nominal capacitance for the typical corner and
       12% above and below it for the slow and fast corners, exactly as sign-off extracts
   * - ``obelisk_ofm_func.sdc``, ``obelisk_ofm_shift.sdc``
     - the constraints of each mode, with every port delay resolved to a number
   * - ``obelisk_ofm_pins.csv``
     - every signal pin: name, direction, edge, layer, position along the edge and width
   * - ``obelisk_ofm_scan.def``
     - the scan chains: a DEF with only the SCANCHAINS section, giving each chain's ports,
       clock and length and its flops in shift order with their scan input and output pins

The SDC views stand alone. The project's own constraints compute each port delay at run
time against the register nearest the mean clock arrival, which needs the routed block.
The views were written from the timed routed session of each mode at the slow corner.
Each port delay counts from the mean arrival that the header gives (functional mode:
``clk_core`` 2.263 ns, ``clk_axi`` 2.355 ns, ``clk_video`` 0.917 ns, in both revisions and
the metal revision of release 1.6), and is then shifted so that the port's worst slack
equals that under the project's constraints, timed with the delivered parasitics. The AXI
ports count from a virtual clock, ``clk_axi_virtual``, with the AXI clock's period (17.02
ns) and waveform, whose edges lie at ``clk_core``. At the chip, give it the latency that
``clk_core`` has at the block's port. Since it has no path in the block, a flat run with the
timer's default settings gives the AXI ports no reconvergence credit beyond what the block's
sign-off gives.

``make sdc-views-check`` reads every view in a fresh timing session on the view netlist and
Liberty, requires no warning, and requires a copy that names a missing port to fail.
``make sdc-views-timing`` times the view netlist flat with each view and the delivered
parasitics, credit left on, and compares every port path that sign-off lists, in both
modes, with sign-off's slack at the slow and fast corners. The slow corner takes the
delivered views. The fast corner takes views of the same form resolved at the fast corner,
which the target writes into the revision's ``work`` folder. Each path must agree within
30 ps. Two broken copies of the functional view must fail, and do: one that counts the AXI
ports from the AXI clock itself, as the views of release 1.0 did (up to 208 ps of credit),
and one whose ``vm_valid`` input delay is 100 ps late (91 ps below sign-off on its path).

In the base, the ECO revision and the metal revision every port path agrees with sign-off
within 0.5 ps, and in the 135 MHz level within 1 ps, in both modes and at both corners
(``make sdc-views-timing`` on the views of the release 1.6 layouts against the whole
sign-off runs S35, S36, S40 and S41). The target took 12 minutes for the four levels on four
threads.

.. list-table::
   :header-rows: 1

   * - Interface
     - Port paths compared, functional mode (slow, fast)
     - Port paths compared, shift mode
     - Largest difference from sign-off
   * - vehicle motion
     - 132, 132
     - 132
     - under 0.5 ps
   * - fault and status
     - 12, 12
     - 12
     - under 0.5 ps
   * - video
     - 80, 80
     - 80
     - under 0.5 ps
   * - scan
     - 16, 16
     - 32
     - under 0.5 ps
   * - AXI
     - 190, 190
     - 194
     - under 0.5 ps
   * - resets
     - 10, 10
     - none (both resets held by case analysis)
     - under 0.5 ps

Up to release 1.2 the delivered parasitics came from the layout tool's own extraction, which
gives the nets about 7% more capacitance than sign-off's (9% on the clock nets), and put the
slow corner's mean ``clk_core`` arrival at 2.371 ns in place of 2.327 ns. The first run of
the extended check on those views found four shift-mode paths at the slow corner 32 to 66 ps
off sign-off (``scan_out[6]`` setup +66 ps and hold -49 ps, ``scan_out[4]`` setup +32 ps,
``axi_rready`` setup -34 ps), while the functional mode stayed within 28 ps. The views
themselves were right: they gave the project's constraints within 0.1 ps on the parasitics
that they were written with. The view parasitics are now extracted as sign-off extracts
them, and the nominal file equals sign-off's typical one but for its header.

Antenna figures
---------------

Each signal pin of the abstract carries the antenna figures of the block's part of its net
(LEF 5.8, ``ANTENNAMODEL OXIDE1``). The layout session counts them from the routed layout
and replaces the figures that the abstract writer gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - What it counts
   * - ``ANTENNAPARTIALMETALAREA``, per routing layer
     - metal of the whole net on that layer: wires, vias, the pin and the pins of the cells
       on the net, merged on the layer
   * - ``ANTENNAPARTIALCUTAREA``, per cut layer
     - cuts of the whole net
   * - ``ANTENNAGATEAREA``
     - gate area of the cell inputs on the net, at the lowest layer on which the routed net
       joins them to the pin, and applying to that layer and every layer above
   * - ``ANTENNADIFFAREA``
     - diffusion of the driver of an output, or of the antenna diodes on an input, given
       the same way

In both revisions, 148 inputs carry a gate area, 21 inputs a gate area and a diode's
diffusion, and the 59 outputs their driver's diffusion, all with metal and cut areas. The 13
unread inputs carry only the metal of the pin itself. No net joins part of its gates on a
lower layer than the rest, so each pin has at most one gate area. Side areas are left out,
since the kit's rules set no side-area ratio. The largest ratios inside the block
(``ANTENNAMAXAREACAR``) are left out too, since the areas by layer and the gate area give
them. Because the metal counts the whole net, a ratio formed from it below the gate's layer
is an upper bound.

Your antenna check must add the block's metal on each layer to the chip's metal that it
joins to the pin on that layer, from the gate's layer up, and hold the sum to the kit's
ratios: 200 cumulative on the metal layers and 20 on each cut layer, raised by the diffusion
as the technology's tables allow. Several inputs without a diode already reach about 192 of
the 200 on Metal5 inside the block (``scan_in[2]``, ``vid_live_valid``, ``vid_prev_valid``,
``vid_prev_data[14]``; 13 inputs in the base revision and 17 in the ECO revision exceed
150). Expect the chip's router to add a diode or a jumper next to these pins where its own
wire on Metal5 or above joins them. These figures come from ``make antenna-views`` on the
layouts of release 1.2, which recounts every figure from the routed DEF.

Outline and pins
----------------

The die is 2,726.40 by 1,825.74 um in both revisions, and the core sits 10.08 um in from
the west and east edges and 11.34 um in from the south and north edges. Signal pins are on
Metal2 to Metal5. Video, with ``clk_video`` and ``rst_video_n``, is on the west edge,
AXI4-Lite on the north edge east of the macros, faults and status at the southern end of
the east edge, and ``clk_core``, ``rst_core_n`` and the scan ports on the south edge at the
southwest corner. ``clk_core`` enters 104 um from that corner. The block uses no TopMetal2.

The revisions differ only in the 66 vehicle-motion pins.

.. list-table::
   :header-rows: 1

   * - Revision
     - Vehicle-motion pins
   * - base
     - east edge, y = 110 to 200 um, on Metal3 and Metal5
   * - ECO
     - south edge, x = 2,544.00 to 2,668.80 um (centres) at a pitch of 1.92 um (four
       Metal4 tracks), on Metal4, west to east in the order of the table below

Every other pin keeps its shape, layer and place, which the ECO's sign-off checks against
the base.

Vehicle-motion pin order
------------------------

The controller's new pin order was not available when the ECO was built. The ECO assumes
this order, west to east: ``vm_valid``, ``vm_ready``, ``vm_data[0]`` to ``vm_data[63]``. The
order is kept in one table, ``eco/pin_order.csv``, with a row per port (port and layer),
which the ECO script reads. The script finds the pocket between the east end of the south
banks (x = 2,496.64 um) and the core's east edge (x = 2,716.32 um), keeps 20 um clear of
both, and centres the pins on it in the table's order, one every four Metal4 tracks. It
fails if the pins would not fit or if the table does not name each vehicle-motion port
once.

To take a new order from the controller's owner, edit the table alone and run
``make eco`` and ``make signoff``. The ECO is rebuilt from the routed base, its nets are
rerouted, and sign-off judges it again.

Each vehicle-motion net runs north from its pin to the port buffers and capture registers
in the pocket, at most 373 um (``vm_ready``) and 225 um on average. A driver weaker than
``sg13g2_buf_4`` was not timed.

Release 1.1 differs from release 1.0 for the chip in these pins alone. In release 1.0 they
were spread over x = 1,393.92 to 2,756.16 um at a pitch of 20.96 um, 55 of them under the
south banks with up to 1.5 mm of wire inside the block. In release 1.1 the 66 pins take
124.8 um of the south edge over the pocket, so the chip must bring the vehicle-motion bus
to that span, at 1.92 um on Metal4. The outline, every other pin, the supplies and the
clock tree are the same in both releases.

ECO cell counts
---------------

The ECO changed no logic cell of the base: sign-off's frozen check finds 0 changes to the
logic, the clock tree and the outline, and only the 66 vehicle-motion pins moved (run S36).
The ECO script added one antenna diode (``sg13g2_antennanp``) to a rerouted net and moved,
removed or resized nothing, so it uses 1 of the 600 cells allowed. The clock network is the base's, cell for cell and in connectivity, which the
frozen check's clock-tree item confirms, and ``make clock-check-eco`` measures the same
insertion delay and skew as on the base.

Port timing
-----------

Each port's budget is a share of its clock's period, counted from the mean clock arrival
at the block's registers. The ECO revision gives the chip more of the cycle on the
vehicle-motion, fault and status ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block, base
     - Budget outside the block, ECO
   * - ``vm_*``
     - ``clk_core``, 8.51 ns
     - 45%
     - 55% (4.68 ns)
   * - ``flt_*``, ``sts_*``
     - ``clk_core``
     - 40%
     - 50% (4.26 ns)
   * - ``axi_*``
     - AXI clock, 17.02 ns
     - 45%
     - 45%
   * - ``vid_*``
     - ``clk_video``, 13.47 ns
     - 40%
     - 40%
   * - ``scan_*``
     - ``clk_core`` (chain 7: ``clk_video``)
     - 40%
     - 40%

In scan shift every port has 40% of the 40 ns shift period in both revisions.

Every input enters through a buffer and every output leaves through one. Each input
should be driven by a cell no weaker than ``sg13g2_buf_4``, and each output drives at most
20 fF.

Worst slack before and after the ECO
------------------------------------

Worst slack in ns of each interface, from ``make paths`` on the base (sign-off run S35)
and ``make paths-eco`` on the ECO (sign-off run S36), each on the parasitics that its sign-off
run extracted, with the revision's own constraints. Setup is at the slow corner and hold at
the fast corner. Only the vehicle-motion, fault and status figures move. Their setup slack
falls by 0.851 ns from the larger budgets alone, and the vehicle-motion inputs and
``vm_ready`` lose the rest to the longer port nets.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup func, base
     - Setup func, ECO
     - Setup shift, base
     - Setup shift, ECO
     - Hold func, base
     - Hold func, ECO
     - Hold shift, base
     - Hold shift, ECO
   * - vm inputs (``vm_valid``, ``vm_data``)
     - 2.947
     - 2.071
     - 21.318
     - 21.293
     - 0.136
     - 0.142
     - 0.138
     - 0.144
   * - ``vm_ready``
     - 3.167
     - 2.173
     - 21.544
     - 21.401
     - 0.397
     - 0.446
     - 0.396
     - 0.444
   * - faults and status (``flt_*``, ``sts_*``)
     - 3.614
     - 2.748
     - 21.566
     - 21.551
     - 0.271
     - 0.270
     - 0.269
     - 0.269
   * - AXI4-Lite inputs
     - 7.352
     - 7.352
     - 21.213
     - 21.213
     - 0.159
     - 0.159
     - 0.035
     - 0.035
   * - AXI4-Lite outputs
     - 8.149
     - 8.149
     - 22.005
     - 22.005
     - 0.160
     - 0.160
     - 0.204
     - 0.204
   * - ``axi_phase``
     - 3.036
     - 3.036
     - 21.414
     - 21.414
     - 0.390
     - 0.390
     - 0.388
     - 0.388
   * - video inputs
     - 6.793
     - 6.793
     - 21.916
     - 21.916
     - 0.087
     - 0.087
     - 0.087
     - 0.087
   * - video outputs
     - 6.877
     - 6.877
     - 22.000
     - 22.000
     - 0.227
     - 0.227
     - 0.227
     - 0.227
   * - scan inputs
     - 3.312
     - 3.312
     - 21.258
     - 21.258
     - 0.116
     - 0.116
     - 0.116
     - 0.116
   * - scan outputs (shift only)
     - no path
     - no path
     - 20.396
     - 20.396
     - no path
     - no path
     - 0.373
     - 0.373

Timing models
-------------

``make model-check-views`` times each interface through the model, read as a cell in a
small wrapper with the SDC view's port delays and the ``sg13g2_buf_4`` boundary driver,
and through the flat routed netlist with its parasitics. Setup is compared at the slow
corner and hold at the fast corner, and the two must agree within 30 ps. A model whose
``vm_ready`` arc is 100 ps late fails the comparison. The figures below are those of the
release 1.6 layouts (R13, E5, L15 and M3), on the parasitics of the whole sign-off runs S35,
S36, S41 and S40.

.. list-table::
   :header-rows: 1

   * - Revision
     - Slow corner, setup
     - Fast corner, hold
   * - base
     - every interface within 10 ps (scan inputs of ``clk_video`` the largest)
     - every interface within 6 ps
   * - ECO
     - every interface within 10 ps
     - every interface within 6 ps
   * - 135 MHz level
     - every interface within 21 ps
     - every interface within 12 ps
   * - metal revision
     - every interface within 10 ps
     - every interface within 6 ps

In release 1.0 the ECO's slow model read the vehicle-motion inputs 56 ps below the flat
layout, since a Liberty pin lumps the whole boundary net, which was then up to 1.5 mm long.
With the pins over the pocket the two agree within 1 ps.

Keep the following in mind when you use the models.

* The models give their delay arcs at nominal, and their setup and hold checks include the
  block's 5% derates. Derate the model's arcs as you derate a cell's.
* The models time the AXI ports against ``clk_core``. Declare the AXI clock (edges 1, 2
  and 5 of ``clk_core``, with ``-add``) ahead of the block's ``clk_core`` pin. Declared on
  the pin itself, it stops ``clk_core`` there.
* The SDC views match each port's worst slack to the project's constraints at the corner
  that they were written for, the slow one, on the delivered parasitics, which are
  sign-off's. Use the views with the delivered parasitics.
* The Liberty writer leaves out exceptions with ``-through`` or ``-to``, and the SDC views
  carry no reasons for their exceptions. The project's constraints give them.

Supplies
--------

The block's supply pins are its TopMetal1 straps, 3.2 um wide and 60.48 um apart on each
net, across the whole core height. Measured from the die's southwest corner, the VSS
straps are centred at x = 40.32 + 60.48 k um for k = 0 to 44, and the VDD straps at
x = 70.56 + 60.48 k um for k = 0 to 43.

The chip must cross the block with TopMetal2 straps running east to west: VDD centred at
y = 45 + 180 k um and VSS at y = 135 + 180 k um, for k = 0 to 9, with a TopVia2 array at
every crossing of a chip strap with a block strap of the same net. Sign-off's static IR
analysis feeds the block at exactly these crossings, 440 on VDD and 450 on VSS, and at nowhere else
(the generated file ``signoff/power_sources.toml``, made by ``scripts/power_sources.py``
from the routed DEF of either revision, which give the same file). A coarser chip grid
raises the drop above the figure below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (S35)
     - ECO (S36)
   * - Power on the workload at 117.5 MHz, typical corner
     - 60.4 mW (release 1.1: 80.2 mW)
     - 60.4 mW
   * - Static IR drop, VDD and VSS, limit 2%
     - 0.055% (0.66 mV) on VDD, 0.060% (0.72 mV) on VSS
     - 0.055% (0.66 mV) on VDD, 0.060% (0.72 mV) on VSS

Clocks and resets
-----------------

``clk_core`` (117.5 MHz) and ``clk_video`` (74.25 MHz) are asynchronous to each other.
The AXI clock is made inside the block by a clock gate that passes every second core
pulse. Balance the chip's clock tree against the block's insertion delay, which the
timing models carry: 2.40 ns from ``clk_core`` to the registers and macros at the slow
corner, with 0.38 ns of skew over gated and ungated registers alike, in both revisions
(``make clock-check`` on R13 and ``make clock-check-eco`` on E5).

Both clocks must run while a reset pin is low. Each pin reaches every clock domain that it
resets through a two-flop synchronizer, so each domain enters and leaves reset on edges of
its own clock, and a reset pulse with a clock stopped does nothing in that domain. Hold both
resets low until both clocks run, and then for at least 170 ns.

Scan
----

Every functional register is a scan flop (``sg13g2_sdfrbpq``) on one of eight chains, with
scan data on ``SCD``, the scan enable on ``SCE`` and the output to the next flop on ``Q``. The
chains are the same in both revisions, since the ECO changed no logic cell. The table was
traced by ``make scan-views`` in release 1.5's netlists, with a count of the flops whose clock
passes a data clock gate or the AXI clock gate. In the delivered netlists of release 1.6 (R13
and E5) chains 0 to 6 hold 1,073 or 1,074 flops (chains 3 and 6 the longer) and chain 7 holds
664, 8,177 in all, and each delivered scan chain view gives its own order; the gated counts
were not taken again.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Clock
     - Flops
     - Behind data clock gates
     - Behind the AXI clock gate
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk_core``
     - 1,074
     - 37
     - 0
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk_core``
     - 1,074
     - 461
     - 0
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk_core``
     - 1,074
     - 415
     - 0
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk_core``
     - 1,074
     - 431
     - 157
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk_core``
     - 1,074
     - 854
     - 0
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk_core``
     - 1,074
     - 979
     - 10
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk_core``
     - 1,075
     - 855
     - 93
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_video``
     - 664
     - 576
     - 0

Every flop shifts on the rising edge of its chain's clock. Twelve spare flops
(``spare_flop_0`` to ``spare_flop_11``) are on no chain. Their data, scan data and scan enable
are tied low and their outputs are unconnected, so a test tool can leave them out.

Scan chain view
---------------

``obelisk_ofm_scan.def`` lists each chain as ``chain_0`` to ``chain_7``, from its
``scan_in`` pin (``START PIN``) to its ``scan_out`` pin (``STOP PIN``). ``PARTITION`` names
the chain's clock port and ``MAXBITS`` its length, so a tool that reorders the chains may
move flops only between chains of one clock and may lengthen none. ``ORDERED`` lists the
flops in shift order, the flop nearest ``scan_in`` first, each as ``NAME ( IN SCD ) ( OUT Q )``.
Instance names are escaped as the routed DEF escapes them. In a trial, OpenROAD's DEF
reader took the section into the routed DEF of R10 and found every instance and pin.

No link of a chain inverts and no chain has a lockup latch. Of the 8,175 links between
flops, 231 pass buffers or delay cells, and 8 of these pass a pair of inverters. Each
``scan_in`` reaches its first flop through one or two buffers or delay cells. Each chain ends on an ``sg13g2_and2_1`` (``scan_out_gate_0`` to
``scan_out_gate_7``) whose other input is ``scan_mode``, and an ``sg13g2_buf_4`` drives the
port. A comment in the view names the cells on every link that has any.

``make scan-views-check`` traces each chain again through the revision's delivered netlist
and fails on any difference in a port, clock, length, flop, order or pin, or in the
comments. It then makes a copy of the view with flops 100 and 101 of chain 3 swapped, and
requires the check to fail on it. Each revision's check takes about 2 s, and both copies
fail with the first flop out of place.

Shift and capture
-----------------

``scan_mode`` selects test operation and stays high for the whole test. In the RTL it is
the test enable of every clock gate, the AXI clock gate included, and it takes the reset
synchronizers out of every reset path. In the netlist it drives the ``SCE`` pin of all
870 ``sg13g2_slgcp_1`` gate cells, the reset bypass multiplexers and the eight scan output
gates. The gate cell ORs ``SCE`` with its enable ahead of its latch, so with ``scan_mode``
high every gate passes every pulse of its clock in both shift and capture, and the AXI
registers are clocked on every ``clk_core`` pulse. ``scan_en`` selects ``SCD`` in every
scan flop. In the netlist it drives the ``SCE`` pins of the 8,183 chained flops through a
buffer tree and nothing else.

#. Stop both clocks low, set ``scan_mode`` high and hold both resets high.
#. Shift with ``scan_en`` high, pulsing ``clk_core`` and ``clk_video`` at up to 25 MHz (the
   shift constraints' period of 40 ns). Both clocks may run together, since no chain
   crosses between them. A load or unload takes 1,075 pulses (chain 6). Chain 7 takes
   664, so pad its data with 411 leading bits when both clocks get 1,075 pulses.
#. Stop the clocks, set ``scan_en`` low, and give one capture pulse on ``clk_core`` or on
   ``clk_video``, never on both in one capture. The shift constraints bound the paths
   between the two clocks to one period for setup and leave their hold unchecked.
#. Stop the clocks, set ``scan_en`` high and unload while the next pattern loads.

The shift constraints give each scan port 40% of the 40 ns period outside the block,
counted from the mean clock arrival at the registers. The shift SDC view holds the
resolved delays, on ``clk_core`` for ports 0 to 6 and on ``clk_video`` for port 7.

Sign-off's shift mode times the ``D`` pins as well as the ``SCD`` pins, with ``scan_mode``
and ``scan_en`` high and both resets released, so a capture pulse with the clocks at the
shift period is timed. No mode times capture at the functional frequency with
``scan_mode`` high, because the functional constraints hold ``scan_mode`` low. Both modes
hold ``scan_mode`` and ``scan_en`` by case analysis and the shift mode holds both resets
high, so in test none of these four inputs is timed when it changes. Change them only while both
clocks are stopped.

In capture every gated register loads its ``D`` input, whatever its gate's enable, and the
AXI registers capture on the ``clk_core`` pulse. The gates' enables, the AXI clock gate's
included, are therefore observed only where they also reach a register's ``D`` pin or an
output.

With ``scan_mode`` high the reset pins reach the registers directly (RTL,
``ofm_clock_reset``). ``rst_core_n`` resets the core and AXI registers, and either pin resets the video
FIFOs. A reset asserted during a test therefore clears those registers at once, which the
tester may use only with both clocks stopped.

In functional use hold ``scan_mode`` and ``scan_en`` low. The scan output gates then hold
every ``scan_out`` low. Sign-off treats the scan ports as inserted at layout, with both test
inputs held low.

``make scan-shift`` and ``make scan-shift-eco`` shift a random pattern through every chain of
each netlist in simulation. No capture has been simulated and no test pattern has been
generated for the block.

The 135 MHz level
-----------------

``obelisk_ofm_135`` is a faster speed grade of the same block: the core clock at 135 MHz
(7.4074 ns) at the slow corner, the AXI4-Lite clock divided by two in the block (67.5 MHz), the
video clock at 74.25 MHz and scan shift at 25 MHz as before. It is the same RTL, synthesized and
laid out afresh (runs record speed-grade-135), and it drops into the slot that the chip gives
the ECO revision. Release 1.4 (commit 88b71f7) releases it beside the two revisions of release
1.3, which it keeps unchanged.

* Unchanged for the chip: the cell name ``obelisk_ofm``, the outline (2,726.40 x 1,825.74 um),
  every signal pin's name, direction, layer, shape and place (the pin table of the ECO
  revision below holds for it; ``make pin-match-135`` compares the two abstracts), the
  TopMetal1 supply straps and the power feed points (``signoff/power_sources.toml``), the port
  budgets of the ECO revision, the scan chains' ports, clocks and protocol.
* Changed: every view. ``make views`` writes them into ``build/views/l135`` under the same
  file names. The chip takes the level's timing models and SDC views with it, and its own
  clock at 7.4074 ns. The functional view's mean arrivals in release 1.6 are ``clk_core``
  2.311 ns, ``clk_axi`` 2.356 ns and ``clk_video`` 0.798 ns (the ECO revision's 2.263, 2.355
  and 0.917 ns), so every port delay in the view differs from the ECO revision's.
* Antenna: every input that drives a cell has an ``sg13g2_antennanp`` on its port net beside
  the first cell that it drives (169 diodes; the 13 inputs that the register map ignores drive
  none). The abstract gives each such pin its diode's diffusion, 2.0154 um2, as
  ``ANTENNADIFFAREA``, so the chip's antenna check counts the chip's wire against a protected
  gate. In release 1.3 several inputs without a diode reached about 192 of the kit's 200 on
  Metal5 inside the block.
* The scan chain view ``obelisk_ofm_scan.def`` is the level's own: the same eight chains, ports
  and clocks, with the level's flops in its own shift order.

The metal revision
------------------

``obelisk_ofm_eco_m1``, new in release 1.5, is the ECO revision with the confirmed fault flags (specification,
Confirmed fault flags), made in metal only on the ECO revision's layout with spare cells of
the southeast pocket (runs record metal-revision). Where the ECO revision's base masks are
made, the chip takes this revision in its place at 117.5 MHz and reorders only the masks
below.

.. list-table::
   :header-rows: 1

   * - Mask
     - Shapes removed
     - Shapes added
   * - Metal1
     - 23
     - 48
   * - Via1
     - 23
     - 26
   * - Metal2
     - 87
     - 267
   * - Via2
     - 7
     - 78
   * - Metal3
     - 10
     - 124

The counts come from ``make mask-xor`` on layout M3 of release 1.6, which compares the two GDS
files layer by layer and counts a via on each of its via cell's layers. Every other mask, the
base layers and Via3 to TopMetal2, is the ECO revision's.

* Unchanged for the chip: the cell name ``obelisk_ofm``, the outline, every signal pin's name,
  direction, layer, shape and place (``make pin-match-m1`` compares the abstract with the ECO
  revision's), the supply straps and the power feed points, the clock tree, and the ECO
  revision's port budgets and constraints.
* Changed: the timing views, netlists and parasitics, which ``make views`` writes into
  ``build/views/m1`` under the same file names. The chip reads the new timing models and SDC
  views. The scan chain view grows by the three flops of the confirmed flags, which sit on
  the port registers' chain behind ``fault_q[2]``.
* What the safety manager's software sees: ``IRQ_STATUS`` bit 1 is set at the first verdict
  that raises a flag, as before, and the region verdict registers show that raise at once.
  ``flt_frozen``, ``flt_misaligned``, ``flt_untextured`` and ``STATUS`` bits 0 to 2 rise only
  at the second verdict in a row that raises the flag, so ``STATUS`` can read 0 after the
  interrupt of a first raise. An aborted frame neither confirms nor clears a flag, and after
  a core reset the first verdict sets none.

Release 1.3
-----------

Release 1.3 keeps the layouts, pins, outline and power feed points of release 1.2 in both
revisions. Only views change, so the chip keeps its placement and grid and reads the new
files.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2
     - Release 1.3
   * - ``obelisk_ofm.lef``
     - the abstract writer's antenna lines, whose metal counted only the pin's own layers
     - the antenna figures of the whole routed net on every signal pin (Antenna figures)
   * - ``obelisk_ofm_scan.def``
     - none; the chains were described in this document only
     - the eight chains in shift order (Scan chain view)
   * - ``obelisk_ofm_*.spef``
     - the layout tool's extraction
     - sign-off's extraction, about 1.5% less capacitance in total
   * - ``obelisk_ofm_func.sdc``, ``obelisk_ofm_shift.sdc``
     - functional mean arrivals ``clk_core`` 2.371, ``clk_axi`` 2.448, ``clk_video`` 0.822 ns
     - ``clk_core`` 2.327, ``clk_axi`` 2.414, ``clk_video`` 0.815 ns, every port path
       within 0.5 ps of sign-off
   * - ``obelisk_ofm_*.lib``
     - written on the layout tool's parasitics
     - written on sign-off's parasitics, within 21 ps of the flat layout
   * - metal fill
     - left to the chip, untried
     - still left to the chip; the fill trial (runs T1 and T2) shows what the chip's fill
       must reach over the block (Metal fill)

Release 1.2
-----------

Release 1.2 changes the block's outline, its pins, its power feed points and every view.
The ports, their functions, their budgets and the pin order along each edge are those of
release 1.1, so the chip places the block again from the new abstract and rebuilds its
grid over it. The figures are those of the layouts R10 (base) and E4 (ECO) and their
sign-off runs.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - die
     - 2,766.72 x 1,852.20 um (5.125 mm2)
     - 2,726.40 x 1,825.74 um (4.978 mm2), the core 10.08 um in from the west and east
       edges and 11.34 um in from the south and north edges, as before
   * - ``clk_core`` pin
     - 144 um from the southwest corner
     - 104 um
   * - base vehicle-motion pins
     - east edge, y = 110 to 201 um
     - east edge, y = 110 to 200 um
   * - ECO vehicle-motion pins
     - south edge, x = 2,584.32 to 2,709.12 um
     - south edge, x = 2,544.00 to 2,668.80 um, the same pitch, layer and order
   * - other pins
     - on the four edges as listed above
     - the same sides, layers and order, moved with the shorter edges (Pin tables)
   * - supply straps on TopMetal1
     - 45 VDD and 45 VSS
     - 44 VDD and 45 VSS, on the same pitch from the west edge
   * - power feed points (crossings with the chip's TopMetal2 straps)
     - 450 on VDD, 450 on VSS
     - 440 on VDD, 450 on VSS; the chip straps keep their rows, y = 45 + 180 k um (VDD)
       and 135 + 180 k um (VSS) for k = 0 to 9
   * - workload power, typical corner
     - 80.2 mW
     - 61.2 mW
   * - clock insertion delay, skew
     - 2.41, 0.35 ns
     - 2.47, 0.43 ns
   * - mean clock arrivals in the SDC views (functional, slow corner)
     - ``clk_core`` 2.351, ``clk_axi`` 2.431, ``clk_video`` 0.799 ns
     - ``clk_core`` 2.371, ``clk_axi`` 2.448, ``clk_video`` 0.822 ns
   * - views
     - written from release 1.1's layouts
     - all rewritten from the new layouts: the abstract with the new size and pins, the
       timing models with the new arcs and the longer insertion delay, the SDC views with
       the new arrivals, the netlists with the data clock gates and their copies, the
       parasitics and the GDS

Pin tables
----------

The tables list every signal pin of each revision's abstract, ``obelisk_ofm.lef``: its
direction, the edge it sits on, its layer, the centre of its shape along the edge,
measured from the die's southwest corner (x on the south and north edges, y on the west
and east edges), and its width. Each pin is 0.72 um deep from the die's edge. The tables
were generated by ``python3 scripts/pin_table.py write`` from the abstracts of runs R10
(base) and E4 (ECO); ``make pin-tables`` checks each against the revision's delivered
abstract and fails on a pin that is missing, added or moved, or whose layer, direction or
width differs. The two tables differ only in the 66 vehicle-motion pins.

.. csv-table:: Pins of the base revision
   :header: "Port", "Direction", "Edge", "Layer", "Centre (um)", "Width (um)"
   :widths: 30, 12, 10, 10, 14, 12

   clk_core, input, south, Metal2, 104.160, 0.200
   rst_core_n, input, south, Metal2, 105.120, 0.200
   scan_mode, input, south, Metal2, 106.080, 0.200
   scan_en, input, south, Metal2, 107.040, 0.200
   scan_in[0], input, south, Metal2, 108.000, 0.200
   scan_in[1], input, south, Metal2, 108.960, 0.200
   scan_in[2], input, south, Metal2, 109.920, 0.200
   scan_in[3], input, south, Metal2, 110.880, 0.200
   scan_in[4], input, south, Metal2, 111.840, 0.200
   scan_in[5], input, south, Metal2, 112.800, 0.200
   scan_in[6], input, south, Metal2, 113.760, 0.200
   scan_in[7], input, south, Metal2, 114.720, 0.200
   scan_out[0], output, south, Metal2, 115.680, 0.200
   scan_out[1], output, south, Metal2, 116.640, 0.200
   scan_out[2], output, south, Metal2, 117.600, 0.200
   scan_out[3], output, south, Metal2, 118.560, 0.200
   scan_out[4], output, south, Metal2, 119.520, 0.200
   scan_out[5], output, south, Metal2, 120.480, 0.200
   scan_out[6], output, south, Metal2, 121.440, 0.200
   scan_out[7], output, south, Metal2, 122.400, 0.200
   vm_data[62], input, east, Metal5, 110.460, 0.200
   vm_data[61], input, east, Metal5, 111.300, 0.200
   vm_data[54], input, east, Metal3, 112.980, 0.200
   vm_data[53], input, east, Metal5, 113.820, 0.200
   vm_data[60], input, east, Metal5, 115.500, 0.200
   vm_data[55], input, east, Metal3, 116.340, 0.200
   vm_data[63], input, east, Metal5, 116.340, 0.200
   vm_data[16], input, east, Metal3, 117.180, 0.200
   vm_data[52], input, east, Metal5, 117.180, 0.200
   vm_data[0], input, east, Metal3, 118.860, 0.200
   vm_data[6], input, east, Metal5, 119.700, 0.200
   vm_data[56], input, east, Metal5, 125.580, 0.200
   vm_data[19], input, east, Metal5, 128.940, 0.200
   vm_data[48], input, east, Metal3, 129.780, 0.200
   vm_data[1], input, east, Metal5, 130.620, 0.200
   vm_data[24], input, east, Metal3, 132.300, 0.200
   vm_data[59], input, east, Metal5, 132.300, 0.200
   vm_data[49], input, east, Metal3, 134.820, 0.200
   vm_data[51], input, east, Metal5, 134.820, 0.200
   vm_data[10], input, east, Metal3, 135.660, 0.200
   vm_data[57], input, east, Metal5, 135.660, 0.200
   vm_data[32], input, east, Metal5, 136.500, 0.200
   vm_data[40], input, east, Metal3, 137.340, 0.200
   vm_data[50], input, east, Metal5, 137.340, 0.200
   vm_data[37], input, east, Metal3, 141.540, 0.200
   vm_data[11], input, east, Metal3, 144.060, 0.200
   vm_data[58], input, east, Metal5, 147.420, 0.200
   vm_data[15], input, east, Metal3, 149.940, 0.200
   vm_data[8], input, east, Metal3, 150.780, 0.200
   vm_data[12], input, east, Metal3, 151.620, 0.200
   vm_data[14], input, east, Metal5, 151.620, 0.200
   vm_data[13], input, east, Metal5, 154.140, 0.200
   vm_data[41], input, east, Metal3, 154.980, 0.200
   vm_data[39], input, east, Metal3, 155.820, 0.200
   vm_data[9], input, east, Metal5, 155.820, 0.200
   vm_data[45], input, east, Metal3, 156.660, 0.200
   vm_data[26], input, east, Metal3, 158.340, 0.200
   vm_data[42], input, east, Metal3, 159.180, 0.200
   vm_data[28], input, east, Metal5, 159.180, 0.200
   vm_data[33], input, east, Metal3, 160.860, 0.200
   vm_data[27], input, east, Metal5, 160.860, 0.200
   vm_data[21], input, east, Metal5, 165.900, 0.200
   vm_data[22], input, east, Metal3, 167.580, 0.200
   vm_data[29], input, east, Metal3, 169.260, 0.200
   vm_data[17], input, east, Metal3, 170.940, 0.200
   vm_data[30], input, east, Metal5, 172.620, 0.200
   vm_data[18], input, east, Metal3, 175.140, 0.200
   vm_data[25], input, east, Metal5, 175.140, 0.200
   vm_data[34], input, east, Metal3, 175.980, 0.200
   vm_data[20], input, east, Metal5, 175.980, 0.200
   vm_data[38], input, east, Metal3, 177.660, 0.200
   vm_data[35], input, east, Metal5, 177.660, 0.200
   vm_data[23], input, east, Metal3, 178.500, 0.200
   vm_data[36], input, east, Metal5, 178.500, 0.200
   vm_data[3], input, east, Metal3, 186.060, 0.200
   sts_irq, output, east, Metal3, 191.940, 0.200
   vm_valid, input, east, Metal3, 196.140, 0.200
   vm_ready, output, east, Metal5, 196.140, 0.200
   vm_data[7], input, east, Metal3, 196.980, 0.200
   vm_data[5], input, east, Metal5, 196.980, 0.200
   vm_data[4], input, east, Metal3, 197.820, 0.200
   sts_verdict_valid, output, east, Metal5, 197.820, 0.200
   vm_data[47], input, east, Metal3, 198.660, 0.200
   vm_data[43], input, east, Metal5, 198.660, 0.200
   vm_data[44], input, east, Metal3, 199.500, 0.200
   vm_data[46], input, east, Metal5, 199.500, 0.200
   vm_data[31], input, east, Metal3, 200.340, 0.200
   vm_data[2], input, east, Metal5, 200.340, 0.200
   sts_stream_error, output, east, Metal3, 201.180, 0.200
   flt_untextured, output, east, Metal5, 201.180, 0.200
   flt_misaligned, output, east, Metal3, 202.020, 0.200
   flt_frozen, output, east, Metal5, 202.020, 0.200
   axi_wdata[31], input, north, Metal2, 1710.240, 0.200
   axi_wstrb[3], input, north, Metal4, 1710.240, 0.200
   axi_wdata[29], input, north, Metal2, 1711.200, 0.200
   axi_wdata[30], input, north, Metal4, 1711.200, 0.200
   axi_rdata[28], output, north, Metal2, 1746.720, 0.200
   axi_araddr[7], input, north, Metal2, 1747.680, 0.200
   axi_rdata[30], output, north, Metal4, 1747.680, 0.200
   axi_araddr[9], input, north, Metal2, 1748.640, 0.200
   axi_rdata[29], output, north, Metal4, 1748.640, 0.200
   axi_rdata[31], output, north, Metal2, 1754.400, 0.200
   axi_rdata[14], output, north, Metal2, 1762.080, 0.200
   axi_rdata[13], output, north, Metal4, 1762.080, 0.200
   axi_rdata[10], output, north, Metal2, 1763.040, 0.200
   axi_rdata[26], output, north, Metal4, 1763.040, 0.200
   axi_rdata[25], output, north, Metal2, 1764.000, 0.200
   axi_rdata[11], output, north, Metal4, 1764.000, 0.200
   axi_rdata[27], output, north, Metal2, 1769.760, 0.200
   axi_rdata[3], output, north, Metal2, 1772.640, 0.200
   axi_rdata[9], output, north, Metal2, 1779.360, 0.200
   axi_rdata[8], output, north, Metal2, 1781.280, 0.200
   axi_rdata[12], output, north, Metal2, 1782.240, 0.200
   axi_rdata[4], output, north, Metal2, 1784.160, 0.200
   axi_rresp[0], output, north, Metal4, 1784.160, 0.200
   axi_rdata[2], output, north, Metal2, 1788.960, 0.200
   axi_arvalid, input, north, Metal2, 1789.920, 0.200
   axi_araddr[8], input, north, Metal4, 1789.920, 0.200
   axi_bvalid, output, north, Metal2, 1792.800, 0.200
   axi_bready, input, north, Metal2, 1795.680, 0.200
   axi_rvalid, output, north, Metal2, 1796.640, 0.200
   axi_rdata[15], output, north, Metal2, 1797.600, 0.200
   axi_rdata[5], output, north, Metal4, 1797.600, 0.200
   axi_arready, output, north, Metal2, 1799.520, 0.200
   axi_bresp[0], output, north, Metal4, 1799.520, 0.200
   axi_wdata[13], input, north, Metal2, 1801.440, 0.200
   axi_wdata[10], input, north, Metal4, 1801.440, 0.200
   axi_rready, input, north, Metal2, 1802.400, 0.200
   axi_rdata[1], output, north, Metal2, 1804.320, 0.200
   axi_wdata[12], input, north, Metal2, 1808.160, 0.200
   axi_awvalid, input, north, Metal2, 1809.120, 0.200
   axi_wdata[8], input, north, Metal4, 1809.120, 0.200
   axi_wdata[9], input, north, Metal2, 1810.080, 0.200
   axi_wdata[20], input, north, Metal2, 1811.040, 0.200
   axi_rdata[0], output, north, Metal2, 1812.000, 0.200
   axi_wdata[22], input, north, Metal4, 1812.000, 0.200
   axi_wdata[21], input, north, Metal2, 1812.960, 0.200
   axi_wdata[23], input, north, Metal4, 1812.960, 0.200
   axi_araddr[3], input, north, Metal2, 1813.920, 0.200
   axi_awready, output, north, Metal4, 1813.920, 0.200
   axi_wready, output, north, Metal2, 1814.880, 0.200
   axi_rdata[7], output, north, Metal4, 1814.880, 0.200
   axi_rdata[6], output, north, Metal2, 1818.720, 0.200
   axi_wdata[2], input, north, Metal4, 1818.720, 0.200
   axi_wdata[1], input, north, Metal2, 1819.680, 0.200
   axi_rresp[1], output, north, Metal2, 1820.640, 0.200
   axi_wdata[0], input, north, Metal2, 1821.600, 0.200
   axi_wdata[3], input, north, Metal4, 1821.600, 0.200
   axi_wdata[16], input, north, Metal2, 1822.560, 0.200
   axi_wdata[19], input, north, Metal4, 1822.560, 0.200
   axi_wdata[6], input, north, Metal2, 1823.520, 0.200
   axi_wstrb[2], input, north, Metal4, 1823.520, 0.200
   axi_rdata[17], output, north, Metal2, 1826.400, 0.200
   axi_wstrb[1], input, north, Metal2, 1827.360, 0.200
   axi_wdata[18], input, north, Metal4, 1827.360, 0.200
   axi_awaddr[10], input, north, Metal2, 1828.320, 0.200
   axi_wdata[17], input, north, Metal4, 1828.320, 0.200
   axi_bresp[1], output, north, Metal2, 1829.280, 0.200
   axi_wdata[5], input, north, Metal2, 1830.240, 0.200
   axi_awaddr[5], input, north, Metal2, 1832.160, 0.200
   axi_phase, output, north, Metal4, 1832.160, 0.200
   axi_wdata[4], input, north, Metal2, 1833.120, 0.200
   axi_awaddr[11], input, north, Metal4, 1833.120, 0.200
   axi_awaddr[4], input, north, Metal2, 1834.080, 0.200
   axi_awaddr[6], input, north, Metal2, 1835.040, 0.200
   axi_awaddr[2], input, north, Metal2, 1837.920, 0.200
   axi_awaddr[3], input, north, Metal2, 1838.880, 0.200
   axi_rdata[19], output, north, Metal2, 1841.760, 0.200
   axi_awaddr[9], input, north, Metal2, 1842.720, 0.200
   axi_rdata[18], output, north, Metal4, 1842.720, 0.200
   axi_awaddr[8], input, north, Metal2, 1843.680, 0.200
   axi_rdata[16], output, north, Metal4, 1843.680, 0.200
   axi_awaddr[7], input, north, Metal2, 1844.640, 0.200
   axi_wstrb[0], input, north, Metal4, 1844.640, 0.200
   axi_wdata[7], input, north, Metal2, 1848.480, 0.200
   axi_araddr[11], input, north, Metal2, 1851.360, 0.200
   axi_araddr[10], input, north, Metal2, 1852.320, 0.200
   axi_wvalid, input, north, Metal2, 1853.280, 0.200
   axi_wdata[11], input, north, Metal2, 1857.120, 0.200
   axi_rdata[20], output, north, Metal2, 1858.080, 0.200
   axi_rdata[21], output, north, Metal2, 1860.960, 0.200
   axi_rdata[23], output, north, Metal2, 1861.920, 0.200
   axi_rdata[24], output, north, Metal2, 1862.880, 0.200
   axi_rdata[22], output, north, Metal4, 1862.880, 0.200
   axi_araddr[6], input, north, Metal2, 1863.840, 0.200
   axi_araddr[2], input, north, Metal2, 1864.800, 0.200
   axi_araddr[5], input, north, Metal4, 1864.800, 0.200
   axi_wdata[15], input, north, Metal2, 1867.680, 0.200
   axi_wdata[14], input, north, Metal2, 1870.560, 0.200
   axi_araddr[4], input, north, Metal2, 1874.400, 0.200
   axi_wdata[28], input, north, Metal2, 2695.200, 0.200
   axi_wdata[26], input, north, Metal2, 2702.880, 0.200
   axi_wdata[27], input, north, Metal4, 2702.880, 0.200
   axi_wdata[24], input, north, Metal2, 2703.840, 0.200
   axi_wdata[25], input, north, Metal4, 2703.840, 0.200
   axi_awaddr[0], input, north, Metal2, 2704.800, 0.200
   axi_awaddr[1], input, north, Metal4, 2704.800, 0.200
   axi_araddr[0], input, north, Metal2, 2705.760, 0.200
   axi_araddr[1], input, north, Metal4, 2705.760, 0.200
   vid_prev_data[6], input, west, Metal3, 975.660, 0.200
   vid_prev_data[9], input, west, Metal5, 975.660, 0.200
   vid_prev_data[14], input, west, Metal3, 976.500, 0.200
   vid_prev_data[0], input, west, Metal5, 976.500, 0.200
   vid_prev_data[10], input, west, Metal3, 977.340, 0.200
   vid_prev_data[1], input, west, Metal5, 977.340, 0.200
   vid_prev_data[11], input, west, Metal3, 978.180, 0.200
   vid_prev_data[4], input, west, Metal5, 978.180, 0.200
   vid_prev_data[3], input, west, Metal3, 979.020, 0.200
   vid_prev_data[2], input, west, Metal5, 979.020, 0.200
   vid_prev_data[7], input, west, Metal3, 979.860, 0.200
   vid_prev_data[5], input, west, Metal5, 979.860, 0.200
   vid_prev_data[15], input, west, Metal3, 980.700, 0.200
   vid_prev_data[8], input, west, Metal5, 980.700, 0.200
   vid_prev_sof, input, west, Metal3, 981.540, 0.200
   vid_prev_data[12], input, west, Metal5, 981.540, 0.200
   vid_prev_eol, input, west, Metal3, 982.380, 0.200
   vid_prev_data[13], input, west, Metal5, 982.380, 0.200
   vid_prev_valid, input, west, Metal3, 983.220, 0.200
   vid_prev_ready, output, west, Metal5, 983.220, 0.200
   clk_video, input, west, Metal3, 991.620, 0.200
   rst_video_n, input, west, Metal3, 1464.540, 0.200
   vid_live_ready, output, west, Metal3, 1551.060, 0.200
   vid_live_valid, input, west, Metal3, 1573.740, 0.200
   vid_live_data[1], input, west, Metal3, 1614.900, 0.200
   vid_live_data[2], input, west, Metal5, 1614.900, 0.200
   vid_live_data[11], input, west, Metal3, 1615.740, 0.200
   vid_live_data[4], input, west, Metal5, 1615.740, 0.200
   vid_live_data[0], input, west, Metal3, 1616.580, 0.200
   vid_live_data[5], input, west, Metal5, 1616.580, 0.200
   vid_live_eol, input, west, Metal3, 1617.420, 0.200
   vid_live_sof, input, west, Metal5, 1617.420, 0.200
   vid_live_data[12], input, west, Metal3, 1618.260, 0.200
   vid_live_data[8], input, west, Metal5, 1618.260, 0.200
   vid_live_data[15], input, west, Metal3, 1619.100, 0.200
   vid_live_data[7], input, west, Metal5, 1619.100, 0.200
   vid_live_data[14], input, west, Metal3, 1619.940, 0.200
   vid_live_data[9], input, west, Metal5, 1619.940, 0.200
   vid_live_data[3], input, west, Metal3, 1620.780, 0.200
   vid_live_data[13], input, west, Metal5, 1620.780, 0.200
   vid_live_data[6], input, west, Metal3, 1621.620, 0.200
   vid_live_data[10], input, west, Metal5, 1621.620, 0.200

.. csv-table:: Pins of the ECO revision
   :header: "Port", "Direction", "Edge", "Layer", "Centre (um)", "Width (um)"
   :widths: 30, 12, 10, 10, 14, 12

   clk_core, input, south, Metal2, 104.160, 0.200
   rst_core_n, input, south, Metal2, 105.120, 0.200
   scan_mode, input, south, Metal2, 106.080, 0.200
   scan_en, input, south, Metal2, 107.040, 0.200
   scan_in[0], input, south, Metal2, 108.000, 0.200
   scan_in[1], input, south, Metal2, 108.960, 0.200
   scan_in[2], input, south, Metal2, 109.920, 0.200
   scan_in[3], input, south, Metal2, 110.880, 0.200
   scan_in[4], input, south, Metal2, 111.840, 0.200
   scan_in[5], input, south, Metal2, 112.800, 0.200
   scan_in[6], input, south, Metal2, 113.760, 0.200
   scan_in[7], input, south, Metal2, 114.720, 0.200
   scan_out[0], output, south, Metal2, 115.680, 0.200
   scan_out[1], output, south, Metal2, 116.640, 0.200
   scan_out[2], output, south, Metal2, 117.600, 0.200
   scan_out[3], output, south, Metal2, 118.560, 0.200
   scan_out[4], output, south, Metal2, 119.520, 0.200
   scan_out[5], output, south, Metal2, 120.480, 0.200
   scan_out[6], output, south, Metal2, 121.440, 0.200
   scan_out[7], output, south, Metal2, 122.400, 0.200
   vm_valid, input, south, Metal4, 2544.000, 0.200
   vm_ready, output, south, Metal4, 2545.920, 0.200
   vm_data[0], input, south, Metal4, 2547.840, 0.200
   vm_data[1], input, south, Metal4, 2549.760, 0.200
   vm_data[2], input, south, Metal4, 2551.680, 0.200
   vm_data[3], input, south, Metal4, 2553.600, 0.200
   vm_data[4], input, south, Metal4, 2555.520, 0.200
   vm_data[5], input, south, Metal4, 2557.440, 0.200
   vm_data[6], input, south, Metal4, 2559.360, 0.200
   vm_data[7], input, south, Metal4, 2561.280, 0.200
   vm_data[8], input, south, Metal4, 2563.200, 0.200
   vm_data[9], input, south, Metal4, 2565.120, 0.200
   vm_data[10], input, south, Metal4, 2567.040, 0.200
   vm_data[11], input, south, Metal4, 2568.960, 0.200
   vm_data[12], input, south, Metal4, 2570.880, 0.200
   vm_data[13], input, south, Metal4, 2572.800, 0.200
   vm_data[14], input, south, Metal4, 2574.720, 0.200
   vm_data[15], input, south, Metal4, 2576.640, 0.200
   vm_data[16], input, south, Metal4, 2578.560, 0.200
   vm_data[17], input, south, Metal4, 2580.480, 0.200
   vm_data[18], input, south, Metal4, 2582.400, 0.200
   vm_data[19], input, south, Metal4, 2584.320, 0.200
   vm_data[20], input, south, Metal4, 2586.240, 0.200
   vm_data[21], input, south, Metal4, 2588.160, 0.200
   vm_data[22], input, south, Metal4, 2590.080, 0.200
   vm_data[23], input, south, Metal4, 2592.000, 0.200
   vm_data[24], input, south, Metal4, 2593.920, 0.200
   vm_data[25], input, south, Metal4, 2595.840, 0.200
   vm_data[26], input, south, Metal4, 2597.760, 0.200
   vm_data[27], input, south, Metal4, 2599.680, 0.200
   vm_data[28], input, south, Metal4, 2601.600, 0.200
   vm_data[29], input, south, Metal4, 2603.520, 0.200
   vm_data[30], input, south, Metal4, 2605.440, 0.200
   vm_data[31], input, south, Metal4, 2607.360, 0.200
   vm_data[32], input, south, Metal4, 2609.280, 0.200
   vm_data[33], input, south, Metal4, 2611.200, 0.200
   vm_data[34], input, south, Metal4, 2613.120, 0.200
   vm_data[35], input, south, Metal4, 2615.040, 0.200
   vm_data[36], input, south, Metal4, 2616.960, 0.200
   vm_data[37], input, south, Metal4, 2618.880, 0.200
   vm_data[38], input, south, Metal4, 2620.800, 0.200
   vm_data[39], input, south, Metal4, 2622.720, 0.200
   vm_data[40], input, south, Metal4, 2624.640, 0.200
   vm_data[41], input, south, Metal4, 2626.560, 0.200
   vm_data[42], input, south, Metal4, 2628.480, 0.200
   vm_data[43], input, south, Metal4, 2630.400, 0.200
   vm_data[44], input, south, Metal4, 2632.320, 0.200
   vm_data[45], input, south, Metal4, 2634.240, 0.200
   vm_data[46], input, south, Metal4, 2636.160, 0.200
   vm_data[47], input, south, Metal4, 2638.080, 0.200
   vm_data[48], input, south, Metal4, 2640.000, 0.200
   vm_data[49], input, south, Metal4, 2641.920, 0.200
   vm_data[50], input, south, Metal4, 2643.840, 0.200
   vm_data[51], input, south, Metal4, 2645.760, 0.200
   vm_data[52], input, south, Metal4, 2647.680, 0.200
   vm_data[53], input, south, Metal4, 2649.600, 0.200
   vm_data[54], input, south, Metal4, 2651.520, 0.200
   vm_data[55], input, south, Metal4, 2653.440, 0.200
   vm_data[56], input, south, Metal4, 2655.360, 0.200
   vm_data[57], input, south, Metal4, 2657.280, 0.200
   vm_data[58], input, south, Metal4, 2659.200, 0.200
   vm_data[59], input, south, Metal4, 2661.120, 0.200
   vm_data[60], input, south, Metal4, 2663.040, 0.200
   vm_data[61], input, south, Metal4, 2664.960, 0.200
   vm_data[62], input, south, Metal4, 2666.880, 0.200
   vm_data[63], input, south, Metal4, 2668.800, 0.200
   sts_irq, output, east, Metal3, 191.940, 0.200
   sts_verdict_valid, output, east, Metal5, 197.820, 0.200
   sts_stream_error, output, east, Metal3, 201.180, 0.200
   flt_untextured, output, east, Metal5, 201.180, 0.200
   flt_misaligned, output, east, Metal3, 202.020, 0.200
   flt_frozen, output, east, Metal5, 202.020, 0.200
   axi_wdata[31], input, north, Metal2, 1710.240, 0.200
   axi_wstrb[3], input, north, Metal4, 1710.240, 0.200
   axi_wdata[29], input, north, Metal2, 1711.200, 0.200
   axi_wdata[30], input, north, Metal4, 1711.200, 0.200
   axi_rdata[28], output, north, Metal2, 1746.720, 0.200
   axi_araddr[7], input, north, Metal2, 1747.680, 0.200
   axi_rdata[30], output, north, Metal4, 1747.680, 0.200
   axi_araddr[9], input, north, Metal2, 1748.640, 0.200
   axi_rdata[29], output, north, Metal4, 1748.640, 0.200
   axi_rdata[31], output, north, Metal2, 1754.400, 0.200
   axi_rdata[14], output, north, Metal2, 1762.080, 0.200
   axi_rdata[13], output, north, Metal4, 1762.080, 0.200
   axi_rdata[10], output, north, Metal2, 1763.040, 0.200
   axi_rdata[26], output, north, Metal4, 1763.040, 0.200
   axi_rdata[25], output, north, Metal2, 1764.000, 0.200
   axi_rdata[11], output, north, Metal4, 1764.000, 0.200
   axi_rdata[27], output, north, Metal2, 1769.760, 0.200
   axi_rdata[3], output, north, Metal2, 1772.640, 0.200
   axi_rdata[9], output, north, Metal2, 1779.360, 0.200
   axi_rdata[8], output, north, Metal2, 1781.280, 0.200
   axi_rdata[12], output, north, Metal2, 1782.240, 0.200
   axi_rdata[4], output, north, Metal2, 1784.160, 0.200
   axi_rresp[0], output, north, Metal4, 1784.160, 0.200
   axi_rdata[2], output, north, Metal2, 1788.960, 0.200
   axi_arvalid, input, north, Metal2, 1789.920, 0.200
   axi_araddr[8], input, north, Metal4, 1789.920, 0.200
   axi_bvalid, output, north, Metal2, 1792.800, 0.200
   axi_bready, input, north, Metal2, 1795.680, 0.200
   axi_rvalid, output, north, Metal2, 1796.640, 0.200
   axi_rdata[15], output, north, Metal2, 1797.600, 0.200
   axi_rdata[5], output, north, Metal4, 1797.600, 0.200
   axi_arready, output, north, Metal2, 1799.520, 0.200
   axi_bresp[0], output, north, Metal4, 1799.520, 0.200
   axi_wdata[13], input, north, Metal2, 1801.440, 0.200
   axi_wdata[10], input, north, Metal4, 1801.440, 0.200
   axi_rready, input, north, Metal2, 1802.400, 0.200
   axi_rdata[1], output, north, Metal2, 1804.320, 0.200
   axi_wdata[12], input, north, Metal2, 1808.160, 0.200
   axi_awvalid, input, north, Metal2, 1809.120, 0.200
   axi_wdata[8], input, north, Metal4, 1809.120, 0.200
   axi_wdata[9], input, north, Metal2, 1810.080, 0.200
   axi_wdata[20], input, north, Metal2, 1811.040, 0.200
   axi_rdata[0], output, north, Metal2, 1812.000, 0.200
   axi_wdata[22], input, north, Metal4, 1812.000, 0.200
   axi_wdata[21], input, north, Metal2, 1812.960, 0.200
   axi_wdata[23], input, north, Metal4, 1812.960, 0.200
   axi_araddr[3], input, north, Metal2, 1813.920, 0.200
   axi_awready, output, north, Metal4, 1813.920, 0.200
   axi_wready, output, north, Metal2, 1814.880, 0.200
   axi_rdata[7], output, north, Metal4, 1814.880, 0.200
   axi_rdata[6], output, north, Metal2, 1818.720, 0.200
   axi_wdata[2], input, north, Metal4, 1818.720, 0.200
   axi_wdata[1], input, north, Metal2, 1819.680, 0.200
   axi_rresp[1], output, north, Metal2, 1820.640, 0.200
   axi_wdata[0], input, north, Metal2, 1821.600, 0.200
   axi_wdata[3], input, north, Metal4, 1821.600, 0.200
   axi_wdata[16], input, north, Metal2, 1822.560, 0.200
   axi_wdata[19], input, north, Metal4, 1822.560, 0.200
   axi_wdata[6], input, north, Metal2, 1823.520, 0.200
   axi_wstrb[2], input, north, Metal4, 1823.520, 0.200
   axi_rdata[17], output, north, Metal2, 1826.400, 0.200
   axi_wstrb[1], input, north, Metal2, 1827.360, 0.200
   axi_wdata[18], input, north, Metal4, 1827.360, 0.200
   axi_awaddr[10], input, north, Metal2, 1828.320, 0.200
   axi_wdata[17], input, north, Metal4, 1828.320, 0.200
   axi_bresp[1], output, north, Metal2, 1829.280, 0.200
   axi_wdata[5], input, north, Metal2, 1830.240, 0.200
   axi_awaddr[5], input, north, Metal2, 1832.160, 0.200
   axi_phase, output, north, Metal4, 1832.160, 0.200
   axi_wdata[4], input, north, Metal2, 1833.120, 0.200
   axi_awaddr[11], input, north, Metal4, 1833.120, 0.200
   axi_awaddr[4], input, north, Metal2, 1834.080, 0.200
   axi_awaddr[6], input, north, Metal2, 1835.040, 0.200
   axi_awaddr[2], input, north, Metal2, 1837.920, 0.200
   axi_awaddr[3], input, north, Metal2, 1838.880, 0.200
   axi_rdata[19], output, north, Metal2, 1841.760, 0.200
   axi_awaddr[9], input, north, Metal2, 1842.720, 0.200
   axi_rdata[18], output, north, Metal4, 1842.720, 0.200
   axi_awaddr[8], input, north, Metal2, 1843.680, 0.200
   axi_rdata[16], output, north, Metal4, 1843.680, 0.200
   axi_awaddr[7], input, north, Metal2, 1844.640, 0.200
   axi_wstrb[0], input, north, Metal4, 1844.640, 0.200
   axi_wdata[7], input, north, Metal2, 1848.480, 0.200
   axi_araddr[11], input, north, Metal2, 1851.360, 0.200
   axi_araddr[10], input, north, Metal2, 1852.320, 0.200
   axi_wvalid, input, north, Metal2, 1853.280, 0.200
   axi_wdata[11], input, north, Metal2, 1857.120, 0.200
   axi_rdata[20], output, north, Metal2, 1858.080, 0.200
   axi_rdata[21], output, north, Metal2, 1860.960, 0.200
   axi_rdata[23], output, north, Metal2, 1861.920, 0.200
   axi_rdata[24], output, north, Metal2, 1862.880, 0.200
   axi_rdata[22], output, north, Metal4, 1862.880, 0.200
   axi_araddr[6], input, north, Metal2, 1863.840, 0.200
   axi_araddr[2], input, north, Metal2, 1864.800, 0.200
   axi_araddr[5], input, north, Metal4, 1864.800, 0.200
   axi_wdata[15], input, north, Metal2, 1867.680, 0.200
   axi_wdata[14], input, north, Metal2, 1870.560, 0.200
   axi_araddr[4], input, north, Metal2, 1874.400, 0.200
   axi_wdata[28], input, north, Metal2, 2695.200, 0.200
   axi_wdata[26], input, north, Metal2, 2702.880, 0.200
   axi_wdata[27], input, north, Metal4, 2702.880, 0.200
   axi_wdata[24], input, north, Metal2, 2703.840, 0.200
   axi_wdata[25], input, north, Metal4, 2703.840, 0.200
   axi_awaddr[0], input, north, Metal2, 2704.800, 0.200
   axi_awaddr[1], input, north, Metal4, 2704.800, 0.200
   axi_araddr[0], input, north, Metal2, 2705.760, 0.200
   axi_araddr[1], input, north, Metal4, 2705.760, 0.200
   vid_prev_data[6], input, west, Metal3, 975.660, 0.200
   vid_prev_data[9], input, west, Metal5, 975.660, 0.200
   vid_prev_data[14], input, west, Metal3, 976.500, 0.200
   vid_prev_data[0], input, west, Metal5, 976.500, 0.200
   vid_prev_data[10], input, west, Metal3, 977.340, 0.200
   vid_prev_data[1], input, west, Metal5, 977.340, 0.200
   vid_prev_data[11], input, west, Metal3, 978.180, 0.200
   vid_prev_data[4], input, west, Metal5, 978.180, 0.200
   vid_prev_data[3], input, west, Metal3, 979.020, 0.200
   vid_prev_data[2], input, west, Metal5, 979.020, 0.200
   vid_prev_data[7], input, west, Metal3, 979.860, 0.200
   vid_prev_data[5], input, west, Metal5, 979.860, 0.200
   vid_prev_data[15], input, west, Metal3, 980.700, 0.200
   vid_prev_data[8], input, west, Metal5, 980.700, 0.200
   vid_prev_sof, input, west, Metal3, 981.540, 0.200
   vid_prev_data[12], input, west, Metal5, 981.540, 0.200
   vid_prev_eol, input, west, Metal3, 982.380, 0.200
   vid_prev_data[13], input, west, Metal5, 982.380, 0.200
   vid_prev_valid, input, west, Metal3, 983.220, 0.200
   vid_prev_ready, output, west, Metal5, 983.220, 0.200
   clk_video, input, west, Metal3, 991.620, 0.200
   rst_video_n, input, west, Metal3, 1464.540, 0.200
   vid_live_ready, output, west, Metal3, 1551.060, 0.200
   vid_live_valid, input, west, Metal3, 1573.740, 0.200
   vid_live_data[1], input, west, Metal3, 1614.900, 0.200
   vid_live_data[2], input, west, Metal5, 1614.900, 0.200
   vid_live_data[11], input, west, Metal3, 1615.740, 0.200
   vid_live_data[4], input, west, Metal5, 1615.740, 0.200
   vid_live_data[0], input, west, Metal3, 1616.580, 0.200
   vid_live_data[5], input, west, Metal5, 1616.580, 0.200
   vid_live_eol, input, west, Metal3, 1617.420, 0.200
   vid_live_sof, input, west, Metal5, 1617.420, 0.200
   vid_live_data[12], input, west, Metal3, 1618.260, 0.200
   vid_live_data[8], input, west, Metal5, 1618.260, 0.200
   vid_live_data[15], input, west, Metal3, 1619.100, 0.200
   vid_live_data[7], input, west, Metal5, 1619.100, 0.200
   vid_live_data[14], input, west, Metal3, 1619.940, 0.200
   vid_live_data[9], input, west, Metal5, 1619.940, 0.200
   vid_live_data[3], input, west, Metal3, 1620.780, 0.200
   vid_live_data[13], input, west, Metal5, 1620.780, 0.200
   vid_live_data[6], input, west, Metal3, 1621.620, 0.200
   vid_live_data[10], input, west, Metal5, 1621.620, 0.200

Metal fill
----------

The block is delivered without metal fill, and the chip fills over the block's GDS. Its
abstract blocks Metal1 to Metal5 over the whole die, so a fill that works from the abstract
leaves those layers empty inside the outline. Run the chip's fill on the merged GDS, where
it fills Metal1 to Metal5 inside the block as elsewhere and keeps its spacing to the block's
own shapes, and fill TopMetal1 between the block's straps and TopMetal2 over it as on the
rest of the die. The block delivers no fill shapes.

A trial filled copies of both revisions in the block's database with the platform's fill
rules on Metal1 to Metal5 (runs T1 and T2, ``make fill-trial``). The fill broke no rule of
the kit's deck, but the block still misses the kit's density minima inside its outline. In
the base, within 0.14 percentage points of the ECO revision, it reaches globally Metal1
27.70%, Metal2 29.49%, Metal3 32.58%, Metal4 33.58% and Activ 32.24%, against 35%, and in
some 800 um windows that lie inside the block Metal1 down to 23.00%, Metal2 to 20.24% and
Metal3 to 24.34%, against 25%. The rest of the die can make up the
global rules but not those windows, so over the block the chip's fill must be denser than
the platform's rules, reach Metal1 between the cells, and add Activ fill. The block's
sign-off extraction does not see fill, so the fill's effect on the block's timing is not
measured. With every fill shape tied to ground, which bounds it from above, the block's
wire capacitance rises by 3.03% (base) and 3.07% (ECO), and by 23% to 47% on the nets with
the longest runs beside fill. Setup has 1.031 ns of slack at the slow corner and hold
0.030 ns at the fast corner (runs S9 and S10), so time the block in the chip with the fill
in the chip's parasitics.

Left to the chip
----------------

The kit's density rules are met at the chip, over the block too (see Metal fill). The
stricter antenna deck finds no marker on either layout (run A1), but the chip's router has
not been tried on the abstract and its antenna figures.
