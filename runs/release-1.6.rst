Release 1.6: three faults mended, every level laid out again (R11 to R13, E5, L15, M3, S33 to S46)
==================================================================================================

Three faults were found at the ports of every level, in the line writer and the flow
predictor. They are mended in the RTL (commit a618544), each with a test of the bench that
fails before the mend (commit c1cb46c), and every level is laid out again from the mended
RTL by its committed flow.

The faults
----------

Frame pairing. A start of frame found while hunting was held at the FIFO head, which
stalled its stream, while the other stream's dropped beats were counted, and the held beat
was dropped at the 321st. Two things followed. An offset of more than 320 beats between the
streams never paired, and a hold that ended in a drop delayed the held stream by the whole
wait, which streams with no idle beat can't make up, so the next two starts of frame were
again too far apart. On the RTL before the mend the bench's new cases end with::

    [3171.515 us] frames 400 to 800 beats apart: both streams sent every beat and no frame pair formed
    [19053.950 us] reset between the start-of-frame beats: both streams sent every beat and no frame pair formed

The writer now takes the first start of frame as soon as the search is ready and lets its
frame run into the line buffer alone, so its stream is never stalled. If the other stream
drops more than 5,120 beats (16 rows) before its own start of frame, the frame started alone
is given up, and its stream's counters and complete rows return to zero. The allowed offset
is therefore one number, 16 rows, in the interface's Video streams section and its pairing
rule. One 13-bit lead counter replaces the two 9-bit hold counters. A start of frame is also
taken only after an abort has reached the search, since the search is still ready in the
cycle after the abort pulse.

The first form of the mend counted the rows that the frame running alone had taken. The
existing ``+test=reset_both`` failed on it (live stream error, one abort, frame 1 numbered
1): its live stream sends two rows of frame 0 and then waits for a whole previous frame,
so the live frame never reached the limit and the next live start of frame arrived inside
it. Counting the other stream's dropped beats, as the hold did, bounds the offset in the
stream that is behind and passed every run.

``SAMPLE_STALE`` at 15. The sample age saturates at 15, and the sample was usable while the
age counted with the frame's start was at most ``SAMPLE_STALE``, which with 15 always holds.
A sample is now unusable once the saturated age reads 15 before the frame start. The
reference model keeps an age of up to 16 and reports at most 15.

``sof`` with ``eol``. Between frames only a missing ``sof`` was checked, and while hunting no
beat was, so a first beat with both started and paired a frame. ``eol`` on a start of frame
is now a stream error in both modes.

.. list-table::
   :header-rows: 1

   * - Run of the bench
     - RTL before the mend (0735e86)
     - Mended RTL
   * - ``+test=back_to_back``
     - no pair formed (offset case; the reset case, run apart, the same)
     - BENCH PASS
   * - ``+test=stale_limit``
     - 13 errors, ``REGION_VERDICT_A`` 0x00000fff against 0, region tallies counted
     - BENCH PASS
   * - ``+test=streams``
     - 9 errors, ``STREAM_STATUS`` 0 against 1, no abort counted
     - BENCH PASS
   * - ``+test=reset_core``
     - 5 errors, no live stream error after a whole frame
     - BENCH PASS
   * - ``+test=misaligned``
     - 5 errors, no previous stream error after a whole frame
     - BENCH PASS

These are runs of the four-state simulator. The sign-off bench in Verilator passed all 11
runs (12 with ``OFM_CONFIRM_FAULTS``).

Layouts
-------

Every level was laid out again by ``make``. The outline follows from the synthesized area,
and the mended RTL's 644,670 um\ :sup:`2` of cells (run R11, 33,485 cells) round to the same
core of 2,706.24 by 1,803.06 um as before. Three things had to change on the way.

Pins. The base's pins were placed by the flow's pin placer inside their regions, so the
first layout of the mended RTL (R11) moved the AXI, video, fault and status pins along their
edges, and with them the ECO revision's::

    pin_table: FAIL base: axi_araddr[2]: centre 1864.800 um in the notes, 1873.440 um in the abstract
    pin-plan-check: FAIL flow/l135/pin_plan.csv differs from the ECO revision's pins

