Placed timing (R2, R4)
======================

Placed timing is read on the detailed placement by ``make placed-timing``, which times
the flow's constraints on wire estimates at the slow corner and repairs setup as the flow
later does after the clock tree.

R2: the line writer's pop decision
----------------------------------

R2 missed by 1.90 ns before repair. Every failing endpoint started at the line writer's
beat counter::

   -2.086 u_line_writer.beat_q[1][2]/Q -> u_line_writer.prev_write_data[50]/D
   -1.178 u_line_writer.beat_q[1][2]/Q -> u_prev_fifo.out_data[2]/D
   -1.078 u_line_writer.beat_q[1][2]/Q -> u_prev_fifo.read_gray_q[1]/D

The 9-bit compare of the beat count with the row's last beat fed the stream check, the
abort of both streams, the take of each stream and from there the FIFO pop, its read
pointer and the 64 write-data enables. The fix registers the last-beat flag and the
hold-limit flag a beat ahead (commit b4f6be0).

R4
--

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS before repair
     - TNS before repair
     - WNS after repair
     - TNS after repair
   * - ``clk_core``
     - -2.475 ns
     - -178.3 ns
     - met
     - 0
   * - ``clk_axi``
     - met
     - 0
     - met
     - 0
   * - ``clk_video``
     - met
     - 0
     - met
     - 0

The 205 endpoints that fail before repair now start at the previous FIFO's head register
(``u_prev_fifo.out_data[17]``, the ``eol`` bit) and run through the stream check into
the FIFO's read pointer, mostly as wire and fanout from the FIFO at the west end to the
line writer. Repair meets them with buffering and sizing. The placed target of the
trial netlist (no worse than -0.43 ns) is met after repair and missed by 2.05 ns before
it. A skid register between each FIFO head and the line writer would take the pop off
this path, and is the first RTL change to make if routing shows the same paths.

Supplies
--------

The floorplan check's first run on R2 failed its supply item::

   check_floorplan: FAIL supplies: ...; scan_out_gate_0/VDD unconnected; ...

The scan-out gates and the spare cells are created after the grid's global connection.
Both scripts now connect them, and the check passes on R4.
