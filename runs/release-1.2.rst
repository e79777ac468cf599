Release 1.2 (S9, S10, S11, S12)
===============================

The locked limits of release 1.2 move the die-area band to the gated outline: 4,950,000 to
5,005,000 um2, against 5,100,000 to 5,150,000 um2 for release 1.1's. They were copied into
``signoff/`` unchanged, and the two pending rows of the die-area goal, one for each
revision, were removed with the pending file, since nothing else stood in it.
``signoff lock`` then passed: 0 of 75 locked files missing or changed, 0 pending rows.

No RTL, constraint, flow or ECO input changed from commit 9db51f6, so the layouts are
those of runs R10 and E4, and the figures of runs S7 and S8 in ``runs/signoff.csv`` stand;
no new record was written.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - S9
     - whole sign-off of R10 in ``make signoff`` on a clean clone of the release commit
       07be05a, with the locked limits beside it
     - SIGNOFF PASS, 31 passed, nothing open (frozen, levels and faults not applicable), the lock and the record judged
   * - S10
     - the same for E4
     - SIGNOFF PASS, 32 passed, nothing open (levels and faults not applicable), the lock and the record judged
   * - S11
     - ``signoff run --release`` of the base on that clone, after ``make signoff``, alone
     - SIGNOFF PASS, 31 passed, nothing open (frozen, levels and faults not applicable), the lock and the record judged; 1,478 s
   * - S12
     - ``signoff run --release`` of the ECO revision on that clone, after S11, alone
     - SIGNOFF PASS, 32 passed, nothing open (levels and faults not applicable), the lock and the record judged; 1,689 s

The release runs' DRC, as sign-off notes, leaves out the kit's extra rules for a block of
over 10,000 cells and does not check density; the whole runs S9 and S10 ran the extra
rules, with no marker. Metal fill and density are left to the chip.

Before the release commit, a pair of whole runs on the working build (``make
signoff-runs``, same layouts, the new limits) ended SIGNOFF PASS with the same figures;
it served to write and try the new own checks and is not recorded apart.

Sign-off report lines
---------------------

The lines of S9 and S10 in the log of ``make signoff`` (the other groups passed too):

::

    signoff 1.6d: obelisk_ofm (block, ihp-sg13g2)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 212 s
    PASS  power        4 of 4 items passed, 704 s
    PASS  coverage     3 of 3 items passed, 705 s
    PASS  lvs          11 of 11 items passed, 985 s
    PASS  routing      6 of 6 items passed, 1035 s
    PASS  ir           2 of 2 items passed, 1543 s
    PASS  mutants      2 of 2 items passed, 2332 s
    PASS  drc          3 of 3 items passed, 2743 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS obelisk_ofm: 31 passed; not applicable: frozen, levels, faults
    signoff 1.6d: obelisk_ofm_eco (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        36 of 36 items passed, 254 s
    PASS  frozen       5 of 5 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 560 s
    PASS  routing      6 of 6 items passed, 647 s
    PASS  power        4 of 4 items passed, 812 s
    PASS  lvs          11 of 11 items passed, 961 s
    PASS  ir           2 of 2 items passed, 1309 s
    PASS  mutants      2 of 2 items passed, 2426 s
    PASS  drc          3 of 3 items passed, 2773 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS obelisk_ofm_eco: 32 passed; not applicable: levels, faults

Clock gate timing
-----------------

``make gating-timing`` now times both revisions on the parasitics that their whole sign-off
runs extracted, one session for each revision, mode and corner. Against the figures on
the flow's parasitics (runs record clock-gating), setup at the slow corner is 0.13 to
0.39 ns lower and hold at the fast corner 0.003 to 0.042 ns lower; sign-off extracts the
slow corner with 12% more capacitance than nominal and the fast corner with 12% less. Worst
slack in ns, the same to the picosecond in both revisions:

.. list-table::
   :header-rows: 1

   * - Figure
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - clock-gating setup, worst gate
     - 1.510
     - 5.770
     - 32.055
     - 36.315
   * - clock-gating setup, gates fed by the stall
     - 2.447
     - 6.106
     - 32.991
     - 36.651
   * - clock-gating hold, worst gate
     - 0.653
     - 0.181
     - 0.653
     - 0.181
   * - hold, free to gated registers
     - 0.367
     - 0.109
     - 0.367
     - 0.109
   * - setup, free to gated registers
     - 1.616
     - 5.765
     - 32.161
     - 36.309

Constraints with 1 ns of hold uncertainty failed on the clock-gating and free-to-gated
hold, and constraints that take every path to the gates' pins out of timing failed with no
timed gate, as ``make gating-timing`` requires.

Power by group
--------------

``make power-groups`` on S9 and S10 gave the figures of S7 and S8 (mW):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Base (S9)
     - ECO (S10)
   * - clock network
     - 13.962
     - 13.962
   * - registers
     - 26.627
     - 26.627
   * - combinational logic
     - 11.275
     - 11.275
   * - macros
     - 9.306
     - 9.306
   * - leakage, all groups
     - 0.016
     - 0.016
   * - total
     - 61.171
     - 61.171

The broken copy first left out the table's first SRAM instance, an idle bank of 0.023 mW
(0.04% of the total), and passed, so it now leaves out the instance of the most power,
``u_prev_bank[3].u_macro`` (1.152 mW): its groups add up to 60.019 mW against sign-off's
61.171 mW, and it fails.

Own checks
----------

``make own-checks`` in that ``make signoff`` passed all 21 targets: model-check, rtl-lint,
check-floorplan, floorplan-faults, clock-check, scan-shift, x-check, netlist-faults,
eco-budgets, eco-sdc-check, clock-check-eco, scan-shift-eco, x-check-eco, sdc-views-check,
sdc-views-timing, model-check-views, pin-tables, gate-activity, gate-activity-faults,
gating-timing and power-groups. The new ones, and what their broken inputs showed:

* ``pin-tables``: the integration notes' table of each revision matches its abstract, 241
  signal pins each; a copy of the base abstract with ``clk_core`` moved by 1.92 um and one of
  the ECO abstract with ``vm_valid`` moved by 1.92 um both fail on that pin.
* ``gate-activity``: the load-share run (24 s on 4 threads, alone) gives the same table as
  run G1, from which the specification's gating table was written (940,559 core cycles);
  ``gate-activity-faults`` fails each of its three broken logs.
* ``gating-timing`` and ``power-groups``: above.

Times
-----

* ``make signoff`` on the clean clone of 07be05a, with the locked limits beside it and
  nothing else running: exit 0 in 3,779 s (63 minutes); both whole runs side by side on 7
  threads each, then the 21 own checks.
* Release runs, one at a time on 8 threads, with nothing else running: base (S11) 1,478 s,
  ECO (S12) 1,689 s.
* ``make ci`` on a clean clone of 07be05a, alone on the machine: 7 of 7 steps passed in 505 s.