A fault mend must not move a pin, so the base now places every signal pin in the floorplan
from ``flow/pin_plan.csv``, written from the integration notes' table of the base revision,
as the 135 MHz level places its pins from the ECO revision's plan. The plan written from the
notes' ECO table equals the 135 MHz level's plan line for line, and the new layouts' pins
equal both tables.

Slew. On the layout with planned pins (R12) the whole run of the ECO revision (S33) failed
``electrical`` at the slow corner, which takes 1.12 times the extracted capacitance::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer9508/A 2.669 ns (at most 2.507), rebuffer9506/A 2.631 ns (at most 2.507)

The net is a 3,053 um branch of ``scan_mode`` driven by an ``inv_2``, the same in the base.
The routed repair calls repair_design only where a limit is broken at the extracted
capacitance, so a margin given to it changed nothing (R12 again, 0 pins over its limits).
The flow's repair now keeps 20% of each slew and capacitance limit in hand (R13), and a run
of ``electrical`` alone passed 19 of 19 items on the base and on the 135 MHz level.

Metal revision. The plan stopped on R11, where the router had put a buffer between the last
fault register's output and the next scan input::

    m1_plan: FAIL fault_q[2]$_DFFE_PP0P_ shifts into 0 flops, not one

The plan now follows buffers from the register's output to the one scan input that it
reaches. On R12 the spliced layout then broke the antenna rule at one spare gate, which a
254 um run of new Metal2 reached before Metal3 joined the other load::

    Net: net13858  Pin: spare_sg13g2_o21ai_1_3/B1  Layer: Metal3  Cumulative area ratio: 202.60  Required ratio: 200.00 (VIOLATED)

The scratch route now runs the router's antenna repair with bridges alone and routes again
(one bridge on R12). On E5 it found nothing to bridge, and the spliced layout has no antenna
violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - How it was made
     - Result
   * - R11
     - ``obelisk_ofm``
     - synthesis (33,485 cells, 644,669.7 um\ :sup:`2`) and the whole flow, pins by the
       placer
     - 46,139 placed cells; setup 1.138 ns, hold 0.089 ns in the flow; pins moved
   * - R12
     - ``obelisk_ofm``
     - R11 with the planned pins
     - 46,096 placed cells; setup 1.223 ns, hold 0.097 ns in the flow; slew over at sign-off
   * - R13
     - ``obelisk_ofm``
     - R12 with 20% slew and capacitance margin in the flow's repair
     - 45,775 placed cells, 895,129 um\ :sup:`2`; setup 0.964 ns, hold 0.053 ns in the
       flow; global route 8 tracks over on 7 edges, no edge short of tracks; 0 router
       violations
   * - E5
     - ``obelisk_ofm_eco``
     - ``make eco``, the committed ECO script on R13's routed database
     - the 66 vehicle-motion pins moved, 1 antenna diode added, no cell moved, removed or
       resized; setup 1.060 ns, hold 0.053 ns in the flow
   * - L15
     - ``obelisk_ofm_135``
     - synthesis at 7.4074 ns (33,578 cells) and the level's whole flow, with the same
       margin
     - 46,347 placed cells, 900,220 um\ :sup:`2`; setup 0.158 ns, hold 0.093 ns in the
       flow; global route 2 tracks over on 2 edges; 0 router violations
   * - M3
     - ``obelisk_ofm_eco_m1``
     - synthesis with the option (33,434 cells) and ``make eco-m1`` on E5
     - 13 spares used (3 flops, 3 ``mux2``, 3 ``o21ai``, 4 ``inv``), 31 nets rewired, 6 of
       them on their held wiring; no cell added, moved or resized; no antenna violation

Sign-off
--------

