Runs 12 and 13: spare cells, new views and release 1.1
======================================================

Release 1.1 keeps the frozen RTL, the targets and the locked limits of release 1.0 and changes the
layout and the views. The layout carries 68 clusters of spare cells for metal-only ECOs. The Liberty
models are written from the block's own timing, in both modes, with minimum and maximum arcs. The shift
SDC now lets plain OpenSTA clock every register. The abstract check holds every pin to a routing
track.

Run 12: release 1.0 rebuilt to routing
--------------------------------------

The build folder of run 10 was gone, so run 12 rebuilt commit 914c985 from an empty ``build/`` in a
separate checkout, with ``make views gds ROUTE_THREADS=10``. We stopped it after the routed database
was extracted and before the ECO round, so that its router would not run beside that of run 13 (two
need over 45 GB). Run 12 reached the same figures as run 10 at every stage it ran: -30.3 ps of setup
after placement, 348.5 ps of insertion, 287.5 ps at the earliest sink and 61.0 ps of skew at SS at the
tree stage, and 0 router markers on 54,491 routed instances. Its routed database and SPEF served to
develop the new views, the shift SDC and the pin check. Release 1.0's final database was not rebuilt,
so the integration notes' drafts from run 12 are marked as taken before the ECO round.

Run 13: release 1.1
-------------------

Run 13 started ``make signoff ROUTE_THREADS=10`` from an empty ``build/`` in a second checkout at
commit 1d14985 (the spare cells, the clock trim script of 93f9ee7), at 11:21 by the machine's clock.
We stopped it at 14:11, after the ECO round's database was extracted and while the GDS was written,
and moved the checkout to commit 2a959ef, which adds the views, their comparison, the shift SDC and
the pin check. ``make signoff ROUTE_THREADS=10`` there found every stage up to the ECO round up to date
by content (the stamps hash the command lines and the content of every input) and ran the GDS, the
views and their read-back, the project's own checks and the whole sign-off run. No file that the
stages up to the ECO round read differs between the two commits.

.. list-table:: Wall time of run 13
   :header-rows: 1

   * - Stage
     - Wall time
   * - Platform copy, synthesis, floorplan, power grid
     - 2.9 min
   * - Placement with the spare cells
     - 13.4 min
   * - Clock tree
     - 5.2 min
   * - Global and detailed route, extraction
     - 80.8 min (detailed route 63.9 min, peak 26.4 GB)
   * - ECO round, final extraction
     - 66.9 min (73 cells, clock trim, one full detailed route of 59.6 min)
   * - GDS, 12 Liberty models, abstract, netlist and their read-back
     - 0.8 min for the GDS, 16.5 min for the views at bdc3bad (models 10.2, read-back 6.3)
   * - Own checks (clock tree twice, spares, scan shift, four-state reset)
     - 11 min for the two clock tree checks at 2a959ef, 5 min for the rest at bdc3bad
   * - Whole sign-off run (``-j 8``)
     - 33 min at bdc3bad, the record run beside it for its last 18 minutes

Run 12's route ran beside run 13's placement and tree stage, and scratch sessions that developed the
views ran beside the whole of run 13 (up to 20 threads on 15 cores), so the route and the ECO round
took about twice their time in run 10. The router's work was the same: 0 markers after
detailed routing and after the ECO round's reroute, and no antenna violation.

The sign-off run inside ``make signoff`` ended so::

    FAIL  record       17 of 18 items passed, 0 s
    SIGNOFF FAIL sopris_fse (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Its one failed item was ``cell_area_um2: 8375, recorded as 8130.7 (within 163)``, the spare cells'
3.0% against release 1.0's record. The record run (``--record``, 40.5 min beside the end of the make
run and a CI run) ended in SIGNOFF PASS with 29 passed and wrote ``runs/signoff.csv``, and the
release run (``--release``, 29.2 min) then ended in SIGNOFF PASS with 30 passed. This database is
release 1.1.

