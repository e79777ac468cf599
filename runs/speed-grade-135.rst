The 135 MHz speed grade (L1 to L14, Q1, Q2, S17 to S23)
=======================================================

The level ``obelisk_ofm_135`` is the same RTL as release 1.3, synthesized at 7.4074 ns and laid
out from the start into the ECO revision's slot: the released outline (2,726.40 x 1,825.74 um)
and the ECO revision's 241 signal pins, placed in the floorplan from ``flow/l135/pin_plan.csv``.
Each flow run took about two minutes on 7 or 8 threads, so each idea below was judged on a whole
routed layout; the figures in the second column are the global router's last overflow line and
the flow's own worst setup slack (slow corner, its estimate of the routed wires). Q1 and Q2 are
sign-off runs of the groups ``slack`` and ``electrical`` alone on L1 and L5; S17 is the level's
whole sign-off run, with ``--record``.

No RTL change was needed: the level reads the released RTL files unchanged, so no parameter and
no proof of a default were added.

Synthesis
---------

At 7.4074 ns synthesis gave 33,763 cells and 648,072.8 um2 of cell area, against 33,381 cells
and 644,840.1 um2 at 8.5106 ns (+1.1% cells, +0.5% area). Its own estimate put the flow
predictor's divider step (``den_q`` to ``ex_q``) worst; at 8.5106 ns the same estimate had put
the multiplier (``product_q``) worst, 1.7 ns short, where the routed base kept +1.13 ns. The
estimate is not a sign-off figure and was read only for the order of the paths.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the run before it, and why
     - Overflow; flow's setup slack
     - Result
   * - L1
     - first layout: the base's flow settings, the ECO revision's pins, a diode on every read
       input, macros aimed 0.25 ns ahead of their capture registers or of the latest tap
     - 15 tracks on 13 edges; +0.09 ns
     - Q1: setup +0.125 ns, hold +0.046 ns; the ten worst setup paths all run from banks 6 and
       7 straight into ``u_window_fetch.dout_q``. Insertion 2.404 ns, skew 0.414 ns.
   * - L2 (b)
     - capture lead 0.35 ns: at 0.25 ns every macro stayed at the tap aim, since its capture
       registers arrive with the latest tap; the launch clock ran through six delay buffers
       and the read path lost 0.19 ns to the derates on the unshared clock branches
     - 18 tracks on 17 edges; +0.18 ns
     - read paths +0.09 ns better by the flow's figure
   * - L3 (a)
     - and placement density 0.55 for 0.60: the lane band was up to 0.8 full in 50 um
       windows, and the overflow lay on its vertical edges and at the corners of the channel
       between banks 6/7 and live banks 1/2
     - 9 tracks on 8 edges; +0.19 ns
     - overflow down by half
   * - L4 (c)
     - density 0.50
     - 13 tracks on 13 edges; +0.19 ns
     - no better than 0.55; 0.55 kept
   * - L5 (d)
     - and via stacks from the Metal1 rails to the TopMetal1 straps at most two cuts wide
       (``flow/l135/pdn.tcl``): the lane band's overflowing edges had a vertical capacity of 8
       against 15 to 17 elsewhere, and lay on the straps' columns (x = 1,189, 1,250, 1,310 um),
       where a stack as wide as the 3.2 um strap on every row takes half the vertical tracks
     - 3 tracks on 3 edges; +0.24 ns
     - Q2: setup +0.177 ns, hold +0.029 ns; the channel corners cleared too
   * - L6 (e)
     - stacks one cut wide
     - 5 tracks on 5 edges; +0.16 ns
     - no better; two cuts kept
   * - L7 (f)
     - L5 at density 0.50
     - 7 tracks on 7 edges; +0.19 ns
     - no better
   * - L8 (g)
     - L5 with the window multiplexer's area (x 1,180 to 1,340, y 340 to 510 um) at most 35%
       full, as a partial placement blockage
     - 7 tracks on 7 edges; +0.21 ns
     - the area cleared, and the overflow moved to the corners of bank 3 and of the channel
   * - L9 (h)
     - L8 and both mouths of the channel at most 35% full
     - 8 tracks on 8 edges; +0.21 ns
     - no better; no blockage kept
   * - L10 (i)
     - L5 and a diode on each clock input too, after the tree: ``clk_video``'s port net
       reached an antenna ratio of 109 on Metal4 inside the block
     - 3 tracks on 3 edges; +0.23 ns
     - the delivered layout (``make final-135`` at 8 threads gives the same DEF)

The level does not meet the issue's aim of a global route without overflow. L10 keeps one
track over capacity on each of three vertical edges of the lane band, at x = 1,303 to 1,332 um,
y = 432 to 439 um (capacity 15 to 17), and on two of them (x = 1,303 to 1,318 um) when detailed
routing starts, after the repairs' incremental routes, beside the strap column at x = 1,310 um, where the
window multiplexer gathers the read data. The detailed router resolves them (S17). Tried and
not kept: lower density (L4, L7), narrower stacks (L6) and partial blockages (L8, L9), which
moved the overflow rather than removing it. Not tried: moving the macros or the straps, which
would change the grid that the chip's feed points match.

