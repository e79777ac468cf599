Clock trunk and routing channels (R7)
=====================================

R7 is a series of trial builds, each the whole flow from the floorplan to the final
layout in a scratch build folder, made while the clock trunk, its balance step and the
macro channels were written. Each row changed one cause found in the previous row's
reports. The clock figures are from ``make clock-check`` (slow corner, 5% late derate,
every register and macro clock pin of ``clk_core`` and ``clk_axi``); the overflow is the
last line of the global router's log.

Clock trunk
-----------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Insertion
     - Skew
     - Finding
   * - R5 (stock tree)
     - none
     - 3.484 ns
     - 1.122 ns
     - over 20 tree stages to row D
   * - R7a
     - trunk of ``sg13g2_buf_16`` to five taps
     - 6.064 ns
     - 5.161 ns
     - the tap nets inherited the trunk's dont_touch, so the tree builder built nothing
       below them and each tap drove its 1,000 to 2,300 sinks directly
   * - R7b
     - leaf nets left free
     - 2.388 ns
     - 1.486 ns
     - taps arrive from 0.99 to 1.71 ns, by their depth on the trunk; leaf trees add 0.5
       to 0.7 ns
   * - R7c
     - balance step, macros and early leaf 0.30 ns ahead
     - 2.400 ns
     - 0.635 ns
     - the check then took the early arrival with the 0.95 derate against the late one
       with 1.05, which counts the derate on the shared trunk twice
   * - R7d
     - skew as the spread of late arrivals, advance 0.25 ns
     - 2.406 ns
     - 0.377 ns
     - met, on the extracted final layout

The first balance step aimed at the latest tap's arrival of each round, so every padded
group overshot and the target climbed from 2.38 to 3.09 ns in four rounds. The target is
now fixed at the first round's latest tap, and one pad (``sg13g2_buf_4``) is counted as
0.13 ns, which R7c measured. The step adds about 100 pads.

Routing channels
----------------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Overflow
     - Hot spot
   * - R7b
     - trunk on the floorplan of R6
     - 1,305 tracks on 766 edges
     - the west mouth of bank 4's 100 um channel (x 1,843 to 1,857 um, y 900 to 980 um),
       where the read data of banks 4 and 7 turns west, and the 5 um slot between
       banks 5 and 6
   * - R7e
     - bank channels of 150 um, slots closed to Metal2 and Metal4
     - 70 tracks on 64 edges
     - vertical, in the 129 um gap between banks 6 and 7
   * - R7f
     - cells kept out of that gap
     - 354 tracks on 317 edges
     - the cells moved to bank 4's mouth; undone
   * - R7g
     - ports buffered, scan_en free in the flow
     - 277 tracks on 222 edges
     - the gap between banks 6 and 7 again
   * - R7h
     - that gap doubled, rows B and C flush with the east edge
     - 53 tracks on 51 edges
     - bank 4's mouth
   * - R7i
     - bank 4's channel 200 um
     - 38 tracks on 38 edges
     - the 10 um left between bank 4 and the east edge, under the east pins
   * - R7j
     - bank 4 129 um from the east edge
     - 5 tracks on 5 edges
     - none left; single edges in the gap between banks 6 and 7

The detailed router left no violation in any of these builds. The last builds of the pass
(R8) keep 6 to 11 tracks of overflow on as many edges, with no edge short of tracks.
