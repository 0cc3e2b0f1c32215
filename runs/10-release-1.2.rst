Runs 14 and 15: release 1.1 rebuilt, and release 1.2 by metal-only ECO
======================================================================

Release 1.2 changes the specification in two places: AGE_TIMEOUT of 0 turns FST aging off, and ID
reads 0x46530002. The change is made in ``rtl/`` and, on release 1.1's final database, by a metal-only
ECO with the spare cells (``doc/metal_eco.rst``). Run 14 rebuilt release 1.1 as the ECO's base, and run
15 applied the ECO, wrote the views and ran the checks and the sign-off.

Run 14: release 1.1 rebuilt
---------------------------

``make base`` took the sources of commit bdc3bad from the repository's history (``git archive`` into
``build/base/src``) and ran ``make eco check-clock-tree check-spares-final ROUTE_THREADS=10`` there from
an empty build folder, in one uninterrupted run started at 17:20 at commit eb9e374. It is the clean,
uninterrupted rebuild of release 1.1 that run 13, built in three invocations, did not give.

Run 14 equals run 13 exactly. The final DEF and netlist are the same files byte for byte, and the
routed and final SPEF differ only in their date line. The stage summaries of placement, the tree,
route and the ECO round, the clock trim, the router's marker reports, the scan chains, the spare sites
and the clock tree checks at the tree stage and on the final database are the same apart from the
database path in their first line. So every figure of run 13 holds for run 14: setup +22.2 ps at SS,
hold +29.4, +18.2 and +7.6 ps at SS, TT and FF, core_clk insertion 334.0 ps and skew 63.1, 54.5 and
50.2 ps, clock-pin slew 57.2 ps at TT, 0 router markers after the route and the ECO round, 54,644
instances without the spare cells, and no SLVT cell. The sign-off run was not repeated on run 14's
database, since its layout is run 13's.

.. list-table:: Wall time of run 14
   :header-rows: 1

   * - Stage
     - Wall time
   * - Platform copy, synthesis, floorplan, power grid
     - 2.7 min
   * - Placement with the spare cells
     - 12.8 min
   * - Clock tree
     - 6.3 min
   * - Global and detailed route, extraction
     - 78.4 min (detailed route 60.1 min, peak 26.6 GB)
   * - ECO round, final extraction
     - 66.2 min (one full detailed route of 57.7 min)
   * - Clock tree checks and spare check
     - 4.5 min
   * - Whole run
     - 170.7 min

Scratch sessions that developed the ECO ran beside it, among them an ECO detailed route on run 13's
database that was stopped after 11 minutes at 23 GB, so that two routers would not share the memory.
