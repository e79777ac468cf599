Metal fill trial (T1, T2)
=========================

The delivered block carries no metal fill. This trial fills a copy of each revision's
routed layout of release 1.2 (runs R10 and E4, as signed off in S9 and S10), holds it to
the kit's density rules and looks for the fill's effect on timing. ``make fill-trial`` runs
it for both revisions into ``build/fill_trial``. The delivered layouts, views and sign-off
configurations are not changed by it.

What was run
------------

The router's ``density_fill`` filled a copy of each ``6_final.odb`` with the platform's fill
rules, cut down to Metal1 to Metal5: shapes of 2 by 5 um, 1.2 um apart and 1.0 um from
other metal, inside the core. TopMetal1 and TopMetal2 were left out, because the chip
routes TopMetal1 over the block between its straps and TopMetal2 is the top level's. The
filled DEF carries the shapes in its FILLS section, and the flow's own ``do-gds`` step, run
in the trial's flow folder, streamed it to GDS with the fill on datatype 22.

.. list-table::
   :header-rows: 1

   * - Layer
     - Base shapes
     - Base area (um2)
     - ECO shapes
     - ECO area (um2)
   * - Metal1
     - 4,820
     - 48,200
     - 4,820
     - 48,200
   * - Metal2
     - 60,396
     - 603,960
     - 60,385
     - 603,850
   * - Metal3
     - 61,288
     - 612,880
     - 61,187
     - 611,870
   * - Metal4
     - 55,429
     - 554,290
     - 54,532
     - 545,320
   * - Metal5
     - 104,811
     - 1,048,110
     - 104,768
     - 1,047,680

Metal1 takes little fill, because the router keeps it out of the cell rows. Each filled
copy then went through a sign-off run of its own (T1 for the base, T2 for the ECO revision),
``signoff run --only drc,timing -j 2``, from a trial configuration that is the revision's
own with the filled layout in ``[files]`` and ``decks.density = true``. The two runs went
side by side on four cores.

Density
-------

The deck ran 862 rules with density. The main and extra rules, the fill rules among them,
found no marker in either revision, and the GDS held to the database, fill cell included.
Only density rules failed, the same in both revisions.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit (%)
     - Base, T1 (%)
     - ECO, T2 (%)
   * - AFil.g, global Activ
     - 35 min
     - 32.24
     - 32.24
   * - M1.j, global Metal1
     - 35 min
     - 27.70
     - 27.70
   * - M2.j, global Metal2
     - 35 min
     - 29.49
     - 29.49
   * - M3.j, global Metal3
     - 35 min
     - 32.58
     - 32.56
   * - M4.j, global Metal4
     - 35 min
     - 33.58
     - 33.44
   * - M1Fil.h, Metal1 in any 800 um window
     - 25 min
     - 23.00 to 24.77 in 3 windows
     - 23.00 to 24.77 in 3 windows
   * - M2Fil.h, Metal2 in any 800 um window
     - 25 min
     - 20.24 to 24.91 in 7 windows
     - 20.24 to 24.91 in 7 windows
   * - M3Fil.h, Metal3 in any 800 um window
     - 25 min
     - 24.34 to 24.85 in 2 windows
     - 24.34 to 24.85 in 2 windows
   * - TM1.c, global TopMetal1 (not filled)
     - 25 min
     - 10.32
     - 10.32
   * - TM2.c, global TopMetal2 (not filled)
     - 25 min
     - 0.00
     - 0.00

Every other density rule passed: AFil.g1 to g3, GFil.g, M5.j, every maximum (Mn.k,
MnFil.k, TM1.d, TM2.d), M4Fil.h, M5Fil.h, LBE.i and the slit rules. The deck gives a
figure only with a marker, so the passing rules have none here. With the platform's fill
rules the block therefore cannot meet the kit's density inside its outline. The global
rules are the chip's, and the rest of the die can make up their shortfall. The window rules
cannot be made up from outside where a window lies inside the block: the Metal1 windows at
the west and east ends and the Metal2 windows over the middle of the die need denser fill
than the platform's rules give, or Metal1 fill between the cells, which the router does not
place. Activ needs fill of its own, which ``density_fill`` does not draw.

Parasitics and timing
---------------------

Sign-off's extraction passes over fill. In both trial runs, 0 of 47,019 nets changed
capacitance at the slow and the fast corner, with the same totals as the unfilled runs
(base 651.703 pF slow and 512.053 pF fast, ECO 652.689 and 512.827 pF), although 8,301
nets of the base and 8,332 of the ECO run within 1.5 um of a fill shape on their own layer.
The trial's slack figures and the worst slack of every port group equal those of S9 and S10,
so they say nothing about the fill, and the trial gives no timing figure for the filled
layout.

.. list-table::
   :header-rows: 1

   * - Revision
     - Check
     - Unfilled (ns), S9 and S10
     - Filled
   * - base
     - setup, func, slow
     - 1.031
     - not measured
   * - base
     - hold, func and shift, fast
     - 0.030
     - not measured
   * - ECO
     - setup, func, slow
     - 1.032
     - not measured
   * - ECO
     - hold, func and shift, fast
     - 0.030
     - not measured

To bound the fill's capacitance, the same extractor (OpenROAD's, with the kit's rules at
nominal capacitance) ran on the filled DEF with each fill shape turned into a wire of VSS.
Grounded fill couples more than floating fill, so these figures lie above the real ones.
Without the fill the probe reads sign-off's typical total exactly.

.. list-table::
   :header-rows: 1

   * - Revision
     - Nets changed
     - Unfilled (pF)
     - Grounded fill (pF)
     - Change
   * - base
     - 32,913 of 47,019
     - 581.878
     - 599.531
     - +3.03%
   * - ECO
     - 32,904 of 47,019
     - 582.758
     - 600.677
     - +3.07%

The eight nets with the most wire next to fill (606 to 1,099 um) gain 23% to 47% each in the
base, for example ``net14312`` from 143.06 to 183.89 fF and ``net11223`` from 66.26 to
97.42 fF. The report lists them for both revisions.

Tried and not used
------------------

* The kit's ``filler.py`` fills only inside a seal ring, which a block has no place for,
  and writes its fill into the GDS alone, where neither the DEF nor the extraction sees it.
  It was not run.
* The router's own extractor read 599.466 pF on the unfilled base, 3% more than sign-off's
  581.878 pF, and differed by over 1% on 43,806 nets. Its grounded-fill figure (+1.57%)
  is therefore not comparable, and the probe runs in sign-off's extractor.
* No denser fill rules and no Activ fill were tried. One trial sign-off run of a revision
  takes 94 to 106 minutes, most of it in the single-threaded extra rules (5,074 and
  5,158 s).

Run time
--------

``make fill-trial`` took 6,475 s in all. The first call (6,400 s, 06:28 to 08:15) filled
and streamed both layouts in under a minute and ran T1 and T2 side by side (drc 6,362 s
and 5,664 s, timing groups 568 s and 500 s), and then stopped at the report, whose
arguments had changed while it ran. A second call (75 s) found the layouts and sign-off
runs up to date and ran the grounded-fill probes, the report and the broken-input check,
in which a copy of T1's parasitics without one net must fail, and did.

Not measured
------------

The fill's effect on slack is not measured, since sign-off's extraction does not see fill,
and the grounded bound was not timed. TopMetal1, TopMetal2 and Activ were not filled. LVS
was not run on the filled layouts.
