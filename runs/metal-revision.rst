Metal revision: confirmed fault flags on spare cells (M1, M2, S24)
==================================================================

The metal revision ``obelisk_ofm_eco_m1`` carries the confirmed fault flags (specification,
Confirmed fault flags) on the ECO revision's routed layout of run E4, whose base masks are
taken as made. ``make eco-m1`` synthesizes the RTL with ``OFM_CONFIRM_FAULTS`` on, plans the
patch from that netlist, rewires spare cells of the southeast pocket in the database, routes
the patched nets alone in a scratch layout and splices their wiring into the ECO revision's.
The flow's final report and GDS steps then run in the flow variant ``eco_m1``. Every stage
writes its own files in the variant's results folder, and the whole stage takes under a
minute.

What the change needs
---------------------

Synthesis with the option adds three registers, ``fault_raised_q[2:0]``, and changes the
next state of the three fault port registers ``fault_q[2:0]``, which are the only registers
whose cones read the new ones (``scripts/m1_plan.py`` finds both sets by comparing the two
netlists). The old next state of each flag, ``verdict ? raised : flag``, is built beside the
vote unit, about 650 um north of the pocket, and reaches ``fault_q`` on Metal4 and Metal5.
The verdict reaches the pocket only as the D input of ``sts_verdict_valid``'s port register.
The patch therefore rebuilds each new next state from those two nets, without new wires to
the vote unit:

.. list-table::
   :header-rows: 1

   * - Register
     - New next state
     - Spare cells
   * - ``fault_raised_q[i]``
     - ``verdict ? old_next[i] : fault_raised_q[i]``
     - ``sg13g2_sdfrbpq_1`` and ``sg13g2_mux2_1``
   * - ``fault_q[i]``
     - ``old_next[i] & (fault_raised_q[i] | !verdict)``
     - ``sg13g2_o21ai_1``, ``sg13g2_inv_1``, and one shared ``sg13g2_inv_1`` for ``!verdict``

The plan tabulates both forms over the cones' inputs (16 rows for each flag) against the
synthesized netlist with the option and stops on any difference. The sign-off check
``equiv`` then proves the routed netlist equal to that netlist.

The plan also checks the clocks first. The port registers are clocked from
``clk_early_tap_3``, and the chosen spare flops (``spare_flop_11``, ``spare_flop_10``,
``spare_flop_3``) from leaves 124 and 134 of ``clk_lane_tap_2_1``. Both trace back to
``clk_core`` through buffers and inverters only, with no clock gate, so the spare flops tick
in every cycle and at every verdict. Their reset is the port registers' core reset. At the
fast corner the spare flops' clock arrives at 0.90 ns and the port registers' at 0.89 to
1.01 ns (run M1), so a scan path between them is no hold risk.

.. list-table::
   :header-rows: 1

   * - Spare kind
     - In the pocket
     - Used
   * - ``sg13g2_sdfrbpq_1`` flops
     - 12
     - 3
   * - ``sg13g2_mux2_1``
     - 4
     - 3
   * - ``sg13g2_o21ai_1``
     - 4
     - 3
   * - ``sg13g2_inv_1``
     - 6
     - 4
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_buf_2``, ``sg13g2_a21oi_1``
     - 24
     - 0

No old logic goes dead, since the old next-state nets feed the new cells. The tie cells of
the used spares stay in place, and 11 of them now drive no pin (``spare_flop_10`` and
``spare_flop_11`` share one); sign-off's structure check passes with them.

The three new flops go into the port registers' scan chain behind ``fault_q[2]`` and ahead
of ``stream_error_q``, on ``fault_q[2]``'s scan enable, so the chain grows by three flops.

Routing the patched nets alone
------------------------------

The router reroutes neighbours and clock trunks when it repairs a changed net, and a
changed net that it routes afresh would lose the Metal4 and Metal5 of its long part. Six
existing nets gain or lose pins: the three old next-state nets (``net14150``, ``net12019``,
``net12394``), the verdict (``net11997``), the scan enable (``net12068``) and
``fault_q[2]``'s output (``net9867``). ``scripts/m1_scratch.py`` keeps their wiring, cuts the
stub to each pin that left the net down to the wire under the first Metal4 via, and gives
each such net a pin at the wire's new end. Every net with wiring within 40 um of the patched
pins becomes fixed special wiring, the held wiring stays on its own net, and the router
routes the 31 patched nets on Metal1 to Metal3 only (``eco/m1/route.tcl``). The splice
(``scripts/m1_splice.py``) puts the held wiring and the new wiring together in the patched
DEF, and ``eco/m1/finish.tcl`` reads it back and checks the antennas.

::

  m1: 6664 shapes held on 6 extended nets and 455 obstacle nets
  Total wire length = 1927 um.
  Total number of vias = 130.
  m1: 35 router violations, all on held wiring of the 6 extended nets at their own pins
  [INFO ANT-0002] Found 0 net violations.

The 35 violations that the router reports are shorts and small shapes where the held wiring
lands on the extended nets' own pins, which the scratch layout leaves off those nets. The
route stage fails on any violation that names another net; a report with a violation on
``fault_raised_0`` was seen to fail it. Sign-off's routing check on the spliced layout finds
none.

