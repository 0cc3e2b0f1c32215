Runs 23 and 24: release 1.4, the table command kept over an AXI4-Lite reset
=============================================================================

Release 1.4 carries the RTL mend for a TABLE_CMD write lost to an AXI4-Lite reset, and lays the block
out again with the clock-tree measures committed after release 1.3: the tree's nets above the leaves on
M6 and M7 (27084c0) and an insertion aim in the ECO round's clock trim (95ed05d). Run 23 built commit
3990389 and was stopped in routing. Run 24 built commit efdd7c0 from an empty build folder in one make
run. Both ran at 8 threads, and 10 in the two routing stages, in a git worktree of their commit.

The mend and its test
---------------------

The bench comes from the locked files: ``test=reset_axil`` now sweeps a TABLE_CMD write around the
AXI4-Lite reset at every offset and writes TABLE_CMD during a core reset followed by an AXI4-Lite reset,
in both release orders. ``signoff run --only bench`` (own ``--out``) with that bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - ``test=reset_axil``
   * - 6ce0dab (release 1.3's RTL)
     - 14 of 15
     - BENCH FAIL, 8 errors: six writes whose later half was taken 4 ``clk`` edges before E, and both
       commands written during a core reset, leave the old row
   * - 3990389 (the mend)
     - 15 of 15
     - BENCH PASS

The first error line on 6ce0dab::

   ERROR [31366] TABLE_CMD to table 7 row 51 write with address at -4 and data at -4 clk edges from E,
   B at 0, carried out: the row reads 23f49f752495cb2dcdd30cae91a9d4f5cfee1820cb9c7e0e3255c2c8065ba2c9,
   expected c6394f2ff76...

On that RTL the command had reached the waiting state when the reset's first ``axil_clk`` edge came;
``command_issue`` needs the pipelined AXI4-Lite reset high, so nothing was issued, and the reset
returned the state and TABLE_ADDR and TABLE_DATA, which drive the command, to 0. Commit 3990389 moves a
command that is accepted but not on its macro at that edge into a held store in ``fse_axil`` (table,
row, 256 data bits, direction), issues it once the core is out of reset and no done is owed, and
issues a command accepted later only after it. With it: ``lock``, ``design``, ``bench`` 15 of 15,
``coverage`` and ``mutants`` pass, ``faults`` 19 of 19 (the new fault ``table_command_axil_reset``
puts the drop back, and ``reset_axil`` fails on it), ``gatesim`` on the synthesis netlist 12 of 12
items, four-state reset check 3 of 3 on the RTL. Synthesis: 44,002 cells, 6,239.3 um2, 9,814 flops
(release 1.3: 42,085 cells).

The store outlives both resets, so its valid flag starts from its power-up value. A reset of both
domains whose resets are first sampled low at one ``clk`` edge, as after power-up, empties it, which
keeps the four-state check defined; the flag and the mark of an accepted command are 32-bit codes, so
that a random power-up value in the gate-level runs from random starts passes for a command with a
chance of 2^-32. One command is held at a time.

Synthesis did not keep those codes. Each register loads only one constant, so Yosys folded its bits
into one flop, and run 24's ``6_final.v`` holds ``u_axil.held_mark[28]`` and ``u_axil.command_mark[0]``
alone. In release 1.4 a power-up value therefore passes for a held command with a chance of one half,
unless both resets are first sampled low at one edge. Release 1.5 (``13-release-1.5.rst``) mends this.

Run 23: stopped in routing
--------------------------

``make signoff`` ran from an empty build folder at commit 3990389 from 23:03. The tree stage ended far
from release 1.3's (the stage's summary, ``cts_summary.txt``)::

   after tree               WC  setup WNS   -146.6 ps  TNS    -4971.2 ps  hold WNS   -193.5 ps
   final                    WC  setup WNS   -107.7 ps  TNS   -11394.3 ps  hold WNS   -144.2 ps
   final                    BC  setup WNS    -11.9 ps  TNS      -11.9 ps  hold WNS   -147.8 ps
   global route             WC  setup WNS   -528.8 ps  TNS  -223021.7 ps  hold WNS   -578.8 ps

The tree stage's latency report put core_clk at 267.6 to 636.5 ps (WC, placement parasitics). The
clock path to ``u_clk_div.toggle`` passed ``clkbuf_4_0__f_clk_pin_root_net_regs``, a level-4 buffer
with 52 loads and 182 fF (128 ps of slew at SS), and ``clkbuf_4_5__f`` drove 90. The builder had hung
two registers, ``u_fst.s1_key[39]`` and ``u_assembler.malformed_event``, straight on those two level-4
buffers. The flow's level split handles only buffers whose loads are buffers and gates, so it passed
them over, and the gate copies and spare flops were hung on their nets as if they were leaves. The run
was stopped in global route repair.

