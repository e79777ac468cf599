Runs
====

Each row is a run of the flow that decided something. The record named in the last
column gives the failing paths or report lines, the diagnosis and the fix. Slack is at
the slow corner (1.08 V, 125 C) with the locked uncertainty, 5% derates and scan flops,
on wire estimates, so it is an estimate until the layout is routed and extracted. The
sign-off runs (S) give sign-off's extracted slack, and their hold column is the worst over
both modes and every corner. ``signoff.csv`` holds the figures of the gated base (S7) and of
its ECO revision (S8, ``make record-eco``), written by ``signoff run --record``, which later
runs are compared with; release 1.2's runs S9 to S12 and release 1.3's S13 to S16 gave the same figures. The 135 MHz level's figures are those of its whole run S17; release 1.4's runs S18 to S23 gave the same figures. The metal revision's are those of its whole run S24; its layouts M1 and M2 took under a minute each. Release 1.5's runs S25 to S32 gave the same figures. Release 1.6's whole runs S35, S36, S41 and S40 wrote the figures of its base, ECO, 135 MHz and metal revision layouts, which ``signoff.csv`` now holds (the record run S37 of some checks had written the 135 MHz level's same figures before S41); its release runs S42, S43, S45 and S46 compared with them (the metal revision's first release run S44 was stopped with the work before its verdict). Its layout runs L1 to L14 took about two minutes each, and their slack is the flow's own figure. Release 1.1's were those of S3 and of the record run of E3. The
hold, overflow and DRC columns stay empty until a run reaches the stage that measures
them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - 609cb8f
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 657,217
     - first-synthesis
   * - R2
     - 609cb8f
     - detailed placement
     - -1.90 (before repair)
     - -94.0
     -
     -
     -
     - 657,217
     - placed-timing
   * - R3
     - 609cb8f
     - mutant pre-check
     -
     -
     -
     -
     -
     -
     - beat-packing
   * - R4
     - b4f6be0
     - detailed placement
     - -2.475 before, 0.000 after repair
     - -178.3 before, 0 after
     -
     -
     -
     - 720,389
     - placed-timing
   * - R5
     - 8366aa7
     - detailed route (stock tree)
     - -1.42 at global route
     - -9.50 at global route
     - 408 hold cells, 0 left
     - 1,458 tracks on 923 edges
     - 0
     - 720,389 before the tree
     - first-route
   * - R6
     - ba28b3c
     - detailed route (stock tree, repair after the tree)
     - met at global route
     - 0 at global route
     - 387 hold cells, 0 left
     - 747 tracks on 292 edges
     - 0
     - 2,834,884 with macros, 56%
     - first-route
   * - R7
     - b4f6be0
     - final layout, trial builds of the trunk and channels
     - 1.00 to 1.14 (flow's report)
     - 0
     - repaired at both corners
     - 1,305 tracks down to 5
     - 0
     -
     - clock-trunk
   * - R8
     - b4f6be0
     - final layout with the routed repair (commit 280b698)
     - 1.144 routed, extracted by the router
     - 0
     - 206 routed hold cells, 0.075 ns left
     - 6 tracks on 6 edges
     - 0
     - 943,288
     - clock-trunk, first-signoff
   * - S1
     - ba28b3c
     - whole sign-off of R6's layout (commit 365c549)
     - 1.003
     - 0
     - -2.431 (shift), -0.015 (func, fast)
     -
     - 0
     - 940,474
     - first-signoff
   * - S2
     - b4f6be0
     - whole sign-off of the first trunk layout (commit 07c7971)
     - 1.056
     - 0
     - -0.037 (fast)
     -
     - 0
     - 937,099
     - first-signoff
   * - S3
     - b4f6be0
     - whole sign-off of R8, SIGNOFF PASS
     - 1.076
     - 0
     - 0.017 (shift, fast)
     - 6 tracks on 6 edges
     - 0
     - 943,288
     - first-signoff
   * - S4
     - b4f6be0
     - whole sign-off of R8 with the locked die-area goal, SIGNOFF PASS
     - 1.076
     - 0
     - 0.017 (shift, fast)
     - 6 tracks on 6 edges
     - 0
     - 943,288
     - base-paths, eco
   * - E1
     - b4f6be0
     - ECO trials on R8: pins moved, global route in four variants, one routed in detail
     -
     -
     -
     - 333 tracks on 118 edges, all with free tracks
     - 0
     -
     - eco
   * - E2
     - b4f6be0
     - ECO revision as committed (``make eco``)
     - 1.145 routed, extracted by the router
     - 0
     - 0.073 routed, no repair needed
     - 333 tracks on 118 edges, all with free tracks
     - 0
     - 943,468 (33 antenna diodes)
     - eco
   * - S5
     - b4f6be0
     - whole sign-off of E2, SIGNOFF PASS
     - 1.077
     - 0
     - 0.017 (shift, fast)
     -
     - 0
     - 943,468
     - eco
   * - E3
     - b4f6be0
     - ECO revision of release 1.1, pins over the southeast pocket (``make eco``)
     - 1.144 routed, extracted by the router
     - 0
     - 0.073 routed, no repair needed
     - none
     - 0
     - 943,288
     - eco
   * - S6
     - b4f6be0
     - whole sign-off of E3, SIGNOFF PASS
     - 1.077
     - 0
     - 0.017 (shift, fast)
     -
     - 0
     - 943,288
     - eco
   * - R9
     - 847dc7c
     - synthesis of the gated RTL
     - met by estimate
     -
     -
     -
     -
     - 644,840
     - clock-gating
   * - G1
     - 847dc7c
     - load shares of the clock gates on the workload
     -
     -
     -
     -
     -
     -
     - clock-gating
   * - P1
     - 4983d78 (release 1.1)
     - sign-off power alone on release 1.1's base layout, 80.239 mW
     -
     -
     -
     -
     -
     - 943,288
     - clock-gating
   * - R10
     - 847dc7c
     - final layout with data clock gates, gate copies and gate taps (trunk c83bc6e)
     - 1.086 routed, extracted by the router
     - 0
     - 260 routed hold cells, 0.090 ns left
     - 16 tracks on 15 edges
     - 0
     - 902,111
     - clock-gating
   * - E4
     - 847dc7c
     - ECO on R10
     - routed repair found nothing to do
     - 0
     -
     - none on the rerouted nets
     - 0
     - 902,111
     - clock-gating
   * - S7
     - 847dc7c
     - whole sign-off of R10 with --record, SIGNOFF OPEN on the die-area goal alone
     - 1.031
     - 0
     - 0.030 (func and shift, fast)
     -
     - 0
     - 902,111
     - clock-gating
   * - S8
     - 847dc7c
     - whole sign-off of E4 with --record, SIGNOFF OPEN on the die-area goal alone
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     -
     - 0
     - 902,111
     - clock-gating
   * - S9
     - 847dc7c
     - whole sign-off of R10 in ``make signoff`` for release 1.2, SIGNOFF PASS
     - 1.031
     - 0
     - 0.030 (func and shift, fast)
     -
     - 0
     - 902,111
     - release-1.2
   * - S10
     - 847dc7c
     - whole sign-off of E4 in ``make signoff`` for release 1.2, SIGNOFF PASS
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     -
     - 0
     - 902,111
     - release-1.2
   * - S11
     - 847dc7c
     - release run of R10, SIGNOFF PASS
     - 1.031
     - 0
     - 0.030 (func and shift, fast)
     -
     - 0
     - 902,111
     - release-1.2
   * - S12
     - 847dc7c
     - release run of E4, SIGNOFF PASS
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     -
     - 0
     - 902,111
     - release-1.2
   * - S13
     - 847dc7c
     - whole sign-off of R10 in ``make signoff`` for release 1.3, SIGNOFF PASS
     - 1.031
     - 0
     - 0.030 (func and shift, fast)
     -
     - 0
     - 902,111
     - release-1.3
   * - S14
     - 847dc7c
     - whole sign-off of E4 in ``make signoff`` for release 1.3, SIGNOFF PASS
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     -
     - 0
     - 902,111
     - release-1.3
   * - S15
     - 847dc7c
     - release run of R10 for release 1.3, SIGNOFF PASS
     - 1.031
     - 0
     - 0.030 (func and shift, fast)
     -
     - 0
     - 902,111
     - release-1.3
   * - S16
     - 847dc7c
     - release run of E4 for release 1.3, SIGNOFF PASS
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     -
     - 0
     - 902,111
     - release-1.3
   * - V1
     - 847dc7c
     - SDC views of R10 and E4 on every port path against S9 and S10
     -
     -
     -
     -
     -
     -
     - release-1.3
   * - V2
     - 847dc7c
     - the same with sign-off's extraction as the views' parasitics
     -
     -
     -
     -
     -
     -
     - release-1.3
   * - A1
     - 847dc7c
     - stricter antenna deck on the GDS of R10 and E4, 0 markers
     -
     -
     -
     -
     -
     -
     - release-1.3
   * - M1
     - 847dc7c
     - bench, coverage and mutants with the sharper bench, 30 of 30 and 20 of 20
     -
     -
     -
     -
     -
     -
     - release-1.3
   * - F1
     - trial synthesis
     - global route
     -
     -
     -
     - 11,800 tracks (upper band 175 um)
     -
     -
     - upper-band
   * - T1
     - 847dc7c
     - fill trial of R10, sign-off of DRC with density and timing, SIGNOFF FAIL on density alone
     - not measured (extraction ignores fill)
     -
     - not measured
     -
     - 19 density markers, no other
     - 902,111
     - fill-trial
   * - T2
     - 847dc7c
     - fill trial of E4, the same
     - not measured (extraction ignores fill)
     -
     - not measured
     -
     - 19 density markers, no other
     - 902,111
     - fill-trial
   * - L1
     - 847dc7c
     - 135 MHz level, first layout to GDS
     - +0.09 (flow)
     -
     -
     - 15 tracks on 13 edges
     -
     -
     - speed-grade-135
   * - Q1
     - 847dc7c
     - sign-off slack and electrical groups on L1
     - +0.125
     - 0
     - 0.046 (fast)
     -
     -
     -
     - speed-grade-135
   * - L2
     - 847dc7c
     - L1 with a capture lead of 0.35 ns
     - +0.18 (flow)
     -
     -
     - 18 tracks on 17 edges
     -
     -
     - speed-grade-135
   * - L3
     - 847dc7c
     - L2 at placement density 0.55
     - +0.19 (flow)
     -
     -
     - 9 tracks on 8 edges
     -
     -
     - speed-grade-135
   * - L4
     - 847dc7c
     - L2 at density 0.50
     - +0.19 (flow)
     -
     -
     - 13 tracks on 13 edges
     -
     -
     - speed-grade-135
   * - L5
     - 847dc7c
     - L3 with grid via stacks at most two cuts wide
     - +0.24 (flow)
     -
     -
     - 3 tracks on 3 edges
     -
     -
     - speed-grade-135
   * - Q2
     - 847dc7c
     - sign-off slack and electrical groups on L5
     - +0.177
     - 0
     - 0.029 (fast)
     -
     -
     -
     - speed-grade-135
   * - L6
     - 847dc7c
     - L5 with stacks one cut wide
     - +0.16 (flow)
     -
     -
     - 5 tracks on 5 edges
     -
     -
     - speed-grade-135
   * - L7
     - 847dc7c
     - L5 at density 0.50
     - +0.19 (flow)
     -
     -
     - 7 tracks on 7 edges
     -
     -
     - speed-grade-135
   * - L8
     - 847dc7c
     - L5 with a partial blockage over the window multiplexer
     - +0.21 (flow)
     -
     -
     - 7 tracks on 7 edges
     -
     -
     - speed-grade-135
   * - L9
     - 847dc7c
     - L8 with partial blockages at both channel mouths
     - +0.21 (flow)
     -
     -
     - 8 tracks on 8 edges
     -
     -
     - speed-grade-135
   * - L10
     - 847dc7c
     - L5 with diodes on the clock inputs; the level's layout
     - +0.23 (flow)
     -
     -
     - 3 tracks on 3 edges
     -
     -
     - speed-grade-135
   * - L11
     - 847dc7c
     - L10 with the global router in the placer's routability loop, the same placement
     - +0.23 (flow)
     -
     -
     - 3 tracks on 3 edges
     -
     -
     - speed-grade-135
   * - L12
     - 847dc7c
     - L10 without the rail-to-strap via stacks at x = 1,310.4 um over y = 380 to 500 um; global route, then the grid check failed
     -
     -
     -
     - 8 tracks on 8 edges
     -
     -
     - speed-grade-135
   * - L13
     - 847dc7c
     - L10 with the first multiplexer stage of banks 6 and 7 held in a region in the channel between them
     -
     -
     -
     - 14 tracks on 13 edges
     -
     -
     - speed-grade-135
   * - L14
     - 847dc7c
     - L13 with the region under banks 6 and 7, out of the channel
     -
     -
     -
     - 14 tracks on 12 edges
     -
     -
     - speed-grade-135
   * - S17
     - 847dc7c
     - whole sign-off of L10 with --record, SIGNOFF PASS
     - 0.152
     - 0
     - 0.041 (func and shift, fast)
     - 3 tracks on 3 edges (L10)
     - 0
     - 908,096
     - speed-grade-135
   * - S18
     - 847dc7c
     - make signoff on a clean clone of 88b71f7: whole run of R10, SIGNOFF PASS
     - 1.031
     - 0
     - 0.030 (func and shift, fast)
     - 
     - 0
     - 902,111
     - speed-grade-135
   * - S19
     - 847dc7c
     - the same make signoff: whole run of E4, SIGNOFF PASS
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     - 
     - 0
     - 902,111
     - speed-grade-135
   * - S20
     - 847dc7c
     - the same make signoff: whole run of L10, SIGNOFF PASS
     - 0.152
     - 0
     - 0.041 (func and shift, fast)
     - 3 tracks on 3 edges (L10)
     - 0
     - 908,096
     - speed-grade-135
   * - S21
     - 847dc7c
     - release run of L10 for release 1.4 on the clone of 88b71f7, SIGNOFF PASS
     - 0.152
     - 0
     - 0.041 (func and shift, fast)
     - 3 tracks on 3 edges (L10)
     - 0
     - 908,096
     - speed-grade-135
   * - S22
     - 847dc7c
     - release run of R10 for release 1.4 on the same clone, SIGNOFF PASS
     - 1.031
     - 0
     - 0.030 (func and shift, fast)
     - 
     - 0
     - 902,111
     - speed-grade-135
   * - S23
     - 847dc7c
     - release run of E4 for release 1.4 on the same clone, SIGNOFF PASS
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     - 
     - 0
     - 902,111
     - speed-grade-135
   * - M1
     - e2c6542
     - metal patch of E4 without the scan stitch, routed below Metal4; logic, layout and deck groups PASS
     - 
     - 
     - 
     - 
     - 0
     - 902,111
     - metal-revision
   * - M2
     - e2c6542
     - M1 with the three new flops on the scan chain; the delivered metal revision
     - 
     - 
     - 
     - 
     - 0
     - 902,111
     - metal-revision
   * - S24
     - e2c6542
     - whole sign-off of M2 with --record, SIGNOFF PASS
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     - 
     - 0
     - 902,111
     - metal-revision
   * - S25
     - 847dc7c
     - make signoff on a clean clone of 83f09bc: whole run of R10, SIGNOFF PASS
     - 1.031
     - 0
     - 0.030 (func and shift, fast)
     - 
     - 0
     - 902,111
     - release-1.5
   * - S26
     - 847dc7c
     - the same make signoff: whole run of E4, SIGNOFF PASS
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     - 
     - 0
     - 902,111
     - release-1.5
   * - S27
     - 847dc7c
     - the same make signoff: whole run of L10, SIGNOFF PASS
     - 0.152
     - 0
     - 0.041 (func and shift, fast)
     - 3 tracks on 3 edges (L10)
     - 0
     - 908,096
     - release-1.5
   * - S28
     - e2c6542
     - the same make signoff: whole run of M2, SIGNOFF PASS
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     - 
     - 0
     - 902,111
     - release-1.5
   * - S29
     - e2c6542
     - release run of M2 for release 1.5 on the clone of 83f09bc, SIGNOFF PASS
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     - 
     - 0
     - 902,111
     - release-1.5
   * - S30
     - 847dc7c
     - release run of E4 for release 1.5 on the same clone, SIGNOFF PASS
     - 1.032
     - 0
     - 0.030 (func and shift, fast)
     - 
     - 0
     - 902,111
     - release-1.5
   * - S31
     - 847dc7c
     - release run of R10 for release 1.5 on the same clone, SIGNOFF PASS
     - 1.031
     - 0
     - 0.030 (func and shift, fast)
     - 
     - 0
     - 902,111
     - release-1.5
   * - S32
     - 847dc7c
     - release run of L10 for release 1.5 on the same clone, SIGNOFF PASS
     - 0.152
     - 0
     - 0.041 (func and shift, fast)
     - 3 tracks on 3 edges (L10)
     - 0
     - 908,096
     - release-1.5

   * - R11
     - a618544
     - final layout of the mended RTL, pins by the pin placer; pins moved off the notes
     - 1.138 (flow)
     - 0
     - 0.089 (flow)
     - 20 tracks on 18 edges
     - 0
     - 898,618
     - release-1.6
   * - R12
     - a618544
     - R11 with every pin from the plan written from the integration notes; slew over at sign-off (S33)
     - 1.223 (flow)
     - 0
     - 0.097 (flow)
     - 12 tracks on 10 edges
     - 0
     - 901,989
     - release-1.6
   * - R13
     - a618544
     - R12 with 20% slew and capacitance margin in the flow's repair; the base of release 1.6
     - 0.964 (flow)
     - 0
     - 0.053 (flow)
     - 8 tracks on 7 edges
     - 0
     - 895,129
     - release-1.6
   * - E5
     - a618544
     - ECO on R13, 1 antenna diode added
     - 1.060 (flow)
     - 0
     - 0.053 (flow)
     -
     - 0
     - 895,129
     - release-1.6
   * - L15
     - a618544
     - the 135 MHz level of the mended RTL with the same margin
     - 0.158 (flow)
     - 0
     - 0.093 (flow)
     - 2 tracks on 2 edges
     - 0
     - 900,220
     - release-1.6
   * - M3
     - a618544
     - metal revision on E5, plan through scan buffers, antenna bridges in the scratch route
     -
     -
     -
     -
     - 0
     - 895,129
     - release-1.6
   * - S33
     - a618544
     - whole sign-off of R12's ECO revision, stopped after electrical failed (slew 2.669 ns against 2.507 ns); slack passed
     -
     -
     -
     -
     -
     - 901,989
     - release-1.6

   * - S34
     - a618544
     - whole sign-off of M3 with --record, not ended at the close of work, 31 of 33 checks passed
     -
     -
     -
     -
     - 0
     - 895,134
     - release-1.6
   * - S35
     - a618544
     - whole sign-off of R13 with --record, SIGNOFF PASS, 30 passed
     - 1.164
     - 0
     - 0.035
     - 8 tracks on 7 edges (R13)
     - 0
     - 895,129
     - release-1.6
   * - S36
     - a618544
     - whole sign-off of E5 with --record, SIGNOFF PASS, 31 passed
     - 1.164
     - 0
     - 0.035
     -
     - 0
     - 895,134
     - release-1.6
   * - S37
     - a618544
     - record run of L15 (bench, placement, timing, power, size, routing), 8 checks passed
     - 0.206
     - 0
     - 0.063
     - 2 tracks on 2 edges (L15)
     -
     - 900,220
     - release-1.6
   * - S38
     - a618544
     - release run of E5, stopped after a few minutes with no verdict
     -
     -
     -
     -
     -
     -
     - release-1.6
   * - S39
     - a618544
     - release run of R13, stopped after a few minutes with no verdict
     -
     -
     -
     -
     -
     -
     - release-1.6
   * - S40
     - a618544
     - whole sign-off of M3 with --record, SIGNOFF PASS, 32 passed, nothing open (levels not applicable; the 9 deliberate faults each failed the bench; record written)
     - 1.164
     - 0
     - 0.035
     -
     - 0
     - 895,134
     - release-1.6
   * - S41
     - a618544
     - whole sign-off of L15 with --record, SIGNOFF PASS, 30 passed
     - 0.206
     - 0
     - 0.063
     - 2 tracks on 2 edges (L15)
     - 0
     - 900,220
     - release-1.6
   * - S42
     - a618544
     - release run of R13, SIGNOFF PASS, 31 passed
     - 1.164
     - 0
     - 0.035
     -
     - 0
     - 895,129
     - release-1.6
   * - S43
     - a618544
     - release run of E5, SIGNOFF PASS, 32 passed, nothing open (levels and faults not applicable)
     - 1.164
     - 0
     - 0.035
     -
     - 0
     - 895,134
     - release-1.6
   * - S44
     - a618544
     - release run of M3, stopped with the work after about 155 minutes with no verdict (31 checks passed, none failed)
     -
     -
     -
     -
     -
     -
     - release-1.6
   * - S45
     - a618544
     - release run of L15, SIGNOFF PASS, 31 passed, nothing open (frozen, levels and faults not applicable)
     - 0.206
     - 0
     - 0.063
     -
     - 0
     - 900,220
     - release-1.6
   * - S46
     - a618544
     - release run of M3, SIGNOFF PASS, 33 passed, nothing open (levels not applicable; the 9 deliberate faults each failed the bench; record compared)
     - 1.164
     - 0
     - 0.035
     -
     - 0
     - 895,134
     - release-1.6

The floorplan check in CI runs on every placement. Its first run on R2 found the scan-out
gates and spare cells without supply connections (record placed-timing).
