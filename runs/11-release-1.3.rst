Runs 19 to 22: release 1.3, SRAM clock gates for power
=========================================================

Release 1.3 takes release 1.2's RTL through the whole flow again and lowers its power on the reference
workload. Run 19 built the release 1.2 RTL as it stood (commit d406197) from an empty build folder and
gave the baseline. Run 20 built release 1.3, with a clock gate in front of each SRAM, from an empty
build folder in one make run. Both ran at 8 threads, and 10 in the two routing stages.

Run 19: the baseline
--------------------

``make signoff`` ran from 19:07 to 21:41 at commit d406197 and built every stage through the views.
It then stopped in the recipe of the ``signoff`` target itself, before the own checks and the
sign-off run: a comma in the message of ``$(if ...)`` split the shell text, and bash met an
unmatched quote. Commit 8f86ad2 writes the recipe without ``$(if ...)``. The sign-off power check
then ran alone on the routed database (``signoff run --only power --out build/signoff/power``):
54.728 mW, against 54.661 mW in run 18. The other sign-off checks were not run on run 19.

.. list-table:: Power of run 19 by class (``scripts/power_report.py``, mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
   * - SRAM macros, Liberty
     - 11
     - 25.185
     - 0.084
     - 1.418
     - 26.687
   * - SRAM macros, fixed
     - 11
     -
     -
     -
     - 16.500
   * - clock buffers and inverters
     - 392
     - 2.901
     - 3.221
     - 0.002
     - 6.124
   * - registers
     - 9,815
     - 2.948
     - 0.139
     - 0.028
     - 3.114
   * - logic and data buffers
     - 152,557
     - 0.418
     - 0.893
     - 0.008
     - 1.319
   * - clock gates
     - 735
     - 0.683
     - 0.222
     - 0.006
     - 0.911
   * - dummy loads of the tree builder
     - 175
     - 0.073
     - 0.000
     - 0.000
     - 0.073

The sign-off check's own split is 7.108 mW clock, 3.114 sequential, 1.319 combinational and 43.187
macro, or 32.207 internal, 4.558 switching and 1.462 leakage. Every SRAM takes 2.29 mW of internal
power at its clock pin, two edges in every cycle, whatever its chip enable does:

.. code-block:: text

   macro                               internal switching leakage  total clk edges/cycle ce duty we duty
   u_bucket.g_group[0].u_ram.u_macro      2.289     0.001   0.129  2.420           2.000   0.106   0.001
   u_fst.u_key_ram0.u_macro               2.290     0.003   0.129  2.422           2.000   0.290   0.080
   u_fst.u_key_ram1.u_macro               2.290     0.006   0.129  2.424           2.000   0.235   0.025
   u_fst.u_result_ram.u_macro             2.290     0.002   0.129  2.420           2.000   0.998   0.132
   u_rule.u_acl_ram.u_macro               2.290     0.017   0.129  2.435           2.000   0.105   0.000
   u_trie.u_bank0.u_macro                 2.290     0.009   0.129  2.428           2.000   0.214   0.004
   u_trie.u_bank1.u_macro                 2.289     0.004   0.129  2.422           2.000   0.109   0.004

The other three bucket groups and the security-group list read as group 0 and the ACL list. The tree
has a BUFx24 at the pin, the trunk repeater, 3 and 20 BUFx24 at levels 3 and 4, 139 buffers at level
5 (132 BUFx24, 3.321 mW) and 212 leaf buffers (174 BUFx16f, 2.140 mW), with 734 register gates at
the leaves (558 ICGx8DC, 126 ICGx4). Of 9,815 registers, 7,785 (79.3%) are behind a register gate and
161 behind the divider's. The ungated ones are mostly the FST pipeline (961 of 1,856), the scheduler
(263) and the 276 spare flops. Every gate's enable activity is in the report, from 0.000 (the slot,
tail and table gates, idle on the workload) to 0.275 (the bucket read data).

SRAM accesses
~~~~~~~~~~~~~

``scripts/access_count.sh`` binds a counter into the bench and runs ``test=workload``. From the first
queued header to the drain (3,276 of 9,524 cycles) the 1000 lookups made 15,272 reads and 1,996 writes,
15.27 reads and 2.00 writes for each lookup. Each bucket group, ACL and security-group list and trie
bank 1 is read once a lookup, each FST key row twice (probe and insert) and trie bank 0 twice (root and
route row). The FST result row is read 2.27 times (probe, insert and 0.27 sweep) and written once.
Every read on the workload is used, the trie's route rows one word in four. A table read of an FST key
row enables both rows and returns one, and the bucket rows of a lookup that hits in the FST are
dropped, but neither happens on the workload. Outside the window the aging sweep reads the result
row in every idle cycle (6,248 reads), which is why its chip enable is high in 99.8% of the run.

Estimates before routing
------------------------

