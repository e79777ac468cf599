First full sign-off (S1, S2, S3)
================================

The first full pass ran ``signoff run signoff/obelisk_ofm.toml`` three times, each on a
complete layout to GDS: S1 on the stock-tree layout of run R6, S2 on the first layout with
the clock trunk, and S3 on run R8, the layout of this pass. Each took 36 to 45 minutes, 25
of them in the kit's DRC deck.

.. list-table::
   :header-rows: 1

   * - Check
     - S1 (R6, commit 365c549)
     - S2 (R7j build, commit 07c7971)
     - S3 (R8, commit 280b698)
   * - structure
     - 13 unread inputs unlisted, 8 scan outputs with two drivers
     - pass
     - pass
   * - crossings
     - pass
     - the shift-mode reset entry matched no crossing
     - pass
   * - electrical
     - 55 ports without a buffer
     - 8 scan outputs without a buffer
     - pass
   * - slack, worst setup
     - 1.003 ns
     - 1.056 ns
     - 1.076 ns (func, slow)
   * - slack, worst hold
     - -2.431 ns (shift, slow), -0.015 ns (func, fast)
     - -0.037 ns (func and shift, fast)
     - 0.017 ns (shift, fast); func 0.060 ns at fast
   * - clock latency and skew (sign-off's figures)
     - 3.406 ns, 0.320 ns
     - 2.254 ns, 0.251 ns
     - 2.388 ns, 0.279 ns
   * - IR drop, worst rail
     - 0.066% (fed over every strap)
     - 0.062% (fed at the 450 crossings)
     - 0.062% (fed at the 450 crossings)
   * - power on the workload
     - 83.5 mW
     - 79.9 mW
     - 80.2 mW
   * - signal wire length
     - 3.97 m
     - 4.03 m
     - 4.04 m
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - record
     - no row yet
     - no row yet
     - written with ``--record``

Every other check passed in all three runs.

S1
--

The structure check found 13 AXI inputs that the register map ignores (the two byte-address
bits of each address, the top data byte and its strobe). They are now listed with their
reason. It also found each scan output driven twice: synthesis had driven the port from a
tie through a buffer, and stitching moved the port to the ``scan_mode`` gate but left the
buffer on a net of its own, which the exported netlist named after the port. Stitching now
removes such buffers with their tie.

The electrical check found 55 ports with no buffer between the pin and the logic, since
the flow had been told to leave the ports unbuffered. Every port now has a buffer.

Shift-mode hold failed by 2.43 ns on the Gray pointer crossings between ``clk_video`` and
``clk_core``, and shift-mode removal by 1.27 ns from ``rst_video_n`` to FIFO registers.
The shift constraints had timed the crossings as synchronous and left the resets free. The
shift mode now bounds the crossings and drops hold on them as the functional mode does,
since no chain crosses and the tester's clocks are not aligned, and holds both resets
released, as the tester does during the shift::

   hold/shift/slow_1p08V_125C: -2.4314 ns, u_live_fifo.write_gray_q[3] to
       u_live_fifo.u_write_gray_sync.stage_q[0][3]/D; 129 of 17351 endpoints miss
   removal/shift/slow_1p08V_125C: -1.2731 ns, rst_video_n to
       u_live_fifo.read_gray_q[0]/RESET_B; 24 of 2096 endpoints miss

S2
--

With the shift-mode resets held by case analysis, the crossing entry that named them in
shift mode matched nothing and failed; it was dropped. Stitching had removed the scan
outputs' port buffers together with their ties, so the 8 scan outputs lacked a buffer; a
buffer now follows each ``scan_mode`` gate.

Hold failed at the fast corner by 37 ps on seven SRAM address inputs, in both modes::

   hold/func/fast_1p32V_m40C: -0.036966 ns, u_template.bank_addr[3]/Q to
       u_live_bank[0].u_macro/A_ADDR[3]; 7 of 17326 endpoints miss

At the slow corner the balance step put the macro clock 0.25 ns ahead of the registers,
but at the fast corner the chain of pad buffers in front of the macro's clock buffer is
relatively slower than the register's inverter tree: in the failing check the macro's
clock arrived at 0.978 ns and the launching register's at 0.917 ns. The flow had met hold on its estimates. The routed layout now gets a
hold repair on extracted wires with a 0.05 ns margin (``tools/routed_repair.tcl``), which
added 206 hold buffers in R8.

S3
--

S3 ends with SIGNOFF PASS: 30 checks passed, and frozen, levels and faults have nothing to
judge. It wrote its figures to ``runs/signoff.csv``, so it did not compare them (record
N/A). Slack per mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow (1.08 V, 125 C)
     - 1.076
     - 0.301
   * - func, typical (1.20 V, 25 C)
     - 3.492
     - 0.159
   * - func, fast (1.32 V, -40 C)
     - 3.824
     - 0.060
   * - shift, slow
     - 19.565
     - 0.195
   * - shift, typical
     - 20.916
     - 0.084
   * - shift, fast
     - 21.646
     - 0.017

The run printed (notes left out)::

   signoff 1.6d: obelisk_ofm (block, ihp-sg13g2); logs in build/signoff/full2
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  crossings    5 of 5 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  placement    3 of 3 items passed, 153 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 226 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  corners      12 of 12 items passed, 228 s
   PASS  bench        14 of 14 items passed, 278 s
   PASS  constrained  19 of 19 items passed, 494 s
   PASS  clocks       19 of 19 items passed, 494 s
   PASS  exceptions   3 of 3 items passed, 497 s
   PASS  sdc          21 of 21 items passed, 497 s
   PASS  macros       11 of 11 items passed, 698 s
   PASS  routing      6 of 6 items passed, 812 s
   PASS  lvs          11 of 11 items passed, 847 s
   PASS  coverage     3 of 3 items passed, 963 s
   PASS  gatesim      20 of 20 items passed, 1121 s
   PASS  power        4 of 4 items passed, 1144 s
   PASS  ir           2 of 2 items passed, 1522 s
   PASS  rtl          6 of 6 items passed, 1551 s
   PASS  mutants      2 of 2 items passed, 1942 s
   PASS  drc          3 of 3 items passed, 2278 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS obelisk_ofm: 30 passed; not applicable: frozen, levels, faults, record

The IR drop is 0.748 mV on VDD and 0.717 mV on VSS, at clock buffers of the lane and upper
taps. The bench covers 100% of the lines and 98.4% of the branches, and catches 29 of 30
mutants and 18 of 20 in the control logic. The synthesized netlist holds 40,480 cells
without buffers and ties (ceiling 96,000), and the layout 54,039 placed cells of
943,288 um2, 56.5% of the core with the macros.

Not run
-------

Metal fill and the kit's density rules were not run: the DRC check reports that density
was not checked, and the block leaves fill to the chip. The stricter antenna deck that
counts only drivers on the same or a lower metal was not run; the kit's SRAM LEF carries
antenna values, so the sign-off antenna check covers the nets into the macros. The
macros themselves are black boxes to DRC and LVS.