Commit efdd7c0 gives such a register a BUFx12 leaf of its own before the gates are hung. On run 23's
placement, ``make cts`` again: 2 registers moved, 111 siblings (96 before), and

.. code-block:: text

   after tree               WC  setup WNS    -35.6 ps  TNS     -596.1 ps  hold WNS    -60.9 ps
   final                    WC  setup WNS      7.1 ps  TNS        0.0 ps  hold WNS      1.3 ps
   final                    BC  setup WNS     86.9 ps  TNS        0.0 ps  hold WNS     -2.1 ps

with the own clock check at the tree stage reading core_clk 380.1 ps at SS, skew 56.7 ps, axil_clk
313.2 ps (run 22's tree stage: 379.6 and 74.0 ps).

Run 24: release 1.4
-------------------

``make signoff`` ran from an empty build folder at commit efdd7c0, in one uninterrupted make run in a
worktree of that commit (8 threads, 10 in routing), from 23:22 to 01:28. Its sign-off run ended in
SIGNOFF FAIL with 29 checks passing and only ``record`` failing, on figures that the held store moves:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 142 s
   PASS  gatesim      24 of 24 items passed, 627 s
   PASS  faults       19 of 19 items passed, 197 s
   FAIL  record       14 of 18 items passed, 0 s
           fail cell_area_um2: 8580.4, recorded as 8378.5 (within 168)
           fail synth_cells: 44002, recorded as 42085 (within 842)
           fail timed_endpoints: 44180, recorded as 43006 (within 860)
           fail wire_length_um: 5.686e+05, recorded as 5.5462e+05 (within 1.11e+04)
   SIGNOFF FAIL sopris_fse (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

On the same database, ``signoff run --record`` (own ``--out``, 01:34 to 02:02) ended in **SIGNOFF
PASS**, 29 passed, and wrote ``runs/signoff.csv``; then ``signoff run --release`` (own ``--out``, 02:02
to 02:22) ended in **SIGNOFF PASS**, 30 passed:

.. code-block:: text

   (--record)  SIGNOFF PASS sopris_fse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   (--release) PASS  record       18 of 18 items passed, 0 s
               SIGNOFF PASS sopris_fse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The make run's own checks passed but for the clock tree (below), so release 1.4 is not signed off.

.. list-table:: Run 24 against run 22 (release 1.3)
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - power on the workload (sign-off)
     - 34.61 mW
     - 34.78 mW (clock 6.98, sequential 3.01, combinational 1.17, macros 23.62; leakage 1.46)
   * - setup at SS, TT, FF
     - +5.5, +58.8, +86.3 ps
     - +4.9, +55.3, +83.2 ps (worst at SS: ``axil_rst_n`` to ``u_axil_reset.stage[0]``)
   * - hold at SS, TT, FF
     - +19.7, +11.1, +5.3 ps
     - +28.7, +15.0, +4.7 ps
   * - core_clk insertion, skew at SS (own check)
     - 360.1, 67.1 ps
     - 360.3, 60.3 ps (skew 50.1 and 44.6 ps at TT and FF); axil_clk 297.0 ps
   * - clock-pin slew at TT, port skew
     - 38.4, 32.9 ps
     - 38.5, 31.9 ps
   * - IR drop
     - 1.46% (10.25 mV)
     - 1.34% (9.36 mV)
   * - cell area, wire length
     - 8,378.5 um2, 554,616 um
     - 8,580.4 um2, 568,596 um
   * - instances, SLVT
     - 56,413, 0 of 163,626
     - 57,548, 0 of 165,477
   * - farthest nearest spare
     - 25.7 um
     - 25.5 um
   * - longest scan chain
     - 597 flops
     - 866 flops (chain 15, the AXI4-Lite registers)

Own checks on run 24: clock tree **fail** (below), spares pass (25.5 um), scan shift 16 of 16,
four-state reset 3 of 3 on the RTL and on the final netlist, SLVT 0 on every stage, abstract pins 30
of 30, read-back 6 of 6, ``views-compare`` 6 of 6 within 0.5 ps.

.. list-table:: Wall time of run 24
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - platform, synthesis, floorplan, grid
     - 23:23
     - 1.4
   * - placement
     - 23:31
     - 7.3
   * - tree
     - 23:34
     - 2.9
   * - route and extraction
     - 00:17
     - 43.6
   * - ECO round and extraction
     - 00:55
     - 38.2
   * - last Vt step
     - 00:56
     - 0.8
   * - GDS, views and read-back
     - 01:04
     - 7.4
   * - own checks, then the sign-off run
     - 01:28
     - 24.1
   * - ``--record``, then ``--release``
     - 02:22
     - 28 and 20

The layout picture ``runs/layout.png`` is run 24's final GDS, and ``runs/run24_worst_paths.txt`` holds
the worst setup and hold paths at SS and FF from its sign-off run (``make worst-paths``).

Core_clk insertion
~~~~~~~~~~~~~~~~~~

The own check (``scripts/check_clock_tree.tcl``, SS with the SDC's derates) read, at each stage of run 24:

.. list-table::
   :header-rows: 1

   * - stage
     - latest
     - earliest
     - skew
     - latest sink
   * - tree (placement parasitics)
     - 380.1
     - 323.3
     - 56.7
     - ``u_bucket.read_context[1]``
   * - routed, extracted (scratch run of the check on ``5_route.odb``)
     - 386.6
     - 300.0
     - 86.5
     - ``u_ingress.tail[47]``, behind an ICGx2 gate copy with 131.9 ps of slew
   * - after the ECO round's trim (its own timing)
     - 353.7
     - 300.0
     - 53.7
     - under ``u_table_port.u_data_gate.u_gate_copy_625``
   * - final, after the last Vt step
     - 360.3
     - 300.0
     - 60.3
     - ``spare_10_flop_2`` on ``clkbuf_leaf_170``

With the nets above the leaves on M6 and M7, the first-level buffers take 74 to 79 ps at SS
(``clkbuf_1_0_0`` 74.3 ps in the sign-off run's worst setup path, ``clkbuf_1_1_0`` 78.5 ps on the
routed database), against 81 to 113 ps in run 22's sign-off paths.
The routed tree still came out at 386.6 ps, because the gated branches below differ from run 22's:
the latest sink sat behind a gate copy of three registers (ICGx2) with a long wire. The trim resized
ten drivers (seven gate copies to ICGx5 to ICGx8DC, one sibling and one leaf to smaller buffers, one
gate copy to ICGx5p33DC) and stopped at 353.7 ps, once the latest sink's driver had been tried. The last
Vt step then put ``clkbuf_leaf_170`` on RVT to pass setup from ``axil_rst_n`` into
``u_axil_reset.stage[0]`` (-5.1 to +2.5 ps in its own timing, +4.9 ps in the sign-off run), and the
spare flop ``spare_10_flop_2`` on that leaf became the latest sink at 360.3 ps. The target has been
missed by runs 20, 21, 22 and 24 (356.4, 369.0, 360.1 and 360.3 ps), and stands in ``signoff/pending``
under ``clock_tree``.

Measures not yet tried, each needing a layout run: let the trim try a driver again, and the buffer two
levels above it, once the latest sink has moved; let the last Vt step refuse a clock-leaf swap that
takes the tree over its insertion limit; and have the ECO round's hold repair on ``axil_rst_n`` choose
a delay cell that leaves setup at SS without the leaf swap (its leftover there was HB4xp67, setup
+11.3 ps and hold -8.1 ps in the round's own timing).

Scan chains
~~~~~~~~~~~

The held store adds 270 AXI4-Lite flops. The stitcher keeps the AXI4-Lite registers on chains of
their own, so chain 15 holds 866 flops against 596 and 597 for the 15 core chains, and CI's floorplan
check failed its one-percent balance over all 16 chains at efdd7c0 (65 passed, 1 failed). Commit
ac72391 judges balance among the chains of each clock and adds an item that fails a chain mixing the
two; on CI's placement of efdd7c0 the check passes 68 items, and a crossed-chain case fails the new
item (``check-floorplan-selftest``). The layout keeps the 866-flop chain.

What failed or went unchecked
-----------------------------

- Own clock check: core_clk insertion 360.3 ps at SS against 350 ps (listed in ``signoff/pending``).
  The block is not signed off while that row stands.
- Run 23 was stopped in routing; its tree defect is described above and has no sign-off figures.
- The routed-stage clock figures come from a scratch run of the check on ``5_route.odb`` beside the
  ECO round, with 4 threads; the trim's figure is its own.
- The held store's power-up behaviour rests on its valid flag, which synthesis folded to one flop;
  a both-domain reset whose resets are first sampled low at one edge drops a command that has not
  finished, and a second command abandoned while one is held is dropped. The interface document says
  both. No bench run covers the second case.
- The metal ECO scripts (``eco/``) were not run on run 24's layout; DRT-1231 on their incremental
  route stays as release 1.3 left it.