``scripts/power_estimate.tcl`` runs OpenSTA's ``report_power`` at TT with run 19's activity on every
pin of the same name. On run 19's own routed database and SPEF it read 54.583 mW, 0.3% under the
sign-off check's 54.728 mW, and 54.627 mW on its tree-stage database. At placement it is of no use
for this change: before the tree every clock pin hangs on the port's net, so the clock figures are
those of one net with 9,800 loads (run 19's placement read 32.2 mW).

On the tree-stage database of the release 1.3 flow (trial 6 below) it read 40.196 mW, with the SRAMs'
Liberty power down from 26.6 to 7.1 mW. Names of new cells take no activity from run 19 and are
propagated, which raised its combinational figure from 8.5 to 13.3 mW, so the routed figure was
expected nearer 35 mW. The SRAM gates were the only measure built (``doc/floorplan_power.rst``, Power).

The SRAM clock at the tree stage
--------------------------------

The gates changed the SRAM clocks, so the tree stage was tried on one placement of the release 1.3
RTL (4 threads, ``make cts`` in a scratch build) before the release run. Arrivals are the tree stage's
late arrivals at SS with estimated parasitics. The insertion and skew columns are
``make check-clock-tree-cts``, whose limits are 350 and 80 ps.

.. list-table:: Trials of the SRAM clock at the tree stage
   :header-rows: 1

   * - trial
     - SRAM clock
     - SRAM arrivals (median register)
     - setup, hold at SS
     - tree check at SS
   * - 1
     - BUFx24 leaf, RTL's ICGx2 at the pin
     - 377 to 424 ps (329.5), 120 ps slew
     - +3.5, -18.4 ps
     - not run
   * - 2
     - BUFx24 leaf, ICGx8DC at the pin
     - 330 to 377 ps (329.5)
     - -0.1, -18.4 ps
     - not run
   * - 3
     - as 2, the buffer fed a level higher where still over 15 ps late (9 of 11)
     - 318 to 332 ps (329.5)
     - +4.0, -19.3 ps
     - 403.6 and 91.9 ps, a register
   * - 4
     - the gate in the leaf's place, sized ICGx2 to ICGx8DC
     - 310 to 361 ps (329.5)
     - +4.3, -25.9 ps
     - 402.7 and 91.1 ps, the same register
   * - 5
     - as 4, register gate copies under six registers split beyond 80 um
     - 305 to 362 ps (330.2)
     - +1.4, -18.4 ps
     - 378.4 and 72.9 ps, an SRAM
   * - 6
     - as 5, the gate fed a level higher where still over 15 ps late (3 of 11)
     - 305 to 344 ps (330.2)
     - +2.7, -18.4 ps
     - 379.6 and 74.0 ps, an SRAM

The latest sink of trials 3 and 4 was ``u_ingress.tail[185]``, one of three registers on a gate copy
that spanned about 100 um, 50 ps after any other sink. Run 19 has the same fault at the tree stage
(375.5 ps at ``u_ingress.tail[61]``, 96.2 ps of skew), and after routing its spread was still 92.6 ps
once the ECO round's trim had run. The split of small copies cured it. In trial 6 the latest sinks are
``u_fst.u_key_ram1`` at 379.6 ps, fed over a branch buffer 25 um away, and register leaves of the trie
table at 376.0 ps, while the stage's own sizing read 340.6 ps for that SRAM. Trial 6's flow is
release 1.3's (commit 8f86ad2).

Run 20: release 1.3
-------------------

``make signoff`` ran from an empty build folder at commit 8f86ad2, in one uninterrupted make run in a
worktree of that commit, from 21:27 to 00:52. It built every stage, wrote and read back every view,
compared the models with the block in both modes, ran the own checks and the whole sign-off run.
The sign-off run ended in **SIGNOFF FAIL**, 28 checks passing, with ``slack`` and ``record`` failed:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 699 s
         fail setup/func/SS: -0.005209 ns (at least 0), axil_rst_n to u_axil_reset.stage[0]$_DFF_P_/D
         fail hold/func/FF: -0.000508 ns (at least 0), axil_rst_n to u_both_reset.stage[0]$_DFF_P_/D
         fail hold/shift/FF: -0.000508 ns (at least 0), axil_rst_n to u_both_reset.stage[0]$_DFF_P_/D
   PASS  power        3 of 3 items passed, 1251 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       15 of 18 items passed, 0 s
         fail power_mw: 34.612, recorded as 54.661 (within 1.09)
         fail setup_slack_ns: -0.005209, recorded as 0.025012 (within 0.0235)
         fail wire_length_um: 5.546e+05, recorded as 5.429e+05 (within 1.09e+04)

Both timing misses are on the ``axil_rst_n`` port, whose input budget is 940 ps late and 0 ps early
against the mean register arrival. The ECO round's hold repair put an HB4xp67 (103 ps at SS) in front of
``u_axil_reset.stage[0]``, which then missed setup at SS by 5.2 ps, and left the branch to
``u_both_reset.stage[0]`` (an OR2 and an HB1xp67) 0.5 ps short of hold at FF. Every other endpoint of
21,187 meets setup and hold in both modes at every corner. The ``record`` check fails as expected
after a change that moves the main figures, and its renewal (``--record``) was not run, nor
``--release``, since the timing misses would fail the release run too. Release 1.3 is not signed off.

The power goal is met: 34.61 mW against 49.2 mW, 36.7% below release 1.2.

.. list-table:: Release 1.3 (run 20) against release 1.2 (run 18) and the baseline (run 19)
   :header-rows: 1

   * - figure
     - run 18
     - run 19
     - run 20
   * - power on the workload
     - 54.66 mW
     - 54.73 mW
     - 34.61 mW
   * - SRAMs (Liberty, then the fixed 16.5 mW)
     - 26.70 + 16.50
     - 26.69 + 16.50
     - 7.12 + 16.50
   * - clock (sign-off split)
     - 7.05 mW
     - 7.11 mW
     - 6.82 mW
   * - sequential, combinational
     - 3.11, 1.31 mW
     - 3.11, 1.32 mW
     - 3.00, 1.17 mW
   * - internal, switching, leakage
     - 32.15, 4.55, 1.46 mW
     - 32.21, 4.56, 1.46 mW
     - 12.39, 4.26, 1.46 mW
   * - energy of the workload
     - 612.2 nJ
     - not run
     - 387.7 nJ
   * - setup at SS, TT, FF
     - +25.0, +71.0, +94.2 ps
     - not run
     - -5.2, +51.9, +81.7 ps
   * - hold at SS, TT, FF
     - +30.2, +19.0, +5.7 ps
     - not run
     - +20.5, +6.0, -0.5 ps
   * - core_clk insertion and skew at SS (own check)
     - 333.2, 61.9 ps
     - 348.1, 95.4 ps before the trim (ECO round)
     - 356.4, 64.2 ps
   * - skew at TT and FF (own check)
     - 53.5, 49.2 ps
     - not run
     - 56.5, 52.7 ps
   * - clock-pin slew at TT, port skew (sign-off)
     - 36.0, 24.7 ps
     - not run
     - 38.9, 29.7 ps
   * - IR drop
     - 1.43% (10.0 mV)
     - not run
     - 1.46% (10.2 mV)
   * - cell area, utilisation
     - 8,375.0 um2, 58.4%
     - not run
     - 8,378.6 um2, 58.5%
   * - logic cells, placed cells, registers
     - 38,066, 51,323, 9,539
     - not run
     - 37,842, 51,382, 9,539
   * - LVT and RVT instances (final netlist, fill and taps included)
     - 55,679 and 107,792
     - not run
     - 55,856 and 107,760
   * - SLVT
     - 0
     - not run
     - 0 of 163,627
   * - spares, farthest nearest free spare
     - 26.9 um (18 used)
     - not run
     - 25.7 um, none used
   * - wire length, vias, router markers
     - 542,904 um, 568,309, 0
     - not run
     - 554,602 um, 570,210, 0

Run 18 is the metal-only ECO of release 1.1's layout, so its cells are release 1.1's. Run 20's RTL adds
the 11 SRAM gates, and the flow's repair and tree differ from run 18's from placement on.

.. list-table:: Measures, planned and measured
   :header-rows: 1

   * - measure
     - planned saving
     - measured (run 19 to run 20)
   * - a clock gate for each SRAM
     - 19.5 mW less 0.1 mW for the gates
     - SRAMs' Liberty power 26.69 to 7.12 mW (-19.57), the 11 SRAM leaf buffers gone from the tree
       (clock buffers 6.12 to 5.80 mW), gates 0.91 to 0.96 mW; total -20.12 mW
   * - the others in the plan
     - not built
     - not built

The FST result row's gate saves nothing (2.415 mW, its chip enable high in 99.8% of the cycles), as
review finding P14 expected. Register gates, tree levels and every gate's enable activity of run 20
are in ``runs/run20_power.txt``, and run 19's in ``runs/run19_power.txt`` (both by
``scripts/power_report.py``).

