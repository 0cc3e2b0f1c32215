Run 7: one uninterrupted make signoff from a clean build
========================================================

Run 7 takes the frozen RTL from an empty ``build/`` through ``make signoff ROUTE_THREADS=10`` in one
invocation, started at commit a8d2383: every stage at 8 threads, the router at 10. A documentation
commit (955202b) landed while it ran and changed no flow file. The run took 2 hours 25 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Platform copy, synthesis, floorplan, power grid
     - 1.6 min
   * - Placement
     - 6.8 min
   * - Clock tree
     - 2.8 min
   * - Global and detailed route
     - 34.6 min (detailed route 28.5 min, peak 26.3 GB)
   * - ECO round
     - 75.7 min (three detailed routes)
   * - Extraction, GDS, hand-off views
     - 2.3 min
   * - Own checks and the whole sign-off run
     - 21.2 min

It differs from run 6 in three ways: the clock tree below, a hold margin of 10 ps in the ECO round
(5 ps before, which left -0.34 ps at FF), and a correction of the bench's ``axil_clk`` period check.

Bench correction
----------------

Run 6's synthesized netlist failed all 12 gatesim runs from the random start seed1, in the bench's
``axil_clk`` period check at 2.940 ns, the third ``clk`` edge. The bench reads an ``axil_clk`` edge
from ``axil_phase``, the output of the register ``u_clk_div.phase_n``. From seed1 that register and
the divider's toggle both started at 0, so ``axil_phase`` was high at the first edge (power-up value),
at the second (the toggle's copy) and at the third (the divider's reset). The gated clock itself
follows the toggle, which gave only one short period. At the first ``clk`` edge after power-up no
edge has loaded any register yet, so the check now starts at the second edge, and
``doc/interface.rst`` says what ``axil_phase`` shows at the first. Rebuilt from run 6's synthesized
netlist with the corrected bench, all 12 runs from seed1 passed, and lock, design, bench, coverage and
mutants passed (``signoff run --only``, 4 threads).

Clock tree
----------

In run 6 the gate copies hung on BUFx24 taps, eight copies a tap, and the taps on drivers of their
own fed from the first-level nets. Those nets then carried 18 loads and each tap eight ICGx8DC
clock pins, and both stages took nearly twice as long as the others. The taps are gone now. Each
gate copy hangs on the net that feeds its nearest register leaf buffer, where it stands in for a
leaf buffer, so a gated register passes as many stages as a free one. The levels above are then
split deepest first, so that no buffer drives more than 10 loads, and every buffer stands at the
centre of its loads. An SRAM more than 20 um from its nearest register leaf is fed one level
higher than before, and the leaf buffers are BUFx16f.

Each step was judged on run 6's placement, which this run reproduced exactly, with the tree-only
part of the stage and estimated parasitics. The figures are core_clk at SS as
``scripts/check_clock_tree.tcl`` measures them (late arrivals, with the 5% derate):

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Earliest sink (ps)
     - Skew (ps)
   * - Run 6 (taps and tap drivers)
     - 381.3
     - 290.4
     - 90.9
   * - Gate copies as leaves, levels split to 6 loads
     - 381.4
     - 282.4
     - 99.0
   * - Same, 8 loads
     - 376.5
     - 295.0
     - 81.5
   * - Same, 10 loads
     - 374.3
     - 291.8
     - 82.5
   * - 10 loads, and split wherever the loads spread over 60, 90 or 120 um
     - 435.1, 410.2, 388.5
     - 261.3, 249.3, 285.0
     - 173.7, 160.9, 103.5
   * - 10 loads, every buffer at the centre of its loads
     - 364.8
     - 286.3
     - 78.5
   * - Same, every SRAM fed one level higher
     - 354.1
     - 271.9
     - 82.2
   * - Same, only SRAMs more than 20 um from their leaf
     - 354.1
     - 285.8
     - 68.3
   * - Same, BUFx16f leaves (committed)
     - 350.1
     - 285.8
     - 64.4
   * - Committed tree, gate copies of at most 12 registers
     - 352.8
     - 282.8
     - 69.9
   * - Committed tree, two trunk repeaters
     - 379.4
     - 305.2
     - 74.3
   * - Committed tree, trunk repeater at 40%, 70% or 85% of the way from the pin
     - 351.9, 370.4, 388.7
     - 287.0, 294.5, 306.3
     - 64.9, 75.9, 82.4

Splitting by spread multiplied the buffers on the upper levels and slowed the trunk end, which then
drove up to 16 loads. Limited to the branch level, a spread of 80 um gave 358.3 ps and 120 um
changed nothing. Fed one level lower, the SRAMs far from their leaf had been the latest sinks (up to
374 ps). The trunk repeater stays halfway.

The tree stage of the run ended with setup at SS of +1.4 ps and hold at FF of +14.2 ps, with 53,962
instances (run 6: 54,515). After routing, with extracted parasitics:

