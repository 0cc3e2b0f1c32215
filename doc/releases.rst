Releases
========

Sopris-FSE has been released seven times, each from one commit whose sign-off run (``--release``) ended
in SIGNOFF PASS. Release 1.0 is the first signed-off layout. Release 1.1 keeps its RTL and adds spare
cells and new hand-off views. Release 1.2 changes the specification in two places, through the RTL and a
metal-only ECO on release 1.1's final database. Release 1.3 takes release 1.2's RTL with SRAM clock
gates into a new layout for power. Release 1.4 mends the loss of a table command at an AXI4-Lite reset
and lays the block out again. Release 1.5 keeps a waiting table command over any sequence of resets and
trims the clock tree's upper buffers. Release 1.6 keeps a table command in progress at an AXI4-Lite
reset too, so every accepted command is kept over any sequence of resets. Releases 1.0 to 1.2, 1.5 and
1.6 are signed off. Releases 1.3 and 1.4 are not: the project's own clock check reads core_clk
insertion over its 350 ps target in both, and the design is signed off only when the sign-off command
and the project's own checks all pass.

Release 1.6
-----------

Release 1.6 keeps a TABLE_CMD write that release 1.5 could still lose: a command issued to the core
with the core running, cut off by an AXI4-Lite reset and then caught by a core reset before it reached
its macro. At the AXI4-Lite reset such a command now moves to a second store, the abandoned store, which
issues it again after that core reset; it does not set TABLE_BUSY, and a new command waits for it
(commit d70b619; interface document, Resets and Table access). Every TABLE_CMD write accepted before a
reset is then carried out, whatever resets follow. Run 27 built d70b619 from an empty build folder with
``make signoff`` (``runs/14-release-1.6.rst``); its sign-off run failed ``faults`` (two patches no
longer applied, remade in 5bd5976) and ``record`` (figures moved with the store). On the same database
at 5bd5976, ``signoff run --record`` and then ``signoff run --release`` each ended in SIGNOFF PASS (29 passed, then 30 passed with ``record`` 18 of 18).
Run 27 reads 35.06 mW on the workload, setup +7.5, +65.6 and +92.8 ps and hold +27.0, +17.1 and +5.9
ps at SS, TT and FF, and core_clk insertion of 330.7 ps at SS with 64.5 ps of skew. The release commit
4e1ab70 holds the recorded figures; its layout stages read the same files as d70b619's. Run 28 built
it from an empty build folder (a worktree moved to 4e1ab70 from 5bd5976 during routing) and repeated
run 27's layout exactly, with make status 0 and SIGNOFF PASS.

Release 1.5
-----------

Release 1.5 keeps a TABLE_CMD write accepted before a reset if it is not yet on its way to its macro
at an AXI4-Lite reset; a command issued with the core running and cut off by an AXI4-Lite reset is lost
to a core reset that comes before its macro access (mended in release 1.6). While a command is held
over an AXI4-Lite reset, TABLE_BUSY stays set and further table register writes are refused, and a reset of
both domains no longer empties the store (commit f3d88b1; interface document, Resets). The store's
valid flag and the command mark are pairs of 32-bit registers, since synthesis had folded release 1.4's
constant codes into one flop each. The ECO round's clock trim now tries every buffer above the latest
leaf up to the pin root, and the last Vt step keeps core_clk insertion within its limit (71e2b9d).
Run 25 built it from an empty build folder with ``make signoff`` (``runs/13-release-1.5.rst``); its
sign-off run passed all 30 checks, ``record`` included, and ``signoff run --record`` (29
passed) and then ``signoff run --release`` (30 passed) each ended in SIGNOFF PASS on the same
database. Run 25 reads 34.82 mW on the workload, setup +4.7, +66.1 and +98.3 ps and hold +27.9, +18.2
and +4.5 ps at SS, TT and FF, and core_clk insertion of 343.2 ps at SS with 65.8 ps of skew. Commit
dd477cf, the release commit, makes ``make signoff`` judge the clock limits on the final database
alone; the tree stage read 402.5 ps before the trim. Run 26 built dd477cf from an empty build folder
(``make release-1.5`` does the same in a worktree) and repeated run 25 exactly, with make status 0.