The first whole runs ran three side by side in the working build, each ``signoff run
--record -j 5``, with the project's own checks beside them. The metal revision's whole run
S34 had not ended when that work stopped (31 of 33 checks passed, none failed, 5 of the 9
deliberate faults caught, no record written), and the first release runs S38 (ECO revision)
and S39 (base) were stopped after a few minutes with no verdict, to leave the machine to CI
and to S34. The runs were then made again on the same layouts, built from commit b1ee280,
three and for a few minutes four side by side, each at ``-j 5``: the whole runs S40 and S41
with ``--record``, and the release runs S42 to S45 (``signoff run --release --out``), each in
a folder of its own. S42, S43 and S45 started after the whole run of their level had written
its record; S44 started about 10 minutes before S40 wrote the metal revision's, and had not
reached its record check when the work stopped, after about 155 minutes: of its nine
deliberate faults, which run after every other check, five had each failed the bench in its
logs and four had not yet run. The metal revision's release run was then made again on the
same layout, alone but for ``make own-checks``, at ``-j 12``: S46 (``signoff run
signoff/obelisk_ofm_eco_m1.toml --release -j 12 --out build/signoff/release_m1``) ended
SIGNOFF PASS, 33 passed, in 6,328 s. Its record check compared the 16 figures of
``runs/signoff.csv`` that S40 wrote and found each equal; its nine deliberate faults each
failed the bench again, five in the misaligned run and four in the confirm run, and the
faults check took 2,626 s of the run. Lines of S46's output:

::

  PASS  frozen       13 of 13 items passed, 555 s
  PASS  gatesim      24 of 24 items passed, 3440 s
  PASS  mutants      2 of 2 items passed, 3687 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       9 of 9 items passed, 2626 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS obelisk_ofm_eco_m1: 33 passed; not applicable: levels

.. list-table::
   :header-rows: 1

   * - Run
     - Level and layout
     - Verdict
     - Setup, hold (ns)
     - Power (mW)
     - Time (s)
   * - S34
     - ``obelisk_ofm_eco_m1``, M3
     - not ended at the close of work: 31 of 33 checks passed, none failed; 5 of the 9 deliberate faults had each failed the bench
     - slack passed; not recorded
     - power passed; not recorded
     - stopped with the work
   * - S35
     - ``obelisk_ofm``, R13
     - SIGNOFF PASS, 30 passed (frozen, levels and faults not applicable, record written)
     - 1.164, 0.035
     - 60.400
     - 9,006
   * - S36
     - ``obelisk_ofm_eco``, E5
     - SIGNOFF PASS, 31 passed (levels and faults not applicable, record written)
     - 1.164, 0.035
     - 60.400
     - 8,620
   * - S37
     - ``obelisk_ofm_135``, L15, record run of bench, placement, timing, power, size and routing
     - 8 checks passed, none failed (SIGNOFF PARTIAL, as for any run of some checks; record written)
     - 0.206, 0.063
     - 68.567
     - about 3,100
   * - S40
     - ``obelisk_ofm_eco_m1``, M3, whole run
     - SIGNOFF PASS, 32 passed, nothing open (levels not applicable; the 9 deliberate faults each failed the bench; record written)
     - 1.164, 0.035
     - 60.401
     - 12,133
   * - S41
     - ``obelisk_ofm_135``, L15, whole run
     - SIGNOFF PASS, 30 passed (frozen, levels and faults not applicable, record written: the
       figures of S37, unchanged)
     - 0.206, 0.063
     - 68.567
     - 7,682
   * - S42
     - ``obelisk_ofm``, R13, release run
     - SIGNOFF PASS, 31 passed (frozen, levels and faults not applicable; record compared)
     - 1.164, 0.035
     - 60.400
     - 5,918
   * - S43
     - ``obelisk_ofm_eco``, E5, release run
     - SIGNOFF PASS, 32 passed, nothing open (levels and faults not applicable)
     - 1.164, 0.035
     - 60.400
     - 5,490
   * - S44
     - ``obelisk_ofm_eco_m1``, M3, release run
     - stopped with the work after about 155 minutes with no verdict: 31 checks passed, none failed
     - slack passed; not recorded
     - power passed; not recorded
     - -
   * - S45
     - ``obelisk_ofm_135``, L15, release run
     - SIGNOFF PASS, 31 passed, nothing open (frozen, levels and faults not applicable)
     - 0.206, 0.063
     - 68.567
     - 5,717
   * - S46
     - ``obelisk_ofm_eco_m1``, M3, release run at ``-j 12``
     - SIGNOFF PASS, 33 passed, nothing open (levels not applicable; the 9 deliberate faults each failed the bench; record compared)
     - 1.164, 0.035
     - 60.401
     - 6,328

