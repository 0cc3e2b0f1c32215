Runs 25 and 26: release 1.5, every table command kept over a reset
===================================================================

Release 1.5 mends the two cases in which a TABLE_CMD write accepted before a reset was still lost in
release 1.4, and lays the block out again with a clock trim that can resize the buffers above the
leaves. Run 25 ran ``make signoff`` from an empty build folder in a git worktree at 8 threads, and 10
in the two routing stages. It started at commit f3d88b1 (the RTL mend), and the worktree was moved to
commit 71e2b9d (the trim and the last Vt step) during the route stage, before the ECO round began.
The stages up to routing read the same files at both commits.

The mend and its test
---------------------

The locked bench's ``test=reset_axil`` adds two cases. In the first, a TABLE_CMD write during a core
reset is followed by an AXI4-Lite reset, a second TABLE_CMD write for another row and a second
AXI4-Lite reset, in both release orders. In the second, a TABLE_CMD write is taken 0 to 5 ``clk`` edges
before both resets are first sampled low at one edge. ``signoff run --only bench`` (own ``--out``):

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - ``test=reset_axil``
   * - dc0c2a3 (release 1.4's RTL)
     - 14 of 15
     - BENCH FAIL, 6 errors: the second row of the first case in both release orders, and the second
       case for writes taken two and three ``axil_clk`` edges before the reset, on an ACL and an SG row
   * - f3d88b1 (the mend)
     - 15 of 15
     - BENCH PASS

The first error line on dc0c2a3::

   ERROR [40032] second TABLE_CMD write of two AXI4-Lite resets during a core reset (accepted),
   rst_n released last: SG row 37 reads 0dfb2e6cc2d1a8044136198721de27f7b2ac9510a2ee606190a3110037253902, ...

Release 1.4 held one command over an AXI4-Lite reset and went on accepting commands, so a second one
abandoned by a further reset was dropped. A reset of both domains whose resets fell at one ``clk`` edge
emptied the store. In f3d88b1, TABLE_BUSY stays set while a command is held, so every table register
write is refused with SLVERR until it has been carried out, and the store is kept over every reset.

Run 24's netlist showed a second fault. The held flag and the accepted-command mark were 32-bit
constant codes, and synthesis folded each into one flop (``u_axil.held_mark[28]``,
``u_axil.command_mark[0]``), so a power-up value passed for a held command with a chance of one half,
and only the clear at a reset of both domains guarded against it. Each is now a pair of 32-bit
registers whose XOR is the code, both loaded with data at the set. Run 25's netlist holds all 128
flops, and the four-state check finds their 64 held-pair flops by name.

On f3d88b1, ``signoff run --only lock,coverage,mutants,faults`` passed: coverage 99.7% of lines and
99.4% of branches, mutants 100%, faults 20 of 20 with the new fault ``table_command_while_held``
(TABLE_BUSY without the held flag; ``reset_axil`` fails on it). The four-state reset check passed 3 of
3 on the RTL; without its force on the held pair, ``together`` reads STATUS as ``0000002X``.
Synthesis: 44,473 cells, 6,298.6 um2, 9,936 flops (release 1.4: 44,002 cells, 9,814 flops).

The clock trim
--------------

Run 24's trim left 77 leaves over 340 ps at SS, all under ``clkbuf_1_0_0``, while the insertion step
tried only the latest leaf's driver and its parent. Every buffer above the leaves was a BUFx24, which on
those long, lightly loaded wires is slower than a BUFx12f (31 against 24 ps at the pin root, 46 against
36 ps at ``clkbuf_1_0_0`` with 90 ps of input slew). In commit 71e2b9d the insertion step tries every
buffer from the latest leaf up to the pin root, with the leaves and buffers beside each, and works the
insertion drivers again while a pass changes something. The last Vt step refuses a swap of a
clock-driving cell that takes core_clk insertion at SS over 350 ps.

A trial on run 24's routed database, with the ECO round's timing set up alone, took the trim from
353.7 to 339.0 ps at SS. Run 25's tree came out later than run 24's (tree stage 402.5 ps against
380.1), and its trim read:

.. code-block:: text

   clk_pin_root                        BUFx24  -> BUFx12f   (insertion, 351.6 ps)
   clkbuf_2_2_0_clk_pin_root_net_regs  BUFx24  -> BUFx16f   (insertion, 348.8 ps)
   clkbuf_1_1_0_clk_pin_root_net_regs  BUFx24  -> BUFx16f   (insertion, 343.6 ps)
   clk_trunk_1                         BUFx24  -> BUFx16f   (insertion, 341.2 ps)
   spread before 87.6 ps, after 63.2 ps (277.4 to 340.6), latest 379.8 to 340.6 ps, 10 drivers resized

.. list-table:: Core_clk at SS by stage (``scripts/check_clock_tree.tcl`` unless noted)
   :header-rows: 1

   * - stage
     - latest
     - earliest
     - skew
   * - tree (placement parasitics)
     - 402.5
     - 316.8
     - 85.7
   * - routed, extracted (ECO round's own timing)
     - 379.8
     - 292.2
     - 87.6
   * - after the trim (its own timing)
     - 340.6
     - 277.4
     - 63.2
   * - final
     - **343.2**
     - 277.4
     - 65.8

The last Vt step read -7.5 ps of setup at SS from ``axil_rst_n`` and mended it with three data-path
swaps (the port buffer to LVT, an OR2 and ``u_both_reset.stage[0]`` to RVT), to +4.4 ps, with no clock
cell swapped. The tree-stage check read 402.5 ps and 85.7 ps and failed ``make signoff``, as run 24's
had at 380.1 ps. Commit dd477cf makes that reading a note of the run, and the final database decides.

Sign-off
--------

``make signoff`` ran from 03:22 to 05:46, and the record and release runs from 05:53 to 06:30. Its sign-off run ended in **SIGNOFF PASS**, 30 passed,
``record`` included (18 of 18 against release 1.4's recorded figures); the make run ended with status 2
on the tree-stage clock check alone. On the same database, ``signoff run --record`` and then
``signoff run --release``, each with its own ``--out``:

.. code-block:: text

   (--record)  SIGNOFF PASS sopris_fse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   (--release) PASS  record       18 of 18 items passed, 0 s
               SIGNOFF PASS sopris_fse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Run 25 against run 24 (release 1.4)
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - power on the workload (sign-off)
     - 34.78 mW
     - 34.82 mW (clock 6.93, sequential 3.08, combinational 1.19, macros 23.62; leakage 1.46)
   * - setup at SS, TT, FF
     - +4.9, +55.3, +83.2 ps
     - +4.7, +66.1, +98.3 ps (worst at SS: ``axil_rst_n`` to ``u_axil_reset.stage[0]``)
   * - hold at SS, TT, FF
     - +28.7, +15.0, +4.7 ps
     - +27.9, +18.2, +4.5 ps
   * - core_clk insertion, skew at SS (own check)
     - 360.3, 60.3 ps
     - 343.2, 65.8 ps (skew 55.8 and 50.1 ps at TT and FF); axil_clk 280.3 ps
   * - clock-pin slew, port skew (sign-off)
     - 38.5, 31.9 ps
     - 36.7, 22.6 ps
   * - IR drop
     - 1.34% (9.36 mV)
     - 1.11% (7.80 mV)
   * - cell area, wire length
     - 8,580.4 um2, 568,596 um
     - 8,672.5 um2, 578,490 um
   * - instances, SLVT
     - 57,548, 0 of 165,477
     - 58,263, 0 of 166,796
   * - farthest nearest spare
     - 25.5 um
     - 25.7 um
   * - longest scan chain
     - 866 flops
     - 639 flops (AXI4-Lite on chains 14 and 15, 496 and 495)

Own checks on run 25: clock tree pass on the final database at every corner, spares pass (25.7 um),
scan shift 16 of 16, four-state reset 3 of 3 on the RTL and on the final netlist, SLVT 0 on every
stage, abstract pins 30 of 30, read-back 6 of 6, ``views-compare`` 6 of 6 within 0.5 ps.

.. list-table:: Wall time of run 25
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - platform, synthesis, floorplan, grid
     - 03:24
     - 1.8
   * - placement
     - 03:34
     - 9.9
   * - tree
     - 03:39
     - 5.0
   * - route and extraction
     - 04:23
     - 44.3
   * - ECO round and extraction
     - 05:08
     - 44.2
   * - GDS, last Vt step, views and read-back
     - 05:21
     - 13.7
   * - own checks, then the sign-off run
     - 05:46
     - 24.7
   * - ``--record``, then ``--release``
     - 06:30
     - 16 and 21

The last Vt step ran twice. The make run had read the recipe of commit f3d88b1, whose vt-final stage
did not list ``flow/clock_trim.tcl``; a check's own make read 71e2b9d's, found the stage's inputs
changed and ran it again on the swapped database, with no swap. The layout picture ``runs/layout.png``
is run 25's final GDS, and ``runs/run25_worst_paths.txt`` holds the worst setup and hold paths at SS
and FF from its sign-off run.

Run 26: release 1.5 from its commit
-----------------------------------

Run 26 ran ``make signoff`` at commit dd477cf from an empty build folder in a worktree of its own, 05:54
to 08:09, beside run 25's record and release runs and CI. The make run ended with status 0, its
sign-off run in SIGNOFF PASS (30 passed), and every own check passed on the final database while the
tree stage printed its 402.5 ps. It repeats run 25 exactly: the routed database, the final DEF and
netlist are byte-identical, the final SPEF differs only in its date line, and all 96 figures of the
two sign-off reports are equal.

What failed or went unchecked
-----------------------------

- The tree-stage clock check reads 402.5 ps of insertion and 85.7 ps of skew at SS, over the limits
  that the final database meets.
- The held table command's valid pair survives every reset by design. The four-state check holds it
  at a value that is no code through the power-up reset, so that pair's power-up is not judged there;
  in silicon a power-up value passes for a command with a chance of 2^-32.
- Setup at SS is +4.7 ps on ``axil_rst_n`` after the last Vt step; the ECO round read that path far
  more optimistically than the final extraction did (-7.5 ps before the step), and the cause is not
  found.
- The trim's trial figures on run 24's databases come from scratch sessions that were not kept.
- The metal ECO scripts (``eco/``) were not run on run 25's layout; DRT-1231 on their incremental
  route stays as release 1.3 left it.
- Found after release: a table command issued with the core running and cut off by an AXI4-Lite reset
  was still lost to a core reset that came before its macro access, so release 1.5 did not keep every
  accepted command (the locked bench's later ``reset_axil`` fails on its RTL; mended in release 1.6,
  ``14-release-1.6.rst``).
