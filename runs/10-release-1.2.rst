Runs 14 to 18: release 1.1 rebuilt, and release 1.2 by metal-only ECO
=====================================================================

Release 1.2 changes the specification in two places: AGE_TIMEOUT of 0 turns FST aging off, and ID
reads 0x46530002. The change is made in ``rtl/`` and, on release 1.1's final database, by a metal-only
ECO with the spare cells (``doc/metal_eco.rst``). Run 14 rebuilt release 1.1 as the ECO's base, and run
15 applied the ECO, wrote the views and ran the checks and the sign-off, which failed on one setup
miss. Run 16 carried the fix and ended with its session, run 17 was stopped by a restart of the
machine, and run 18 built release 1.2 from an empty build folder in one make run and was signed off.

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

Run 18: release 1.2 from an empty build folder
----------------------------------------------

``make release-1.2`` ran at commit e5609ff from an empty ``build/`` in one uninterrupted make run at
``ROUTE_THREADS=10``, started at 12:42. Later commits up to the release commit change only documents
and the run records. Nothing else ran on the machine until the sign-off run, beside which the record
run was started.

The base
~~~~~~~~

``make base`` rebuilt release 1.1 from the sources of commit bdc3bad and equals run 13 in every figure
that its stage reports and checks give: setup +9.3 ps at SS and hold -0.9 ps at FF after the route
(extracted), the router's violations after each iteration (13,408, 1,956, 1,217, 19, 1, 1 and 0 in
the route, 13,586, 2,070, 1,321, 18 and 0 in the ECO round), the ECO round's 73 cells and clock trim
(spread 77.3 to 64.3 ps, 10 drivers resized), 0 antenna nets after the ECO round, 56,355 final instances (54,644 and the 1,711
spare cells and ties), core_clk insertion 334.0 ps and skew 63.1, 54.5 and 50.2 ps at SS, TT and FF,
axil_clk 278.9 ps, the farthest nearest spare 25.7 um, and no SLVT cell at any checkpoint (163,482
instances with fill). Run 13's and run 14's build folders were not kept, so the databases could not be
compared byte for byte as in run 14; the sign-off figures of the base were not measured again, since
the sign-off run judges the ECO database.

The ECO
~~~~~~~

``find_points`` found the same nets as in run 15 (way 0 ``_23685_``, way 1 ``_35112_`` inverted, the
decode ``_27894_`` inverted and ``read_execute`` ``_27890_``). ``eco/metal_eco.tcl`` split way 0's gate
in two (4 and 9 loads), took 18 spares, moved the clock pins of the four flops of spare cluster 0 to
``clknet_4_1__leaf_axil_clk_regs`` and touched 41 nets:

.. code-block:: text

    gate               spare              kind   load_um  function
    timeout_any_0      spare_11_nand2_0   nand2      1.0  AGE_TIMEOUT bit 0 or 1 set
    timeout_any_1      spare_11_nand2_1   nand2      0.9  AGE_TIMEOUT bit 2 or 3 set
    timeout_any_2      spare_11_nand2_2   nand2      0.6  AGE_TIMEOUT bit 4 or 5 set
    timeout_any_3      spare_8_nand2_0    nand2     18.4  AGE_TIMEOUT bit 6 or 7 set
    timeout_zero_low   spare_11_nor2_0    nor2      17.4  AGE_TIMEOUT bits 3:0 all 0
    timeout_zero_high  spare_11_nor2_1    nor2      17.0  AGE_TIMEOUT bits 7:4 all 0
    aging_on           spare_12_nand2_0   nand2     22.9  AGE_TIMEOUT not 0
    timeout_zero       spare_11_ao22_1    ao22      17.3  AGE_TIMEOUT is 0
    expired_0          spare_12_ao22_1    ao22      14.9  way 0 expired and aging on (4 loads)
    expired_0_b        spare_45_ao22_0    ao22      16.8  way 0 expired and aging on (9 loads)
    expired_1          spare_12_ao22_0    ao22       9.2  way 1 not expired, or aging off
    read_low_any       spare_9_nand2_2    nand2      3.0  read_word bit 0 or 1 set
    read_id            spare_9_nor2_0     nor2       3.2  read_word is 0 (ID)
    read_id_n          spare_9_nand2_0    nand2     42.0  not a read of ID in progress
    rdata_0_n          spare_9_nand2_1    nand2      0.8  inverse of the new rdata[0]
    rdata_0            spare_9_inv_2      inv        8.6  rdata[0] next state, low at an ID read
    rdata_1_p          spare_11_inv_2     inv       20.9  inverse of the base's rdata[1] next state
    rdata_1            spare_8_nand2_1    nand2     19.0  rdata[1] next state, high at an ID read

    spare flop       clock leaf, base                 clock leaf, ECO                  driver_um  after_um
    spare_0_flop_0   clknet_4_2__leaf_axil_clk_regs   clknet_4_1__leaf_axil_clk_regs        52.5      33.1
    spare_0_flop_1   clknet_4_2__leaf_axil_clk_regs   clknet_4_1__leaf_axil_clk_regs        51.1      31.7
    spare_0_flop_2   clknet_4_2__leaf_axil_clk_regs   clknet_4_1__leaf_axil_clk_regs        55.1      35.7
    spare_0_flop_3   clknet_4_2__leaf_axil_clk_regs   clknet_4_1__leaf_axil_clk_regs        53.6      34.2

