Clock gating (R9, G1, R10, E4, S7, S8)
=====================================

Release 1.1 was 33% over its planned size, and its workload spent 44.3 of 80.2 mW in
registers that are clocked on every core cycle. The records of the first synthesis
(first-synthesis, beat-packing) gave the cause: the 62 data clock gates of run R1 had been
replaced by enables, and since the kit has no enable flip-flop each register behind them
gained a multiplexer. The RTL freeze was lifted for this one change. The rarely loaded
register groups now sit behind ``ofm_clock_gate`` instances whose enables are their load
conditions of release 1.1 (specification, Clock gating), the layout was built again at the
outline that the smaller netlist gives, and the ECO was made again on it. The RTL is frozen
again at commit 847dc7c.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R9
     - first synthesis of the gated RTL (847dc7c), ``make synth``
     - 33,381 cells
   * - G1
     - load shares on the workload, ``make gate-activity`` (seed 1)
     - 940,559 core cycles; the table of the specification
   * - P1
     - sign-off's power check alone on release 1.1's base layout, built again in a clone
       of commit 4983d78 (the RTL and flow of c070bc5)
     - 80.239 mW
   * - R10
     - layout trials, and the final layout at 847dc7c with the trunk script of commit
       c83bc6e
     - insertion 2.47 ns, skew 0.43 ns
   * - E4
     - ``make eco`` on R10's routed database
     - 0 cells added, moved, removed or resized
   * - S7
     - whole sign-off run of R10 with ``--record``
     - SIGNOFF OPEN, 29 passed, the die-area goal open
   * - S8
     - whole sign-off run of E4 with ``--record`` (``make record-eco``)
     - SIGNOFF OPEN, 30 passed, the same goal open

Two earlier pairs of whole runs judged intermediate layouts of R10. The first failed on the
die-area goal alone, because the pending rows did not yet name the goal's failing item
(``die_area_um2/min``). The second failed on the clock slew (Clock tree below).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (609cb8f)
     - R4 (b4f6be0, release 1.1)
     - R9 (847dc7c)
   * - standard cells
     - 36,124
     - 42,612
     - 33,381
   * - of which buffers and ties
     - 1,489
     - 2,132
     - 978
   * - registers
     - 7,921
     - 8,183
     - 8,183
   * - clock gates
     - 62
     - 1
     - 142
   * - standard-cell area
     - 657,217 um2
     - 720,389 um2
     - 644,840 um2

The 142 gates are 141 data clock gates and the AXI clock gate; 4,608 registers sit behind
the data gates. Two trials before R9 counted 33,304 cells (with gates on the AXI register
map as well) and 33,604 (without them, and with the FIFO read pointers on an enable).

Clock tree
----------

The first gated layout kept the trunk as it was and gave the tree builder the nets behind
the gates. The gated registers ended 0.4 ns after the others, and the clock check failed::

   clock_tree: clk_core  7297 pins, earliest 2.196 ns, latest 3.301 ns
   clock_tree: FAIL insertion delay 3.301 ns, limit 3.0 ns
   clock_tree: FAIL skew 1.105 ns over 7557 pins, limit 0.6 ns

Building the nets behind the gates first let the tree builder balance them against the
rest, but it balanced each tap's tree to its latest gated register, and the whole tree
ended at 3.13 ns. A gate with its own tree below it adds its own delay (0.24 ns for the AXI
gate) and 0.3 to 0.75 ns of tree, the more the wider its registers spread. Gates behind the
AXI clock gate put the AXI branch at 3.09 ns of mean arrival before the balance, the latest
of the tree, so the AXI register map stays on enables. More upper taps (three and four)
left the latest tap at 2.95 and 3.07 ns.

The final tree gives each group of at most 8 registers within 150 um a copy of its gate
and a buffer behind the copy, and hangs the gates on taps of their own, fed ahead of the
register taps. The 141 gates became 869 cells, 728 of them copies. Two versions came before
it. The first also built the nets behind the copies as trees of their own: the tree builder
put 6,856 clock tree and balance cells in all (131,384 um2, against 1,699 and 24,157 um2 in
release 1.1), and the tree ended at 2.56 ns with 0.42 ns of skew. The second left those
nets to the copies alone (2.38 ns, 0.38 ns), but a copy of ``sg13g2_slgcp_1`` on eight
registers gave them a slow edge, and sign-off's clock check failed at the typical corner
in the whole runs of that layout::

   FAIL  clocks       17 of 19 items passed
           fail slew/func/typ_1p20V_25C: 243.53 ps (at most 150), u_template.g_row[12].row_q[42]$_DFF_P_/CLK; 1205 of 8195 pins over

With an ``sg13g2_buf_4`` behind each copy the worst clock slew is 74 ps. The clock check of
the final R10::

   clock_tree: clk_core  7297 pins, earliest 2.046 ns, latest 2.473 ns
   clock_tree: clk_core  4032 of them behind data clock gates, earliest 2.270 ns, latest 2.473 ns
   clock_tree: clk_axi    260 pins, earliest 2.398 ns, latest 2.419 ns
   clock_tree: PASS insertion delay 2.473 ns, limit 3.0 ns
   clock_tree: PASS skew 0.427 ns over 7557 pins, limit 0.6 ns

R10 holds 1,116 clock tree and balance cells (20,232 um2), 870 clock gates (26,835 um2)
and 869 gate buffers (12,614 um2).

Gate timing
-----------

