ECO revision: vehicle-motion pins on the south edge (E1, E2, S5, E3, S6)
========================================================================

The ECO revision ``obelisk_ofm_eco`` moves the 66 vehicle-motion pins (``vm_valid``,
``vm_ready``, ``vm_data[63:0]``) from the southern end of the east edge to the south edge,
in the order of ``eco/pin_order.csv``, on the routed base layout of run R8. ``make eco``
runs ``eco/eco.tcl`` on the base's routed database, and the flow's final report and GDS
steps then run in the flow variant ``eco``. The ECO's constraints (``constraints/eco/``) set
the vehicle-motion budget to 55% and the fault and status budget to 50% of the core period.

Release 1.0 (runs E1, E2 and S5) spread the pins over the whole east half of the south edge.
Release 1.1 (runs E3 and S6) places them over the southeast pocket that the floorplan keeps
for them, which the sections from E3 on describe.

Release 1.0: where the nets had to run
--------------------------------------

The pins land at a pitch of 20.96 um from x = 1,393.92 um to x = 2,756.16 um. The south macro
row starts 11.34 um above the die edge, and ``u_prev_bank[1]`` and ``u_prev_bank[2]`` cover
x = 962.88 to 2,536.96 um, so 55 of the 66 pins lie under the banks. The banks block Metal1
to Metal4 over their whole area, and Metal5 over them runs east to west only, so a net from
such a pin cannot climb over a bank. Each one runs east in the 11.34 um strip between the
die edge and the banks, on Metal3 and Metal5, to the 230 um channel east of the row, and up
that channel to the port buffers and capture registers, which stay at x = 2,650 to 2,720 um,
y = 125 to 210 um. The westernmost net is about 1.5 mm long. The strip holds about 26 Metal3
and 26 Metal5 tracks for 55 nets, so the routes fill it.

E1: global-route trials (release 1.0)
-------------------------------------

Four variants of the pin move were routed globally on the base database, each in about
six seconds, to see whether the strip alone can carry the nets before detailed routing was
tried.

.. list-table::
   :header-rows: 1

   * - Variant
     - Global-route result
   * - Pins moved, the base's layer adjustments
     - 333 tracks over the adjusted capacity on 118 gcell edges, all in the strip under
       ``u_prev_bank[2]``, with real tracks free on each of them
   * - As above, the strip's Metal3 and Metal5 adjustment removed
     - 1,585 tracks over on 346 edges, worse, and not pursued
   * - Metal1 opened to the moved nets
     - no overflow
   * - The slot between ``u_prev_bank[1]`` and ``u_prev_bank[2]`` opened on Metal2 and Metal4
     - 37 tracks over on 20 edges

The first variant was routed in detail, with no other change, and closed with no
violation in three seconds. The base's layers and obstructions were therefore kept: the
overflow of the first variant is an artefact of the adjustment that the base reserves for
cell pins, which the empty strip does not need. Metal1 for signal routing and an opened slot
were both left unused.

E2: the ECO stage of release 1.0
--------------------------------

The committed script also holds every clock net and its drivers with ``dont_touch``, repairs
on the extracted routed result with sizing and buffering only, fills the rows and writes the
fill stage. With the clock nets held, the detailed router needed 16 passes to reach zero
violations, against 11 in E1 without them. Its antenna cure found 51 of the long nets over the
antenna ratio at global route, and cured them with 36 layer jumpers and 33 antenna diodes
(``sg13g2_antennanp``) beside the port buffers. The repair then read a routed setup slack of
1.145 ns and a hold slack of 0.073 ns on the ECO's constraints, above the hold margin of
0.05 ns, and changed nothing. ``make eco`` takes about 25 s.

.. list-table::
   :header-rows: 1

   * - Cells
     - ECO script's count
     - Sign-off ``frozen``
   * - added
     - 33 (antenna diodes)
     - 0
   * - moved
     - 0
     - 0
   * - removed
     - 0
     - 0
   * - resized
     - 0
     - 0
   * - nets rerouted
     -
     - 66

The diodes have no logic and no pin other than the diode, and sign-off's cell counts leave
them out, as they leave out fill. Counted as added cells, the ECO adds 33 of the 600
allowed.

Release 1.0: sign-off runs S4 and S5
------------------------------------