Own checks on run 20
~~~~~~~~~~~~~~~~~~~~

- Clock tree, tree stage: fail, core_clk 379.6 ps at SS (``u_fst.u_key_ram1``), skew 74.0 ps.
- Clock tree, final database: **fail**, core_clk insertion 356.4 ps at SS against 350 ps
  (``u_trie.table_data_q[77]``, on a trie table gate copy at the north edge), skew 64.2, 56.5 and
  52.7 ps at SS, TT and FF, ``axil_clk`` 273.1 ps. The ECO round's trim resized 9 drivers and took the
  spread from 70.5 to 65.9 ps, but it does not aim at insertion. Run 18 had 333.2 ps.
- Spares: pass, every kind within 30 um, farthest nearest spare 25.7 um (an inverter).
- Scan shift: 16 of 16 chains. Four-state reset check: 3 of 3 on the RTL and on the final netlist.
- SLVT: 0 of 163,627 instances on every stage's database and netlist.
- Views: the abstract's pins (30 passed) and the six read-backs, and ``views-compare`` 6 of 6 within
  0.5 ps.
- Stale read (``scripts/stale_read_check.sh``, on the release RTL in a scratch build): 12 of 12 bench
  runs pass with read data unknown between accesses, and a copy of the RTL that reads a rule table one
  cycle late fails ``test=axil`` and ``test=reset_core``, which pass without the check.

