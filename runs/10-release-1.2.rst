Runs 14 to 18: release 1.1 rebuilt, and release 1.2 by metal-only ECO
=====================================================================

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

Run 15: release 1.2
-------------------

``make release-1.2`` started at 20:13 at commit 9b21295 on run 14's build folder (every base stage
up to date by content). The ECO's points and patch were as in the trials on run 13's database:

.. code-block:: text

    find_points: way 0 expired + _23685_
    find_points: way 1 expired - _35112_
    find_points: read_word[13:2] zero - _27894_, read_execute _27890_
    find_points: 17 gates, 4 moves

``eco/metal_eco.tcl`` took 17 spares (9 NAND2, 3 NOR2, 3 AO22, 2 INV in clusters 8, 9, 11, 12 and 45),
moved the clock pins of the four flops of spare cluster 0 from ``clknet_4_2__leaf_axil_clk_regs`` to
``clknet_4_1__leaf_axil_clk_regs`` (their leaf driver 31.7 to 35.7 um away instead of 51.1 to 55.1 um)
and destroyed the wires of 40 nets. The table of spares used is
``build/sopris_fse/metal_eco_spares.txt``; its rows are in ``doc/metal_eco.rst``.

Three attempts were needed:

- At 9b21295 the detailed route stopped after 30 minutes with DRT-1231 on
  ``u_ctx_store.context_bucket_index[205]$_DFFE_PP_/SI``, and the script's retry could not find that
  pin, because the router prints the brackets escaped already. Fixed in 5dd0dda.
- At 5dd0dda the route stopped at the same pin, the retry destroyed that net's wires, and the second
  route ended after 64 iterations with 19 router markers: three shorts (``clknet_4_2__leaf_axil_clk_regs``
  and ``_00149_`` against VDD on M4, ``eco_timeout_zero_high`` against ``_37564_`` on M2) and 16
  spacing marks between clock trunk nets (``axil_clk``, ``clk_pin_root_net``, ``clknet_0_axil_clk_regs``
  and others, which carry a double-spacing rule) and the rails on M1 and M2. The count stayed at 19
  from the 3rd iteration to the 64th.
- At 1e61fe8 ``eco/metal_eco_clean.tcl`` routes every signal net again from the global route's guides,
  as the flow's ECO round does, when the incremental route leaves markers.

The full route at 1e61fe8 ended with 0 router markers and no antenna violation, in 47.8 minutes
(peak 25.5 GB), like the ECO round of run 14 (13,586, 2,070, 1,321, 18, 0 there; here 2,168 after the
second iteration and 1,333 after the third). ``eco/check_patch.py`` then passed on the final netlist (0
of 9,839 points differ) and its selftest failed the base's netlist and a missing one as it must. No
cell differs from the base, and the final netlist holds no SLVT cell (163,482 instances).

The GDS, the views with their read-back, and the project's own checks then passed on run 15's
database: the clock tree at every corner (core_clk insertion 334.9 ps and skew 64.0, 55.2 and 50.2 ps
at SS, TT and FF; axil_clk 278.9 and 17.5 ps), the spare check with 17 spares used and every kind of
free spare within 26.1 um of every point (NAND2 the farthest, at 21.7, 82.7 um; no point beyond
30 um), scan shift 16 of 16 on the base's chains, the four-state reset check 3 of 3 on the RTL and on
the ECO netlist, and the SLVT check (0 of 163,482).