S4 is the whole sign-off run of the base layout (R8) with the locked limits that now bound
the die area, and S5 the whole run of the ECO layout (E2), started with ``--record`` to add
its figures to ``signoff.csv`` under ``obelisk_ofm_eco``. Both pass, each in about 40
minutes, most of it in the DRC deck. These lines are from their reports::

   S4  PASS  goals        3 of 3 items passed
   S4  PASS  record       18 of 18 items passed
   S4  SIGNOFF PASS obelisk_ofm: 31 passed; not applicable: levels, faults
   S5  PASS  frozen       5 of 5 items passed
   S5          note: pins: frozen.except allows 66 changes
   S5  PASS  slack        36 of 36 items passed
   S5  PASS  drc          3 of 3 items passed, 2194 s
   S5  PASS  goals        4 of 4 items passed
   S5  SIGNOFF PASS obelisk_ofm_eco: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (base)
     - S5 (ECO)
   * - Die area
     - 5,124,519 um2
     - 5,124,519 um2
   * - Setup slack, func slow
     - 1.076 ns
     - 1.077 ns
   * - Setup slack, func typical and fast
     - 3.492 and 3.824 ns
     - 2.374 and 2.781 ns (the vehicle-motion inputs at 55%)
   * - Hold slack, func fast and shift fast
     - 0.060 and 0.017 ns
     - 0.060 and 0.017 ns
   * - Clock latency and skew (sign-off's figures)
     - 2.388 and 0.279 ns
     - 2.388 and 0.279 ns
   * - Placed cells
     - 54,039
     - 54,072 (33 antenna diodes more)
   * - Signal wire
     - 4.040 m
     - 4.087 m
   * - Power, IR drop
     - 80.2 mW, 0.062%
     - 80.2 mW, 0.062%
   * - Cells added, moved, removed, resized
     -
     - 0, 0, 0, 0, with 66 nets rerouted

The ECO's worst setup slack at the slow corner stays on the base's SRAM read path. At the
typical and fast corners the worst path is now a vehicle-motion input, whose budget grew.
The hold figures are the base's, since the ECO's reroute lies 395 um or more from every
endpoint under 0.1 ns (runs record base-paths).

E3: pins over the southeast pocket
----------------------------------

The floorplan leaves a pocket of 219.68 um between the east end of ``u_prev_bank[2]``
(x = 2,536.96 um) and the core's east edge, and fences the vehicle-motion, fault and status
port registers and the spare cells into its east part (``flow/macros.tcl``,
``flow/guides.tcl``). The script of release 1.0 ignored it, so 55 of its 66 nets ran in the
strip under the banks, up to 1.5 mm each. The requirements fix the half edge and the
order of the pins, not their pitch or span, so the pins can sit over the pocket.

The script now finds the east end of the banks that stand on the core's south edge and
the core's east edge by query, keeps 20 um clear of both, and centres the pins on what
is left, one every four Metal4 tracks (1.92 um). It fails if they would not fit or if a
pin falls off its track. These lines are from the ECO's log::

   eco: southeast pocket from x 2556.96 to 2736.64 um, banks end at 2536.96 um
   eco: 66 pins placed on Metal4 from x 2584.32 to 2709.12 um at a pitch of 1.92 um
   eco: cells added 0, moved 0, removed 0, resized 0

Each net now runs north on Metal4 from its pin to about y = 157 um, where the port
buffers stand, and east on Metal3 to the buffer. The longest is ``vm_ready`` at 369 um;
the mean is 222 um and the 66 nets hold 14.7 mm of wire together (read from the routed
DEF). The incremental global route stored no congestion marker, so no edge was over its
capacity, against 333 tracks over on 118 edges in E2. The detailed router ended its
first pass with no violation. Its antenna cure then found 29 of the nets over the
antenna ratio, because a Metal4 leg of up to 156 um reaches a single buffer gate, and
cured all 29 with layer jumpers to Metal5 near the top of the leg; it added no diode. The
repair read a routed setup slack of 1.144 ns and a hold slack of 0.073 ns on the ECO's
constraints and changed nothing, so the ECO adds, moves, removes and resizes no cell, and
the rows keep the base's fill. ``make eco`` takes about 20 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - E2 (release 1.0)
     - E3 (release 1.1)
   * - Pin span and pitch
     - x = 1,393.92 to 2,756.16 um, 20.96 um
     - x = 2,584.32 to 2,709.12 um, 1.92 um
   * - Longest vehicle-motion net
     - about 1.5 mm
     - 369 um (``vm_ready``)
   * - Global-route overflow
     - 333 tracks on 118 edges
     - none
   * - Detailed-route passes to zero violations
     - 16
     - 1
   * - Antenna cure
     - 36 jumpers, 33 diodes
     - 29 jumpers, no diode
   * - Cells added, moved, removed, resized (ECO script)
     - 33 (diodes), 0, 0, 0
     - 0, 0, 0, 0
   * - Signal wire of the block
     - 4.087 m
     - 4.049 m

S6: sign-off of E3
------------------

S6 is the whole sign-off run of E3, in 40 minutes at 8 threads, most of it in the DRC
deck. It passes, and the lock check and the comparison with ``signoff.csv`` were judged.
These lines are from its report::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 237 s
           note: pins: frozen.except allows 66 changes
   PASS  slack        36 of 36 items passed, 198 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  drc          3 of 3 items passed, 2385 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS obelisk_ofm_eco: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (base)
     - S6 (ECO, release 1.1)
   * - Die area
     - 5,124,519 um2
     - 5,124,519 um2
   * - Setup slack, func slow
     - 1.076 ns
     - 1.077 ns
   * - Setup slack, func typical and fast
     - 3.492 and 3.824 ns
     - 2.610 and 2.946 ns (the vehicle-motion inputs at 55%)
   * - Hold slack, func fast and shift fast
     - 0.060 and 0.017 ns
     - 0.060 and 0.017 ns
   * - Clock latency and skew (sign-off's figures)
     - 2.388 and 0.279 ns
     - 2.388 and 0.279 ns
   * - Placed cells
     - 54,039
     - 54,039
   * - Signal wire
     - 4.040 m
     - 4.049 m
   * - Power, IR drop
     - 80.2 mW, 0.062%
     - 80.2 mW, 0.062%
   * - Cells added, moved, removed, resized
     -
     - 0, 0, 0, 0, with 66 nets rerouted

``make clock-check-eco`` on E3 gives the base's 2.407 ns insertion delay and 0.346 ns skew,
and sign-off's frozen check finds the clock tree unchanged. ``make eco-sdc-check``,
``make scan-shift-eco`` and ``make x-check-eco`` pass on E3.

Before and after
----------------

Worst slack in ns of each interface, from ``make paths`` on the base (sign-off run S4)
and ``make paths-eco`` on the ECO (sign-off run S6), each on the parasitics that its
sign-off run extracted, with the revision's own constraints. Setup is at the slow corner
and hold at the fast corner. Only the vehicle-motion, fault and status figures move. Their
setup slack falls by 0.851 ns from the larger budgets alone; the vehicle-motion inputs
lose a further 0.08 ns and ``vm_ready`` 0.15 ns to the longer port nets, against 0.45 and
0.92 ns in release 1.0.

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
     - 2.936
     - 2.006
     - 21.308
     - 21.229
     - 0.162
     - 0.181
     - 0.164
     - 0.183
   * - ``vm_ready``
     - 3.609
     - 2.613
     - 21.987
     - 21.842
     - 0.244
     - 0.292
     - 0.242
     - 0.290
   * - faults and status (``flt_*``, ``sts_*``)
     - 3.690
     - 2.836
     - 21.642
     - 21.639
     - 0.247
     - 0.248
     - 0.245
     - 0.246
   * - AXI4-Lite inputs
     - 7.280
     - 7.280
     - 21.135
     - 21.135
     - 0.147
     - 0.147
     - 0.017
     - 0.017
   * - AXI4-Lite outputs
     - 8.086
     - 8.086
     - 21.949
     - 21.949
     - 0.169
     - 0.169
     - 0.217
     - 0.217
   * - ``axi_phase``
     - 2.883
     - 2.883
     - 21.260
     - 21.260
     - 0.433
     - 0.433
     - 0.431
     - 0.431
   * - video inputs
     - 6.878
     - 6.878
     - 22.001
     - 22.001
     - 0.074
     - 0.074
     - 0.074
     - 0.074
   * - video outputs
     - 6.744
     - 6.744
     - 21.868
     - 21.868
     - 0.247
     - 0.247
     - 0.247
     - 0.247
   * - scan inputs
     - 3.169
     - 3.169
     - 21.115
     - 21.115
     - 0.060
     - 0.060
     - 0.062
     - 0.062
   * - scan outputs (shift only)
     - no path
     - no path
     - 19.565
     - 19.565
     - no path
     - no path
     - 0.272
     - 0.272

The vehicle-motion figures of release 1.0 (S5) were 1.631 ns setup and 0.187 ns hold for
the inputs and 1.841 and 0.495 ns for ``vm_ready``, in func mode.

Timing models
-------------

``make model-check-views`` now passes on both revisions. On E3 every interface of the
ECO's models lies within 10 ps of the flat layout, the vehicle-motion inputs within 1 ps
at the slow corner (2.011 against 2.012 ns), where the models of release 1.0 missed the
30 ps margin by 26 ps. The boundary nets that a Liberty pin lumps are now at most
369 um long.

What failed or was not run
--------------------------

Nothing in E3 failed at global route, in detailed routing or in the sign-off run. The
antenna jumpers of E3 were not examined beyond sign-off's antenna check, which passes.
Coupling between the rerouted nets and their neighbours is in sign-off's extracted
parasitics but was not examined separately. The metal fill and the kit's density rules are
left to the chip, as for the base.
