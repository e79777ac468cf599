Upper band height (F1)
======================

A global route before the clock tree, on a trial synthesis of the RTL as it stood during
floorplanning and with the planned 170 um upper band, overflowed in that band. Each of
the 64 template bits gathers 16 live-row registers into one multiplexer there.

.. list-table::
   :header-rows: 1

   * - Upper band
     - Congested cells
     - Overflow (tracks)
   * - 175 um (plan)
     - 3,763
     - about 11,800
   * - 205 um
     - 2,394
     - about 5,900
   * - 255 um
     - 573
     - about 1,100

The floorplan now gives the upper band a quarter of the free height (262 um on R4) and
the lane band about 795 um. The remaining overflow was mostly in the 4.8 um gaps between
neighbouring banks. This trial ran on an earlier netlist and is not repeated on R4;
routing blockages in those gaps are the next step if the first full global route shows
them again.