Release 1.4
-----------

Release 1.4 keeps a TABLE_CMD write that an AXI4-Lite reset used to lose: a command accepted but not
yet on its macro when the reset is seen is held with its table, row, data and direction, and issued
once the core is out of reset (commit 3990389; interface document, Resets). Its flow routes the clock
tree's nets above the leaves on M6 and M7, gives the ECO round's clock trim an insertion aim, and gives
a register that the tree builder hangs on a buffer above the leaves a leaf buffer of its own
(efdd7c0). Run 24 built commit efdd7c0 from an empty build folder in one make run
(``make release-1.4``), and its run record is ``runs/12-release-1.4.rst``. That make run's sign-off
run passed every check but ``record`` (cell area, cells, endpoints and wire length moved from release
1.3's recorded figures with the held store); ``signoff run --record`` then passed 29 checks and
wrote ``runs/signoff.csv``, and ``signoff run --release`` passed 30, each a run of its own on the
same database. Run 24 reads 34.78 mW on the workload, setup +4.9, +55.3 and +83.2 ps and hold +28.7,
+15.0 and +4.7 ps at SS, TT and FF.

Release 1.4 is **not signed off**. The own clock check reads 360.3 ps of core_clk insertion at SS
against 350 ps, and the miss stands in ``signoff/pending`` under ``clock_tree`` with its cause: the ECO
round's trim reached 353.7 ps, and the last Vt step put the clock leaf of ``u_axil_reset.stage[0]`` on
RVT to pass setup from ``axil_rst_n``, which made a spare flop on that leaf the latest sink. Every other
target is met (README, Targets).

Release 1.3
-----------

Release 1.3 clocks each SRAM through a clock gate of its own to save power (*Floorplan and power
grid*, Power). It was built at commit a2889c7 by run 22 from an empty build folder in one make run
(``make release-1.3``), and its run record is ``runs/11-release-1.3.rst``. It is **not signed off**:
its sign-off runs passed, but the own clock check reads core_clk insertion over the target (below). That make
run's sign-off run passed every check but ``record`` (power and wire length moved from release 1.2's
recorded figures); ``signoff run --record`` then passed 29 checks and wrote ``runs/signoff.csv``, and
``signoff run --release`` passed 30, each a run of its own on the same database. Run 22 reads 34.61 mW
on the workload, setup +5.5, +58.8 and +86.3 ps and hold +19.7, +11.1 and +5.3 ps at SS, TT and FF.
Commit a2889c7 adds a last Vt step after the final extraction (``flow/vt_final.tcl``), which swapped
one clock leaf buffer to RVT and took setup at SS from -5.0 to +3.7 ps in its own timing. The own
clock check reads 360.1 ps of core_clk insertion at SS against 350 ps, so release 1.3 is not signed
off; release 1.4 carries the same miss (360.3 ps), listed in ``signoff/pending``.

Before it, run 20 built commit 8f86ad2 from an empty build
folder in one make run, and its sign-off run ended in SIGNOFF FAIL with 28 checks passing. The power on
the workload is 34.61 mW, against 54.66 mW for release 1.2 and the 49.2 mW goal. Two port paths from
``axil_rst_n`` miss, setup at SS by 5.2 ps into ``u_axil_reset.stage[0]`` and hold at FF by 0.5 ps into
``u_both_reset.stage[0]``, after the ECO round's hold repair. The own clock check reads 356.4 ps of
core_clk insertion at SS, over the 350 ps target. The record and release runs were not made.

