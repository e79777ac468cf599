Release 1.5: the metal revision released (S25 to S32)
=====================================================

Release 1.5 is commit 83f09bc. It adds the metal revision ``obelisk_ofm_eco_m1`` (runs record
metal-revision) and keeps release 1.4's three levels. The runs below rebuilt and judged all
four levels from that commit.

make signoff on a clean clone (S25 to S28)
------------------------------------------

``make signoff`` ran on a clean clone of commit 83f09bc, with the locked limits beside the
clone and nothing else running on the machine (a loop sampling ``free -m`` once a minute
aside). It exited 0 after 11,004 s (3 hours 3 minutes; 688% of one core on average).

* Layouts: every stage of the three levels and ``make eco-m1`` rebuilt from the committed
  files.
* ``make released-function``: release 1.4's RTL (commit 88b71f7) synthesized again and
  proved equal to the present RTL without options (verdict equivalent); the netlist with
  ``OFM_CONFIRM_FAULTS`` on failed the same proof (exit 2, one output differs, two
  undecided), as it must; the present synthesis is identical in text to release 1.4's.
* Whole runs, three at a time with five cores each, the metal revision's starting when the
  first of the others ended:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - S25
     - ``obelisk_ofm``
     - SIGNOFF PASS, 31 passed (frozen, levels and faults not applicable), the lock and the record judged
     - 1.031
     - 0.030
     - 61.171
   * - S26
     - ``obelisk_ofm_eco``
     - SIGNOFF PASS, 32 passed (levels and faults not applicable), the lock and the record judged
     - 1.032
     - 0.030
     - 61.171
   * - S27
     - ``obelisk_ofm_135``
     - SIGNOFF PASS, 31 passed (frozen, levels and faults not applicable), the lock and the record judged
     - 0.152
     - 0.041
     - 68.939
   * - S28
     - ``obelisk_ofm_eco_m1``
     - SIGNOFF PASS, 33 passed (levels not applicable), the lock and the record judged; frozen 13 of 13, faults 9 of 9, equiv 6 of 6
     - 1.032
     - 0.030
     - 61.172

Every figure that the four runs print agrees with ``runs/signoff.csv`` to the five digits
printed (compared by a short script over the log, not committed; the differences are
rounding only). With three whole runs side by side the memory in use peaked at 39,696 MB of
47 GB.

* Own checks: ``make own-checks`` passed all 35 targets, among them ``mask-xor``, which gave
  the same changed masks as layout M2 (Metal1 21 shapes removed and 36 added, Via1 21 and
  22, Metal2 83 and 248, Via2 4 and 79, Metal3 4 and 127) and failed the copy with one Activ
  shape moved.

Release runs (S29 to S32)
-------------------------

The release runs then ran on the same clone, one at a time, each ``signoff run --release -j
8``, with the locked limits beside the clone and nothing else running.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Time
   * - S29
     - ``obelisk_ofm_eco_m1``
     - SIGNOFF PASS, 33 passed (levels not applicable), the lock and the record judged; frozen 13 of 13, equiv 6 of 6, faults 9 of 9
     - 2,281 s (38 minutes)
   * - S30
     - ``obelisk_ofm_eco``
     - SIGNOFF PASS, 32 passed (levels and faults not applicable), the lock and the record judged
     - 1,404 s (23 minutes)
   * - S31
     - ``obelisk_ofm``
     - SIGNOFF PASS, 31 passed (frozen, levels and faults not applicable), the lock and the record judged
     - 1,322 s (22 minutes)
   * - S32
     - ``obelisk_ofm_135``
     - SIGNOFF PASS, 31 passed (frozen, levels and faults not applicable), the lock and the record judged
     - 1,271 s (21 minutes)

Each release run printed that the kit's extra DRC rules were not run, since this is a
release of over 10,000 cells; the whole runs S25 to S28 ran them and passed.

CI (make ci)
------------

``make ci`` ran through ``.ci/run`` with an empty home on a fresh clean clone of commit
83f09bc, without the locked files beside it, started when the last release run ended and
alone on the machine: all 9 steps passed in 426 s, within 20 minutes.