Clock
-----

The trunk, taps and tree are the base's (``flow/clock_trunk.tcl``). The level's balance script
(``flow/l135/clock_balance.tcl``) aims each macro clock pin at 0.35 ns ahead of the mean arrival
at its own capture registers (the registers that its ``A_DOUT`` pins drive, directly or through
a multiplexer), or 0.25 ns ahead of the latest tap, whichever is earlier. In L1, at 0.25 ns, the
capture aim never took over, and the read path's clocks were 0.13 ns apart in the macro's favour
before derates and 0.08 ns against it after them (launch 2.185 ns late, capture 2.102 ns early,
0.110 ns of reconvergence credit). At 0.35 ns the macros come earlier and the read paths gained
0.05 ns at sign-off (Q1 to Q2). Insertion delay and skew (``make clock-check-135``, slow corner,
5% late derate, every register and macro clock pin of ``clk_core`` and ``clk_axi``):

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion delay
     - Skew
   * - L1
     - 2.404 ns
     - 0.414 ns
   * - L5
     - 2.318 ns
     - 0.457 ns
   * - L10
     - 2.316 ns
     - 0.445 ns

Hold was not repaired by hand: the flow's repair with the base's margins left +0.046 ns (Q1)
and +0.029 ns (Q2) at the fast corner.

Sign-off (S17)
--------------