Wall time of run 20
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - minutes
   * - platform, synthesis, floorplan, grid
     - 21:29
     - 2
   * - placement
     - 21:40
     - 11
   * - tree
     - 21:45
     - 5
   * - route and extraction
     - 22:47
     - 62
   * - ECO round and extraction
     - 23:47
     - 60
   * - GDS and views
     - 23:58
     - 11
   * - read-back, own checks
     - 00:24
     - 26
   * - sign-off run (and the model comparison beside it)
     - 00:52
     - 28

The GDS, views, own checks and sign-off run shared the machine with the metal ECO trial below
(8 threads, 23:47 to 00:35), so their times are longer than alone.

Metal ECO trial on the release 1.3 layout
-----------------------------------------

``eco/trial_points.py`` wrote a patch that puts two free spares (a NAND2 with both inputs tied together
and an inverter) in front of the D pins of ``u_axil.axil_rdata[0]``, ``[1]``, ``u_fst.s3_write`` and
``u_ctx_store.context_bucket_index[205]``, and ``eco/metal_eco.tcl`` ran it on a copy of run 20's final
database (scratch folder, 8 threads, 23:47 to 00:35). It used 8 spares and touched 19 nets, and moved
the four spare flop clock pins of cluster 0 as release 1.2's script does. The incremental route
stopped in its first pass with DRT-1231 again, this time on
``u_rule.table_data_q[192]$_DFF_P_/SE``, a scan enable pin on a net that the patch does not touch. The
script destroyed that net's wires and routed again, which ended after 64 iterations with 21 markers
(9 metal spacing, 9 shorts, 3 end-of-line keep-outs). So DRT-1231 comes back on the new layout, on a
different scan pin of a flop (SI in runs 15 and 18, SE here). Its cause was not found in this session,
and ``eco/`` is unchanged. The pin-access pass of the metal ECO recomputes access only for the
instances it sees as changed (4,537 pins in run 18), while the detailed router later reaches pins of
untouched flops, so stale access points on an untouched flop beside a rerouted net are the likeliest
cause to test next.

Second metal ECO trial, on run 21
---------------------------------

``eco/metal_eco.tcl`` now routes again every signal net named in a router marker, up to two rounds,
after the incremental route (commit ff3d3c6). The same trial patch ran on a copy of run 21's final
database (scratch folder, 10 threads, from 06:04): 8 spares, 19 nets touched. The incremental route's
first two iterations ended with 131 and 51 markers, and the third stopped with DRT-1231 on
``u_hash.hash_bucket_index[0]$_DFF_P_/SE``, again a scan pin of a flop on a net the patch does not
touch. The script destroyed that net's wires and routed again; the retry ended with 22 markers after its
last iteration, and the first marker round (11 signal nets named in them, wires destroyed, routed
again) was still running at 07:17, when this record was written. Its effect is not known.

In all four cases (runs 15, 18, 20 and 21) the pin is the SI or SE pin of a scan flop that the patch does
not touch, and here the error came in a later iteration, not in the first pass. The route's pin-access
pass covered only 4,452 pins, those of the instances it takes as changed, while the later iterations rip
up and reroute whole nets in their windows, scan-enable branches among them. The likeliest cause is a pin
of an unchanged instance that has no access point in this session. Running OpenROAD's ``pin_access`` on
the whole block before the incremental route would test that; it has not been tried.

A remedy for the two port paths
-------------------------------

Both misses can be moved without a new footprint, so without routing. In a project STA session on run
20's final database and SPEF (one corner a session, the flow's SDC, which reads the port paths
against the launching register rather than the mean arrival and so gives -11.6 ps and -5.1 ps where
sign-off gives -5.2 and -0.5), two Vt swaps were tried in memory:

- ``clkbuf_leaf_169_clk_pin_root_net_regs``, the leaf of ``u_axil_reset.stage[0]``, BUFx16f LVT to
  RVT: setup at SS into ``u_axil_reset.stage[0]`` +8.7 ps, its hold at FF -5.1 ps (10.9 ps left). The
  leaf's other sinks are the divider's three registers, with 754 ps of setup and 34.8 ps of hold left.
- ``hold_eco_113750`` on the branch to ``u_both_reset.stage[0]``, HB1xp67 LVT to RVT: hold at FF +2.1 ps,
  its setup at SS -7.2 ps (11.7 ps left in that session).

Applied to sign-off's figures these give about +3.5 ps and +1.6 ps. They were not built: the release
must come from one make run from an empty build folder, and the later leaf moves ``axil_phase`` and
the port skew, which only the sign-off run judges. The flow's ECO round, whose hold repair on global
route estimates cost the setup, is the place for a lasting fix.

