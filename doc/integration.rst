Integration notes
=================

Sopris-FSE is one flat hard block, ``sopris_fse``, with its eleven SRAM macros inside. The DPU top
instantiates two copies, one per direction. Both copies use the same views, and each has its own
``clk``, resets, AXI4-Lite slave and ``axil_phase``. These notes give what the top needs to place,
connect, clock and time the block. Ports, registers and reset behaviour are specified in the interface
document, and the outline and grid in *Floorplan and power grid*.

Release 1.1 has the frozen RTL, outline, pins and limits of release 1.0. It adds spare cells
(*Floorplan and power grid*, Spare cells), Liberty models written from the block's own timing and
compared arc by arc with it, a registered top around the models, a shift view that plain OpenSTA
follows through the clock gates, and a check that every pin sits on a routing track.

These notes describe run 13, which built release 1.1 from an empty ``build/`` with ``make signoff
ROUTE_THREADS=10``. It started at commit 1d14985 and was stopped after the ECO round's extraction. Make
at 2a959ef and then at bdc3bad, which change only the views, their checks and the shift constraints,
found every stage up to there up to date by content and went on with the GDS, the views, our own
checks and the sign-off run. Tables that name 2a959ef hold figures of the same database that were read
at that commit and do not depend on the shift SDC. Every figure is from run 13 unless its table says
otherwise. The few that could not be measured on run 13 come from a rebuild of release 1.0 (commit
914c985) that stopped after detailed routing, and they are marked as such.

Release 1.1 is signed off. The release run on run 13's database ended in SIGNOFF PASS with 30 checks
passing. The sign-off run inside ``make signoff`` had passed 29 checks and failed ``record`` alone, on
the cell area of the spare cells against release 1.0's recorded figures, and the record was renewed
before the release run.

Release 1.2 keeps release 1.1's cells, places, pins, outline and grid, and changes only wiring on M1
to M7 and the vias between them (*Release 1.2 metal-only change*). For the top, the block reads ID
0x46530002 and treats an AGE_TIMEOUT of 0 as aging off (interface document, Registers). Every view is
written again from the ECO database by ``make release-1.2`` (run 15, ``runs/10-release-1.2.rst``),
with the Liberty models' data transitions indexed from 5 to 320 ps. The four spare flops of cluster 0
hang on ``clknet_4_1__leaf_axil_clk_regs`` in release 1.2. The tables below keep run 13's figures
unless they name run 15. Release 1.2's own figures are in its run record.