``load_um`` is the distance from the spare to the mean place of the pins it drives; the whole table,
with each gate's input nets, is ``build/sopris_fse/metal_eco_spares.txt``, and the 41 rerouted nets
and the tie nets are in ``metal_eco_nets.txt`` beside it. The global-route estimate after the patch
gave setup +67.8 ps at SS (67.0 for the base at the same step).

As in runs 15 and 16, the first incremental detailed route stopped with DRT-1231 on
``u_ctx_store.context_bucket_index[205]$_DFFE_PP_/SI``, the retry with that net's wires destroyed ended
with 20 router markers (16 metal spacing on M1 to M3, 2 shorts on M2 and M4, 1 cut spacing on V3),
and ``eco/metal_eco_clean.tcl`` routed every signal net again from the guides: 1,399, 32 and then 0
violations after the first iterations, 0 router markers and 0 antenna nets at the end, in 44.6 minutes
(peak 25.2 GB). The patch simulation passed on the final netlist (0 of 9,839 points differ), and its
selftest failed the base's netlist (22 points) and a missing netlist as it must.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-eco-timing`` (plain OpenSTA, one corner a session, the 612 endpoints of the patch's nets
and of the two rewired clock leaves, run 18's base against run 18's ECO database):

.. list-table:: Changed paths and whole block, worst slack in ps, base against ECO (run 18)
   :header-rows: 1

   * - Check
     - Base
     - Run 15 (one AO22)
     - Run 18 (split)
   * - Setup at SS, ``fst_probe_ready``
     - +114.0
     - -10.6
     - +61.2
   * - Setup at SS, ``s3_write``
     - +133.8
     - +17.9
     - +81.7
   * - Setup at SS, whole block (plain OpenSTA)
     - +15.2
     - 
     - +18.4
   * - Hold at SS, TT and FF, changed endpoints
     - +43.7, +27.1 and +16.8
     - +43.9, +26.0 and +13.5
     - +44.0, +26.0 and +13.5
   * - Hold at SS, TT and FF, whole block (plain OpenSTA)
     - +34.1, +7.4 and +7.6
     - +34.0, +7.6 and +8.6
     - +33.8, +7.7 and +5.7

Splitting way 0's gate gained 71.8 ps on ``fst_probe_ready`` after extraction, against 58 ps at the
global-route estimate. The worst changed hold endpoints are scan inputs of the AXI4-Lite word
registers on the rewired ``axil_clk`` leaf. The block's worst hold at FF (+5.7 ps,
``u_bucket.table_data_q[7]`` to ``u_fst.g_entry[3].entry[71]/SI``) is a scan path that the patch
does not touch; the full reroute of the signal nets changed its wire.

Own checks on the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Clock tree (``scripts/check_clock_tree.tcl``, final SPEF): core_clk insertion 333.2, 263.9 and
  224.4 ps and skew 61.9, 53.5 and 49.2 ps at SS, TT and FF; axil_clk insertion 278.8 ps and skew
  17.4, 13.1 and 11.3 ps. Pass.