Spare cells
-----------

The first trial of the spares added them right after global placement and legalised them with the
design. Placement timing did not change, but the tree stage came out 4.8 ps later at SS (353.3 ps of
insertion, over the 350 ps limit), and the same tree on the same placement with every spare removed
gave the same 353.3 ps. The disturbed legalisation of the design cells was the cause, not the spare
cells themselves. ``flow/spares.tcl`` now places the clusters at the end of the placement stage in
free sites, with every design cell locked, so no design cell moves. Run 13's placement and tree stage
then equal release 1.0's: -30.3 ps of setup after placement and 348.5 ps of insertion, 287.5 ps at the
earliest sink and 61.0 ps of skew at SS at the tree stage, with the 272 spare flops hung on register
leaves after the tree.

After routing, the spread at SS read 77.3 ps (run 10: 80.7 ps), and the clock trim resized 10 leaf
drivers::

    spread before 77.3 ps, after 64.3 ps (270.9 to 335.2), 10 drivers resized

Results against release 1.0
---------------------------

Sign-off figures are from the whole sign-off run inside ``make signoff`` at bdc3bad, clock figures
from ``scripts/check_clock_tree.tcl`` (late arrivals with the 5% derate), both on the final database
with extracted parasitics. Instance counts leave out the spare cells, ties and the spare clock
buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10, release 1.0
     - Run 13, release 1.1
   * - Setup at SS, routed and extracted before the ECO round
     - +9.1 ps
     - +9.3 ps
   * - Hold at FF, routed and extracted before the ECO round
     - +8.2 ps
     - -0.9 ps (mended in the round)
   * - Setup at SS, sign-off
     - +15.4 ps
     - +22.2 ps
   * - Hold at SS, TT, FF, sign-off
     - +24.4, +14.9, +9.3 ps
     - +29.4, +18.2 and +7.6 ps
   * - core_clk insertion at SS, tree stage and final
     - 348.5 and 334.9 ps
     - 348.5 and 334.0 ps
   * - core_clk skew at SS, TT, FF, final
     - 66.3, 55.5, 51.3 ps
     - 63.1, 54.5, 50.2 ps
   * - axil_clk insertion and skew at SS, final
     - 280.3 and 17.4 ps
     - 278.9 and 17.4 ps
   * - Spread at SS before and after the clock trim
     - 80.7 and 65.5 ps (11 drivers)
     - 77.3 and 64.3 ps (10 drivers)
   * - Clock-pin slew at TT
     - 36.2 ps
     - 57.2 ps (at a spare flop; registers as in release 1.0)
   * - Port skew
     - 24.8 ps
     - 25.7 ps
   * - ECO round cells
     - 74
     - 73
   * - Router markers after the route and after the ECO round
     - 0 and 0
     - 0 and 0
   * - IR drop, VDD and VSS
     - 1.42% and 1.25%
     - 1.43% on VDD (10.0 mV), 1.29% on VSS, 54.7 mW on the reference workload
   * - Power, reference workload at TT
     - 54.2 mW
     - 54.7 mW
   * - Placed instances after placement, after the tree, final
     - 46,883, 54,008, 54,548
     - 46,883, 54,040, 54,644
   * - Spare cells and ties, spare clock buffers
     - none
     - 1,700 (233.0 um2), 11
   * - Standard-cell area, sign-off
     - 8,130.7 um2
     - 8,375.0 um2 (233.0 um2 of it spare cells)
   * - Scan shift, four-state reset check, SLVT
     - 16 of 16, 3 of 3, 0 of 160,905
     - 16 of 16, 3 of 3, 0 of 163,482
   * - Abstract items
     - 22 of 22
     - 30 of 30


Views
-----