Run 21: the respin
------------------

Changes from run 20, all in the flow (commit 00aa007); the RTL is release 1.3's:

- **ECO-round hold leftovers.** Run 20's round put a fixed HB4xp67 in front of a hold leftover
  whenever setup at SS had 60 ps to spare, taking it for about 60 ps; into ``u_axil_reset.stage[0]``
  it cost 103 ps. The round now puts a delay cell in front of each pin under the 10 ps hold margin
  and tries every HB1 to HB4 in both flavours in its place, keeping the first that meets hold by
  10 ps and leaves 15 ps of setup at SS, or else the one with the most slack on its weaker side
  (``build/sopris_fse/eco_hold_leftovers.txt`` lists each choice).
- **Trunk end.** A BUFx24 at the end of the clock trunk, in place of the builder's two root buffers
  that the flow splices out, was to drive the four first-level buffers from the centre rather than
  from the halfway repeater, whose wire to the northern one gave a 159 ps slew at SS in run 20. On
  run 20's placement the tree stage read 377.3 ps of insertion and 57.7 ps of skew at SS, against
  379.6 and 74.0 ps.

``make signoff`` ran from an empty build folder at commit 00aa007, in one uninterrupted make run in a
worktree of that commit (8 threads, 10 in routing), from 02:43 to 06:04. It built every stage, wrote
and read back every view, compared the models with the block, ran the own checks and the whole sign-off
run, which ended in **SIGNOFF FAIL**, 28 checks passing, with ``slack`` and ``record`` failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 372 s
         fail setup/func/SS: -0.011788 ns (at least 0), axil_rst_n to u_axil_reset.stage[0]$_DFF_P_/D;
              1 of 21187 endpoints miss, by 0.01179 ns in all
   FAIL  record       16 of 18 items passed, 0 s
         fail power_mw: 34.592, recorded as 54.661 (within 1.09)
         fail setup_slack_ns: -0.011788, recorded as 0.025012 (within 0.0235)

Every other check passed, hold included (+20.3, +11.1 and +3.5 ps at SS, TT and FF). ``--record`` and
``--release`` were not run. Release 1.3 is still not signed off.

Why the new choice of delay cell still missed: the round judged the two ``axil_rst_n`` pins in a session
with both corners loaded and the SDC read before the SPEF. The port budgets count from the register
nearest the mean clock arrival (``at_mean_arrival``), and that session picked it on unextracted
arrivals, with one register for both corners. It read +2.8 ps of setup and +1.2 ps of hold for the
HB4xp67 it kept; sign-off, one corner a session on extracted arrivals, reads -11.8 ps. On run 20's
database the same two-corner session read the port paths 5.6 ps better for setup and 4.8 ps worse for
hold than sign-off. With the SDC read after the SPEF, the session's reference register is the one
sign-off takes to within 0.03 ps, and the port paths read -3.6 and +0.7 ps against sign-off's -5.2
and -0.5 (run 20). Commit 9bc100f makes the round read its SDC after the SPEF, and judge hold
leftovers with each corner's remaining offset. It has not been through a build.

A project STA session on run 21's final database, one corner a session, with sign-off's own
parasitics (``signoff/full/parasitics``) and the SDC read after them, reads -11.8 ps of setup at SS
into ``u_axil_reset.stage[0]`` and +3.5 ps of hold at FF into ``u_both_reset.stage[0]``, as sign-off
does. In that session, in memory only:

.. list-table:: Cells in front of ``u_axil_reset.stage[0]`` (run 21, project STA, sign-off parasitics)
   :header-rows: 1

   * - change
     - setup SS
     - hold FF
     - setup TT, hold TT
   * - none (HB4xp67 LVT, ``hold_eco_013747``)
     - -11.8 ps
     - +15.3 ps
     - +52.0, +31.3 ps
   * - HB3xp67 LVT in its place
     - +5.7 ps
     - +6.6 ps
     - +65.4, +19.2 ps
   * - HB3xp67 RVT
     - -18.7 ps
     - +14.3 ps
     - +50.7, +32.3 ps
   * - HB2xp67 RVT
     - +1.7 ps
     - +3.9 ps
     - +64.8, +17.4 ps
   * - leaf ``clkbuf_leaf_169`` BUFx16f RVT
     - -3.1 ps
     - +10.3 ps
     - +57.8, +23.7 ps