Every check of S35 and S36 passed at its first run: coverage 100% of lines and 98.5% of
branches, 30 of 30 and 20 of 20 mutants caught, static drop 0.055% on VDD and 0.060% on VSS,
0 DRC markers with the kit's extra rules, LVS clean, 0 router violations, and the bench's
eleven runs took 158 s together. S41 gave the 135 MHz level the same coverage and mutant
figures, a static drop of 0.167% on VDD and 0.169% on VSS, 0 DRC markers, LVS clean and 0
router violations. S40 gave the metal revision the ECO revision's slack, power within 0.001 mW,
coverage 100% of lines and 98.6% of branches, 30 of 30 and 20 of 20 mutants caught, 0 DRC
markers with the kit's extra rules, LVS clean and ``frozen`` 13 of 13 items, and each of the
nine deliberate faults failed the bench (five in the misaligned run, four in the confirm
run); its bench's twelve runs took 253 s together. The release runs leave out the kit's extra
DRC rules and the density rules for a block of over 10,000 cells, as sign-off notes.

Own checks on the release 1.6 layouts: ``make own-checks`` ran as one target beside S46,
after every whole run had ended, and passed all 35 checks in 5,184 s; its clock, scan, model,
antenna, power-group and mask figures were the same as those below.
Before that the checks had run in parts: 29 targets of ``make own-checks`` passed before the
whole runs, with six left out, ``make antenna-strict``, ``make gate-activity`` and the four
below (among them the pin tables, 241 of 241 pins in both
revisions, the clock checks, insertion delay 2.398 ns and skew 0.381 ns for the base, ECO
and metal revision and 2.422 and 0.513 ns for the 135 MHz level, and ``make mask-xor``,
Metal1 23 shapes removed and 48 added, Via1 23 and 26, Metal2 87 and 267, Via2 7 and 78,
Metal3 10 and 124); ``make antenna-strict`` found 0 markers on all four layouts in 1,736 s
(run A2); ``make gate-activity`` ran on the mended RTL (run G2). With the parasitics of S35,
S36, S40 and S41 (those of S40 were written before its end, and the layout is the same):

* ``make gating-timing`` passed in 74 s: worst gate setup 1.501 ns and gate hold 0.260 ns in
  the base, ECO and metal revision, 0.997 and 0.258 ns at 135 MHz; the paths from
  free-running to gated registers keep 0.103 ns of hold (0.094 ns at 135 MHz). Both broken
  constraint files failed.
* ``make model-check-views`` passed in 821 s: the models agree with the flat layout within 10
  ps at the slow corner and 6 ps at the fast in the base, ECO and metal revision, and within
  21 and 12 ps at 135 MHz, ``clk_video``'s scan inputs the largest each time; the model
  with a late ``vm_ready`` failed.
* ``make sdc-views-timing`` passed in 721 s: every port path of both modes at both corners
  agrees with sign-off within 0.5 ps (1 ps at 135 MHz); both broken views failed.
* ``make paths-135`` on S41: setup slack of the vehicle-motion inputs 1.957 ns, ``vm_ready``
  2.285 ns, faults and status 2.570 ns, the AXI inputs 6.170 ns; worst hold 0.062 ns, on the
  AXI inputs in shift mode (0.091 ns in functional mode, on the video inputs).
* ``make power-groups`` passed in 13 s: the groups add up to sign-off's total in every
  level (base and ECO revision 60.400 mW: clock network 13.365, registers 26.571,
  combinational logic 11.157 and macros 9.307 mW; metal revision 60.401 mW; 135 MHz level
  68.567 mW: 14.622, 30.320, 12.961 and 10.664 mW), and the copy without the instance of the
  most power failed.
