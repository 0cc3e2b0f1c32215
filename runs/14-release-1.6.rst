Runs 27 and 28: release 1.6, a table command in progress kept over a later core reset
======================================================================================

Release 1.6 mends the last case in which a TABLE_CMD write accepted before a reset was lost in release
1.5, and lays the block out again. Run 27 ran ``make signoff`` from an empty build folder in a git
worktree at commit d70b619 (the RTL mend), at 8 threads and 10 in the two routing stages. The worktree
was then moved to commit 5bd5976, which changes no input of any layout stage (fault patches, the
proof of the issue order, CI and documents), for ``signoff run --record`` and ``signoff run
--release`` on the same database.

The mend and its test
---------------------

The locked bench's ``test=reset_axil`` adds two cases. A TABLE_CMD write of FST key way 0 is accepted
during a core reset and issued after the release, where it waits in the FST write engine for the clear.
An AXI4-Lite reset comes 40 cycles after the release, and a second core reset of 10 cycles either 20
cycles after the AXI4-Lite release or while the AXI4-Lite reset is still low. After the second clear the
key way must read the written key. ``signoff run --only bench`` (own ``--out`` each):

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - ``test=reset_axil``
   * - 3c64dda (release 1.5's RTL)
     - 14 of 15
     - BENCH FAIL: "TABLE_CMD write of FST key way 0 set 100 accepted during a core reset, then an
       AXI4-Lite reset and a second core reset (asserted after it) during the FST clear: the key way
       reads 00000..."
   * - d70b619 (the mend)
     - 15 of 15
     - BENCH PASS

Release 1.5 moved a command to its held store at an AXI4-Lite reset only while it waited for its issue
or for the end of a core reset. A command issued with the core running was taken as in progress: the
command state returned to idle, and only the unit's own pending register (``table_pending`` in
``fse_fst`` or ``fse_trie``) held it. A core reset cleared that register before the macro access, and
nothing issued the command again.

In d70b619, ``fse_axil`` moves such a command at the first edge of the AXI4-Lite reset to a second
store, the abandoned store, with its table, row, data and direction. The store counts it as issued
until its done; a core reset before the done drops it in the core, and the store issues it again once
the core is out of reset. The store does not set TABLE_BUSY, so TABLE_BUSY reads 0 after the reset and
a new TABLE_CMD is accepted, as the interface document's Resets row states; the new command, and a held
one, issue only after the abandoned one is done. Its valid flag is a pair of 32-bit registers whose XOR
is a code, as the held store's is.

On the mend, ``signoff run --only coverage,mutants,faults`` (own ``--out``): coverage 99.7% of lines
and 99.5% of branches, mutants 30 of 30 over all modules and 19 of 20 in control logic with survivor 97
(the clear of ``command_owed`` inverted), faults 21 of 21 after the two table command patches were
remade (5bd5976) and ``table_command_in_progress_dropped`` added. A second patch,
``table_command_before_abandoned``, is not caught by the bench and is not a fault of the configuration
(``doc/verification.rst``, Faults and Mutants). ``make prove-command-owed`` proves by k-induction that
the owed done decides no issue, which is why mutant 97 survives; its selftest fails on that second
patch. The four-state reset check passed 3 of 3 on the RTL with both stores' valid pairs forced.
Synthesis: 45,689 cells (release 1.5: 44,473).

Layout
------

