Run 6: full route, ECO round and the whole sign-off run
=======================================================

Run 6 takes the RTL of run 5 from a clean ``build/`` through ``make signoff ROUTE_THREADS=10``: every
stage at 8 threads, the router at 10. It is the first run with the full detailed route and the ECO
round. It took three invocations of that command, each going on from the stages whose inputs had
not changed (stage stamps hold a hash of each stage's command and input files). The first (commit
ff1adcb) was killed out of memory in detailed routing, the second (97e0d36) finished the ECO round
with 236 router markers, and the third (cc2fb6d, with the ECO fix below) reran the ECO round and
everything after it. Synthesis, placement, the tree and routing are those of commit ff1adcb, whose
flow files for those stages are unchanged in cc2fb6d.

Synthesis and register names
----------------------------

The rtl check of run 5 could not pair 227 registers. Two synthesis steps renamed them. Yosys
recoded two context-index registers (``u_hash.hash_context`` and ``u_rule.rule_done_context``) as
one-hot, 8 flops for 5 RTL bits, and it merged the 13 words of ``u_counters.count`` into two wide
ones, so a flop named ``count[1][5]`` held another word than the RTL's. Every register downstream
then compared unequal. With ``-nofsm`` and a canonicalize hook that maps the register arrays
first (``flow/synth/canonicalize.tcl``), the rtl check passed on the synthesized netlist and on a
placed netlist with scan, in scratch runs of ``signoff run --only rtl``:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Next states differing
     - Unmatched
     - Undecided (random runs)
     - Verdict
   * - Run 5 settings
     - 1,540
     - 233
     - 55
     - FAIL
   * - ``-nofsm`` only
     - 32
     - 32
     - 40
     - FAIL
   * - Canonicalize hook only
     - 1,483
     - 194
     - 44
     - FAIL
   * - Both
     - 0
     - 0
     - 31
     - pass

The 31 points left to random cycles are the hash folds (``u_hash.hash_bucket_index`` and
``hash_fst_index``). Synthesis now gives 42,244 cells (6,035 um2) against 42,928, and 9,539 flops
against 9,549, the ten fewer being the one-hot codes.

Clock tree
----------

Run 5 left 30 register clock pins at 78 ps of slew at TT (limit 60 ps), all on gate copies that
drove up to 24 registers. Copies now take at most 16 registers, and every copy over 8 loads is an
ICGx8DC. The builder's H-tree root, which only repeated the trunk, is removed, and a tree buffer
above the leaves with more than six loads gets a twin. On this run's placement the tree-only part
of the stage gave, with estimated parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk insertion at SS (ps)
     - skew at SS (ps)
     - Worst register clock-pin slew at TT (ps)
   * - Stage as committed (run 6)
     - 381.3
     - 90.9
     - 57.6 (SRAM pin), 43.0 at registers
   * - Taps of 4 gate copies instead of 8
     - 385.3
     - 99.4
     -
   * - Twins applied again after the taps are hung
     - 386.2
     - 86.6
     -
   * - Taps of 4, and buffers split six ways after the taps
     - 434.2
     - 170.8
     -

None of the variants helped, and the last broke the H-tree's balance. The clock path to the
latest register shows where the time goes:

.. code-block:: text

    12.4   clk (in)
    32.8   clk_pin_root/Y (BUFx24)
    54.1   clk_trunk_1/Y (BUFx24)
    88.3   clkbuf_1_0_0_clk_pin_root_net_regs/Y (BUFx24, 18 loads, 81.9 fF)
    70.4   clk_tap_driver_8/Y (BUFx24, 8 loads)
    90.1   clk_gate_tap_71/Y (BUFx24, 8 loads, 50.6 fF)
    32.4   u_bucket.u_data_gate.u_gate_copy_63/GCLK (ICGx8DC, 13 loads)
   381.3   u_bucket.row[91]$_DFF_P_/CLK

With the H-tree root gone, the tap drivers hang on the first-level nets, which then carry 18
loads, and the taps load each BUFx24 with eight ICGx8DC clock pins. Both stages are nearly twice
as slow as the others. Lighter taps alone put more drivers (32 against 20) on the same first-level nets, which
is why they did not help. The next step is a level of its own for the tap drivers, fed from the
trunk repeater beside the first-level buffers.

The first stages of the reset pipelines were also tried at the reset pins and on a leaf that
arrives at the mean. Both were worse: their output feeds the reset tree of every clock-gate
enable, and away from that logic the paths missed setup by up to 148 ps. They stay where
placement puts them. The ECO round no longer moves them.

Routing
-------

Global routing ended with no overflow. Repair there took setup at SS from -15.2 ps to +0.4 ps:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2        418073   148801     35.59%    0
   M3        790722   317801     40.19%    0
   M4        665889   186933     28.07%    0
   M5        773239   151334     19.57%    0
   M6        688102   109117     15.86%    0
   M7        696512    24352      3.50%    0
   global route   WC  setup WNS  -15.2 ps   hold WNS  24.6 ps
   global route   BC  setup WNS   64.6 ps   hold WNS   1.2 ps
   after repair   WC  setup WNS    0.4 ps   hold WNS  19.7 ps
   after repair   BC  setup WNS   70.9 ps   hold WNS   5.5 ps

Detailed routing converged to no violation in five iterations (13,165, 1,714, 1,063, 23, 0) and
took 32.3 minutes at 10 threads, with a peak of 26.2 GB. The first start of this stage was killed
by the kernel when memory ran out, because a trial of the ECO script was routing beside it. Two
routers do not fit in this machine's 48 GB together.

