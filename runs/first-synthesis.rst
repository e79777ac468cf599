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

Without buffers and ties R4 holds 40,480 cells. A lane is about 930 cells, so even 12
lanes would leave about 36,800, above the planned 32,000, and the count points below the
accepted range. Only 16 lanes meet the 280-cycle block budget (the search schedule is two
halves of 16 offsets, 256 cycles), and the RTL supports only ``LANES = 16``. The design
therefore keeps 16 lanes and is about 27% over the planned cell count. The locked ceiling
is 64,000.

R4 is larger than R1 because the data clock gates were replaced by enables (record
beat-packing): IHP has no enable flip-flop, so each of about 2,100 registers gained a
multiplexer, and synthesis added inverters around them.
