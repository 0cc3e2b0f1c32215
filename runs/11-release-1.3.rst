Runs 19 and 20: release 1.3, SRAM clock gates for power
======================================================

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