Run 21 built commit 00aa007 the same way, with the ECO round choosing each hold leftover's delay cell
by trial and a buffer at the clock trunk's end. Its sign-off run ended in SIGNOFF FAIL with 28 checks
passing: setup at SS misses by 11.8 ps into ``u_axil_reset.stage[0]`` from ``axil_rst_n``, every hold
passes, and power is 34.59 mW. The round had judged the port paths against another reference register
than sign-off's (its SDC was read before the SPEF, with both corners loaded); commit 9bc100f reads it
after. The trunk-end buffer raised insertion to 369.0 ps and was taken out (d654156). Both commits are
in run 22.

Release 1.2
-----------

Release 1.2 is **signed off at commit e5609ff**, which run 18 built. The commits after it change
only documents, run records and ``runs/signoff.csv``, which the record run renewed. The run record
is ``runs/10-release-1.2.rst``.

.. list-table:: Release 1.2 targets against run 18
   :header-rows: 1
   :widths: 38 18 44

   * - Target
     - Limit
     - Run 18
   * - Setup at SS, TT and FF (sign-off run)
     - 0 ps
     - +25.0, +71.0 and +94.2 ps; the changed paths +61.2 ps at SS (``fst_probe_ready``, +114.0 in
       the base)
   * - Hold at SS, TT and FF (sign-off run)
     - 0 ps
     - +30.2, +19.0 and +5.7 ps
   * - Only metal and vias changed (``frozen``: base layers, placement, ports, pins, pin order,
       outline, grid layers)
     - unchanged
     - 12 of 12 items pass; 0 cells added, removed, resized or moved
   * - Patched netlist equal to the resynthesised RTL
     - proved
     - ``equiv`` 6 of 6, and 0 of 9,839 points differ in ``eco/check_patch.py``
   * - Router markers, DRC, LVS
     - none
     - 20 after the incremental route, 0 after the full route of the signal nets; ``routing``,
       ``drc`` and ``lvs`` pass
   * - Clock insertion and skew at SS (core_clk; own check)
     - 350 and 80 ps
     - 333.2 and 61.9 ps (53.5 and 49.2 ps skew at TT and FF)
   * - Clock-pin slew at TT
     - 60 ps
     - 36.0 ps (57.2 ps in release 1.1)
   * - Spares of each kind within 30 um after the ECO
     - as release 1.1
     - 18 used, every kind within 26.9 um of every point
   * - Scan shift, four-state reset on the ECO netlist, SLVT
     - 16, 3, 0
     - 16 of 16, 3 of 3, 0 of 163,482
   * - Bench on the ECO netlist, new runs included; mutants; faults; coverage
     - all pass, 85% and 70%, all, 90%
     - ``gatesim`` 24 of 24, mutants 100%, ``faults`` 18 of 18, lines 99.7% and branches 99.6%
   * - IR drop, power, port skew
     - 3%, none, 58.8 ps
     - 1.43% (10.0 mV), 54.7 mW, 24.7 ps

It changes the specification in two places. An AGE_TIMEOUT of 0 disables aging, and ID reads
0x46530002 (interface document, Registers and Requests that meet). The change is made in ``rtl/``
and, on release 1.1's final database, by a metal-only ECO that uses 18 spare gates and changes only
metal and via layers (*Release 1.2 metal-only change*). Compared with release 1.1, it also moves the
clock pins of the four spare flops of cluster 0 to a nearer ``axil_clk`` leaf (clock-pin slew at TT
36.0 ps, from 57.2), and its Liberty models have an input slew index of 5 to 320 ps.

How it is built
~~~~~~~~~~~~~~~

Release 1.2 is built by ``make release-1.2`` at commit e5609ff, which builds the base from release
1.1's commit and then the ECO on its final database:

- ``make base`` rebuilds release 1.1's final database from the sources of commit bdc3bad. They are
  taken from the repository's history by ``git archive`` into ``build/base/src``, whose make runs
  with ``build/base/build`` as its build folder and ``ROUTE_THREADS=10``, through the ECO round, the
  clock tree checks and the spare check. A shallow clone lacks the commit and cannot build it.
- ``make metal-eco`` applies the metal-only ECO to the base's final database. It routes
  incrementally, and routes every signal net again from the guides if router markers are left.