With extracted parasitics the routed database missed setup on nine endpoints, all of them paths
from ``u_axil.table_command_table[1]`` to the table read-data register, and hold at FF on paths
from the AXI4-Lite registers into the core clock (table data and hash seeds, worst -9.6 ps):

.. code-block:: text

   routed, extracted  WC  setup WNS  -67.0 ps   TNS  -0.203 ns   hold WNS  18.5 ps
   routed, extracted  BC  setup WNS   78.8 ps   TNS   0.0 ns     hold WNS  -9.6 ps

    423.8 v u_axil.table_command_table[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    539.7 v place4888/Y (BUFx5_ASAP7_75t_R)        39 loads
    792.6 ^ _39987_/Y (INVx1_ASAP7_75t_R)          225 ps slew
    885.1 ^ place4590/Y (BUFx6f_ASAP7_75t_R)
   1017.0 ^ place4589/Y (BUFx3_ASAP7_75t_R)
   1457.6 ^ u_table_port.table_command_read_data[56]$_DFF_P_/D
               -67.0   slack (VIOLATED)

The clock tree after routing, from ``scripts/check_clock_tree.tcl`` with the extracted parasitics:

.. code-block:: text

   corner clock       sinks  insertion   earliest     skew  verdict
   WC     core_clk     8956      388.2      283.4    104.8  FAIL
   WC     axil_clk      594      272.4      254.6     17.8  pass
   TC     core_clk     8956      319.7      226.1     93.7  FAIL
   TC     axil_clk      594      204.2      190.9     13.3  pass
   BC     core_clk     8956      281.1      192.2     88.9  FAIL
   BC     axil_clk      594      166.1      154.5     11.6  pass

Routing made the overloaded first-level nets slower still, so the tree is worse than run 5's
(360.9 ps and 67.4 ps at SS) on both insertion and skew.

ECO round
---------

The round resized or added 119 cells for setup, hold and slew. Its detailed route first stopped
with DRT-1231 (no access point on ``u_ctx_store.g_context[2].stored_key[11]`` SI, a pin of an
untouched cell), which the round now answers by rerouting that net and routing again. In the
second invocation the nets of the 673 neighbouring cells were rerouted too, clock nets among them,
and the router stopped after 64 iterations at 236 violations along ``axil_clk`` and a first-level
tree net. Clock nets of neighbours now keep their wires. The third invocation hit the same
DRT-1231, retried once and stopped after 64 iterations at 260 violations in the router's own
check (mostly M2 end-of-line keep-out and spacing). The sign-off run found no routing rule
violation, no short and no open on that database (below), so the two checks disagree. We have
not yet looked at the router's markers one by one.

Sign-off
--------

``signoff run signoff/sopris_fse.toml -j 8`` (from ``make signoff``) on the final database gives
SIGNOFF FAIL, with 20 checks passing. Routing, drc, lvs, rtl, clocks and electrical pass; they
failed only on their stale rows in ``signoff/pending``, which are removed now.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 5 (quick pass)
     - Run 6, routed, ECO round left out
     - Run 6, final
   * - slack
     - setup -35.4 ps, hold -38.8 ps
     - setup -54.1 ps on 6 endpoints, hold -4.7 ps on 9
     - setup +10.6 ps, hold -0.34 ps on 2 (FF)
   * - electrical
     - 11 pins over 0.32 ns
     - 11 pins over (0.353 ns)
     - pass
   * - routing, drc, lvs
     - 1,105 markers, 19, 31 shorts
     - pass
     - pass
   * - clocks (clock-pin slew at TT)
     - 78.0 ps
     - 57.1 ps
     - 57.3 ps
   * - rtl
     - 227 unmatched
     - pass
     - pass
   * - gatesim
     - pass
     - synthesized netlist fails from seed1
     - synthesized netlist fails from seed1

The middle column comes from the same databases with ``ECO_ROUND=0`` in a second checkout, run
beside the ECO round. Figures of the final run: power 54.2 mW (43.2 mW in the SRAMs), IR drop
1.42%, cell area 8,134 um2 (57.8% utilization), 49,619 placed cells, 541,205 um of wire.

The remaining misses are listed in ``signoff/pending``:

- Hold at FF of -0.34 ps on ``hdr_data[63]`` and ``hdr_data[50]`` to ``u_ingress.tail``.
- gatesim on the synthesized netlist from the random start seed1. All 12 runs stop in the bench's
  ``axil_clk`` period check at 2.940 ns, while both resets are still held from power-up. The final
  netlist passes all 12 from the same seed, and run 5's synthesized netlist passed. We have not
  traced it yet. Our guess is that the reset pipelines' random start values give the divider a
  second short period, which the bench allows only once.
- record, because ``runs/signoff.csv`` still held run 5's figures. A second sign-off run on the same
  database, with the stale rows removed and ``--record``, wrote the file and gave SIGNOFF OPEN: 26
  checks pass, and gatesim and slack are open.

The project's own checks on the final database: scan shift 16 of 16 chains, four-state reset check 3
of 3, no SLVT cell in any checkpoint (161,228 instances with fill), and the clock tree check, which
fails (388.1 ps and 104.5 ps at SS, above). In the ``signoff`` target, the clock check after routing
did not run, because the make rule that runs both clock checks stopped when the first one failed.
It was run by hand with the same command. The target now calls the two separately.
