Obelisk-OFM integration notes
=============================

These notes are for the chip team that places ``obelisk_ofm``. They give the views that
the block is handed over in, and what the chip must provide around it: supplies, clocks,
resets, port timing and scan. The ports and registers are described in the interface
description (Obelisk-OFM interface), and the function in the specification.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``obelisk_ofm.gds``
     - layout with the SRAM macros merged in
   * - ``obelisk_ofm.lef``
     - abstract with pins on Metal2 to Metal5 and the supply straps on TopMetal1
   * - ``obelisk_ofm_slow.lib``, ``obelisk_ofm_typ.lib``, ``obelisk_ofm_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C, each
       written in a session of its own with the clock tree propagated, the extracted
       parasitics, no driver on the inputs and no source latency
   * - ``obelisk_ofm.v``
     - routed netlist, without supply pins
   * - ``obelisk_ofm.spef``
     - parasitics extracted at nominal RC
   * - ``obelisk_ofm_func.sdc``, ``obelisk_ofm_shift.sdc``
     - the block's constraints of the functional and the scan shift mode

Outline and pins
----------------

The die is 2,766.72 by 1,852.20 um and the core sits 10.08 um in from the west and east
edges and 11.34 um in from the south and north edges. Signal pins are on Metal2 to Metal5:
video, with ``clk_video`` and ``rst_video_n``, on the west edge, AXI4-Lite on the north
edge east of the macros, vehicle motion, faults and status at the southern end of the east
edge, and ``clk_core``, ``rst_core_n`` and the scan ports on the south edge at the
southwest corner. ``clk_core`` enters 144 um from that corner, next to the chip's clock
generator. The block uses no TopMetal2.

Supplies
--------

The block's supply pins are its TopMetal1 straps, 3.2 um wide and 60.48 um apart on each
net, across the whole core height. Measured from the die's southwest corner, the VSS
straps are centred at x = 40.32 + 60.48 k um and the VDD straps at x = 70.56 + 60.48 k um,
for k = 0 to 44.

The chip must cross the block with TopMetal2 straps running east to west: VDD centred at
y = 45 + 180 k um and VSS at y = 135 + 180 k um, for k = 0 to 9, with a TopVia2 array at
every crossing of a chip strap with a block strap of the same net. Sign-off's static IR
analysis feeds the block at exactly these 450 crossings of each net and at nowhere else
(the generated file ``signoff/power_sources.toml``, made by ``scripts/power_sources.py``
from the routed DEF). A coarser chip grid raises the drop above the figure below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power on the workload at 117.5 MHz, typical corner
     - 80.2 mW
     - sign-off ``power``, run R8 (sign-off run S3)
   * - Static IR drop, VDD and VSS
     - 0.062% (0.75 mV) on VDD, 0.060% on VSS, limit 2%
     - sign-off ``ir``, run R8 (sign-off run S3)

Clocks and resets
-----------------

``clk_core`` (117.5 MHz) and ``clk_video`` (74.25 MHz) are asynchronous to each other.
The AXI clock is made inside the block by a clock gate that passes every second core
pulse. The chip should balance its own clock tree against the block's insertion delay,
which the timing models carry: 2.41 ns from ``clk_core`` to the registers and
macros at the slow corner in run R8 (``make clock-check``).

Both resets may be asserted asynchronously for at least 170 ns. Their release is
synchronized inside the block in each clock domain that they reset.

Port timing
-----------

Each port's budget is a share of its clock's period, counted from the mean clock arrival
at the block's registers. The constraints state them, and the timing models hold them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
   * - ``vm_*``
     - ``clk_core``
     - 45% of 8.51 ns, inputs and output
   * - ``flt_*``, ``sts_*``
     - ``clk_core``
     - 40%
   * - ``axi_*``
     - AXI clock, 17.02 ns
     - 45%
   * - ``vid_*``
     - ``clk_video``
     - 40% of 13.47 ns
   * - ``scan_*``
     - ``clk_core`` (chain 7: ``clk_video``)
     - 40%

Every input enters through a buffer and every output leaves through one. Each input
should be driven by a cell no weaker than ``sg13g2_buf_4``, and each output drives at most
20 fF.

Scan
----

Every register is a scan flop on one of eight chains. Chains 0 to 6 shift on
``clk_core`` and hold 1,074 or 1,075 flops each; chain 7 shifts on ``clk_video`` and holds
664. For the shift, hold ``scan_mode`` and ``scan_en`` high and both resets released, and
run both clocks at up to 25 MHz. ``scan_mode`` also opens the AXI clock gate on every core
pulse and takes the reset synchronizers out of the reset path. In functional use both
test inputs must be low, and the scan outputs are then held low.