Releases 1.3 to 1.6 are new layouts of the same outline, pin sides, grid and views flow, built by
``make signoff`` in runs 22, 24, 25 and 27 (``runs/11-release-1.3.rst`` to ``runs/14-release-1.6.rst``).
Releases 1.3 and 1.4 are not signed off, since core_clk insertion is over its 350 ps target (360.1 and
360.3 ps at SS); release 1.5 reads 343.2 ps and release 1.6 330.7 ps. Release 1.6's RTL keeps every
TABLE_CMD write accepted before a reset, a command in progress at an AXI4-Lite reset included
(interface document, Resets), and has 732 registers for it on the AXI4-Lite side (the held and the
abandoned store, 334 each, and the accepted command's mark, 64); its scan chains are given under Scan. Tables below that name no later run
keep run 13's figures.

Views
-----

``make views`` builds the views from the final database into ``build/sopris_fse/views/``. One OpenROAD
session writes the abstract and the netlist and copies the func SDC and the plain-OpenSTA form of
the shift SDC. Then each corner and mode
gets a session of its own for its two Liberty models. The three corners run side by side, each with
func before shift. The target ends with ``views-check``, which reads every view back. ``make gds``
writes the GDS with KLayout, and ``make signoff`` builds both. ``make views-compare`` and ``make
views-compare-top`` are run on their own after ``make views``.

.. list-table:: Hand-off views, run 13, database of commit 2a959ef, views written at bdc3bad
   :header-rows: 1
   :widths: 14 30 20 36

   * - View
     - File
     - Corners and modes
     - Notes
   * - GDS
     - ``build/sopris_fse/6_final.gds``
     - none
     - The SRAM macros are empty cells, since the kit has no layout for them
   * - Abstract
     - ``sopris_fse.lef``
     - none
     - Pins, obstructions and supply pins as below
   * - Netlist
     - ``sopris_fse.v``
     - none
     - 163,482 instances, of which 112,148 are fill, decap and tap cells kept for LVS at the top
   * - Constraints
     - ``sopris_fse_func.sdc``, ``sopris_fse_shift.sdc``
     - func, shift
     - The block's own SDC, with the port budgets below and the derates. The shift view is the
       plain-OpenSTA form (``constraints/sopris_fse_shift_sta.sdc``)
   * - Liberty
     - ``sopris_fse_WC_func_max.lib`` and ``_min.lib``, the same for ``TC`` and ``BC`` and for
       ``shift``, 12 files
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, func and shift
     - Estimates. Boundary arcs of every signal port, as under Liberty models
   * - Parasitics
     - ``sopris_fse_WC.spef``, ``_TC.spef``, ``_BC.spef``
     - one file per corner
     - The three files are identical, because ASAP7 has one RC set

The kit gives the SRAM macros a typical view only, and the flow uses it at every corner. Any timing
through an SRAM is therefore an estimate. The SDC puts a 10% derate on SRAM cell delays and 5% on every
other cell and net to stand in for the missing corners, and the Liberty models carry these derates. No
port path passes through an SRAM, but the clock tree drives the SRAM clock pins, so the clock arrivals
and every model arc rest on the typical SRAM views too. Power and IR drop depend on the estimated SRAM
power, so they are estimates as well.

Outline, pins and power
-----------------------

The die is 172.152 by 216.000 um. The core, 167.832 by 211.680 um, sits inside a 2.16 um margin. The
outline was fixed at RTL freeze. Inside the block, signals use M1 to M7, and M8 and M9 carry only the
supply straps. The abstract obstructs M1 to M9 over the whole die except the pin shapes, so the top can
place nothing and route nothing over the block. Signal pins are 0.2 um deep at the die edge, and each
bus is in bit order.

.. list-table:: Pin groups, abstract of run 13, commit 2a959ef, coordinates from the die's lower left
   :header-rows: 1
   :widths: 40 8 18 34

   * - Group
     - Pins
     - Edge, layer
     - Span (um)
   * - ``axil_*`` channels and ``axil_phase``
     - 115
     - west, M4
     - y 3.312 to 43.992
   * - ``hdr_*``
     - 258
     - west, M4
     - y 48.288 to 127.464
   * - ``flow_*``
     - 258
     - east, M4
     - y 4.368 to 116.616
   * - ``clk``, ``rst_n``, ``axil_rst_n``
     - 3
     - south, M5
     - x 3.408, 3.888 and 4.368
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 34
     - south, M5
     - x 4.848 to 20.952

The pins are placed in the floorplan and have not moved since release 1.0.

Pins on routing tracks
~~~~~~~~~~~~~~~~~~~~~~

Every signal pin sits on a routing track of its layer, with the tracks counted from the block's origin
as the platform's ``make_tracks.tcl`` makes them. The west and east pins are on M4 tracks at y = 0.012
+ k * 0.048 um, and the south pins on M5 tracks at x = 0.012 + k * 0.048 um. Each pin is 0.024 um wide,
the routing width of both layers, and its 0.2 um depth is above the 0.084 um minimum length that the
technology LEF's minimum area sets at that width. Each pin enters along its layer's preferred
direction.

The top must place the block's origin on a multiple of 0.048 um in x and in y, with orientation R0 or
MY. Its own M4 and M5 tracks, made from the top's origin by the same script, then run through every pin
centre. MX and R180 put the pins off the tracks, because 216.000 um less twice the 0.012 um offset is
not a whole number of M4 pitches.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are the block's only supply pins. They are 1.6 um straps, horizontal on M8 and
vertical on M9. The straps of one net are 41.04 um apart, and the two nets alternate every 20.52 um.

.. list-table:: Supply pins, abstract of run 13, commit 2a959ef
   :header-rows: 1
   :widths: 10 45 45

   * - Net
     - M9 straps, left edge x (um), y 2.151 to 213.849
     - M8 straps, lower edge y (um), x 2.16 to 169.992
   * - ``VDD``
     - 23.88, 64.92, 105.96, 147.00
     - 23.88, 64.92, 105.96, 147.00, 188.04
   * - ``VSS``
     - 3.36, 44.40, 85.44, 126.48, 167.52
     - 3.36, 44.40, 85.44, 126.48, 167.52, 208.56

The top's M8 and M9 straps cannot cross the block, because the abstract obstructs both layers across the
die. The top must instead reach our M9 straps through V9 from its Pad-layer straps, with vias spread
along each strap. We have not tried this connection in a top-level grid.

The specification's 3% limit on static drop per rail covers the block and the top together, because
their drops add. Our figure assumes ideal supplies on the M9 pin shapes, so the top's own drop down to
those straps adds to it. We had planned on 1% per rail for the block and sized the straps for 46.5 mW.
The sign-off run measured more power and more drop, which leaves the top the rest:

.. list-table:: Static IR drop per copy, sign-off run on run 13, commit 2a959ef, reference workload at TT
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block drop
     - Share of 0.7 V
     - Left for the top
   * - ``VDD``
     - 10.0 mV
     - 1.43%
     - 1.57% (11.0 mV)
   * - ``VSS``
     - 9.05 mV
     - 1.29%
     - 1.71% (12.0 mV)

Each copy draws 54.7 mW on that workload. Of this, 43.2 mW is the estimated SRAM power (26.7 mW from
the macros' Liberty and 1.5 mW more for each of the 11 macros, as the specification takes them), so both
the power and the drop are estimates.

Clocks
------

``clk`` enters at the southwest corner, on the south edge at x = 3.408 um. A BUFx24 beside the pin drives
the trunk, and the divider's gate is fed from the trunk repeater, so both trees are built inside the
block. The port budgets are counted from the mean clock arrival at our port registers. The top should
therefore balance its registers that face our ports to that mean, not to the latest sink.

Insertion, earliest sink and skew come from ``scripts/check_clock_tree.tcl`` on the final database with
extracted parasitics (late arrivals with the 5% derate). Its sinks are every register, the SRAM clock
pins and the 272 spare flops (236 on ``core_clk``, 36 on ``axil_clk``), and at every corner the latest
and earliest ``core_clk`` sinks are registers (at SS ``u_trie.walk_done_route[1]`` and
``u_fst.s2_key[47]``). The means at our port registers, which the sign-off run reports, were not
refreshed, because the run at 2a959ef was stopped before its report and the one at bdc3bad had not
ended. The release 1.0 means are left out. The registered top under Liberty models uses averages over
every register instead, which are not the same figure.

.. list-table:: Clock arrival in ps, run 13, commit 2a959ef, final database, extracted parasitics
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` insertion, latest sink (limit 350)
     - 334.0
     - 264.4
     - 224.8
   * - ``core_clk`` earliest sink
     - 270.9
     - 209.9
     - 174.7
   * - ``core_clk`` skew (limit 80)
     - 63.1
     - 54.5
     - 50.2
   * - ``axil_clk`` insertion, latest sink (limit 420)
     - 278.9
     - 212.1
     - 175.5
   * - ``axil_clk`` earliest sink
     - 261.4
     - 195.9
     - 158.8
   * - ``clk`` pin capacitance in the Liberty models (fF)
     - 2.70
     - 2.88
     - 3.16

Clock-pin slew
~~~~~~~~~~~~~~

Sign-off holds every register clock pin to 60 ps at TT. Run 13 reads 57.2 ps at
``spare_0_flop_1/CLK``, against 36.2 ps in release 1.0. We measured all 9,822 clock pins of run 13's
final database (9,539 registers, 272 spare flops and 11 SRAM clock pins) with its SPEF, one corner a
session as the flow loads them. Each figure is the larger of the late rise and fall transitions.

.. list-table:: Worst clock-pin slew in ps, run 13, final database and SPEF
   :header-rows: 1
   :widths: 46 18 18 18

   * - Pins
     - SS
     - TT
     - FF
   * - Registers, spare flops left out (``u_axil.write_word[13]`` at every corner)
     - 56.4
     - 54.9
     - 55.3
   * - Registers on every other leaf
     - 52.7
     - 36.6
     - 33.3
   * - SRAM clock pins (``u_bucket.g_group[1].u_ram.u_macro/clk``)
     - 43.4
     - 29.2
     - 21.8
   * - Spare flops (``spare_0_flop_1``)
     - 58.6
     - 57.2
     - 57.8

The registers on every other leaf are ``u_rule.table_data_q[252]`` at SS and TT and
``u_trie.table_write_q`` at FF, both behind clock gates.

The slow pins share one leaf of the ``axil_clk`` tree, ``clknet_4_2__leaf_axil_clk_regs``. Its driver
``clkbuf_4_2__f_axil_clk_regs`` (BUFx24) is placed at (33.8, 46.6) um and drives nine pins: the four
flops of spare cluster 0, ``u_axil.write_word[11]`` to ``[13]``, ``u_axil.aw_full`` and the load
inverter ``clkload780`` beside the driver. The three ``write_word`` registers sit at the west edge
(x = 2.5 um, y = 15 um), and the spare flops 7 to 11 um east of them. The routed leaf is 75.2 um long.
It reaches ``u_axil.aw_full`` after 43.3 um, the ``write_word`` registers after 62.4 to 63.0 um and
the spare flops after 69.2 to 73.9 um. ``spare_0_flop_1`` is 51.8 um from the driver in Manhattan
distance, 73.9 um along the wire, and 10.9 um from ``u_axil.write_word[11]``, the nearest register on
its leaf. The spare flops are thus not far from the other sinks. The leaf itself is long, and the spare
cluster adds four pins and the last 11 um of wire to it. The other leaves of
``axil_clk`` stay at or below 27 ps at TT, among them ``clknet_4_0`` and ``clknet_4_1``, whose
53.5 um and 52.2 um of wire serve the neighbouring ``read_word`` and ``write_word`` registers.

.. list-table:: Worst ten spare-flop clock pins, run 13, final database and SPEF
   :header-rows: 1
   :widths: 22 9 9 9 33 18

   * - Pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Leaf (pins)
     - From the driver, straight and routed (um)
   * - ``spare_0_flop_1``
     - 58.6
     - 57.2
     - 57.8
     - ``clknet_4_2__leaf_axil_clk_regs`` (9)
     - 51.8, 73.9
   * - ``spare_0_flop_0``
     - 58.5
     - 57.0
     - 57.7
     - ``clknet_4_2__leaf_axil_clk_regs`` (9)
     - 53.2, 72.1
   * - ``spare_0_flop_3``
     - 58.3
     - 56.9
     - 57.5
     - ``clknet_4_2__leaf_axil_clk_regs`` (9)
     - 54.3, 70.8
   * - ``spare_0_flop_2``
     - 58.1
     - 56.6
     - 57.2
     - ``clknet_4_2__leaf_axil_clk_regs`` (9)
     - 55.8, 69.2
   * - ``spare_67_flop_2``
     - 36.9
     - 32.7
     - 31.4
     - ``clknet_leaf_110_clk_pin_root_net_regs`` (14)
     - 36.3, 42.7
   * - ``spare_67_flop_3``
     - 36.7
     - 32.4
     - 31.1
     - ``clknet_leaf_110_clk_pin_root_net_regs`` (14)
     - 37.8, 41.1
   * - ``spare_67_flop_1``
     - 36.3
     - 32.0
     - 30.6
     - ``clknet_leaf_110_clk_pin_root_net_regs`` (14)
     - 40.3, 40.4
   * - ``spare_67_flop_0``
     - 36.3
     - 31.9
     - 30.6
     - ``clknet_leaf_110_clk_pin_root_net_regs`` (14)
     - 38.9, 38.9
   * - ``spare_25_flop_2``
     - 32.2
     - 28.1
     - 26.9
     - ``clknet_leaf_163_clk_pin_root_net_regs`` (19)
     - 27.2, 29.0
   * - ``spare_61_flop_1``
     - 31.9
     - 28.1
     - 27.1
     - ``clknet_leaf_115_clk_pin_root_net_regs`` (16)
     - 17.3, 30.9

Spare flops on distant leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Twenty-four spare flops in eight clusters are more than 25 um from the driver of their leaf. For each,
we looked for the nearest leaf with the same root and the same gating, that is, the same chain of
buffers up to the same clock gate (the divider's gate for ``axil_clk``) or up to the ``clk`` port.
Nearest means the shortest new wire from the flop's clock pin to that leaf's present route. A cluster
is worth moving when its routed length from the driver falls by 10 um or more. Three clusters qualify,
all on ``axil_clk``. The other five keep their leaves, because no other leaf of their clock gives a
shorter wire (cluster 67, for example, would go from 39 to 43 um today to 49 to 53 um on
``clknet_leaf_109``).

The slews after the move are estimates. We moved the clock pins in memory, with parasitics estimated
from placement and the platform's clock wire RC before and after the move, and scaled each leaf's
figures by its ratio of extracted to estimated slew before the move (0.75 to 1.03). The metal-only ECO
makes the reconnection, and no database was changed.

.. list-table:: Proposed leaves for the spare flops, run 13, TT, slew after the move estimated with all
   three clusters moved
   :header-rows: 1
   :widths: 11 17 13 8 25 9 9 8

   * - Flops
     - Present leaf
     - From the driver, straight and routed (um)
     - Slew (ps)
     - Proposed leaf, driver (pins, wire)
     - New wire (um)
     - Routed after (um)
     - Slew after (ps)
   * - ``spare_0_flop_0`` to ``_3``
     - ``clknet_4_2__leaf_axil_clk_regs``
     - 51.8 to 55.8, 69.2 to 73.9
     - 56.6 to 57.2
     - ``clknet_4_0__leaf_axil_clk_regs``, BUFx24 at (17.6, 44.4) um (7 pins, 53.5 um)
     - 1.6 to 4.1
     - 38.4 to 41.0
     - 26 to 28
   * - ``spare_2_flop_0`` to ``_3``
     - ``clknet_4_3__leaf_axil_clk_regs``
     - 26.9 to 30.9, 26.2 to 30.5
     - 22.5 to 24.6
     - ``clknet_4_1__leaf_axil_clk_regs``, BUFx24 at (19.3, 41.7) um (7 pins, 52.2 um)
     - 5.7 to 9.7
     - 5.8 to 9.8
     - 12 to 14
   * - ``spare_5_flop_0`` to ``_3``
     - ``clknet_4_6__leaf_axil_clk_regs``
     - 25.1 to 29.5, 27.3 to 31.8
     - 23.2 to 23.7
     - ``clknet_4_4__leaf_axil_clk_regs``, BUFx24 at (42.1, 39.6) um (14 pins, 39.0 um)
     - 11.7 to 15.1
     - 11.7 to 15.1
     - 15

Cluster 0 also taps ``clknet_4_1`` at (18.6, 14.4) um, with 6 to 8 um of new wire for its two east
flops, at about the same estimated slew. We propose ``clknet_4_0`` because its route passes within
4.1 um of all four flops, which leaves ``clknet_4_1`` to cluster 2. Only cluster 0 matters for the
limit. Moved alone, it brings ``u_axil.write_word[13]`` from 54.9 to about 38 ps at TT (40 ps at SS),
and the registers of ``clknet_4_0`` from 26.1 to about 31 ps. The worst clock pin of the block would
then be about 38 ps at TT. Clusters 2 and 5 only shorten the spare flops' own wires, and the leaves
they join stay below 28 ps at TT. The estimated clock arrival at the cluster 0 flops moves about 5 ps
earlier, which matters only once the ECO uses one of them. The route and extraction of the ECO will
give the real figures.

The divided clock
~~~~~~~~~~~~~~~~~

``axil_clk`` is ``clk`` divided by two in the block, by a clock gate whose enable toggles every cycle. It
never leaves the block. It rises on every second rising edge of ``clk``, and the AXI4-Lite channels are
timed against it. ``axil_phase`` comes from a ``clk`` register. It is high in the ``clk`` cycle that
ends on a rising edge of ``axil_clk``.

The top runs its AXI4-Lite master on ``clk`` and keeps it in step through ``axil_phase``:

- The master's registers take ``axil_phase`` as their load enable, so they change, and sample our
  outputs, only at ``axil_clk`` edges. The output budget of ``axil_phase`` leaves the top 940 ps for this
  enable.
- Paths between the master and our AXI4-Lite ports then span two ``clk`` cycles, as our SDC times them
  against ``axil_clk``. On ``clk`` the top times them with a multicycle of 2 for setup and 1 for hold.
  The Liberty models relate these ports to ``clk`` for exactly this (Liberty models, The AXI4-Lite
  ports).
- The phase is set when both resets are asserted together, and one such assertion can move it by one
  ``clk`` cycle. The master therefore keeps no divider of its own. Each copy has its own divider, so each
  master follows its own copy's ``axil_phase``.
- At the first ``clk`` edge after power-up, ``axil_phase`` still shows its register's power-up value.

In shift ``scan_mode`` holds the divider's gate open, so ``axil_clk`` follows ``clk`` and every
AXI4-Lite path takes one ``clk`` cycle.

Resets
------

``rst_n`` (core) and ``axil_rst_n`` (AXI4-Lite) are active low and synchronous to ``clk``. Both are
registered on entry and pipelined like data. ``rst_n`` also goes straight to the ``hdr_ready`` and
``flow_valid`` registers, so that both fall in the cycle after the edge that samples it low. An
assertion must last at least 8 ``clk`` cycles. After power-up both must be asserted together once to set
the phase of ``axil_clk``, and from then on they may be asserted and released in either order. No port
accepts a transfer while the logic behind it is in reset. The interface document (Resets) gives every
case in full, and the testbench checks each first transfer in every run.

.. list-table:: Resets and the first transfer after each, as specified and checked by the bench in the
   sign-off run of run 13 (15 of 15 bench items passed)
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Alone, it
     - First transfer (edge 0 is the ``clk`` edge that samples the reset high)
   * - ``rst_n``
     - abandons the lookups in flight, clears the contexts, the output queue, the counters and the FST.
       It keeps the tables, the registers and GENERATION, and ``axil_clk`` keeps running.
     - ``hdr_ready`` rises after edge 258, and the first header is taken at edge 259, with
       CONTROL.ENABLE at 1 throughout
   * - ``axil_rst_n``
     - returns CONTROL, AGE_TICK, AGE_TIMEOUT, TABLE_ADDR, TABLE_DATA and STATUS.TABLE_ERROR to their reset
       values, and keeps the hash seeds, GENERATION, AGE_STAMP, the counters and the core's STATUS bits.
       ENABLE falls to 0, so no new header is taken, while the lookups in flight complete. A table command
       accepted before the reset is still carried out, and STATUS.TABLE_BUSY stays set until it has been.
     - ``awready``, ``wready`` and ``arready`` rise at the first ``axil_clk`` edge from edge 2 on (edge 2
       or 3), and the first handshake is at edge 4 or 5
   * - both together
     - does both, clears the hash seeds and GENERATION, and sets the ``axil_clk`` phase
     - AXI4-Lite as above. ``hdr_ready`` stays low until a write sets CONTROL.ENABLE, then rises in the
       ``clk`` cycle after ``bvalid`` rises for that write

Port budgets
------------

Each port is timed against the mean clock arrival at our port registers. The SDC gives the top a budget
outside the block and a minimum delay of 0. It assumes a ``BUFx2_ASAP7_75t_R`` driving every input and
10 fF on every output. A top with weaker drivers or heavier loads must retime the ports from the
netlist view or use the Liberty models, which are indexed by transition and load. Setup slack is the
margin left inside the block at SS. The hold margin is the slack against the minimum of 0, after 8 ps of
uncertainty. An input may change that much before the mean clock arrival, and an output holds its value
that much longer than the minimum requires.

The figures below come from the views of run 13 read back in OpenSTA as ``scripts/read_views.tcl``
reads them (netlist, SPEF and func SDC), with the worst slack at each port. The sign-off run's own
reports keep only the worst path at each endpoint, which for an input can start elsewhere, so they
do not give every port's worst path. Where both give the same path, sign-off gives the ``core_clk``
inputs 3.0 ps less slack at SS and 0.4 ps less at FF, for setup and hold alike, and the outputs as
much more. The ``axil_clk`` ports agree within 0.1 ps. For the inputs the sign-off figure is the one
to budget against.

.. list-table:: Functional port budgets, run 13, commit 2a959ef, views read back in OpenSTA with
   extracted parasitics
   :header-rows: 1
   :widths: 34 6 12 16 16 16

   * - Ports
     - Dir
     - Clock
     - Outside (ps)
     - Setup slack, SS (ps)
     - Hold margin, FF (ps)
   * - ``hdr_valid``, ``hdr_data``
     - in
     - ``core_clk``
     - 530
     - 27.6
     - 21.8
   * - ``hdr_ready``
     - out
     - ``core_clk``
     - 530
     - 223.6
     - 158.2
   * - ``flow_valid``, ``flow_data``
     - out
     - ``core_clk``
     - 640
     - 249.7
     - 47.0
   * - ``flow_ready``
     - in
     - ``core_clk``
     - 640
     - 61.7
     - 32.9
   * - AXI4-Lite channel inputs (69 with a path)
     - in
     - ``axil_clk``
     - 940
     - 848.6
     - 11.7
   * - AXI4-Lite channel outputs (41)
     - out
     - ``axil_clk``
     - 940
     - 1,039.8
     - 88.3
   * - ``rst_n``
     - in
     - ``core_clk``
     - 530
     - 261.1
     - 33.8
   * - ``axil_rst_n``
     - in
     - ``core_clk``
     - 940
     - 25.1
     - 18.5
   * - ``axil_phase``
     - out
     - ``core_clk``
     - 940
     - 45.7
     - 67.0
   * - ``scan_in``
     - in
     - ``core_clk``
     - 530
     - 149.7
     - 17.5
   * - ``scan_out``
     - out
     - ``core_clk``
     - 640
     - 57.3
     - 75.8

Note that ``axil_rst_n`` is sampled on ``clk`` but carries the AXI4-Lite budget of 940 ps. That leaves
236 ps inside the block before uncertainty, and its path to the reset pipeline
(``u_axil_reset.stage[0]``) is the block's worst setup path, in the read-back and in sign-off. The top
should drive it from a register near our south-edge pins. The worst setup path of ``rst_n`` is the
direct one to the ``hdr_ready`` register. The smallest hold margins are on the AXI4-Lite inputs
(``axil_wstrb[3]``) and the scan inputs (``scan_in[6]``).

In shift mode every port has 4,000 ps outside, 40% of the 10 ns period, and ``scan_en`` and
``scan_mode`` are untimed. The block's worst setup slack in shift is 5,381.6 ps at SS in the read-back,
so every port has at least that. We did not tabulate the shift figures port by port.

Scan
----

Every flop of the function is a scan flop (SDFH, QN only), stitched into 16 chains from ``scan_in[i]``
to ``scan_out[i]``. Each stage inverts, so a chain of odd length shifts its input out inverted. The
AXI4-Lite registers form chains 14 and 15, and the core flops the other 14, so no shift path crosses
between the two clock trees. Both clocks come from ``clk``, so the chains need no lockup latch.

.. list-table:: Scan chains, run 27, release 1.6 (``scan_chains.txt`` of the placement)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Flops each
     - Clock
     - Output
   * - 0 to 12
     - 639
     - ``core_clk``
     - inverted
   * - 13
     - 638
     - ``core_clk``
     - as shifted in
   * - 14
     - 663
     - ``axil_clk``
     - inverted
   * - 15
     - 662
     - ``axil_clk``
     - as shifted in

The longest chain holds 663 flops and sets the shift length. Chains 14 and 15 hold every AXI4-Lite
register, the 732 of the two table command stores and the command mark among them.

The 268 spare flops (run 27's final netlist) are on no chain. Every input but the clock is tied low, and the shift view leaves
them out of its case analysis.

``scan_en`` high selects the scan input of every flop and opens every clock gate. ``scan_mode`` high
holds the divider's gate open, so ``axil_clk`` follows ``clk`` and chain 15 shifts with the others. Both
must be 0 in functional operation, where the func SDC holds them by case analysis, and both must be held
at 1 through shift. The shift view puts the constant of ``scan_en`` on the scan flops' SE pins instead
of the port (Checks on the views, Shift in plain OpenSTA), so in shift both test inputs are untimed.
Shift runs on ``clk`` at 100 MHz, so a full load of 663 cycles takes 6.63 us (release 1.6). Our SDC covers functional
operation and shift only. Capture with ``scan_mode`` high is not constrained. ``scripts/scan_shift.sh``
shifts random data through all 16 chains of the final netlist and passed 16 of 16 in runs 24, 25 and 27.

Liberty models
--------------

Each corner and mode has two Liberty models of the block, one for maximum and one for minimum delays.
``scripts/liberty_model.tcl`` writes them from the final database and the corner's SPEF. Each holds one
cell, ``sopris_fse``, with the boundary arcs of the block and none of its internal paths. Liberty gives
a delay arc one value, so the maximum and the minimum go in separate files, and the top must read both
files of its corner and mode, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -corner WC -max sopris_fse_WC_func_max.lib
   read_liberty -corner WC -min sopris_fse_WC_func_min.lib

The twelve files are listed under Views. Each cell holds:

- ``clk``, a clock pin with the capacitance of its net (wire and pins, from the SPEF), 2.70, 2.88 and
  3.16 fF at SS, TT and FF.
- 345 data inputs, each with its net's capacitance and a ``setup_rising`` and a ``hold_rising`` arc to
  ``clk``, with a table for a rising and for a falling input. The inputs load the top with 0.67 to
  1.56 fF, except ``axil_rst_n`` (2.5 to 2.9 fF), ``scan_mode`` (7.4 to 7.5 fF) and ``rst_n`` (11.2 to
  11.4 fF, whose first load is a BUFx12).
- 316 outputs, each with a ``rising_edge`` arc from ``clk`` that holds ``cell_rise``, ``cell_fall`` and
  the output transitions.
- ``VDD`` and ``VSS`` as ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage. Every signal
  pin names them as its related power and ground pins.
- The die's area, 37,184.8 um2. The buses are Liberty buses in the netlist view's bit order.

The max file holds the late clock-to-output, the late transitions and the larger input capacitance,
and the min file the early ones. The setup and hold tables are the same in both files, since setup is
checked in the max file and hold in the min file. Each file has 1,006 timing groups (2,644 tables,
each 3 by 3 in run 13's models, and 3 by 5 for setup and hold with the data index under How the arcs
are measured).

.. list-table:: Worst arcs at 30 ps on ``clk``, 20 ps on the inputs and 10 fF, func models of run 13
   (ps). Inputs give the largest setup and hold, outputs the largest maximum and the smallest minimum
   clock-to-output.
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Ports
     - Arc
     - SS
     - TT
     - FF
   * - ``hdr_valid``, ``hdr_data``
     - setup, hold
     - 288.9, 169.9
     - 173.7, 147.3
     - 127.2, 134.9
   * - ``flow_ready``
     - setup, hold
     - 146.0, 162.9
     - 74.8, 136.0
     - 42.8, 124.0
   * - AXI4-Lite channel inputs
     - setup, hold
     - 282.7, 180.6
     - 171.5, 145.0
     - 105.8, 126.8
   * - ``rst_n``
     - setup, hold
     - 15.0, 205.7
     - 3.3, 158.1
     - -4.2, 135.0
   * - ``axil_rst_n``
     - setup, hold
     - -127.4, 205.3
     - -107.6, 164.7
     - -93.0, 142.2
   * - ``scan_in``
     - setup, hold
     - 167.9, 203.7
     - 81.7, 162.8
     - 39.4, 138.4
   * - ``hdr_ready``
     - max, min
     - 676.5, 563.4
     - 490.5, 420.3
     - 386.1, 335.1
   * - ``flow_valid``, ``flow_data``
     - max, min
     - 540.4, 359.1
     - 397.5, 274.4
     - 316.0, 223.9
   * - AXI4-Lite channel outputs
     - max, min
     - 600.5, 411.4
     - 432.5, 301.0
     - 336.8, 236.0
   * - ``axil_phase``
     - max, min
     - 444.3, 377.0
     - 342.6, 293.9
     - 285.4, 243.9
   * - ``scan_out``
     - max, min
     - 732.8, 435.8
     - 551.0, 320.2
     - 443.7, 252.7

How the arcs are measured
~~~~~~~~~~~~~~~~~~~~~~~~~

The model session reads the mode's SDC with its clocks, case analysis and derates, and propagates the
clocks. It leaves out the driving cells, clock uncertainty, loads and port budgets. Every data input
then gets an input delay of 0 and every output an output delay of 0, both against the rising edge of
``clk`` at the port. At each index point, for a rising and a falling transition, setup is the period
less the setup slack, hold is the negated hold slack, and the clock-to-output times are the output's
late and early arrivals. The script then reports the worst setup and hold path of every port and stops
unless each pairs rising edges of ``clk`` or ``axil_clk``, one period apart for setup and together for
hold, with the slack that the tables took.

The arcs carry the SDC's derates and equal the block's own derated timing, so the top must not derate
inside the block again. They leave out the block's clock uncertainty, because the top applies its own
on ``clk``. No arc holds a driving cell, so the tables are indexed by the transition at the pin:

.. list-table:: Table indices, the same at every corner and in both modes
   :header-rows: 1
   :widths: 30 18 52

   * - Index
     - Values
     - Range it covers
   * - ``clk`` transition (setup, hold, clock-to-output)
     - 10, 30, 80 ps
     - Sign-off holds clock pins to 60 ps at TT, which is about 80 ps at SS
   * - Data input transition (setup, hold)
     - 5, 20, 80, 160, 320 ps
     - Up to the kit's max_transition of 320 ps. A BUFx2 driving 1 to 12 fF gives 8 ps at FF to 87 ps
       at SS, and the DFFHQNx1 of the registered top gives ``rst_n`` 171 ps at SS
   * - Output load (clock-to-output, transitions)
     - 2, 10, 40 fF
     - The middle value is the SDC's 10 fF

Run 13's models stop at 80 ps of data transition, and OpenSTA extrapolates beyond it. The index was
widened because the edge of ``rst_n`` at the registered top lies far beyond 80 ps (Models in a top).
160 and 320 ps are the kit's own index values above 80 ps. The middle one matters: at 171 ps the
straight line from 80 to 320 ps reads the ``rst_n`` setup tables 1.3 to 1.6 ps low at SS. The setup and hold
tables are thus 3 by 5, while the clock-to-output tables stay 3 by 3. We wrote the WC func
models with this index from run 13's database, in a folder of their own, and ran the comparison of
``make views-compare`` on them. Each model has 2,644 arcs at 32,076 points, and every point is within
0.001 ps of the block. The other ten models were not written again, so the views of run 13 keep the
index of three.

The block must be timed at the top with ``clk`` propagated, or with an ideal ``clk`` whose transition is
set (``set_clock_transition``). With an ideal clock OpenSTA takes the clock's own transition at the pin,
0 ps unless set, and not the driver's. The models carry no clock-tree-path arcs, because with an ideal
clock OpenSTA moved every arc by that path.

The AXI4-Lite ports
~~~~~~~~~~~~~~~~~~~

The AXI4-Lite channels are timed inside the block against ``axil_clk``, which never leaves the block.
Their arcs relate to ``clk``, on the edges of the worst paths that the model sessions reported:

.. list-table:: Edges of the AXI4-Lite arcs in func, worst paths of the model sessions of run 13, the
   same at SS, TT and FF
   :header-rows: 1
   :widths: 22 14 36 28

   * - Ports
     - Arc
     - ``clk`` edge it refers to
     - Measured path
   * - Channel inputs (69 with arcs)
     - setup
     - The capturing edge, which is a rising edge of ``axil_clk``
     - ``clk`` at 1176 ps to ``axil_clk`` at 2352 ps
   * - Channel inputs (69 with arcs)
     - hold
     - The same capturing edge
     - ``clk`` at 0 ps to ``axil_clk`` at 0 ps
   * - Channel outputs (41)
     - clock to output
     - The launching edge, which is a rising edge of ``axil_clk``
     - ``axil_clk`` at 0 ps to ``clk`` at 1176 ps (max) and 0 ps (min)

``scan_in[15]`` and ``scan_out[15]`` meet ``axil_clk`` in the same way, since chain 15 holds the
AXI4-Lite registers. They carry data only in shift, where ``axil_clk`` follows ``clk``.

The master launches on an ``axil_clk`` edge and the block captures on the next, two ``clk`` cycles
later, and the block's outputs are captured by the master in the same way. In func the top therefore
sets a multicycle of 2 for setup and 1 for hold on ``clk`` for paths to and from the 114 channel ports.
The hold check then falls on the launching edge, which is also the capturing ``axil_clk`` edge of the
data before. ``axil_phase``, ``axil_rst_n`` and the other ports are single-cycle ``clk`` paths. In shift
every path takes one cycle.

Ports without arcs
~~~~~~~~~~~~~~~~~~

Of the 667 signal ports, 661 have arcs in every model of run 13. The read-back accepts the other six
only for these reasons:

- ``scan_en`` and ``scan_mode`` are held by each mode, at 0 in func and at 1 in shift. The top must hold
  them the same way.
- ``axil_araddr[1:0]`` and ``axil_awaddr[1:0]`` reach no cell, because the registers are word aligned.

The shift models
~~~~~~~~~~~~~~~~

The shift models are measured with the shift SDC (``clk`` at 100 MHz). The model script moves the
constants of ``scan_en`` and ``scan_mode`` from the ports onto their loads past the buffers and leaves
the clock gates free, for the reason given under Shift in plain OpenSTA. The port paths do not depend on
the mode, so the shift arcs are the func arcs again. In run 13 every shift table is within 0.004 ps of
its func table, and the port capacitances are equal.

Models against the block
~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` holds every arc of the twelve models to the block's own timing. For each corner
and mode, OpenSTA places each model in a wrapper with the netlist view's ports and times it at every
index point of its tables. The final database is then timed with its SPEF at the same points, with the
mode's SDC less the driving cells, with zero clock uncertainty and with the derates. Every data input
arrives at the rising ``clk`` edge and every output is required at it, in place of the port budgets.
Each figure is the worst over every path of the port, and both sides are measured by the same code.
The model side must also read back every table value within 0.01 ps.

An arc fails when model and block differ by more than 0.5 ps. Both sides are timed by the same timer on
the same database at the same points, and the tables are written to 0.001 ps, so a correct model
agrees to within rounding. The faults we guard against are far larger: a missing derate moves every arc
by 5% of its delay, a driving cell on ``clk`` by about 25 ps, the uncertainty by 8 or 35 ps, and a stale
divided-clock latency after a change of the ``clk`` transition by 6 to 18 ps. An arc that the block has
and a model lacks also fails (status 1). A model point that the block has no path for, a missing or
unreadable file, a line that is not Liberty and a pin missing on either side stop the comparison
(status 2). ``make check-views-compare-selftest`` damages a copy of the FF func minimum model (one hold
value 5 ps high and one setup arc taken out) and expects status 1 with both faults named, and status 2
on a line that is not Liberty and on a missing file.

.. list-table:: Models against the block, ``make views-compare`` on run 13, commit 2a959ef
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Corner
     - Mode
     - Arcs in each model
     - Points in each model
     - Largest difference
     - Result
   * - SS
     - func
     - 2,644
     - 23,796
     - 0.001 ps
     - pass
   * - SS
     - shift
     - 2,644
     - 23,796
     - 0.001 ps
     - pass
   * - TT
     - func
     - 2,644
     - 23,796
     - 0.001 ps
     - pass
   * - TT
     - shift
     - 2,644
     - 23,796
     - 0.001 ps
     - pass
   * - FF
     - func
     - 2,644
     - 23,796
     - 0.001 ps
     - pass
   * - FF
     - shift
     - 2,644
     - 23,796
     - 0.001 ps
     - pass

The 2,644 arcs are setup and hold for a rising and a falling input on 345 inputs, and clock-to-output
and output transition for a rising and a falling output on 316 outputs, each a 3 by 3 table. No point
lacked a block path, and the largest difference in every port group is the rounding of the tables.
The selftest passed on the models of the 1.0 rebuild and was not run on those of run 13.

Models in a top
~~~~~~~~~~~~~~~

``make views-compare-top`` times the models as the DPU top will use them. A generated top puts a
``DFFHQNx1_ASAP7_75t_R`` launch flop on every input of ``sopris_fse`` and a capture flop on every output,
all clocked from the top's ``clk``, which also drives the block's ``clk`` with a 20 ps transition. Each
top flop's clock pin is set to the mean arrival that its port's budget counts from, and its
clock-to-output, setup and hold are annotated so that the path outside the block takes exactly the
mode's budget, maximum and minimum, with the 35 ps and 8 ps of uncertainty. In func the AXI4-Lite ports
are timed on ``clk`` with a multicycle of 2 for setup and 1 for hold. The top is timed twice in OpenSTA,
once around the netlist view with its SPEF and the block's own clocks, case analysis and derates, and
once around the maximum and minimum models. The means come from the first run, averaged over the
block's registers without the SRAMs.

.. list-table:: Mean clock arrival in ps that the top flops are set to, ``make views-compare-top`` on
   run 13
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, 9,181 registers
     - 266.5
     - 213.1
     - 181.7
   * - ``axil_clk``, 630 registers
     - 240.2
     - 182.8
     - 150.0

The register counts include the spare flops.

.. list-table:: Worst slack in ps in func around the netlist view, and the models' slack less it,
   ``make views-compare-top`` on run 13, commit 2a959ef
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Ports
     - Setup SS
     - Models
     - Setup FF
     - Models
     - Hold SS
     - Models
     - Hold FF
     - Models
   * - ``hdr_*`` in
     - 48.4
     - -0.7
     - 302.1
     - -0.3
     - 93.3
     - +0.4
     - 38.5
     - +0.4
   * - ``flow_ready``
     - 84.0
     - +0.3
     - 276.7
     - -0.3
     - 100.8
     - -0.2
     - 49.6
     - +0.3
   * - AXI4-Lite inputs
     - 848.8
     - +0.2
     - 1,121.7
     - -0.3
     - 57.2
     - 0.0
     - 14.6
     - +0.3
   * - ``rst_n``
     - 293.0
     - -3.3
     - 422.2
     - +1.6
     - 84.4
     - -0.4
     - 49.1
     - -1.6
   * - ``axil_rst_n``
     - 52.7
     - +0.8
     - 109.7
     - 0.0
     - 62.2
     - -1.0
     - 33.8
     - +0.1
   * - ``scan_in``
     - 170.3
     - -0.6
     - 390.0
     - -0.4
     - 60.2
     - 0.0
     - 34.7
     - +0.3
   * - ``hdr_ready``
     - 238.2
     - -0.6
     - 421.8
     - -0.2
     - 260.8
     - +0.9
     - 130.4
     - +0.1
   * - ``flow_*`` out
     - 264.4
     - -0.6
     - 382.1
     - -0.2
     - 55.3
     - +0.5
     - 19.4
     - +0.1
   * - AXI4-Lite outputs
     - 1,050.3
     - -1.4
     - 1,205.5
     - -0.2
     - 133.4
     - +0.5
     - 63.1
     - +0.1
   * - ``axil_phase``
     - 35.2
     - -0.2
     - 104.3
     - +0.2
     - 90.3
     - +0.1
     - 48.1
     - -0.1
   * - ``scan_out``
     - 65.4
     - -1.0
     - 254.4
     - -0.2
     - 133.1
     - +0.9
     - 48.6
     - +0.1

At TT every group is within 0.8 ps for setup and hold. In shift the setup slack is 5,402 to 5,874 ps,
the differences are those of func within 0.1 ps, and hold is as in func. The FF shift figures come from
the run of the target at bdc3bad, because at 2a959ef the wrapper stopped in that session. The
differences come from the points where the top meets the tables between or beyond their index values:

- ``rst_n`` carries 11 fF (its BUFx12 and the wire), so the top's DFFHQNx1 gives it an edge at SS far
  beyond the largest index of 80 ps of run 13's models, and OpenSTA extrapolates. The model's setup is
  then 3.3 ps pessimistic at SS and 1.6 ps optimistic at FF, and its hold 1.6 ps pessimistic at FF.
  The wider data index (How the arcs are measured) removes the extrapolation but not the difference,
  as the run below shows.
- Each output sees only the capture flop's pin, below the smallest load index of 2 fF. The models'
  clock-to-output comes out up to 1.4 ps late, which is pessimistic for setup, and optimistic for hold
  by up to 1.2 ps at one port (AXI4-Lite outputs at SS).
- The top's 20 ps on ``clk`` falls between the index values 10 and 30 ps, which accounts for most of
  the remaining 0.2 to 0.7 ps.

We timed the top again at SS in func around WC func models written with the data index of 5 to
320 ps from run 13's database, and around the same netlist view. The netlist side gave the same slack
at every port. On the model side only ``rst_n`` moved, and every other group gave exactly the
figures of the table above:

.. list-table:: ``rst_n`` at SS in func, models' slack less the netlist view's, ps, time_top.tcl on
   run 13's database
   :header-rows: 1
   :widths: 40 20 20 20

   * - Models
     - Edge at the model pin
     - Setup
     - Hold
   * - Run 13, data index 5 to 80 ps
     - 170.8
     - -3.3
     - -0.4
   * - Data index 5 to 320 ps
     - 170.8
     - +2.7
     - -3.6

The new model reads its tables at the edge it is given, and the rest comes from the edge itself. The
port wire of ``rst_n`` runs 83.8 um from the south-edge pin to the BUFx12 (``wire884``) and has
2.6 kohm. Around the netlist view with its SPEF, the top's flop gives 190.1 ps at its own output and
199.2 ps at the BUFx12. Into the model's lumped 11.2 fF it gives 170.8 ps. A Liberty pin capacitance
cannot carry that shielding, so the model sees about 20 ps less edge than the block, and its setup
comes out optimistic by 2.7 ps and its hold pessimistic by 3.6 ps. With the old index the straight
line through the 20 and 80 ps values put the setup 6.0 ps higher and the hold 3.2 ps lower than the
new table at 170.8 ps, more than this, so the differences had the other sign. The other inputs see at
most 54 ps (``axil_rst_n``), so they stay within 80 ps with either index. A top should drive ``rst_n``
from a stronger cell, which makes both edges short. TT, FF and shift were not timed again with the
new index.

Checks on the views
-------------------

These ran on the views that run 13 wrote from its final database:

- ``scripts/check_lef_pins.tcl`` read the abstract with the kit's technology LEF and passed all 30
  items: class, 668 pins against 668 ports with their directions, each group on its edge and layer,
  the gap between the two west groups, bus order, the M4 and M5 tracks and the origin grid for the top,
  every pin on a track, pin width, length, area and entry, obstructions covering the outline on M1 to
  M7, and ``VDD`` and ``VSS`` as the only supply pins, on M8 and M9. On the abstract of the 1.0 rebuild,
  ``make check-views-selftest`` showed the check failing on a pin moved to another edge, a pin half a
  track off, a pin cut short and a missing file. It was not run on the views of run 13.
- ``scripts/read_views.tcl`` timed the netlist with each corner's SPEF in each mode (table below).
  Every session loaded 163,482 cells, with 112,148 physical only, none unresolved, no loaded driver
  without parasitics and no unconstrained endpoint. Each session also read the two models of its
  corner and mode, with 1,006 timing groups in each and only the six ports named under Liberty models
  without an arc.
- The sign-off run at 2a959ef, which extracts its own parasitics, gave the figures of the second table.
  They are within 3.1 ps of the read-back. The larger differences, at SS, are the port offset described
  under Port budgets, because the worst paths there start at ports (``axil_rst_n`` for setup,
  ``scan_in[6]`` for hold).
- Hold in shift equals the functional hold at every corner. The false shift misses that release 1.0
  recorded are gone (Shift in plain OpenSTA, below).
- ``make views-compare`` and ``make views-compare-top`` gave the figures under Liberty models. Neither
  is part of the sign-off run.
- In the sign-off run at 2a959ef, the ``lvs`` check passed 7 of 7 items. It traced the
  GDS metal to the cell pins without device extraction, since ASAP7 has no LVS deck, with the SRAMs as
  black boxes. The DRC and layout checks had not reported when that run was stopped.

.. list-table:: Views read back in OpenSTA, worst slack in ps, run 13, commit 2a959ef
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - SS
     - +25.1
     - +32.5
     - +5,381.6
     - +32.5
   * - TT
     - +67.9
     - +18.2
     - +5,558.0
     - +18.2
   * - FF
     - +91.9
     - +7.6
     - +5,640.9
     - +7.6

.. list-table:: Sign-off run of run 13 at 2a959ef, final database, worst slack in ps
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - SS
     - +22.2
     - +29.4
     - +5,378.6
     - +29.4
   * - TT
     - +68.5
     - +18.2
     - +5,558.6
     - +18.2
   * - FF
     - +91.5
     - +7.6
     - +5,640.5
     - +7.6

Shift in plain OpenSTA
~~~~~~~~~~~~~~~~~~~~~~

In shift every clock gate has its SE pin at 1, ``scan_mode`` on the divider's gate and ``scan_en`` on
every other gate. The kit's ICG cells have an unconditional CLK to GCLK arc with both edges, a
falling-edge arc under ``(ENA) + (!ENA * SE)`` and a falling-edge arc under ``(!ENA * !SE)``. With SE
held at 1 the first condition is true whatever ENA does. OpenSTA then disables the unconditional arc, so
no rising edge crosses the gate. The circuit is not affected, because the gate's latch holds its enable
at 1 and GCLK follows CLK.

The release 1.0 shift SDC held ``scan_en`` and ``scan_mode`` at their ports, and in plain OpenSTA this
had two effects:

- ``axil_clk`` started at the divider gate's output, without the latency above the gate. Every path
  from an ``axil_clk`` register to a ``core_clk`` register then read short of hold by that latency.
  These were the negative shift hold figures that release 1.0 recorded (-22.9 ps at SS, -38.6 ps at TT
  and -50.4 ps at FF).
- The registers behind the other gates got no rising edge at all, 7,785 of the 9,550 register clock
  pins in the 1.0 rebuild. ``check_setup`` reported 10,068 unconstrained endpoints there, which the
  release 1.0 read-back did not look for.

Sign-off was not affected, because it reads its own copy of the kit's Liberty in which the condition of
the first falling-edge arc is removed.

We worked the worst of these hold paths by hand at FF, where the miss was largest. It runs from
``u_axil.table_command_valid`` on ``axil_clk`` through one NOR2 to the D pin of
``u_table_port.command_seen`` on ``core_clk``. The delays are those of ``report_checks -format
full_clock_expanded``, and the library delays those of ``report_dcalc`` at the same pin slews. The SDC
derates launch clock and data by 0.95 and the capture clock by 1.05. Arrivals are running sums, so they
differ from the rounded rows by 0.01 ps in places.

.. list-table:: Worst shift hold path at FF, worked by hand on the routed database of the release 1.0
   rebuild (commit 914c985, 5_route before the ECO round), extracted parasitics
   :header-rows: 1
   :widths: 36 16 10 12 12 14

   * - Point
     - Cell
     - Wire (ps)
     - Library (ps)
     - Derated (ps)
     - Arrival (ps)
   * - ``clk`` port, driving cell
     - BUFx2
     -
     -
     - 4.18
     - 4.18
   * - ``clk_pin_root``
     - BUFx24
     - 0.00
     - 15.69
     - 14.91
     - 19.08
   * - ``clk_trunk_1``
     - BUFx24
     - 9.60
     - 21.82
     - 20.73
     - 49.41
   * - ``u_clk_div.u_gate.u_gate``, CLK to GCLK
     - ICGx2
     - 4.93
     - 17.93
     - 17.04
     - 71.38
   * - ``clkbuf_regs_1_axil_clk``
     - BUFx24
     - 0.64
     - 17.68
     - 16.80
     - 88.81
   * - ``clkbuf_0_axil_clk_regs``
     - BUFx24
     - 0.18
     - 15.57
     - 14.79
     - 103.78
   * - ``clkbuf_3_6_0_axil_clk_regs``
     - BUFx12
     - 4.33
     - 17.05
     - 16.19
     - 124.30
   * - ``clkbuf_4_12__f_axil_clk_regs``
     - BUFx24
     - 1.05
     - 15.29
     - 14.52
     - 139.87
   * - ``u_axil.table_command_valid``, CLK to QN
     - SDFHx1
     - 2.00
     - 41.36
     - 39.29
     - 181.15
   * - ``_70341_``
     - NOR2x1
     - 2.03
     - 39.68
     - 37.70
     - 220.88
   * - ``u_table_port.command_seen``, D (data arrival)
     - SDFHx1
     - 9.45
     -
     -
     - 230.33
   * - ``clk`` port, driving cell
     - BUFx2
     -
     -
     - 5.58
     - 5.58
   * - ``clk_pin_root``
     - BUFx24
     - 0.00
     - 16.07
     - 16.87
     - 22.45
   * - ``clk_trunk_1``
     - BUFx24
     - 11.37
     - 22.33
     - 23.44
     - 57.26
   * - ``clk_level_sibling_122``
     - BUFx24
     - 33.07
     - 29.66
     - 31.14
     - 121.48
   * - ``clkbuf_2_0_0_clk_pin_root_net_regs``
     - BUFx24
     - 13.47
     - 24.22
     - 25.43
     - 160.37
   * - ``clk_level_sibling_80``
     - BUFx24
     - 2.10
     - 19.30
     - 20.27
     - 182.73
   * - ``clkbuf_leaf_11_clk_pin_root_net_regs``
     - BUFx16f
     - 1.92
     - 14.34
     - 15.06
     - 199.71
   * - ``u_table_port.command_seen``, CLK
     - SDFHx1
     - 0.63
     -
     -
     - 200.34
   * - Hold uncertainty
     -
     -
     -
     - +8.00
     - 208.34
   * - Common path ``clk`` to ``clk_trunk_1``, late minus early
     -
     -
     -
     - -7.85
     - 200.49
   * - Library hold time (data required)
     -
     -
     -
     - -0.70
     - 199.79

The first eight rows are the launch clock, the next three the data and the rest the capture clock and
the check. The data arrives at 230.33 ps and is required from 199.79 ps, so the path holds by 30.5 ps.
Plain OpenSTA with the old SDC left out the first four rows, so the launch started 71.38 ps early, and
the two clock paths shared no pin, so there was no common-path credit either. That gives
30.54 - 71.38 - 7.85 = -48.69 ps, which is exactly its figure. Note that in shift the register takes
SI, not D, but the SDFH Liberty keeps an unconditional check on D, so OpenSTA and sign-off time the path
in both modes.

The shift view, written from ``constraints/sopris_fse_shift_sta.sdc``, says the same things in a form
that OpenSTA follows through the gates:

- The case analysis for ``scan_en`` is on the SE pins of the 9,539 scan flops instead of the port, so
  every flop still selects its scan input while the gates' SE pins stay free. The spare flops, whose SE
  is tied low, are left out.
- ``scan_mode`` has no case analysis. Its one load is the divider gate's SE, and ``axil_clk`` is still
  generated with edges 1, 2 and 3 of ``core_clk``, so it follows ``clk``.
- The SE checks of every clock gate are disabled, as the constant disabled them before. Left enabled,
  they time ``scan_en`` through its 2.9 ns buffer tree to the gates. That passes, but in the 1.0
  rebuild it lowered the shift setup figure at SS from 5,415.0 to 2,907.5 ps.

On the routed database of the 1.0 rebuild, this form read in OpenROAD with the kit's Liberty gave the
same slack as sign-off's corrected Liberty with the release 1.0 form on all 21,493 endpoints, for setup
and hold at every corner, within 0.001 ps. With sign-off's Liberty the two forms agree within 0.003 ps.
Sign-off itself keeps the release 1.0 form (``constraints/sopris_fse_shift.sdc``, both test ports held
at the ports), because its port-buffer rule fails when ``scan_mode`` is free, as its run at 2a959ef
showed. The read-back now fails on any unconstrained endpoint.

These were not run: the abstract in a top-level route, the top's grid connection through V9, the models
in a top with a clock tree, top-level wires or other drivers, or a ``clk`` transition other than 20 ps,
sign-off's own timer on the models, and shift through chains stitched at the top. ``make
check-views-selftest`` and ``make check-views-compare-selftest`` passed on the views of run 13. The hand-worked
shift path and the comparison of the two shift SDCs are from the 1.0 rebuild and were not repeated on
run 13.

These figures were not refreshed from run 13, and their release 1.0 values are left out: the mean clock
arrival at the port registers and the widest port register from it in the clock arrival table. The
sign-off run at bdc3bad gives them (``clock_arrival_*`` and the ``port_skew`` items of its report).
