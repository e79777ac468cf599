Obelisk-OFM integration notes
=============================

These notes are for the chip team that places ``obelisk_ofm``. The block is handed over in
two revisions with the same outline, logic, clock tree and supplies.

* The ECO revision, ``obelisk_ofm_eco``, has the vehicle-motion bus on the south edge over
  the block's southeast pocket, for the chip's revised floorplan. The chip takes this
  revision.
* The base revision, ``obelisk_ofm``, has that bus at the southern end of the east edge. It
  is the fallback while the revised floorplan awaits the approval of the vehicle-bus
  controller's owner.

The ports and registers are described in the interface description (Obelisk-OFM
interface), and the function in the specification.

These notes describe the design on main, whose registers are clocked through data clock
gates. Release 1.1 (commit c070bc5) is the released design, and Release 1.2 below says how
main differs from it for the chip.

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
     - abstract: signal pins at their shapes on Metal2 to Metal5, the supply straps as pins
       on TopMetal1, and Metal1 to Metal5 blocked over the whole die
   * - ``obelisk_ofm_slow.lib``, ``obelisk_ofm_typ.lib``, ``obelisk_ofm_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C, each
       written in a session with only its own corner loaded, with the clock tree propagated,
       the extracted parasitics and no driver on the inputs
   * - ``obelisk_ofm.v``, ``obelisk_ofm_pg.v``
     - routed netlist without fill cells, and with every cell and the supply connections
   * - ``obelisk_ofm_slow.spef``, ``obelisk_ofm_typ.spef``, ``obelisk_ofm_fast.spef``
     - parasitics extracted with the kit's rules, at nominal capacitance for the typical
       corner and 12% above and below it for the slow and fast corners, as sign-off extracts
   * - ``obelisk_ofm_func.sdc``, ``obelisk_ofm_shift.sdc``
     - the constraints of each mode, with every port delay resolved to a number
   * - ``obelisk_ofm_pins.csv``
     - every signal pin: name, direction, edge, layer, position along the edge and width

The SDC views stand alone. The project's own constraints compute each port delay at run
time against the register nearest the mean clock arrival, which needs the routed block.
The views were written from the timed routed session of each mode at the slow corner.
Each port delay counts from the mean arrival that the header gives (functional mode:
``clk_core`` 2.351 ns, ``clk_axi`` 2.431 ns, ``clk_video`` 0.799 ns, in both revisions),
and is then shifted so that the port's worst slack equals that under the project's
constraints, timed with the delivered parasitics. The AXI ports count from a virtual
clock, ``clk_axi_virtual``, with the AXI clock's period (17.02 ns) and waveform, whose edges
lie at ``clk_core``. At the chip, give it the latency that ``clk_core`` has at the block's
port. Since it has no path in the block, a flat run with the timer's default settings
gives the AXI ports no reconvergence credit beyond what the block's sign-off gives.

``make sdc-views-check`` reads every view in a fresh timing session on the view netlist and
Liberty, requires no warning, and requires a copy that names a missing port to fail.
``make sdc-views-timing`` times the view netlist flat with the functional view and the
delivered parasitics, credit left on, and compares every AXI path that sign-off lists with
sign-off's slack. In both revisions all 189 paths agree within 28 ps at the slow corner
and 26 ps at the fast corner (margin 30 ps), while the views of release 1.0 were off on all
189, up to 133 ps optimistic. A copy that counts the AXI ports from the AXI clock itself
must fail, and does, with up to 196 ps of credit.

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

The ECO changed no cell of the base: sign-off's frozen check counts 0 cells added, moved,
removed or resized and 66 nets rerouted (run S8), and the ECO script counts the same. The
router cured the antenna ratio of 32 of the nets with layer jumpers and added no diode.
The ECO uses none of the 600 cells allowed. The clock network is the base's, cell for cell and in connectivity, which the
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

Worst slack in ns of each interface, from ``make paths`` on the base (sign-off run S7)
and ``make paths-eco`` on the ECO (sign-off run S8), each on the parasitics that its sign-off
run extracted, with the revision's own constraints. Setup is at the slow corner and hold at
the fast corner. Only the vehicle-motion, fault and status figures move. Their setup slack
falls by 0.851 ns from the larger budgets alone, and the vehicle-motion inputs and
``vm_ready`` lose a further 0.06 and 0.16 ns to the longer port nets.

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
     - 2.913
     - 2.005
     - 21.284
     - 21.228
     - 0.160
     - 0.160
     - 0.162
     - 0.162
   * - ``vm_ready``
     - 3.470
     - 2.463
     - 21.848
     - 21.692
     - 0.306
     - 0.346
     - 0.304
     - 0.344
   * - faults and status (``flt_*``, ``sts_*``)
     - 3.540
     - 2.696
     - 21.493
     - 21.499
     - 0.281
     - 0.280
     - 0.279
     - 0.278
   * - AXI4-Lite inputs
     - 7.291
     - 7.291
     - 21.140
     - 21.140
     - 0.172
     - 0.172
     - 0.032
     - 0.032
   * - AXI4-Lite outputs
     - 8.084
     - 8.084
     - 21.944
     - 21.944
     - 0.158
     - 0.158
     - 0.213
     - 0.213
   * - ``axi_phase``
     - 2.902
     - 2.902
     - 21.280
     - 21.280
     - 0.427
     - 0.427
     - 0.425
     - 0.425
   * - video inputs
     - 6.874
     - 6.874
     - 21.997
     - 21.997
     - 0.072
     - 0.072
     - 0.072
     - 0.072
   * - video outputs
     - 6.707
     - 6.707
     - 21.831
     - 21.831
     - 0.233
     - 0.233
     - 0.233
     - 0.233
   * - scan inputs
     - 3.098
     - 3.098
     - 21.044
     - 21.044
     - 0.137
     - 0.137
     - 0.137
     - 0.137
   * - scan outputs (shift only)
     - no path
     - no path
     - 19.656
     - 19.656
     - no path
     - no path
     - 0.414
     - 0.414