- Spares (``check-spares-final``): 18 used, 1,342 gates and 272 flops free, 0 of 20,977 points
  without a spare of each kind within 30 um. Reach of what is left, the farthest point from the
  nearest free spare of each kind: inv 25.7 um (38.7, 213.7), nand2 26.1 um (21.7, 82.7), nor2
  23.7 um, aoi21 23.9 um, oai21 25.0 um, ao22 26.9 um (37.7, 104.7), xor2 23.9 um, buf 22.5 um, flop
  21.1 um. No kind exceeds 30 um anywhere. Pass.
- Scan shift on the base's chains: 16 of 16. The patch uses no spare flop, so no chain changed.
- Four-state reset check: 3 of 3 on the RTL and 3 of 3 on the ECO netlist.
- SLVT: 0 of 163,482 instances in the ECO database and netlist.
- Patch simulation: 0 of 9,839 points differ; selftest passes.
- Views: GDS, abstract, netlist, SPEF, SDC of each mode and the Liberty models written from the ECO
  database, one corner and mode a session, and read back in 6 of 6 sessions. ``views-compare``: every
  arc of the 6 WC, TC and BC func and shift model pairs within 0.5 ps (0 faults in each).
  ``views-compare-top`` (models against netlist with SPEF, top with a register on every port) is
  within 1.4 ps for every port group at every corner and mode except ``rst_n`` at SS (setup +2.6 ps,
  hold -3.5 ps, the model's slack less the netlist's) and at FF (+1.7 and -1.7 ps). The wider input
  slew index gives the sign ``doc/integration.rst`` (Liberty models) explains: the model sees the
  edge into its lumped pin capacitance, about 20 ps shorter than the block's edge behind the port
  wire's resistance, so its ``rst_n`` setup is now 2.6 ps optimistic at SS where release 1.1's models
  were 3.3 ps pessimistic. Listed in Open items below.

The sign-off run
~~~~~~~~~~~~~~~~

The whole sign-off run inside ``make release-1.2`` (``-j 8``, ``build/signoff/full``) ended so::

    PASS  slack        36 of 36 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 1143 s
    PASS  frozen       12 of 12 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  rtl          7 of 7 items passed, 1423 s
    PASS  faults       18 of 18 items passed, 495 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.025012 hold_slack_ns=0.005745 timed_endpoints=42986 ...
    SIGNOFF PASS sopris_fse: 31 passed; not applicable: antenna, rebuilt, levels

Its ``record`` check compared the figures with release 1.1's record in ``runs/signoff.csv`` and
passed. The worst paths are in ``runs/run18_worst_paths.txt``: setup at SS +25.0 ps on the port path
``axil_rst_n`` to ``u_axil_reset.stage[0]``, hold +30.2 ps at SS and +5.7 ps at FF.

.. list-table:: Run 18 (release 1.2) against run 13 (release 1.1), sign-off run and own checks
   :header-rows: 1

   * - Figure
     - Run 13, release 1.1
     - Run 18, release 1.2
   * - Setup at SS, TT and FF
     - +22.2, not in run 13's record, and +91.5 ps
     - +25.0, +71.0 and +94.2 ps
   * - Hold at SS, TT and FF
     - +29.4, +18.2 and +7.6 ps
     - +30.2, +19.0 and +5.7 ps
   * - core_clk insertion at SS, skew at SS, TT and FF (own check)
     - 334.0 ps; 63.1, 54.5 and 50.2 ps
     - 333.2 ps; 61.9, 53.5 and 49.2 ps
   * - axil_clk insertion and skew at SS
     - 278.9 and 17.4 ps
     - 278.8 and 17.4 ps
   * - Clock-pin slew at TT
     - 57.2 ps (``spare_0_flop_1/CLK``)
     - 36.0 ps (``u_table_port.table_command_read_data[94]/CLK``)
   * - Port skew at SS (core_clk)
     - 25.7 ps
     - 24.7 ps
   * - IR drop on VDD and VSS, power on the reference workload
     - 1.43% and 1.29%, 54.7 mW
     - 1.43% (10.0 mV) and 1.29%, 54.7 mW
   * - Cell area, wire length
     - 8,375.0 um2, 542,508 um
     - 8,375 um2, 542,900 um
   * - Instances (fill included), SLVT
     - 163,482, 0
     - 163,482, 0
   * - Cells added, removed, resized or moved against the base (``frozen``)
     - 
     - 0, 0, 0 and 0; 23,432 nets rerouted
   * - Spares used and left
     - 0; 1,360 gates and 272 flops
     - 18 gates (9 NAND2, 3 NOR2, 4 AO22, 2 INV); 1,342 gates and 272 flops
   * - Farthest nearest spare of any kind
     - 25.7 um (inv)
     - 26.9 um (ao22)
   * - Synthesised cells (the RTL of the release)
     - 42,244
     - 42,476