- ``metal-eco-check`` and its selftest simulate the patch against the resynthesised RTL.
- The GDS and views are written from the ECO database, and the project's own checks and the whole
  sign-off run follow. The before-and-after timing of the changed paths (``metal-eco-timing``) and
  both view comparisons run beside the sign-off run.

At commit e5609ff, ``rtl/`` holds the release 1.2 RTL, so ``make signoff`` there builds that RTL
through the whole flow and gives a new layout. That layout is not release 1.2, and its sign-off run
fails the ``[frozen]`` check against release 1.1's database.

Run 18
~~~~~~

Run 18 was ``make release-1.2`` from an empty ``build/`` in one uninterrupted run at
``ROUTE_THREADS=10``. It ran from 12:42 to 17:43 (5 hours), with the sign-off run ending at 17:35
and the view comparisons beside it at 17:43, and ended with status 0. The base it rebuilt from
release 1.1's sources gave every figure of run 13.

On the ECO database the whole sign-off run ended in SIGNOFF PASS with 31 checks passing. Among them
were ``frozen`` (12 of 12, with no cell added, removed, resized or moved), ``equiv`` and ``rtl``
against the new RTL, ``gatesim`` (24 of 24 on the ECO netlist, the new runs included), ``slack``
(setup +25.0 ps at SS), ``routing``, ``drc``, ``lvs``, ``mutants``, ``faults`` (18 of 18) and
``record``. Then ``signoff run signoff/sopris_fse.toml --record`` (SIGNOFF PASS, 30 passed) wrote
``runs/signoff.csv``, and ``--release`` ended in SIGNOFF PASS with 31 checks passing.

Every project check passes on the ECO database. These are the patch simulation and its selftest,
the clock tree, the spare check, scan shift, the four-state reset check on the RTL and the ECO
netlist, the SLVT check, the views' read-back and ``views-compare``.

Runs 15 to 17
~~~~~~~~~~~~~

Run 15, the first ECO, used one AO22 for way 0's 13 loads. Its sign-off run failed ``slack``
(-10.6 ps at SS), a setup miss of 10.6 ps at ``fst_probe_ready``. The patch now doubles a gate
that takes more than six loads and splits the loads by place, which gave that path +61.2 ps after
extraction. Runs 16 and 17 ended without figures, at a session's end and at a restart of the
machine.

Open items at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have typical views only, so the figures marked as estimates and the Liberty models are
  estimates.
- ``rst_n`` through release 1.2's models is 2.6 ps optimistic for setup at SS against the netlist
  view (run 18, ``make views-compare-top``), since a Liberty pin capacitance cannot carry the
  shielding of the port wire (*Integration notes*, Models in a top).
- The views' shift SDC differs in form from sign-off's, because ``scan_mode`` meets the divider
  gate's test enable without a buffer at the port, and a buffer needs a new layout (*Integration
  notes*, Shift in plain OpenSTA).
- The views read in plain OpenSTA differ from sign-off by up to 3.1 ps on port paths at SS (hold
  +32.5 against +29.4 ps). The port budgets count from the mean clock arrival, which plain OpenSTA
  takes with the SRAM clock pins in (*Integration notes*, Port budgets).
- The abstract and models have not been used in a top-level run.

Release 1.1
-----------

Release 1.1 keeps release 1.0's frozen RTL, targets and locked limits, and changes the layout and
the hand-off views:

- 68 clusters of spare cells (20 gates, 4 scan flops and a tie each) for metal-only ECOs are placed
  in free sites after legalisation, so that no design cell moved (*Floorplan and power grid*, Spare
  cells). ``make check-spares`` holds every point of the standard-cell area to a spare of each kind
  within 30 um.
- Liberty models are written from the block's own timing by ``scripts/liberty_model.tcl``. There is
  a max and a min file for each corner and mode, func and shift, with arcs on every signal port (the
  AXI4-Lite ports against ``clk``), the SDC's derates, no driving cell, and ``VDD`` and ``VSS`` as
  supply pins. ``make views-compare`` compares every arc with the block, and
  ``make views-compare-top`` times a top with a register on every port around the model and around the
  netlist.