``signoff run signoff/obelisk_ofm_135.toml --record -j 8`` on layout L10, alone but for the
level's own checks on other cores: SIGNOFF PASS, 30 passed, nothing open (frozen, levels and
faults not applicable; the record written by this run), in 2,940 s. Its figures are in
``runs/signoff.csv`` under ``obelisk_ofm_135``. An earlier whole run on the layout before L10
(the clock inputs still without diodes) was stopped after its power check had failed, because
the workload ran at the bench's default 8.5106 ns; the configuration now passes
``+period_ns=7.4074`` to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - S17 (135 MHz level)
     - S8 (ECO revision, 117.5 MHz)
   * - Setup slack, worst
     - 0.152 ns (func, slow)
     - 1.032 ns
   * - Hold slack, worst
     - 0.041 ns (func and shift, fast)
     - 0.030 ns
   * - Power, workload, typical
     - 68.939 mW
     - 61.171 mW
   * - Static IR drop, worse rail
     - 0.181%
     - 0.071%
   * - Cells synthesized, placed
     - 33,763; 47,147
     - 33,381; 46,089
   * - Cell area, placed
     - 908,096 um2
     - 902,111 um2
   * - Wire
     - 3.825 m
     - 3.802 m
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Block time
     - 274 cycles
     - 274 cycles
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The five worst setup paths (``make paths-135`` on S17's parasitics) all run from
``u_prev_bank[5].u_macro`` straight into ``u_window_fetch.dout_q[5]`` (bits 53, 59, 57, 62,
44), slack 0.152 to 0.155 ns: launch 2.087 ns, capture 2.113 to 2.117 ns, setup 0.32 ns, macro
clock-to-output 6.77 ns. The worst register-to-register path is the flow predictor's divider
step (``den_q[0]`` to ``ex_q[3]``, 30 cells, +0.293 ns); the multiplier (``multiplicand_q[0]``
to ``product_q[41]``) keeps +0.380 ns, so it needed no pipeline stage.

Port slacks (func): vehicle-motion inputs 1.579 ns, ``vm_ready`` 2.293 ns, fault and status
2.360 ns, AXI inputs 6.205 and outputs 6.991 ns, video inputs 6.842 and outputs 6.837 ns, scan
inputs 2.580 ns, ``axi_phase`` 2.541 ns at the slow corner; hold at the fast corner 0.086 ns
(video inputs) and more. Clock gating (``make gating-timing`` on S17): setup 1.017 ns, hold
0.246 ns, free to gated registers 0.094 ns.

Checks of the level, run one by one on L10 and S17: ``make clock-check-135``,
``scan-shift-135``, ``x-check-135``, ``pin-plan-check``, ``pin-match-135``,
``sdc-views-check-l135``, ``model-check-views-l135`` (11 interfaces within 30 ps),
``sdc-views-timing-l135`` (1,784 port paths over both modes and corners, all within 1 ps),
``scan-views-check``, ``antenna-views``, ``antenna-strict`` (0 markers on all three GDS, 827 s
side by side), ``gating-timing`` (12 cases), ``power-groups`` and ``equivalence-135``: all
passed. They have not run together under ``make own-checks``.

Also tried after L10: ``-routability_use_grt`` in the global placement (run L11) gave the same
placement database, bit for bit, and was not kept.

Tried after S21 (run L12, an experiment on L10's inputs with a hook
written for it, not kept): the via stacks from the Metal1 rails to the strap at x = 1,310.4 um
removed over y = 380 to 500 um (16 stacks, 80 cuts, after the grid was built). The global route
then kept 8 tracks on 8 edges (6 on 6 when detailed routing started), along the same band (x = 1,245 to 1,346 um, y = 425 to 446 um)
and at a corner of live bank 1, and the flow's grid check stopped on the 16 pads left without
their stacks. So the stacks do not set the band's overflow: the read data of banks 0 to 2 from
below and of banks 5 to 7 from above meet at the window multiplexer there, in a region whose
cells fill 0.55 of it (L10's placement, x = 1,260 to 1,380 um, y = 400 to 480 um: 447 cells),
which is the placement density.

Then the gathering itself (runs L13 and L14, trials with a hook written for them, not kept). The
window multiplexer's first stage is a ``sg13g2_a22oi_1`` for each read bit and window output
that joins two banks: 0 with 1, 2 with 3, 4 with 5 and 6 with 7, 126 to 128 cells a pair. Banks
6 and 7 sit side by side in the top row, so their pair's 126 cells were held in a placement
region beside those banks, to send one wire a bit down to the multiplexer in place of two.

* L13: the region in the channel between banks 6 and 7 (x = 1,710 to 1,920 um, y = 900 to
  1,160 um). The lane band at y = 432 um cleared, and the global route kept 14 tracks on 13
  edges (12 on 12 when detailed routing started). Its congestion report lists five edges at
  the channel's mouth below the banks (x = 1,692 to 1,735 um, y = 893 to 972 um), five at the
  top right corner of live bank 1 (x = 1,692 to 1,721 um, y = 1,354 to 1,390 um) and two at x =
  1,606 to 1,620 um, y = 540 to 547 um.
* L14: the region under the two banks instead, out of the channel (x = 1,450 to 2,150 um, y =
  900 to 967 um). The pair's cells went to the region's west end (x = 1,450 to 1,514 um), and
  the other pairs' first stage moved from x = 1,175 to 1,349 um, y = 325 to 393 um (L10) to x =
  1,332 to 1,483 um, y = 529 to 726 um. The global route kept 14 tracks on 12 edges (11 on 10
  when detailed routing started): at the corner of live bank 1 (3 tracks on one edge) and along
  y = 576 to 605 um, x = 1,332 to 1,469 um, beside the moved multiplexer.

So the overflow follows the multiplexer and the channel corners: the read data of eight banks
must cross the core to one place, and each move of part of it loads another crossing. The
corner of live bank 1 also overflowed in L12 to L14, never in L10. A layout without overflow
needs the window multiplexer's placement planned as a whole (where each pair meets, and the
channels they use), which was not done for this release.

make signoff (S18 to S20)
-------------------------

``make signoff`` on a clean clone of commit 88b71f7, with the locked limits beside it and
nothing else running, exited 0 in 6,092 s. It rebuilt both revisions and the level in 14
minutes, ran the three whole runs side by side (``-j 3``, 5 threads each; about 63 minutes, the
memory in use peaking at 40.2 GB of 47 GB), and then the 29 own checks, all passed:

* S18 base: SIGNOFF PASS, 31 passed; S19 ECO: SIGNOFF PASS, 32 passed; S20 the level: SIGNOFF
  PASS, 31 passed (the lock and the record judged in each, nothing open);
* figures equal to S7, S8 and S17: setup 1.031, 1.032 and 0.152 ns, hold 0.030, 0.030 and
  0.041 ns, power 61.171, 61.171 and 68.939 mW; mutants 30 of 30 and 20 of 20 in each;
* the level's clock 2.316 ns and 0.445 ns, its stricter antenna deck 0 markers (882 s for
  the three layouts side by side).

On that clone, alone, the level's release run (S21, ``signoff run
signoff/obelisk_ofm_135.toml --release -j 8``) ended SIGNOFF PASS, 31 passed, the lock and the
record judged, in 1,320 s. Then, one at a time on the same clone, the base's release run (S22,
``signoff/obelisk_ofm.toml``) ended SIGNOFF PASS, 31 passed, in 1,322 s, with the layout trial
L12 (100 s, 6 threads) beside it near its start, and the ECO revision's (S23,
``signoff/obelisk_ofm_eco.toml``) SIGNOFF PASS, 32 passed, in 1,313 s, alone; the lock and the
record were judged in both, and their figures equal S7's and S8's. These three runs and the
``make signoff`` above make commit 88b71f7 release 1.4. ``.ci/run`` on another clean clone of
88b71f7, without the locked files and alone, passed its 9 steps in 434 s.