The first pass of run 13 at 2a959ef ran the whole sign-off run with the shift SDC that lets plain
OpenSTA clock every register (``scan_en`` held on the scan flops' SE pins, ``scan_mode`` free, the
gates' SE checks disabled). Every check passed but one item of ``electrical``::

    FAIL  electrical   12 of 13 items passed, 355 s

The sign-off run's port table shows the cause: in shift ``scan_mode`` now switches, and its port
meets the divider gate's SE pin with no buffer between them::

    port  scan_mode  input  0  0  0  logic u_clk_div.u_gate.u_gate/SE

The flow's ``buffer_ports`` leaves ``scan_mode`` alone, because the functional SDC holds it. A
buffer there is a layout change, so for release 1.1 the sign-off SDC is release 1.0's again, which
holds ``scan_en`` and ``scan_mode`` at their ports, and the views carry the plain-OpenSTA form
(``constraints/sopris_fse_shift_sta.sdc``). Under sign-off's timer the two forms gave the same slack
within 0.003 ps on every endpoint of run 12's routed database. We stopped the first pass before
its last checks (drc, mutants, faults, goals and record) had reported, and continued at bdc3bad.

Read back in plain OpenSTA (``scripts/read_views.tcl``, netlist and SPEF views), every session found
0 unconstrained endpoints. With release 1.0's shift SDC the same read-back now fails with 10,068, as
a test on this database showed.

.. list-table:: Views read back in plain OpenSTA, worst slack in ps, run 13
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - SS
     - +25.1
     - +32.5
     - +5,381.6
     - +32.5
   * - TT
     - +67.9
     - +18.2
     - +5,558.0
     - +18.2
   * - FF
     - +91.9
     - +7.6
     - +5,640.9
     - +7.6

``make views-compare`` compared every arc of the 12 models at every table point with the block on
the final database. All six corner and mode pairs passed, with every arc within 0.001 ps (2,644
arcs and 23,796 table points in each of the 12 files) against a tolerance of 0.5 ps. ``make views-compare-top`` timed a top with a register on every port at
its budget, once around the models and once around the netlist and SPEF. Model minus netlist slack
was within 1.4 ps for every port group at every corner and mode, except ``rst_n`` setup (3.3 ps at SS,
1.6 ps at FF), whose 10.6 fF load gives the top's flop an input edge beyond the models' 80 ps table.


What failed or went unchecked
-----------------------------

- The release 1.0 final database was not rebuilt on this machine (run 12 stopped before its ECO
  round), so the new views were developed on run 12's routed database and judged on run 13's final
  one.
- Run 13 is one build from an empty ``build/``, but it ran in three ``make signoff`` invocations at
  three commits, as described above. A second clean build of bdc3bad was not run.
- The placement stage's inputs did not list ``flow/spares.tcl``, and the read-back stages took the
  shift models' stamps only through the views stage, so a change to either alone would not have rerun
  its stage. Both were found after the build started and were fixed after the release commit
  (8dd39d1), so the next build's placement and read-back stamps differ from run 13's.
- The clock-pin slew at TT rose from 36.2 to 57.2 ps, under the 60 ps limit. The worst pin is a spare
  flop's (``spare_0_flop_1/CLK``), on an ``axil_clk`` leaf that cluster 0 shares with registers. We did
  not measure the worst register pin apart from the spares.
- The views read in plain OpenSTA differ from sign-off by up to 3.1 ps on port paths at SS (worst hold
  +32.5 against +29.4 ps; TT and FF agree within 0.1 ps), because plain OpenSTA counts the SRAM clock
  pins into the mean clock arrival that the port budgets start from. The 1 ps aim for the shift
  read-back is met at TT and FF and on register paths, not on port paths at SS.
- The shift SDC of the views leaves ``scan_mode`` free, which sign-off's port-buffer rule fails. A
  buffer at the ``scan_mode`` port needs a new layout.
- Not run: the abstract in a top-level route, the top's grid connection through V9, the models in a
  top with a clock tree and top-level wires, and shift through chains stitched at the top.