- The shift SDC of the views is a form that plain OpenSTA times through the clock gates
  (``constraints/sopris_fse_shift_sta.sdc``). With the old form, plain OpenSTA left 10,068 endpoints
  unconstrained and read false hold misses. The read-back now fails on any unconstrained endpoint.
  Sign-off keeps the old form, which holds ``scan_mode`` at its port (*Integration notes*).
- The abstract check holds every pin to a routing track of its layer.

Sign-off
~~~~~~~~

Release 1.1 was **signed off at commit bdc3bad**. It was built by ``make signoff ROUTE_THREADS=10``,
and then ``signoff run signoff/sopris_fse.toml --record`` and ``--release`` were run on the
database, each in a run of its own. On run 13's database the ``--release`` run ended in SIGNOFF PASS
with 30 checks passing, after the ``--record`` run (SIGNOFF PASS, 29 passed) had written
``runs/signoff.csv``.

The sign-off run inside ``make signoff`` passed every check but ``record`` (29 passed), which holds
the main figures within 2% of ``runs/signoff.csv``. That file then held release 1.0's figures, and
the spare cells add 3.0% of cell area, as planned (8,375.0 um2 against release 1.0's recorded
8,130.7, +3.0%). The record was therefore renewed in a run of its own, as the sign-off tool asks
after a change that moves the figures.

Every project check passes on the database. These are the clock tree at every corner, the spare
cells, scan shift, the four-state reset check, the SLVT check and the views' read-back and
comparison. ``signoff/pending`` is empty. Later commits change only documents, the run records and
the stage input lists of placement and read-back (8dd39d1).

Run 13
~~~~~~

Run 13 built release 1.1 from an empty ``build/``. It started ``make signoff ROUTE_THREADS=10`` at
commit 1d14985 and was stopped after the ECO round, then continued at 2a959ef and at bdc3bad, which
change only the views, their checks and the shift SDC of the views and of sign-off. Every stage up
to the ECO round was found up to date by content. The run record is ``runs/09-release-1.1.rst``.

On a machine shared with other sessions, run 13 took 2 hours 49 minutes to the ECO round's extracted
database (placement 13, route 81, ECO round 67 minutes).