A trial of M2 before the commit removed the Metal3 wire under the held Via3 of ``net14150``
with the stub, and the via's enclosure alone failed the minimum area of Metal3 at sign-off's
routing check. The cut now keeps the wire under a held via.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
   * - M1
     - patch without the scan stitch (commit b90370f)
     - frozen, equiv, rtl, structure and crossings PASS; placement, antenna, grid, macros,
       routing, power, LVS, IR and DRC PASS; 29 nets rerouted, no cell added, removed, moved
       or resized. A whole run of M1 was stopped after 57 minutes, with 26 checks passed
       and gatesim, mutants and faults unfinished, when M2 replaced it.
   * - M2
     - the delivered patch, with the three flops on the scan chain (commit 3c8e78e; the
       route check of commit 97015c4 gives the same DEF and netlist byte for byte)
     - 31 nets rerouted, no cell added, removed, moved or resized
   * - S24
     - whole sign-off run of M2 with ``--record`` (commit e4c2924 and the route check of
       97015c4), 61 minutes on 8 threads
     - SIGNOFF PASS, 32 passed, levels and record not applicable (this run wrote the record)

Masks
-----

``make mask-xor`` compares the GDS of M2 with the ECO revision's, layer by layer and cell by
cell, counting a via on each of its via cell's layers. A copy with one Activ shape moved by
0.1 um fails and names Activ.

.. list-table::
   :header-rows: 1

   * - Mask
     - Shapes removed
     - Shapes added
   * - Metal1
     - 21
     - 36
   * - Via1
     - 21
     - 22
   * - Metal2
     - 83
     - 248
   * - Via2
     - 4
     - 79
   * - Metal3
     - 4
     - 127

Every other mask, GatPoly, Activ, Cont and Via3 to TopMetal2 among them, is unchanged, and
sign-off's ``frozen`` check holds the base layers, the clock tree, the pins, their order, the
outline and every layer from Via3 up to the ECO revision's routed DEF.

Sign-off (S24)
--------------

::

  PASS  frozen       13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  faults       9 of 9 items passed, 827 s
  PASS  drc          3 of 3 items passed, 2795 s
  SIGNOFF PASS obelisk_ofm_eco_m1: 32 passed; not applicable: levels, record

``equiv`` compares the routed netlist with the synthesized netlist with the option on,
``gatesim`` runs the bench with its confirm run on both netlists from three random starts
and from all ones, and ``faults`` plants the nine deliberate faults of the new RTL lines
(``tests/faults/``), each of which fails the bench. The figures beside the ECO revision's
(its whole run S8, whose record ``runs/signoff.csv`` holds):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision (S8)
     - Metal revision (S24)
   * - Setup slack, worst (func, slow)
     - 1.032 ns
     - 1.032 ns
   * - Hold slack, worst (func and shift, fast)
     - 0.030 ns
     - 0.030 ns
   * - Fault and status ports, setup (func, slow)
     - 2.696 ns, ``fault_q[2]`` to ``flt_untextured``
     - 2.663 ns, the same path
   * - Fault and status ports, hold (func, fast)
     - 0.280 ns, ``fault_q[1]`` to ``flt_misaligned``
     - 0.280 ns, the same path
   * - Power on the workload, typical corner
     - 61.171 mW
     - 61.172 mW
   * - Static IR drop, worse rail
     - 0.071%
     - 0.071%
   * - Core clock skew
     - 0.346 ns
     - 0.345 ns
   * - Nets rerouted against the start layout
     - 66 (against the base)
     - 31 (against the ECO revision)
   * - Cells added, removed, moved or resized
     - 0
     - 0

The port slacks come from ``make paths`` with the level's netlist, DEF, constraints and S24's
parasitics (``PATHS_DIR=build/paths/m1``), beside ``make paths-eco``. The patched paths into
``fault_q`` and the spare flops are short and lie far from the worst paths, which stay the
ECO revision's. The 13 rewired spares move the workload power by 0.001 mW.

Not run or not met
------------------

* The bench's eleven runs take 145 s together (S24) against sign-off's advice of 40 s; the
  confirm run alone takes about 40 to 50 s, since it needs five whole frames. The released
  bench took 75 s (S8).
* ``make gate-activity`` measures the RTL without the option only.
* ``make x-check-m1`` covers 100 cycles after reset, in which no verdict falls, so it can't
  see an unreset ``fault_raised_q``; the bench's confirm run and the fault
  ``raised_not_reset`` cover that case.
* A first ``make signoff`` on a clean clone of commit b659953 built the layouts and then
  stopped at ``make released-function``: its failing case expected the option's netlist to
  differ (exit code 1), where the checker ends undecided (exit code 2), since the three new
  registers have no partner in the RTL without the option. Commit b050f27 accepts either
  failure. A second ``make signoff`` on a clean clone of commit 2f46beb passed the proof and
  was stopped with the work in its first three whole runs. The third, on a clean clone of the
  release commit 83f09bc, passed (runs record release-1.5).