.. list-table:: Run 27 by stage (timing of the flow's own summaries, SS and FF)
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold (ps)
     - instances
   * - tree
     - +0.8 after repair
     - -29.7 SS, -34.1 FF
     - 57,194
   * - global route, after repair
     - +20.0
     - -9.8 SS, -16.0 FF
     - 59,241
   * - routed, extracted
     - +11.0
     - -21.0 SS, -23.7 FF
     - 59,241
   * - ECO round, global route
     - -13.2
     - -24.7 SS, -38.9 FF
     -
   * - final, before the last Vt step
     - -34.2
     - +25.6 SS, +1.7 FF
     - 59,291
   * - after the last Vt step (its own timing)
     - +3.4
     - +27.0 SS, +5.9 FF
     - 59,291
   * - sign-off
     - **+7.5**
     - +27.0 SS, **+5.9** FF
     - 59,291

The detailed route of the ECO round ended with 3 markers after its first iteration and 0 after the
second. The tree-stage clock check read core_clk insertion of 370.0 ps and 74.8 ps of skew at SS on
placement parasitics (run 25: 402.5 and 85.7 ps), over the insertion limit, which the final database
decides. The ECO round's clock trim found 65.6 ps of spread on the routed tree (265.6 to 331.2 ps),
resized 6 drivers and left the latest sink at 331.2 ps.

The last Vt step read -34.2 ps of setup at SS on the final extraction, on the enables of two gate copies
of ``u_trie.u_table_gate`` and on ``axil_rst_n`` into ``u_axil_reset.stage[0]``, and mended it with six
swaps: a placement buffer, a NOR2, an OA21 and the ``axil_rst_n`` input buffer to LVT, one clock buffer
(``clk_level_sibling_80``) to RVT and one scan flop to RVT, to +3.4 ps in its own timing with core_clk
insertion at 330.7 ps. As in run 25, the ECO round read these paths more optimistically than the final
extraction; the cause is not found.

Sign-off
--------

``make signoff`` ran from 11:29 to 13:17. Its sign-off run passed 28 checks and failed two:
``faults`` (the patch ``table_command_axil_reset`` of commit d70b619 no longer applied to the changed
``fse_axil``; remade in 5bd5976) and ``record`` (cell area, synthesis cells, timed endpoints and wire
length moved from release 1.5's recorded figures with the abandoned store). The make run ended with
status 2. On the same database at commit 5bd5976, ``signoff run --record`` and then ``signoff run
--release``, each with its own ``--out``:

.. code-block:: text

   (--record)  SIGNOFF PASS sopris_fse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   (--release) PASS  faults       21 of 21 items passed, 172 s
               PASS  record       18 of 18 items passed, 0 s
               SIGNOFF PASS sopris_fse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Run 27 against run 25 (release 1.5)
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 27
   * - power on the workload (sign-off)
     - 34.82 mW
     - 35.06 mW (clock 7.09, sequential 3.10, combinational 1.25, macros 23.62; leakage 1.46)
   * - setup at SS, TT, FF
     - +4.7, +66.1, +98.3 ps
     - +7.5, +65.6, +92.8 ps (worst at SS: ``u_sched.u_route_list.grant[6]`` to a gate copy of
       ``u_trie.g_slot[0].u_request_gate``)
   * - hold at SS, TT, FF
     - +27.9, +18.2, +4.5 ps
     - +27.0, +17.1, +5.9 ps
   * - core_clk insertion, skew at SS (own check)
     - 343.2, 65.8 ps
     - 330.7, 64.5 ps (skew 53.0 and 46.0 ps at TT and FF); axil_clk 282.6 ps
   * - clock-pin slew, port skew (sign-off)
     - 36.7, 22.6 ps
     - 37.4, 29.5 ps
   * - IR drop
     - 1.11% (7.80 mV)
     - 1.17% (8.20 mV)
   * - cell area, wire length
     - 8,672.5 um2, 578,490 um
     - 8,876.0 um2, 595,810 um
   * - instances, SLVT
     - 58,263, 0 of 166,796
     - 59,291, 0 of 168,597
   * - farthest nearest spare
     - 25.7 um
     - 25.4 um
   * - longest scan chain
     - 639 flops
     - 663 flops (AXI4-Lite on chains 14 and 15, 663 and 662)

Own checks on run 27: clock tree pass on the final database at every corner, spares pass (25.4 um),
scan shift 16 of 16, four-state reset 3 of 3 on the RTL and on the final netlist (128 flops of the two
valid pairs forced), SLVT 0 on every stage, abstract pins pass, read-back 6 of 6, ``views-compare`` 6
of 6 within 0.5 ps.

.. list-table:: Wall time of run 27 (stage stamps)
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - platform, synthesis, floorplan, grid
     - 11:32
     - 2.2
   * - placement
     - 11:41
     - 9.7
   * - tree
     - 11:46
     - 4.2
   * - route and extraction
     - 12:21
     - 35.3
   * - ECO round and extraction
     - 12:49
     - 28.3
   * - last Vt step, GDS, views and read-back
     - 12:58
     - 8.6
   * - own checks, then the sign-off run
     - 13:17
     - 19.6
   * - ``--record``, then ``--release``
     - 14:28
     - 15 and 15 (13:58 to 14:28)

The layout picture ``runs/layout.png`` is run 27's final GDS, and ``runs/run27_worst_paths.txt``
holds the worst setup and hold paths at SS and FF from its sign-off run.

Run 28: release 1.6 from its commit
-----------------------------------

Run 28 ran ``make signoff`` from an empty build folder in a worktree of its own, 13:59 to 16:00,
beside run 27's record and release runs and two CI runs. The worktree started at 5bd5976 and was moved
during routing to the release commit 4e1ab70, which changes only ``runs/signoff.csv``, so its sign-off
stage read the recorded figures of release 1.6. The make run ended with status 0, its sign-off run in
SIGNOFF PASS (30 passed, ``record`` 18 of 18), and every own check passed on the final database while
the tree stage printed its 370.0 ps. It repeats run 27: the placed, tree, routed and final databases,
the final DEF and netlist are byte-identical, the final SPEF differs only in its date line, the GDS
differs in 1,002 bytes from the library header's date on (not traced further), and 95 of the 96
figures of the two sign-off reports are equal; the other is the bench's simulation time.

What failed or went unchecked
-----------------------------

- ``make signoff`` at d70b619 failed ``faults`` and ``record`` as described; the record and release runs
  are on 5bd5976. Run 28 repeats the layout at the release commit (below), but ``make release-1.6``
  itself was not run.
- The tree-stage clock check reads 370.0 ps of insertion at SS, over the limit that the final database
  meets.
- The locked bench does not make a new command meet an abandoned one that a core reset dropped; the
  patch ``table_command_before_abandoned`` passes it. The proof covers that order on ``fse_axil``
  alone, under its stated assumptions.
- Mutant 97 survives; that it changes no output is reasoning on the proof, not a tool's proof.
- Both stores' valid pairs survive every reset by design. The four-state check holds them at a value
  that is no code through the power-up reset, so their power-up is not judged there; in silicon a
  power-up value passes for a command with a chance of 2^-32 for each.
- Setup at SS is +7.5 ps; the ECO round read the final paths more optimistically than the final
  extraction (-34.2 ps before the last Vt step), and the cause is not found.
- The metal ECO scripts (``eco/``) were not run on run 27's layout.