The timing of the changed paths (``make metal-eco-timing``, plain OpenSTA, one corner a session, 612
endpoints of the patch's nets and of the two rewired clock leaves) shows the miss:

.. list-table:: Changed paths, worst slack in ps, run 14 (base) against run 15
   :header-rows: 1

   * - Check
     - Base
     - Run 15
   * - Setup at SS, ``fst_probe_ready``
     - +114.0
     - -10.6
   * - Setup at SS, ``s3_write``
     - +133.8
     - +17.9
   * - Hold at SS, TT and FF, changed endpoints
     - +43.7, +27.1 and +16.8
     - +43.9, +26.0 and +13.5
   * - Hold at SS, TT and FF, whole block
     - +34.1, +7.4 and +7.6
     - +34.0, +7.6 and +8.6

One AO22x1 spare drove all 13 loads of way 0's comparison (13.4 fF, a 210 ps edge, 126.7 ps of delay),
and the inverter after it took 66.7 ps from that edge::

    13   13.4  210.2  126.7 1047.2 ^ spare_45_ao22_0/Y (AO22x1_ASAP7_75t_R)
     2    1.9   64.7   66.7 1113.9 v _65823_/Y (INVx1_ASAP7_75t_R)
    ...
                             -10.6   slack (VIOLATED)

The global-route estimate of the trials had given this path +150.7 ps, 161 ps more than extraction,
so the trial did not show the problem. The whole sign-off run (inside ``make release-1.2``, on run 15's
database) agrees: ``slack`` fails on that one endpoint, setup/func/SS -0.010552 ns, 1 of 21,177
endpoints.

The sign-off run ended so::

    FAIL  slack        35 of 36 items passed, 289 s
            fail setup/func/SS: -0.010552 ns (at least 0), u_fst.read_result[22]$_DFF_P_/QN to u_fst.fst_probe_ready$_SDFF_PN0_/D; 1 of 21177 endpoints miss, by 0.01055 ns in all
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: -0.010552, recorded as 0.02216 (within 0.0235)
    SIGNOFF FAIL sopris_fse (not signed off): 29 passed; failed: slack, record; not applicable: antenna, rebuilt, levels

Every other check passed, among them ``frozen`` (12 of 12), ``equiv`` and ``rtl`` against the new
RTL, ``gatesim`` (24 of 24, the new runs on the ECO netlist included), ``routing``, ``drc``, ``lvs``,
``mutants`` and ``faults`` (18 of 18). Its figures against run 13:

.. list-table:: Run 15 against run 13, sign-off run
   :header-rows: 1

   * - Figure
     - Run 13, release 1.1
     - Run 15
   * - Setup at SS
     - +22.2 ps
     - -10.6 ps
   * - Hold, worst corner (FF)
     - +7.6 ps
     - +8.6 ps
   * - core_clk insertion and skew at SS (own check)
     - 334.0 and 63.1 ps
     - 334.9 and 64.0 ps
   * - Clock-pin slew at TT
     - 57.2 ps
     - 36.5 ps
   * - Port skew
     - 25.7 ps
     - 25.3 ps
   * - IR drop on VDD, power
     - 1.43%, 54.7 mW
     - 1.43% (10.0 mV), 54.7 mW
   * - Cell area, wire length
     - 8,375.0 um2, 542,508 um
     - 8,375 um2, 542,860 um
   * - Spares used and left
     - 0 and 1,632 gates and flops
     - 17 gates used, 1,343 gates and 272 flops left
   * - Synthesised cells
     - 42,244
     - 42,476

``--record`` was started beside the sign-off run and stopped once the miss was known, so that
``runs/signoff.csv`` keeps release 1.1's figures, and ``--release`` was not run. The changed-path
report ran once; ``views-compare`` and ``views-compare-top`` were stopped before they ended, so the
new slew index has been compared only on run 13's WC func models (every arc within 0.001 ps,
``doc/integration.rst``). Worst paths of the sign-off run are in ``runs/run15_worst_paths.txt``. The
layout picture stays run 13's, since the cells are the same.

Wall time of run 15 (10 threads, beside scratch sessions and the sign-off runs):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Base, points, patch (the run at 5dd0dda: two incremental routes of 30 and 24 minutes)
     - 62 min
   * - Full route of the signal nets (1e61fe8)
     - 53 min (detailed route 47.8 min, peak 25.5 GB)
   * - Patch simulation and selftest, extraction, GDS, views and read-back
     - 17 min
   * - Own checks (clock tree, spares, scan shift, four-state reset twice)
     - 10 min
   * - Whole sign-off run (``-j 8``, a record run beside it for its first 12 minutes)
     - about 34 min

Run 16
------

Commit acf54f7 doubles a patch gate that takes over more than six loads and splits its loads by place.
A trial on run 14's database at the global-route estimate gave the critical path 208.5 ps against
150.7 ps with one AO22 (the two copies take 4 and 9 loads). ``make metal-eco FINAL_STAGE=metal-eco
ROUTE_THREADS=10 RELEASE_INPUTS_BUILT=1`` was started at 23:22 on run 15's build folder. Its patch has
18 spares (way 0's term on ``spare_12_ao22_1`` with 4 loads and ``spare_45_ao22_0`` with 9). The
incremental route stopped once at the same DRT-1231 pin as in run 15, and the second route ended at
00:33 with 20 router markers (17 metal spacing, 2 shorts, 1 cut spacing), so the clean-up stage's full
route started then. The session ended during that full route, and the build folder did not survive
it, so run 16 has no extracted figures.

Run 17 was ``make release-1.2`` from an empty ``build/`` at commit e5609ff. A restart of the machine
stopped it during the base's detailed route, so it gave no figures either.
