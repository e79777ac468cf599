First synthesis (R1)
====================

The first synthesis of the whole block, with all 16 lanes and the 13 macros, used the
project's synthesis script at the slow corner with registers kept and the functional
constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (609cb8f)
     - R4 (b4f6be0)
   * - standard cells
     - 36,124
     - 42,612
   * - of which buffers and ties
     - 1,489
     - 2,132
   * - registers
     - 7,921
     - 8,183
   * - clock gates
     - 62
     - 1
   * - standard-cell area
     - 657,217 um2
     - 720,389 um2
   * - macro area
     - 1,894,409 um2
     - 1,894,409 um2

Synthesized alone, a lane is about 930 cells (16 lanes about 14,800), the vote unit 3,800,
the window fetch 3,400, the predictor 3,100 and the template 2,400.

Without buffers and ties R4 holds 40,480 cells, 27% over the planned 32,000 (42,612 with
them, 33% over). The requirements accept 12 to 16 lanes, and 12 lanes would use 75% of
the row time. A 12-lane block would hold about 36,800 cells without buffers and ties. This
is an estimate from the lane count alone (four lanes of about 930 cells fewer), since no
12-lane netlist was synthesized. The design keeps 16 lanes, the planned count, which meets
the specification's 280-cycle block budget (two halves of 16 offsets, 256 cycles of
search). The locked ceiling is 64,000.

R4 is larger than R1 mainly because the 62 data clock gates were replaced by enables
(record beat-packing). IHP has no enable flip-flop, so each of about 2,100 registers behind
those gates gained a multiplexer, and synthesis added inverters around them.