``make gating-timing`` on R10's final layout, with the flow's parasitics and sign-off's
constraints of each mode (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - clock-gating setup, worst gate
     - 1.896
     - 5.663
     - 32.441
     - 36.208
   * - clock-gating setup, gates fed by the stall
     - 2.700
     - 6.031
     - 33.245
     - 36.576
   * - clock-gating hold, worst gate
     - 0.623
     - 0.223
     - 0.623
     - 0.223
   * - hold, free to gated registers
     - 0.342
     - 0.112
     - 0.342
     - 0.112
   * - setup, free to gated registers
     - 1.745
     - 5.640
     - 32.290
     - 36.184

The routed hold repair found R10's routed layout at 1.086 ns of setup and 0.037 ns of
hold slack, under its 0.05 ns margin, and put in 260 hold buffers for 0.090 ns. The hold of
the paths from free to gated registers was measured before and after it in a second build
of R10, identical to the first, whose repair hook saved the routed database first. Both
databases were extracted in the timing session itself, which reads hold somewhat lower
than the flow's parasitics above:

.. list-table::
   :header-rows: 1

   * - Hold, free to gated registers (func)
     - slow
     - fast
   * - before the routed repair
     - 0.035
     - -0.012
   * - after it
     - 0.118
     - 0.019

So the tree's balance leaves the gated registers 12 ps short of hold at the fast corner,
and the repair mends them as it mends every path. Release 1.1 has no data clock gate and
so no such figure. The script fails when it finds no gate or no timed gate check, and it
was seen to fail on a stage without parasitics.

Before and after
----------------

Release 1.1 is runs R4, R8, S4 and P1; the gated block is R9, R10 and S7. Slack is
sign-off's, over all corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Gated
   * - cells, synthesized / placed
     - 42,612 / 54,039
     - 33,381 / 46,089
   * - standard-cell area, synthesized / placed
     - 720,389 / 943,288 um2
     - 644,840 / 902,111 um2
   * - registers, clock gates
     - 8,183, 1
     - 8,183, 142 (869 placed with their copies)
   * - core
     - 2,746.56 x 1,829.52 um
     - 2,706.24 x 1,803.06 um
   * - die
     - 2,766.72 x 1,852.20 um, 5.125 mm2
     - 2,726.40 x 1,825.74 um, 4.978 mm2
   * - setup, func / shift
     - 1.076 / 19.565 ns
     - 1.031 / 19.656 ns
   * - hold, func / shift
     - 0.060 / 0.017 ns
     - 0.030 / 0.030 ns
   * - clock-gating setup / hold (data gates)
     - none
     - 1.896 / 0.223 ns
   * - insertion delay, skew (``make clock-check``)
     - 2.41, 0.35 ns
     - 2.47, 0.43 ns
   * - global-route overflow
     - 6 tracks on 6 edges
     - 16 tracks on 15 edges, none short of tracks
   * - signal wire
     - 4.04 m
     - 3.79 m
   * - static IR drop, VDD / VSS
     - 0.062% / 0.060%
     - 0.062% / 0.071%
   * - block time
     - 274 cycles
     - 274 cycles
   * - coverage, lines / branches
     - 100% / 98.4%
     - 100% / 98.3%
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The global route's overflow lies in the window multiplexer's columns of the lane band and
at the mouth of the gap between banks 6 and 7, where the smaller core packs the same wires
closer. The detailed router resolved it with no violation.

Power
-----

Sign-off's workload power at the typical corner, split by ``make power-groups``
(``scripts/power_groups.py``), which sums sign-off's power of each instance by the kind of
cell and by the clock nets of the routed DEF. The same workload run of the sign-off bench
gives the activity of both layouts. The script fails when its groups miss sign-off's total
by more than 0.1%, and did so on a cut copy of P1's instance table.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1 (P1)
     - Gated base (S7)
     - Gated ECO (S8)
   * - clock network (internal, switching)
     - 15.310 (4.064, 11.246)
     - 13.962 (6.290, 7.671)
     - 13.962
   * - registers (internal, switching)
     - 44.417 (40.756, 3.655)
     - 26.627 (22.829, 3.792)
     - 26.627
   * - combinational logic
     - 11.205
     - 11.275
     - 11.275
   * - macros
     - 9.307
     - 9.306
     - 9.306
   * - leakage, all groups
     - 0.017
     - 0.016
     - 0.016
   * - total
     - 80.239
     - 61.171
     - 61.171

The workload power falls by 19.1 mW, 23.8%, against an aim of 5%. Most of it is the
registers' own clock pins: the gated registers no longer switch their clock on every
cycle. The clock network falls by 1.3 mW. Its switching falls by 3.6 mW, while the 870
gates and their 869 buffers add 2.2 mW of internal power. In the first version of the
tree, with its 6,856 clock cells, the clock network took 15.7 mW and the block 62.9 mW.

ECO
---

``eco/eco.tcl`` ran unchanged on R10's routed database (E4). It found the southeast pocket
between x = 2,516.64 um (the east end of the south banks, 2,496.64 um, and 20 um) and
2,696.32 um, and placed the 66 pins on Metal4 from x = 2,544.00 to 2,668.80 um at a
pitch of 1.92 um. Their nets are at most 373 um long (``vm_ready``), 225 um on average, and
the router cured the antenna ratio of 32 of them with layer jumpers and no diode. It added, moved, removed and resized no cell, and sign-off's frozen
check gives 0 changes to the clock tree, logic, outline and pins (S8). The interface
slacks before and after are in the integration notes.

What was not run or is not met
------------------------------

* The die-area goal stays open at 4.978 mm2 until the locked band moves (pending).
* Four mutants survive: ``outlier2_q[1]`` held at 0 (two mutants of one fault), which no
  bench run's outlier counts show, ``video_was_up_q`` held at 1, and a block time measured
  also at each block's last fetch, which never exceeds the longest. The bench is locked,
  so no test was added.
* The share of each gate copy's own cycles is that of its gate; the copies were not
  counted apart.
* The global route keeps 16 tracks of overflow.
