First route with the stock tree (R5, R6)
=========================================

R5 took the placement of R4 through the flow's own clock tree, global and detailed
routing, to see every class of problem before the planned clock trunk exists. The tree
was the tree builder's alone, with no trunk and no repair after the tree, so this run
decides what the first full pass must change. It is not a sign-off run: no parasitics
were extracted and no ``signoff`` check ran on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
   * - global-route overflow
     - 1,458 tracks on 923 gcell edges, 81 edges short of tracks
   * - setup WNS and TNS at global route, slow corner
     - -1.42 ns, -9.50 ns
   * - hold repair at global route
     - 408 hold cells, no endpoint left
   * - router violations after detailed routing
     - 0 in the router's report
   * - antenna violations after repair
     - 0 nets, 0 pins

The worst setup path ends at a template-row register whose clock arrives 3.18 ns after
the clock port, through more than 20 inverters of the stock tree::

   clkbuf_leaf_298_clk_core/X (sg13g2_buf_8)                      11.69 ^
   u_template.template_row[51]/CLK (sg13g2_sdfrbpq_1)             11.69 ^
   slack (VIOLATED)                                               -1.42

That is the insertion delay that the plan's review predicted (finding 3), above the
3.0 ns limit, so the first full pass needs the placed trunk of the clock-tree plan and
the repair after the tree. Global routing still overflowed without stopping detailed
routing; the congestion map of the first full pass decides whether the gaps between
neighbouring banks need routing blockages.

``make clock-check`` (scripts/clock_tree.tcl) measures the tree of R5 at the slow corner
over every register and macro clock pin of ``clk_core`` and ``clk_axi``, and fails::

   clock_tree: clk_core  7297 pins, earliest 2.362 ns, latest 3.484 ns
   clock_tree: clk_axi    260 pins, earliest 3.084 ns, latest 3.456 ns
   clock_tree: FAIL insertion delay 3.484 ns, limit 3.0 ns
   clock_tree: FAIL skew 1.122 ns over 7557 pins, limit 0.6 ns

R6 adds the repair after the tree (flow/post_cts.tcl): it reads the constraints again
with the tree built, so that the port budgets count from the mean clock arrival, then
repairs and legalizes. Setup then meets at global route on wire estimates (WNS and TNS 0
at the slow corner), hold repair inserts 387 cells and leaves no endpoint, global routing
overflows 747 tracks on 292 gcell edges with no edge short of tracks, and detailed
routing leaves no router violation. The tree is the same stock tree, so ``make
clock-check`` still fails with 3.484 ns of insertion and 1.122 ns of skew. Setup on
extracted parasitics, the fast corner and every sign-off check are not run yet.
