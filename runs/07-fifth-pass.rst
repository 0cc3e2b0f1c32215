Runs 8 and 9: clock tree, global-route margins and a full ECO reroute
=====================================================================

Run 9 takes the RTL from an empty ``build/`` through ``make signoff ROUTE_THREADS=10`` in one
invocation, started at commit 03f4157: every stage at 8 threads, global and detailed routing and the
ECO round at 10. It differs from run 7 in the clock tree, in the repair margins at global route and
in the ECO round's routing, and the bench now holds the exact first transfer after each reset and
the design-review faults. Later commits changed only documents.

Run 8 was the same invocation one commit earlier (42ed02f). It was stopped during detailed routing
(22 minutes into the route stage), once its tree-stage figures (346.6 ps and 72.8 ps of skew at SS,
estimated) and run 7's shift from estimate to extraction (below) pointed to about 86 ps of skew after
routing. Its global route had repaired to +20.2 ps of setup and +11.1 ps of hold at FF.

Run 9 took 1 hour 57 minutes (22:43 to 00:40 by the machine's clock):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Platform copy, synthesis, floorplan, power grid
     - 1.8 min
   * - Placement
     - 7.1 min
   * - Clock tree
     - 3.1 min
   * - Global and detailed route, extraction
     - 38.1 min (global route and repair 5.8 min, detailed route 31.5 min)
   * - ECO round
     - 34.7 min (65 cells, one full detailed route)
   * - Extraction, GDS, hand-off views and their read-back
     - 6.2 min
   * - Own checks (clock tree twice, scan shift, four-state reset)
     - 5.7 min
   * - Whole sign-off run (``-j 8``)
     - 20.3 min

Clock tree
----------

Run 7 met insertion after routing (334.0 ps at SS) and missed skew by 0.3 ps (80.3 ps). Its
extremes were two SRAM clock pins: the trie banks at 253.7 ps, fed one level above their nearest
register leaf through a BUFx24 halfway along 36 um of wire, and the security-group SRAM at
334.0 ps, at the end of the deepest branch. Among registers alone the spread was 73.9 ps (258.8 to
332.7 ps). The latest registers sat behind gate copies whose registers spread widely: the copies
spanned up to 119 um of width plus height (median 19 um, against 9 um for the builder's own leaf
buffers), and the worst clock-pin slew at TT (58.9 ps, ``u_ingress.head[25]``) was at the far end of
such a copy. At the tree stage with estimated parasitics, the same database read 350.1 ps of
insertion, 0.1 ps over the limit.

Three changes go into run 9:

- Each SRAM buffer is fed at the register leaf level and stands beside its SRAM's clock pin, where
  it drives one short wire. Its delay then follows its size with little change in slew, and each
  takes the size that brings its SRAM nearest the median register arrival (a slew bound of 45 ps at
  SS, estimated). Cell delay is not monotonic in size here: into one SRAM pin a BUFx16f was 18 ps
  faster than a BUFx24, and into 13 registers an ICGx6p67DC 18 ps faster than an ICGx8DC.
- An SRAM more than 20 um from the driver of that feed gets a branch buffer of its own beside the
  driver, fed one level higher, so that the long wire loads only its own net and the SRAM still
  passes as many stages as a register.
- Gate copy groups stop at 40 um of width plus height as well as at 16 registers, and a copy of one
  or two registers is an ICGx1.

Each was judged on run 7's placement, which runs 8 and 9 reproduce, with the tree-only part of the stage
and estimated parasitics. Figures are core_clk at SS from ``scripts/check_clock_tree.tcl`` (late
arrivals with the 5% derate):

.. list-table::
   :header-rows: 1
   :widths: 48 14 12 26

   * - Tree stage trial
     - Insertion (ps)
     - Skew (ps)
     - Verdict
   * - Run 7's tree
     - 350.1
     - 64.4
     - insertion 0.1 ps over
   * - Every leaf sized toward the median register arrival, SRAM feed chosen among four nets by
       estimated arrival
     - 351.3
     - 65.4
     - rejected: the extreme leaves found no size within the slew bound, and resizing moved
       their neighbours
   * - Gate copies split at 20 um
     - 368.1
     - 91.8
     - rejected: 1,195 copies, the small ones early, the upper levels deeper
   * - Split at 20 um, leaf sizes, SRAM feeds
     - 359.8
     - 81.5
     - rejected
   * - Split at 40 um, leaf sizes, SRAM feeds
     - 347.3
     - 72.1
     - rejected: SRAM feeds came out late (up to 347 ps)
   * - Split at 40 um, leaves sized before the SRAM feeds, slew bound 45 and 50 ps
     - 367.7
     - 92.6
     - rejected: SRAMs fed below a leaf were the latest sinks
   * - Split at 40 um only above 8 registers, SRAM buffer beside the pin and sized
     - 364.3
     - 79.3
     - rejected
   * - SRAM buffer beside the pin and sized, run 7's copies
     - 351.0
     - 65.9
     - SRAMs within 308 to 330 ps, registers unchanged (285.1 to 351.0 ps)
   * - Split at 40 um, SRAM buffer beside the pin and sized (run 8)
     - 346.6
     - 72.8
     - rejected: a feed driver up to 60 um from its SRAM carried the long wire for all its loads
       (ACL and security-group SRAMs at 340.7 and 346.6 ps), and a one-register copy on an ICGx2
       was the earliest sink (273.8 ps, 6 ps ahead of the next)
   * - As run 8, with a branch buffer of its own for each SRAM more than 20 um from its feed's
       driver, beside that driver
     - 338.0
     - 64.2
     - taken, SRAMs within 304.6 to 329.3 ps; with an ICGx1 on copies of one or two registers it
       is run 9's tree

The tree stage's estimate does not carry over evenly. From run 7's tree stage to its extracted final
database, sinks whose estimated arrival lay between 280 and 295 ps moved 26.9 ps earlier on average,
and those between 325 and 340 ps only 13.7 ps (per pin, from 1.3 to 38.4 ps earlier), so skew grew
from 64.4 to 80.3 ps. We therefore read a tree-stage skew of about 60 ps or less as the aim.

A leaf-size trim after routing was also tried, on run 7's routed database with its extracted
parasitics: 173 leaves resized toward the median moved the skew only from 80.2 to 79.1 ps, because
the extreme sinks had no better size. It was not taken into the flow.

Global route to extraction
--------------------------

In run 7 the repair at global route ended at +0.2 ps of setup and +4.2 ps of hold, and the extracted
route read -19.1 ps of setup and -9.1 ps of hold at FF. Both misses were single paths:

- Setup, ``u_axil.table_command_table[1]`` (axil_clk) to ``u_table_port.table_command_read_data[56]``
  (core_clk): +11.0 ps at global route and -19.1 ps extracted. The data path grew by 42 ps, mostly
  in weak cells driving extracted wires (an INVx1 from 210.9 to 228.9 ps, an AND3x1 from 142.2 to
  149.6 ps, the AO21x1 from 101.2 to 113.4 ps), and the capture clock moved 14 ps closer to the
  launch clock (the launch register's clock arrived 37.8 ps earlier, the capture register's 23.7 ps).
- Hold at FF, ``scan_in[6]`` to ``u_fst.s1_key[12]`` SI, and the reset input ``axil_rst_n``: input
  paths whose capture registers sit on late leaves, so a wider clock spread after routing takes the
  margin.

The repair at global route now works to 20 ps of setup and 15 ps of hold, the shifts that run 7
showed, so that the routed database needs no ECO round or a short one.

In run 9 the margins held for hold and nearly for setup:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (ps)
     - Run 7
     - Run 9
   * - Global route, before repair: setup at SS, hold at FF
     - -32.1, -4.0
     - -29.6, +1.1
   * - Global route, after repair: setup at SS, hold at FF
     - +0.2, +4.2
     - -1.9, +13.4
   * - Extracted route: setup at SS, hold at FF
     - -19.1, -9.1
     - -5.4, +4.1
   * - ECO round: cells changed
     - 138
     - 65

Setup after repair stopped at -1.9 ps on ``axil_rst_n`` to ``u_both_reset.stage[0]``, a port path
whose 236 ps inside the block the repair cannot shorten; every other path had at least +3.9 ps. The
extracted miss is again the AXI4-Lite command path into ``u_table_port.table_command_read_data``
(bit 49 this time), which lost about 25 ps from global route to extraction. The hold misses of run 7
are gone: the worst extracted hold path at FF is an SRAM input (+4.1 ps).

ECO round
---------

In run 7 the ECO round rerouted the nets of its 138 changed cells and of their 805 neighbours. The
incremental detailed route stopped twice on DRT-1231 (no access point) at
``u_trie.child_select[1]`` D and ``u_fst.g_entry[1].entry[56]`` SI, used both retries, and left 277
markers in the router's own check. Before and after the round, both cells had the same master,
location and orientation and the same neighbours and fill in their rows (compared in the routed and
final databases), and the router had rebuilt its pin access for all 160,000 instances in the round's
own session. Legalisation, padding and fill are therefore ruled out for these two pins, and the
cause lies in the incremental router's view of the existing wires. It was not isolated further.

The round now destroys every signal wire after its global route and routes the whole block again
from the guides. On run 7's routed database, with the same repairs, this took 39.8 minutes at 9
threads (peak 26.1 GB, with two tree trials beside it) and went 13,117, 1,659, 1,142, 14, 4, 4 and 0
violations, with no DRT-1231 and no marker left. Its extracted timing then read +12.6 ps of setup at SS and +3.3 and +3.7 ps of hold at SS and FF (functional mode, in a
session of our own, not a sign-off run), against a hold margin of 10 ps in the repair.
The retries stay in the script as a guard.

Results of run 9
----------------

The sign-off run inside ``make signoff`` (``build/signoff/full``) ends in SIGNOFF FAIL: 29 checks pass,
frozen, antenna, rebuilt and levels do not apply, and clocks fails on clock-pin slew at TT::

    FAIL  clocks       14 of 16 items passed, 593 s
            fail slew/func/TT: 81.445 ps (at most 60), u_rule.table_data_q[236]$_DFF_P_/CLK; 4 of 9539 pins over
            fail slew/shift/TT: 81.445 ps (at most 60), u_rule.table_data_q[236]$_DFF_P_/CLK; 4 of 9539 pins over
    PASS  faults       12 of 12 items passed, 188 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL sopris_fse (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels

The four pins are the registers of two-register gate copies on an ICGx1 (``u_rule.u_table_gate.u_gate_copy_579``
drives ``u_rule.table_data_q[236]``), which run 9's tree introduced. Our clock check fails on skew
for the same reason:

.. list-table::
   :header-rows: 1

   * - core_clk at SS (ps)
     - Run 7, final
     - Run 9, tree stage
     - Run 9, routed
     - Run 9, final
   * - Insertion (limit 350)
     - 334.0
     - 346.6
     - 345.9
     - 345.9
   * - Earliest sink
     - 253.7
     - 273.3
     - 252.4
     - 252.4
   * - Skew (limit 80)
     - 80.3
     - 73.3
     - 93.5
     - 93.4
   * - Skew at TT, FF
     - 66.4, 62.5
     - 59.3, 50.8
     - 75.1, 64.9
     - 75.2, 64.8

After routing, the earliest sink is the one-register copy ``u_ingress.u_head_gate.u_gate_copy_497``
(252.4 ps, 3.5 ps ahead of the next) and the latest the ICGx1 copy ``u_trie.u_table_gate.u_gate_copy_691``
(345.9 ps, 16.3 ps behind the next). Without those two the spread is 73.7 ps, and the SRAMs lie
inside it (the security-group SRAM, latest of them, at 325.9 ps). Commit 9f32ae0 takes out the ICGx1
rule and splits only groups of six or more by extent. On the same placement its whole tree stage reads
348.5 ps and 61.0 ps at SS, estimated. After that, a route-only trial from run 9's placement (tree,
global and detailed route at 10 threads, extraction, no ECO round; 12,745 to 0 router violations)
read 349.7 ps of insertion and 80.7 ps of skew at SS (``u_fst.s2_key[47]`` at 269.0 ps to
``u_trie.result1_word[0]``), 66.5 and 58.7 ps at TT and FF, with setup at -7.5 ps after the repair
at global route. So that tree misses skew by 0.7 ps and leaves 0.3 ps of insertion before any ECO
round; it has had no ECO round, views or sign-off run.

Everything else passes on run 9's database:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 7, final
     - Run 9, final
   * - slack
     - setup +5.7 ps, hold +20.9, +18.1 and +9.7 ps at SS, TT and FF
     - setup +11.4 ps (SS, ``axil_rst_n`` to ``u_both_reset.stage[0]``), hold +18.1, +10.9 and +8.2 ps
       at SS, TT and FF (``hdr_data[6]`` to ``u_ingress.tail[6]``)
   * - clocks
     - slew 58.9 ps at TT, port skew within limits
     - slew 81.4 ps at TT on 4 pins (fail), port skew 36.5 ps at SS against 58.8
   * - routing, drc, lvs
     - pass; 277 markers in the router's own check after the ECO round
     - pass; 0 markers after the route and after the ECO round, no DRT-1231
   * - ir, power
     - 1.42% VDD, 1.26% VSS, 54.1 mW
     - 1.49% VDD, 1.27% VSS, 54.3 mW
   * - gatesim, bench, mutants, faults
     - 24 of 24, 12 of 12, 29 of 30
     - 24 of 24, 15 of 15, 30 of 30 (20 of 20 in control), 12 of 12 faults caught
   * - cell area, wire, instances
     - 8,085 um2, 539,567 um, 54,147
     - 8,116.5 um2, 538,230 um, 54,400
   * - goals (die area among them)
     - not in the limits then
     - 6 of 6, die 37,185 um2

The project's own checks on run 9's final database: scan shift passes 16 of 16 chains, the four-state
reset check 3 of 3, the SLVT check every checkpoint (160,590 instances with fill), the views'
read-back (22 of 22 abstract items, every corner and mode loaded, 0 unannotated loaded drivers),
and the clock tree check fails on skew at SS as above. Setup and hold at SS and FF rest on the SRAMs'
typical view, with the 10% SRAM and 5% cell and net derates standing in for the missing corners, and
so do the clock figures where SRAM pins are sinks, power and IR drop. The worst setup and hold paths
are in ``run9_worst_paths.txt`` beside this record, and ``layout.png`` is run 9's final GDS.

No ``--record`` run was made on run 9, which is not signed off, so ``signoff.csv`` still holds run 7's
figures. Its record check passed against them (18 of 18 within 2%).

Not run on run 9: the Liberty comparison (``make views-compare``), the release run
(``signoff run --release``), and a top-level use of the abstract.
