Release 1.3: views for the chip and the last mutants
====================================================

Release 1.3 keeps the layouts R10 (base) and E4 (ECO) of release 1.2. The runs below
checked what the chip reads from the block, and the bench.

View timing on every port path (V1, V2)
---------------------------------------

``make sdc-views-timing`` was extended from the AXI ports of the functional mode to every
port path that sign-off lists, in both modes at the slow and fast corners. Run V1, on the
views of release 1.2 against the whole runs S9 and S10, found four paths of the shift mode
at the slow corner outside the 30 ps margin, the same in both revisions::

    scan_out[6]   setup +66 ps, hold -49 ps
    scan_out[4]   setup +32 ps
    axi_rready    setup -34 ps (into the AXI state register)

The views themselves were exact: on the parasitics that they were written with, they gave
the project's constraints within 0.1 ps on every port path. The delivered parasitics came
from the layout tool's extraction, whose nets carried about 7% more capacitance than
sign-off's (9% on the clock nets; 590.8 pF against 581.9 pF in all), so the slow corner's
mean ``clk_core`` arrival was 2.371 ns against sign-off's 2.327 ns, and port registers moved
by 30 to 64 ps. The view parasitics are now extracted from the routed DEF as sign-off
extracts them, and the nominal file equals sign-off's typical one but for its header.

.. list-table::
   :header-rows: 1

   * - Run
     - Parasitics
     - Paths per revision
     - Outside 30 ps
     - Largest difference
   * - V1
     - layout tool's extraction
     - 1,778
     - 4 (shift, slow)
     - 66 ps
   * - V2
     - sign-off's extraction
     - 1,778
     - 0
     - under 0.5 ps

In V2 the timing models stay within 21 ps of the flat layout at the slow corner and 12 ps
at the fast corner (``make model-check-views``; the scan inputs of ``clk_video`` the
largest), against 10 ps in release 1.2.

Stricter antenna deck (A1)
--------------------------

``make antenna-strict`` ran the stricter copy of the kit's antenna deck on both GDS side by
side, two threads each. Most of each run is single-threaded.

.. list-table::
   :header-rows: 1

   * - Layout
     - Markers
     - Time
   * - small layout, ``sg13g2_inv_1`` input on 102 um2 of Metal1
     - 14 (ratio 422.6 against 200)
     - 3 s
   * - base (R10)
     - 0 over 31 rules
     - 882 s, both layouts side by side
   * - ECO (E4)
     - 0 over 31 rules
     -

No net breaks the stricter rule, so no diode or jumper was added and the layouts stand. No
marker lies on a port net, so none is listed. The abstract's figures show that several
inputs without a diode reach about 192 of the 200 on Metal5 inside the block (integration
notes, Antenna figures).

Mutants (M1)
------------

Sign-off's design, bench, coverage and mutants groups on the RTL of release 1.2 with the
sharper bench, with the same draw as the whole runs of release 1.2.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants, all
     - Mutants, control
     - Bench, coverage, mutants
   * - before (bench of release 1.2)
     - 28 of 30
     - 18 of 20
     - 172 s, 202 s, 930 s
   * - M1
     - 30 of 30
     - 20 of 20
     - 215 s, 211 s, 610 s

Coverage stays at 100% of lines and 98.3% of branches, and the block time at 274 cycles.
Each of the four mutants was also run alone on a bench built from sign-off's mutated RTL,
and each fails its new check (design review, Surviving mutants). Sign-off notes that the
bench's 70 s of simulation is over its 40 s guide, as the 81 s of release 1.2 was.

Sign-off and release runs (S13 to S16)
--------------------------------------

``make signoff`` ran on a clean clone of the release commit 1ffa5e2 with the locked limits
beside it, and exited 0 in 4,173 s. The last two DRC processes of the fill trial (runs T1
and T2, one core each) were still running during its first 16 minutes. Both whole runs
ended SIGNOFF PASS with the lock and the record judged, and gave the figures of S7 and S8
but for the mutants::

    SIGNOFF PASS obelisk_ofm: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS obelisk_ofm_eco: 32 passed; not applicable: levels, faults
    own-checks: 24 passed

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, hold (ns)
     - Mutants, all and control
     - Time
   * - S13 (base, whole)
     - SIGNOFF PASS, 31 passed
     - 1.031, 0.030
     - 100%, 100%
     - in ``make signoff``
   * - S14 (ECO, whole)
     - SIGNOFF PASS, 32 passed
     - 1.032, 0.030
     - 100%, 100%
     - in ``make signoff``
   * - S15 (base, release)
     - SIGNOFF PASS, 31 passed
     - 1.031, 0.030
     -
     - 1,357 s
   * - S16 (ECO, release)
     - SIGNOFF PASS, 32 passed
     - 1.032, 0.030
     -
     - 1,152 s

In ``make signoff`` the stricter antenna deck took 703 s for both layouts, again with 0
markers, and ``make sdc-views-timing`` found every port path within 0.5 ps of S13 and S14.
The release runs ran one at a time on the same clone with nothing else running. As sign-off
notes, their DRC leaves out the kit's extra rules and the density rules for a block of over
10,000 cells.