Timing models
-------------

``make model-check-views`` times each interface through the model, read as a cell in a
small wrapper with the SDC view's port delays and the ``sg13g2_buf_4`` boundary driver,
and through the flat routed netlist with its parasitics. Setup is compared at the slow
corner and hold at the fast corner, and the two must agree within 30 ps. A model whose
``vm_ready`` arc is 100 ps late fails the comparison.

.. list-table::
   :header-rows: 1

   * - Revision
     - Slow corner, setup
     - Fast corner, hold
   * - base
     - every interface within 10 ps
     - every interface within 10 ps
   * - ECO
     - every interface within 10 ps
     - every interface within 10 ps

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
  that they were written for, the slow one. Timed with sign-off's own parasitics instead
  of the delivered ones, their fixed delays read up to 64 ps off, since the two extractions
  give the clock tree slightly different latencies. Use the views with the delivered
  parasitics.
* Other paths of a port than its worst can differ from sign-off by the reconvergence credit
  of their own registers. Over all ports of the base, 432 of the 437 paths that sign-off
  lists agree within 30 ps at the slow corner; three scan-input paths and
  ``flt_untextured`` (setup and hold) differ by 32 to 41 ps.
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
     - Base (S7)
     - ECO (S8)
   * - Power on the workload at 117.5 MHz, typical corner
     - 61.2 mW (release 1.1: 80.2 mW)
     - 61.2 mW
   * - Static IR drop, VDD and VSS, limit 2%
     - 0.062% (0.74 mV) on VDD, 0.071% on VSS
     - 0.062% (0.74 mV) on VDD, 0.071% on VSS

Clocks and resets
-----------------

``clk_core`` (117.5 MHz) and ``clk_video`` (74.25 MHz) are asynchronous to each other.
The AXI clock is made inside the block by a clock gate that passes every second core
pulse. Balance the chip's clock tree against the block's insertion delay, which the
timing models carry: 2.47 ns from ``clk_core`` to the registers and macros at the slow
corner, with 0.43 ns of skew over gated and ungated registers alike, in both revisions
(``make clock-check`` on R10 and ``make clock-check-eco`` on E4).

Both resets may be asserted asynchronously for at least 170 ns. Their release is
synchronized inside the block in each clock domain that they reset.

Scan
----

Every register is a scan flop on one of eight chains, the same in both revisions.
Chains 0 to 6 shift on ``clk_core`` and hold 1,074 or 1,075 flops each; chain 7 shifts on
``clk_video`` and holds 664. For the shift, hold ``scan_mode`` and ``scan_en`` high and both
resets released, and run both clocks at up to 25 MHz. ``scan_mode`` also opens the AXI
clock gate and every data clock gate on every pulse and takes the reset synchronizers out
of the reset path. In
functional use both test inputs must be low, and the scan outputs are then held low.
``make scan-shift`` and ``make scan-shift-eco`` shift through every chain of each netlist.

Release 1.2
-----------

Main differs from release 1.1 for the chip in its outline, its pins and its power, and
in nothing else at the ports. Release 1.2 takes these once the locked die-area band moves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Main
   * - die
     - 2,766.72 x 1,852.20 um (5.125 mm2)
     - 2,726.40 x 1,825.74 um (4.978 mm2)
   * - ``clk_core`` pin
     - 144 um from the southwest corner
     - 104 um
   * - base vehicle-motion pins
     - east edge, y = 110 to 201 um
     - east edge, y = 110 to 200 um
   * - ECO vehicle-motion pins
     - x = 2,584.32 to 2,709.12 um
     - x = 2,544.00 to 2,668.80 um, the same pitch and order
   * - other pins
     - on the four edges as listed above
     - the same sides and order, moved with the smaller edges
   * - VDD straps
     - 45
     - 44, on the same pitch from the west edge
   * - workload power, typical corner
     - 80.2 mW
     - 61.2 mW
   * - clock insertion delay, skew
     - 2.41, 0.35 ns
     - 2.47, 0.43 ns

Every pin moves with the edges, so the chip places the block again from the new LEF; the
pin order along each edge and the pin layers are those of release 1.1.

Left to the chip
----------------

Metal fill and the kit's density rules are left to the chip, and were not run on the
block. The stricter antenna deck, which counts only drivers on the same level, was not
run either. The chip's router has not been tried on the abstract.