.. code-block:: text

   corner clock       sinks  insertion   earliest     skew  verdict
   WC     core_clk     8956      334.0      253.7     80.3  FAIL
   WC     axil_clk      594      277.6      261.4     16.2  pass
   TC     core_clk     8956      266.4      200.0     66.4  pass
   TC     axil_clk      594      208.1      196.3     11.9  pass
   BC     core_clk     8956      228.6      166.0     62.5  pass
   BC     axil_clk      594      169.5      159.2     10.2  pass
   FAIL WC: core_clk skew 80.3 ps over 80.0 ps (u_trie.u_bank0.u_macro/clk to u_rule.u_sg_ram.u_macro/clk)

Insertion now meets the limit at every corner (334.0 ps at SS, 388.1 ps in run 6). Skew misses at SS
by 0.3 ps, between two SRAM clock pins: the trie banks, 36 um from their nearest leaf, are fed one
level higher and arrive earliest, and the security-group SRAM arrives last. Routing took 16 ps off
the insertion that the estimate gave and moved the SRAMs further apart. For information only, the
same database timed without the 5% derate gives 318.1 ps and 76.5 ps at SS (a scratch copy of the
check with the derate unset, not part of the flow).

Routing
-------

Global routing ended with no overflow, and its repair took setup at SS from -32.1 ps to +0.2 ps:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2        418055   149250     35.70%    0
   M3        790722   316833     40.07%    0
   M4        665889   186617     28.03%    0
   M5        773239   151011     19.53%    0
   M6        688102   107193     15.58%    0
   M7        696512    24185      3.47%    0
   global route   WC  setup WNS  -32.1 ps   hold WNS  17.4 ps
   global route   BC  setup WNS   74.0 ps   hold WNS  -4.0 ps
   after repair   WC  setup WNS    0.2 ps   hold WNS  17.4 ps
   after repair   BC  setup WNS   81.5 ps   hold WNS   4.2 ps

Detailed routing converged to no violation in five iterations (12,718, 1,750, 1,001, 14, 0). With
extracted parasitics the routed database missed setup at SS by 19.1 ps and hold at FF by 9.1 ps
(run 6: -67.0 ps and -9.6 ps).

ECO round
---------

The round changed 138 cells and rerouted 1,660 nets, those of the 805 cells beside them included.
Its detailed route stopped twice with DRT-1231, each time on another untouched pin
(``u_trie.child_select[1]`` D, then ``u_fst.g_entry[1].entry[56]`` SI). Both retries that the round
allows were used, and the third route ran to its end with 277 markers in the router's own check,
as in run 6 (260). A third such stop would have ended the run. Sign-off's routing, drc and lvs checks
find no rule violation, short or open on the final database. As a scratch probe, not a check, we
parsed the final DEF for the 48 short markers between two nets of run 6: in none of them were
shapes of both nets found at the marker, so the router's list does not seem to describe the wires
that it wrote. We have not confirmed that for every marker type.

Sign-off
--------

``signoff run signoff/sopris_fse.toml -j 8`` from ``make signoff`` (``build/signoff/full``) ended in
SIGNOFF FAIL with 27 checks passing. The two failures are the stale rows of slack and gatesim in
``signoff/pending``: both checks passed on every item. Record passed against run 6's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6, final
     - Run 7, final
   * - slack
     - setup +10.6 ps, hold -0.34 ps on 2 (FF)
     - setup +5.7 ps (SS, ``axil_rst_n`` to ``u_both_reset.stage[0]``), hold +20.9, +18.1 and +9.7 ps
       at SS, TT and FF
   * - clocks (clock-pin slew at TT)
     - 57.3 ps
     - 58.9 ps, port skew within its limit in both clocks
   * - gatesim
     - synthesized netlist fails from seed1
     - both netlists pass 12 of 12 from seed1, seed2, seed3 and all ones
   * - ir
     - 1.42%
     - 1.42% on VDD, 1.26% on VSS
   * - power
     - 54.2 mW
     - 54.1 mW
   * - cell area, wire
     - 8,134 um2, 541,205 um
     - 8,085 um2, 539,570 um

The rows of slack and gatesim are removed, and a second run on the same database with ``--record``
(``build/signoff/record``, commit f138c1d) wrote ``runs/signoff.csv`` and gave SIGNOFF PASS: 28
checks pass, and frozen, antenna, rebuilt, levels, faults and record do not apply.

The project's own checks on the final database: scan shift 16 of 16 chains, four-state reset check
3 of 3, no SLVT cell in any checkpoint (160,192 instances with fill), and the clock check after
routing above, which misses skew at SS by 0.3 ps. After the tree it measured 350.1 ps and 64.4 ps,
missing insertion by 0.1 ps with estimated parasitics. Instances: 46,883 placed, 53,962 after the
tree, 54,020 routed, 54,147 final.

Open
----

- Clock skew at SS, 80.3 ps against 80 ps, between two SRAM clock pins (``signoff/pending``).
- The ECO round's route uses both of its retries on DRT-1231 and ends with router markers that
  sign-off does not confirm.