HB3xp67 is one site narrower than HB4xp67, so that change needs the two nets routed again. The port's
input buffer ``input6437`` (BUFx2, both synchronizers' branch) is RVT in run 21 and was LVT in run 20,
which costs this path about 12 ps at SS. Swapped back to LVT in the same session (same footprint, no
routing): setup at SS +4.1 ps into ``u_axil_reset.stage[0]``, but hold at FF into
``u_both_reset.stage[0]`` falls to +0.2 ps. None of these was built. The window for this pin is about 12 ps wide at sign-off, because the
port's budgets leave 236 ps at SS against a capture clock that the 5% derates put 43 ps early, while
hold at FF needs about 40 ps of delay in the same path.

A trial of the round at commit 9bc100f on run 21's routed database (scratch folder, stopped before
legalisation) shows that reading the SDC after the SPEF is not enough for this pin. It read the two
port paths against a reference register within 0.07 ps of each corner's mean, and still chose an
HB4xp67 for ``u_axil_reset.stage[0]``, reading +10.3 ps of setup at SS and -4.7 ps of hold, where
sign-off later read -11.8 ps of setup with the same cell. The round judges the delay cell before its
wires exist and before the full reroute, and its global-route estimate after the edits read -24.4 ps
at SS. The port's input buffer ``input6437`` was already RVT in the routed database, swapped by the tree
stage's hold repair. The round's estimate is not close enough for a pin whose window is about 12 ps, so
the next build needs a last step on the routed, extracted database: one corner a session, the SDC read
after the SPEF (which reproduced sign-off's -11.8 and +3.5 ps exactly here), and only footprint-equal
Vt swaps, which need no routing. It has not been written.

**A last Vt step, tried on run 21.** ``flow/vt_final.tcl`` (commit 00742ab, not yet a stage of
``make signoff``) times the final database with both corners and the SDC read after the SPEF, which read
the port path at -11.6 ps against sign-off's -11.8. While the worst endpoint misses by less than 3 ps it
tries each cell of that endpoint's worst path, and the driver of its capture clock pin, in its other
threshold-voltage flavour, and keeps the swap that gives the best worst slack over the design (setup at
SS, hold at SS and FF). Same footprint and pins, so no wire changes. On a copy of run 21's final
database it made two swaps:

.. code-block:: text

   before: setup SS -11.6 ps, hold SS 20.3 ps, hold FF 2.5 ps
   round 0: input6437 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, worst slack -11.6 to -0.8 ps
            (path to u_axil_reset.stage[0]$_DFF_P_/D)
   round 1: _71249_ OR2x2_ASAP7_75t_L to OR2x2_ASAP7_75t_R, worst slack -0.8 to 3.8 ps
            (path to u_both_reset.stage[0]$_DFF_P_/D)
   after: setup SS 4.4 ps, hold SS 20.3 ps, hold FF 3.8 ps, 2 swaps

The sign-off ``slack`` check alone (``signoff run --only slack`` with its own output folder, in a scratch
checkout whose build folder held that database and run 21's synthesis netlist and GDS) then passed, 36
of 36 items, with setup +4.2 ps and hold +4.7 ps. No other check ran on it, the GDS was not written
again, and it is not a release: release 1.3 must come from one ``make signoff`` from an empty build
folder with this step inside it.

**Trunk end, measured.** After routing and the ECO round the own clock check read core_clk insertion
369.0 ps at SS (latest ``u_rule.src_ip[5]``) and skew 61.3 ps, against 356.4 and 64.2 ps in run 20; the
earliest sink moved from 292.2 to 307.7 ps. The extra stage cost more than the shorter first-level
wires saved, and the change is taken out again (commit d654156). The ECO round's trim found nothing to
resize at the late end (spread 61.5 ps before and after).

.. list-table:: Run 21 against run 20 (both release 1.3 RTL)
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - power on the workload, energy
     - 34.61 mW, 387.7 nJ
     - 34.59 mW, 387.4 nJ
   * - clock, sequential, combinational, macros
     - 6.82, 3.00, 1.17, 23.62 mW
     - 6.80, 3.00, 1.17, 23.62 mW
   * - setup at SS, TT, FF
     - -5.2, +51.9, +81.7 ps
     - -11.8, +52.0, +87.2 ps
   * - hold at SS, TT, FF
     - +20.5, +6.0, -0.5 ps
     - +20.3, +11.1, +3.5 ps
   * - core_clk insertion, skew at SS (own check)
     - 356.4, 64.2 ps
     - 369.0, 61.3 ps
   * - skew at TT and FF (own check)
     - 56.5, 52.7 ps
     - 49.8, 46.4 ps
   * - clock-pin slew at TT, port skew (sign-off)
     - 38.9, 29.7 ps
     - 38.0, 26.6 ps
   * - IR drop
     - 1.46%
     - 1.41% (9.85 mV)
   * - cell area, utilisation
     - 8,378.6 um2, 58.5%
     - 8,377.5 um2, 58.4%
   * - ECO-round cells, hold leftovers
     - 77, 2 (HB4xp67, HB1xp67)
     - 56, 2 (HB4xp67, HB2xp67)
   * - wire length, vias, router markers
     - 554,602 um, 570,210, 0
     - 553,184 um, 570,235, 0
   * - instances (final), SLVT
     - 56,414, 0
     - 56,413, 0 of 163,648

Own checks on run 21: clock tree **fail** (insertion 369.0 ps at SS; skew 61.3, 49.8 and 46.4 ps at SS,
TT and FF pass; ``axil_clk`` 271.4 ps), spares pass (every kind within 30 um, farthest 25.7 um), scan
shift 16 of 16 chains, four-state reset check 3 of 3 on the RTL and the final netlist, SLVT 0 on every
stage, views read back 6 of 6 and ``views-compare`` 6 of 6 within 0.5 ps.

.. list-table:: Wall time of run 21
   :header-rows: 1

   * - stage
     - end
     - minutes
   * - platform, synthesis, floorplan, grid
     - 02:45
     - 2
   * - placement
     - 02:56
     - 11
   * - tree
     - 03:01
     - 5
   * - route and extraction
     - 04:05
     - 64
   * - ECO round and extraction
     - 05:02
     - 57
   * - GDS, views and read-back
     - 05:17
     - 15
   * - own checks, then the sign-off run
     - 06:04
     - 47

The layout picture ``runs/layout.png`` was run 21's final GDS (now run 22's), and ``runs/run21_worst_paths.txt`` holds
the worst setup and hold paths at SS and FF from its sign-off run (``make worst-paths``).

Run 22: release 1.3
-------------------

**What changed since run 21.** Commit a2889c7 holds the ECO round's SDC read after its SPEF (9bc100f),
the clock tree of run 20 (the trunk-end buffer taken out, d654156), and the last Vt step as a stage of
``make signoff`` (``vt-final``, ``flow/vt_final.tcl``): after the final extraction it times the final
database at SS and FF with the SDC read after the SPEF, and while the worst margin is under 3 ps it
tries each cell of the worst path and the capture clock driver in its other flavour and keeps the
swap that betters the design's worst slack most. It writes the database, DEF and netlist again; GDS,
views and the clock check take its stamp. On a copy of run 21's build the stage made the same two
swaps as the trial script (-11.6 to +4.4 ps at SS in its own timing).

``make signoff`` ran from an empty build folder at commit a2889c7, in one uninterrupted make run in a
worktree of that commit (8 threads, 10 in routing), from 07:43 to 10:43. Its sign-off run ended in
SIGNOFF FAIL with 29 checks passing and only ``record`` failing (``power_mw`` 34.614 against release
1.2's recorded 54.661, ``wire_length_um`` 554,616 against 542,904). On the same database,
``signoff run --record`` (own ``--out``, 10:43 to 11:13) ended in **SIGNOFF PASS**, 29 passed, and wrote
``runs/signoff.csv``; then ``signoff run --release`` (own ``--out``, 11:13 to 11:43) ended in
**SIGNOFF PASS**, 30 passed. The own clock check fails on core_clk insertion (below), so release 1.3,
at commit a2889c7, is not signed off.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 205 s
   PASS  power        3 of 3 items passed, 550 s
   FAIL  record       16 of 18 items passed, 0 s
           fail power_mw: 34.614, recorded as 54.661 (within 1.09)
           fail wire_length_um: 5.5462e+05, recorded as 5.429e+05 (within 1.09e+04)
   SIGNOFF FAIL sopris_fse (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
   (--record)  SIGNOFF PASS sopris_fse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   (--release) SIGNOFF PASS sopris_fse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO round read the routed clock spread as 70.5 ps (293.2 to 363.7 ps at SS), trimmed 9 drivers to
65.9 ps, put delay cells at 2 hold leftovers and rerouted the signal nets with 0 markers (56,413
instances). The Vt stage then read -5.0 ps of setup at SS on ``axil_rst_n`` into
``u_axil_reset.stage[0]`` and swapped that register's clock leaf ``clkbuf_leaf_169`` (BUFx16f, five
sinks) to RVT, which makes its capture clock later: +3.7 ps in its own timing, +5.5 ps in the sign-off
run, hold +19.7 ps at SS and +5.3 ps at FF.

.. list-table:: Run 22 against run 18 (release 1.2) and run 21
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 21
     - Run 22
   * - power on the workload (sign-off)
     - 54.66 mW
     - 34.59 mW
     - 34.61 mW (clock 6.83, sequential 3.00, combinational 1.17, macros 23.62; leakage 1.46)
   * - setup at SS, TT, FF
     - +25.0 ps at SS
     - -11.8, +52.0, +87.2 ps
     - +5.5, +58.8, +86.3 ps
   * - hold at SS, TT, FF
     - +5.7 ps at FF
     - +20.3, +11.1, +3.5 ps
     - +19.7, +11.1, +5.3 ps
   * - core_clk insertion, skew at SS (own check)
     - 333.2, 61.9 ps
     - 369.0, 61.3 ps
     - 360.1, 67.1 ps (skew 58.8 and 54.8 ps at TT and FF)
   * - clock-pin slew at TT, port skew
     - 36.0, 24.7 ps
     - 38.0, 26.6 ps
     - 38.4, 32.9 ps
   * - IR drop
     - 1.43%
     - 1.41%
     - 1.46% (10.25 mV)
   * - cell area, wire length
     - 8,375.0 um2, 542,904 um
     - 8,377.5 um2, 553,184 um
     - 8,378.5 um2, 554,616 um
   * - instances, SLVT
     - 54,644, 0
     - 56,413, 0 of 163,648
     - 56,413, 0 of 163,626
   * - farthest nearest spare
     - 25.7 um
     - 25.7 um
     - 25.7 um

Run 18's column names only what its run record gives; a dash is a figure not carried there.

Own checks on run 22: clock tree **fail** (core_clk insertion 360.1 ps at SS, latest
``u_trie.table_data_q[77]``; skew 67.1, 58.8 and 54.8 ps pass; axil_clk 273.4 ps; the tree stage read
379.6 ps), spares pass (25.7 um), scan shift 16 of 16, four-state reset 3 of 3 on the RTL and on the
final netlist, SLVT 0 on every stage, abstract pins 30 of 30, read-back 6 of 6 with 0 unconstrained
endpoints, ``views-compare`` 6 of 6 within 0.5 ps.

.. list-table:: Wall time of run 22
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - platform, synthesis, floorplan, grid
     - 07:45
     - 2
   * - placement
     - 07:56
     - 11
   * - tree
     - 08:02
     - 6
   * - route and extraction
     - 09:02
     - 60
   * - ECO round and extraction
     - 09:56
     - 53
   * - last Vt step
     - 09:57
     - 1.4
   * - GDS, views and read-back
     - 10:10
     - 12
   * - own checks, then the sign-off run
     - 10:43
     - 34
   * - ``--record``, then ``--release``
     - 11:43
     - 30 and 30

The layout picture ``runs/layout.png`` is run 22's final GDS, and ``runs/run22_worst_paths.txt`` holds
the worst setup and hold paths at SS and FF from its sign-off run (``make worst-paths``).

**Insertion: cause and the measures after the release.** In the sign-off run's worst setup path the
first-level buffer ``clkbuf_1_1_0`` takes 112.9 ps at SS, against 45 to 47 ps for the BUFx24 levels
below it: the trunk repeater's wires to the four first-level buffers are long and ran on M4 and M5.
Run 18's tree had the same levels, and its first-level inputs saw 72 to 104 ps of slew. The router
gives the clock layer range to the nets above the leaves only; in run 21, 3,528 of the 3,895 um of
the trunk and sibling nets lay on M4 and M5 (19 to 20 ohm/um in the platform's RC), none on M7.

- Commit 27084c0 routes those nets on M6 and M7 (12 ohm/um). Global route of run 22's tree database
  with each range, in scratch sessions: latest register at SS 347.4 ps on M6 to M7 against 386.4 ps on
  M4 to M7 (the estimate that read 386.4 here came out 363.7 after detailed routing), earliest 290.0
  against 322.1 ps, first-level input slew 86 to 105 against 122 to 155 ps, no overflow either way. A
  scratch build of that commit from run 22's tree stage (6 routing threads) was in detailed routing
  when this was written; no routed figure of it is given.
- Commit 95ed05d gives the ECO round's clock trim an insertion aim of 340 ps at SS (the latest sink's
  driver and its feeding buffer tried at every size, the whole tree retimed). On run 21's routed
  database the trim alone took the latest sink from 369.2 to 361.2 ps in 45 s; it has not been through
  legalisation, rerouting and extraction.

What failed or went unchecked
-----------------------------

- Sign-off ``slack``: run 20 missed setup by 5.2 ps at SS into ``u_axil_reset.stage[0]`` and hold by
  0.5 ps at FF into ``u_both_reset.stage[0]``; run 21 misses setup by 11.8 ps at SS into
  ``u_axil_reset.stage[0]``, every hold passing. All from ``axil_rst_n``. Run 22 passes (+5.5 ps) after
  the last Vt step, and release 1.3 is built from it; with the insertion miss below it is not signed off.
- Own clock check: core_clk insertion 356.4 ps (run 20), 369.0 ps (run 21) and 360.1 ps (run 22, the
  release) at SS, over the 350 ps target. Listed; the two measures after the release are not yet
  through a whole build.
- ``--record`` and ``--release`` were not run on runs 20 and 21; on run 22 both passed.
- The last Vt step judges SS and FF in one session; hold at TT is left to the sign-off run (+11.1 ps in
  run 22). It swapped a clock leaf buffer, so that leaf's five sinks arrive later than the trim left
  them.
- Run 19's ``make signoff`` stopped at its own recipe, so run 19 has no own checks and no sign-off run
  beyond the power check.
- The metal ECO's incremental route ended in DRT-1231 and 21 markers on run 20's database, and stopped
  with DRT-1231 again on run 21's (see the metal ECO trial sections); its cause is not proven.
- The power figure rests on the macros' Liberty, which charges every clock edge, and on the fixed
  1.5 mW for each SRAM. On silicon the saving depends on the memory's deselected power.
- The pre-route estimate was correlated once, on run 19's routed database (0.3% under the sign-off
  check). At placement it does not serve, since no clock tree exists yet.