``--record`` ran on the same database beside the end of the sign-off run (``-j 4``,
``build/signoff/record``, 16:56 to 17:49) and ended in SIGNOFF PASS with 30 checks passing and
``record`` not applicable, after writing the 16 figures of ``runs/signoff.csv`` (setup 0.025012 ns,
hold 0.005745 ns, power 54.6609 mW, wire length 542,904 um and 42,476 synthesised cells are new).
``--release`` then ran on the same database in a run of its own (``-j 8``, ``build/signoff/release``,
17:43 to 18:10, its ``record`` check against the renewed ``runs/signoff.csv``) and ended so::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sopris_fse: 31 passed; not applicable: antenna, rebuilt, levels

Its report marks it a release run with nothing left unrun.

Wall time of run 18
~~~~~~~~~~~~~~~~~~~

From the stage stamps and logs; 10 routing threads, the machine otherwise idle until 16:56, when the
record run started beside the sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Base: platform copy, synthesis, floorplan, power grid
     - 2.4 min
   * - Base: placement with the spare cells
     - 11.5 min
   * - Base: clock tree
     - 4.9 min
   * - Base: global and detailed route, extraction
     - 54.1 min (detailed route 40.7 min, peak 26.4 GB)
   * - Base: ECO round, final extraction
     - 53.6 min (one full detailed route of 46.9 min, peak 26.1 GB)
   * - Base: clock tree checks and spare check
     - 4.6 min
   * - Base, whole
     - 131 min (run 14: 170.7 min, beside scratch sessions)
   * - Synthesis of the release 1.2 RTL, find_points
     - 2.3 min
   * - ECO patch and two incremental routes (DRT-1231 in the first, 20 markers after the second)
     - 48.9 min
   * - Full route of the signal nets from the guides, final extraction
     - 48.9 min (detailed route 44.6 min, peak 25.2 GB)
   * - Patch simulation and selftest, extraction, GDS
     - 2.5 min
   * - Views, one corner and mode a session, and their read-back
     - 15.0 min
   * - Own checks (clock tree, spares, scan shift, four-state reset twice)
     - 9.5 min
   * - Whole sign-off run (``-j 8``)
     - 34.5 min
   * - ``make release-1.2``, whole (view comparisons and changed-path timing beside the sign-off run)
     - 5 hours 0 minutes

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The incremental route failed as in runs 15 and 16: the first call stopped on DRT-1231 at a pin
  whose net the patch does not touch, and the second left 20 markers, so the ECO ends with a full
  route of every signal net from the global route's guides (23,432 nets rerouted, ``frozen``'s
  count). Only metal and vias change, and no cell moves, but the wires of nets far from the patch are
  new, so the whole block's timing was judged again, not only the changed paths. The hold at FF fell
  from +7.6 to +5.7 ps on a scan path that the patch does not touch.
- ``rst_n`` through the Liberty models is 2.6 ps optimistic for setup and 3.5 ps pessimistic for
  hold at SS against the netlist view (1.7 ps each way at FF), because the model carries the port
  wire's load as a lumped pin capacitance and sees a shorter edge than the block does. Release 1.1's
  models were 3.3 ps pessimistic for setup there. The difference stays inside ``rst_n``'s 298 ps of
  setup slack in the top with a register on the port, but a top that times ``rst_n`` close to its
  budget should time it against the netlist view (``doc/integration.rst``).
- The base's databases were not compared byte for byte with run 13's or run 14's, whose build folders
  are gone; the figures above were compared instead, and all are equal.
- The sign-off run's timing of paths through the SRAMs stays an estimate (typical views only).