.. list-table:: Targets against measured results, run 13 (release 1.1, commit bdc3bad)
   :header-rows: 1
   :widths: 30 18 24 28

   * - Target
     - Limit
     - Measured
     - Source
   * - Zero-contention latency of the reference lookup
     - 15 cycles
     - 15 cycles
     - sign-off run
   * - Cycles per lookup times contexts
     - 64
     - 3.27 x 8 = 26
     - sign-off run
   * - Bench runs, mutants caught, review faults caught
     - all pass, 85% and 70%, all
     - 15 of 15, 30 of 30 and 20 of 20 in control logic, 12 of 12
     - sign-off run
   * - Line and branch coverage
     - 90%
     - 99.7%, 99.6%
     - sign-off run
   * - Design review cases R1 to R15
     - each with a passing test or run
     - R1 to R7 and R10 to R15 pass in the bench, R8 and R9 in the flow
     - ``doc/design_review.rst``
   * - SLVT instances in any checkpoint netlist
     - 0
     - 0 at every checkpoint (163,482 instances with fill)
     - ``scripts/check_slvt.tcl``
   * - Setup at SS, 0.63 V, 100 C (estimate where SRAMs are on the path)
     - 0 ps
     - +22.2 ps (+9.3 ps before the ECO round)
     - sign-off run
   * - Hold at SS, TT and FF (estimate where SRAMs are on the path)
     - 0 ps
     - +29.4, +18.2 and +7.6 ps
     - sign-off run
   * - Clock insertion at SS (core, divided; SRAM pins among the sinks)
     - 350 ps, 420 ps
     - 334.0 ps and 278.9 ps, final, extracted
     - ``scripts/check_clock_tree.tcl``
   * - Clock skew at SS, TT, FF (SRAM pins among the sinks)
     - 80 ps
     - 63.1, 54.5 and 50.2 ps
     - ``scripts/check_clock_tree.tcl``
   * - Clock-pin slew at TT
     - 60 ps
     - 57.2 ps, at a spare flop's clock pin
     - sign-off run
   * - Detailed routing, DRC, LVS
     - no violation
     - 0 router markers after the route and the ECO round, routing, drc and lvs pass
     - sign-off run, route and ECO logs
   * - Outline
     - die area 37,184 to 37,186 um2
     - die 172.152 x 216.000 um, 37,185 um2, core 167.832 x 211.680 um
     - goals check, sign-off run
   * - Pins by edge, layer and track, abstract obstructions, supply pins
     - as planned
     - 30 of 30 abstract items (668 of 668 pins on tracks), all 66 floorplan items
     - ``scripts/check_lef_pins.tcl``, ``check_floorplan.tcl``
   * - Scan shift through every chain
     - all 16
     - 16 of 16 on the final netlist, no spare flop on a chain
     - ``scripts/scan_shift.sh``
   * - No unknown control output after reset, each release order
     - 3 of 3
     - 3 of 3
     - ``scripts/xcheck.sh``
   * - Static IR drop per rail (estimate, SRAM power)
     - 3%
     - 1.43% on VDD (10.0 mV), 1.29% on VSS, 54.7 mW on the reference workload
     - sign-off run
   * - Placed instances (spare cells counted apart)
     - about 48,000
     - 46,883 after placement, 54,040 after the tree, 54,644 final, each without the 1,700
       spare cells and ties (233.0 um2, 3.4% of the cell area) and the 11 spare clock buffers
     - flow summaries
   * - Spare cells for metal-only ECOs
     - 20 gates and 4 flops within 30 um of every point
     - 68 clusters, 1,360 gates and 272 flops; every point of 20,977 sampled every 1 um has them, the farthest nearest spare 25.7 um away
     - ``scripts/check_spares.tcl``
   * - Liberty models against the block, every arc at every table point
     - within 0.5 ps
     - every arc within 0.001 ps, 12 of 12 models, 2,644 arcs and 23,796 table points each
     - ``make views-compare``
   * - Views read back in plain OpenSTA, both modes, every corner
     - no unconstrained endpoint, hold as sign-off
     - 0 unconstrained endpoints in 6 of 6 sessions, hold +32.5, +18.2 and +7.6 ps at SS, TT and FF in both modes
     - ``scripts/read_views.tcl``

Every figure is from run 13 unless the row names another run. Figures that rest on the SRAMs'
typical-only models are estimates: setup and hold wherever an SRAM is on the path, clock insertion
and skew where SRAM pins are sinks, power and IR drop. The SDC's 10% derate on SRAM cell delays and
5% on every other cell and net stand in for the missing corners.

Release 1.0
-----------

Release 1.0 was **signed off at commit 914c985**, built by run 10 (and repeated by run 11). The run
record is ``runs/08-release.rst``. It was built by ``make signoff ROUTE_THREADS=10``, and then
``signoff run signoff/sopris_fse.toml --record`` and ``--release`` were run on the database, each in
a run of its own. The sign-off run inside ``make signoff``, the release run and the record run each
ended in SIGNOFF PASS with 30 checks passing.

Run 10 took 1 hour 50 minutes (placement 6 minutes, route 38, ECO round 34, own checks and sign-off
22). The same build at commit 911ef67, from a fresh checkout on another machine of the same kind,
took 3 hours 4 minutes (placement 12, route 66, ECO round 52, own checks and sign-off 40) and gave
the same SIGNOFF PASS with 30 checks passing.

Release 1.0 stays buildable from commit 914c985. Run 12 rebuilt it to routing on this machine with
the same figures.
