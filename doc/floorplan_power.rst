Floorplan and power grid
========================

The block is one flat rectangle, taller than wide, with the eleven SRAM macros in two rows
along the north and south edges. Each row is built from facing pairs, so the logic that
addresses a pair sits in the channel between them. The scripts are ``flow/floorplan.tcl``,
``flow/pdn.tcl``, ``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl`` and ``flow/place.tcl``,
and ``scripts/check_floorplan.tcl`` holds the result to the targets below.

Outline
-------

We size the core from the synthesised netlist after the scan swap, because every flop
becomes an SDFH right after the netlist is read and the core must hold those flops. The
core is the cell area plus the macro area at 54% utilization, 1.25 times taller than
wide. Width is rounded up to 0.216 um and height to 2.16 um, which keeps the macro rows
on the M4 track grid.

.. list-table:: Frozen outline, from the 8-context synthesis (commit 3c8f77c)
   :header-rows: 1

   * - item
     - value
   * - cell area, synthesis
     - 6,073 um2
   * - cell area with SDFH flops
     - 6,769 um2
   * - macro area
     - 12,241 um2
   * - core
     - 167.832 x 211.680 um
   * - die (2.16 um margin)
     - 172.152 x 216.000 um
   * - aspect, die height over width
     - 1.255
   * - utilization at the floorplan
     - 53.5%

The outline was frozen at RTL freeze in ``flow/outline.tcl``, which sets ``core_width`` and
``core_height``. ``FSE_CORE_WIDTH`` and ``FSE_CORE_HEIGHT`` override it for experiments. Every
run writes its derived and used sizes to ``floorplan_size.txt``. The first synthesis, at 16
contexts, gave a core of 179.28 x 224.64 um (``runs/01-context-count.rst``).

Macros
------

Macros are found by master and instance name from the table at the top of
``flow/floorplan.tcl``, and the script stops unless each of the eleven matches exactly once.
``fakeram`` pins are all on the west edge on M4, so a macro whose pins must face east is
mirrored (MY).

.. list-table:: Macro rows
   :header-rows: 1

   * - row
     - west to east
     - pins face
   * - north
     - FK0, ch1, FK1 over FR, T0, ch2, T1, ch3, ACL over SG
     - FK0 and T0 east, the others west
   * - south
     - corner logic, B4, ch4, B3, B2, ch5, B1
     - B4 and B2 east, B3 and B1 west

The three north channels share the width left by the macros equally (26.4 um on the first
synthesis), and the south channels take the same width. Macros back to back or stacked
leave no channel, since no pins face each other there. Every macro has a 2 um keep-out, made by
cutting the rows around it. Channels and the corner column are wider than 14 um plus both
keep-outs, because a shorter row beside a macro gets no tap. Macro x is on the site grid
and y on a multiple of 2.16 um, where the macro's M4 pins fall on tracks.

Placement keeps the AXI4-Lite slave and the clock divider in a 45 by 80 um region at the
southwest corner, beside their pins, so the tree below the divided clock stays short. The
region holds those cells during global placement only, because the detailed placer crashes
on region groups.

Soft blockages over the channel mouths are off. ``FSE_CHANNEL_BLOCKAGES=1`` adds them, for a
run whose global routing shows those mouths congested.

Pins
----

.. list-table:: Pin groups
   :header-rows: 1

   * - group
     - edge and layer
     - span
   * - ``hdr_*``
     - west, M4
     - from 4 um above the south row to the keep-out of FK0
   * - ``flow_*``
     - east, M4
     - from the core bottom to the keep-out of SG
   * - ``axil_*`` except ``axil_rst_n``
     - west, M4
     - core bottom to the top of the south row
   * - ``clk``, ``rst_n``, ``axil_rst_n``, ``scan_*``
     - south, M5
     - the 20 um corner column west of B4

Buses are placed in bit order, each pin on a track.

Power grid
----------

Rails run on M1 and M2, straps on M5 and M6 at 5.4 um cover the core and every macro,
whose M4 supply bars connect up to M5. M7 straps (0.544 um at 10.8 um) carry the current to
M8 and M9, whose straps are the block's supply pins. Signals stay on M1 to M7.

Until the workload gives the block's power, we take 30 mW of logic plus 1.5 mW for each of
the 11 macros, 46.5 mW at 0.7 V, spread evenly over the core. The block keeps 1% of the
supply per rail, a third of the 3% limit, because the drop of the DPU grid above it adds
to ours. Each tier is a strap fed at both ends by the tier above, so its worst drop is the
current density times the strap's band, its resistance per um and the span squared over
eight. ``flow/pdn.tcl`` grows the M8 and M9 pitch in 2.16 um steps while the sum stays within
7 mV, and writes ``pdn_estimate.txt``.

.. list-table:: Static drop estimate, first synthesis
   :header-rows: 1

   * - tier
     - width and pitch
     - drop
   * - M1 and M2 rails
     - 0.018 um, 0.54 um
     - 0.09 mV
   * - M5 straps
     - 0.12 um, 5.4 um
     - 0.12 mV
   * - M6 straps
     - 0.288 um, 5.4 um
     - 0.17 mV
   * - M7 straps
     - 0.544 um, 10.8 um
     - 3.06 mV
   * - M8 and M9 straps
     - 1.6 um, 43.2 um
     - 3.53 mV
   * - total
     -
     - 6.97 mV (1.0%)

The pitch follows the power figure through ``FSE_POWER_MW``. Sheet resistances are the
platform's wire RC at minimum width, and those of M8 and M9 come from the extraction rules.
The via pitches between M6 and M7 (0.078 um) and between M8 and M9 (0.114 um) keep pdngen's
arrays inside the V6 and V8 spacing rules.

Scan
----

Every ``DFFHQNx1`` to ``x3`` is replaced by the ``SDFH`` of the same drive and flavour
before sizing, with SE on ``scan_en``. After global placement the flops are ordered along
horizontal stripes, alternately east and west. The AXI4-Lite registers, which run on the
divided clock, form a chain of their own, and the core flops are cut into the other 15, so no
shift path crosses between the two clock trees. The lengths of the core chains differ by at
most 1% of the longest; the AXI4-Lite chain's length is that clock's register count (866 flops in
run 24, against 596 and 597 on the core chains), and it sets the shift length. Each chain starts at the end nearer the southwest corner and
runs from ``scan_in[i]`` to ``scan_out[i]``, whose tie in the RTL is removed. SDFH has only
QN, so each stage inverts and a chain of odd length shifts its input out inverted.
``scan_chains.txt`` lists every chain with its length and polarity. The design holds no
synchroniser, so no chain can end on one. Both clocks come from ``clk`` and every clock gate
is open in shift, so the chains need no lockup latch.

Clock tree
----------

The tree is built in ``flow/cts.tcl`` from the ``clk`` pin at the southwest corner. We use the tree
builder for the register tree, with M5 wire parasitics for the clock, BUFx24 above the leaves and
BUFx16f at the leaves, and add these steps of our own around it:

- Every clock gate except the divider's is copied once for each group of its registers, split by
  location until a group holds at most 16 registers; a group of six or more is also split until it
  spans at most 40 um of width plus height, and a smaller one until it spans at most 80 um. Each
  copy is placed among its registers. A copy keeps
  the enable and test enable of its original, so the function is unchanged (equivalence is checked
  at sign-off). Copies with more than 8 loads are ICGx8DC, those with 4 to 8 are ICGx4, and those
  with one to three keep the ICGx2 of the RTL. Groups of 24 had left 30 register clock pins at
  78 ps of slew at TT, over the 60 ps limit, and groups up to 119 um wide held the latest sinks.
  Run 9 split groups of every size by extent and put ICGx1 on copies of one and two registers: its
  one-register copy was the earliest sink and a two-register copy the latest, with 81.4 ps of
  clock-pin slew at TT.
- A BUFx24 stands beside the pin and drives the trunk, with one BUFx24 repeater on the 175 um
  from the pin to the centre of the sinks. The builder's two root buffers there are removed, so
  the repeater drives the first level of the tree. The divider's gate is fed from that repeater,
  which keeps ``axil_clk`` within its limit.
- A register that the builder hangs straight on a buffer above the leaves gets a BUFx12 leaf of its
  own beside it, so that every net above the leaves drives buffers alone. On run 23's placement two
  registers sat on level-4 buffers; those buffers then passed for leaves, the split below skipped
  them and gates were hung on their nets (52 and 90 loads), and the latest register reached 637 ps
  at SS at the tree stage against 380 ps with the leaf buffers.
- The builder's own tree to the gate copies is removed. Each copy hangs on the net that feeds its
  nearest register leaf buffer and drives its registers directly, so a gated register passes as
  many stages as a free one.
- The levels above the leaves are then split, deepest first: a buffer with more than 10 loads
  gets siblings on its input net, each taking the loads on its side. Every buffer above the
  leaves is a BUFx24 and stands at the centre of its loads.
- Each SRAM is clocked through a clock gate of its own (see Power below). The eleven gates' clock
  pins are taken off the clock net before the tree. Afterwards each gate is placed beside its
  macro's clock pin and fed from the net above the nearest register leaf, so that it stands where
  a leaf buffer would and the SRAM passes as many stages as a register. Where the driver of that
  net stands more than 20 um from the pin, a BUFx24 beside that driver, fed one level higher,
  carries the long wire instead, so the driver's other loads do not see it. Once the tree is
  legal, each gate takes the size, ICGx2 to ICGx8DC, that brings its SRAM nearest the median
  register arrival. In trials of the tree on one placement, the ICGx2 of the RTL gave the pin
  120 ps of slew, a buffer leaf in front of an ICGx8DC left the SRAMs 30 to 48 ps behind the median
  register, and the gate alone in the leaf's place left them 0 to 32 ps behind it at SS.
- The builder's double-spacing rule is taken off every net that drives a register or an SRAM.

The tree stage sees the clock wires estimated with M5's resistance everywhere. After routing
and extraction the buffers at the edge of the die came out about 22 ps earlier than that estimate
and those at the centre 1 to 5 ps, so central leaves end the spread (route-only trial of commit
9f32ae0: 80.7 ps at SS, the latest sink a three-register gate copy on an ICGx2 over 44 um, 12 ps
behind the next). The ECO round therefore trims the leaves on the extracted wires
(``flow/clock_trim.tcl``): while the spread at SS is over 66 ps, the leaf driver at the end further
from the median register arrival is tried at every size of its kind (ICGx2 to ICGx8DC, BUFx2 to
BUFx24), and keeps the size that gives the least spread over the whole tree, counting the drivers
that share its input net, whose arrivals move with its input load. A leaf with more than 55 ps of
clock-pin slew at SS is sized for the least slew that does not widen the spread. Only sizes change;
the round's legalisation and full reroute follow. In run 10 the trim resized 11 drivers and read
65.5 ps of spread and 335.2 ps of insertion at SS, and the final database, rerouted and extracted
again, read 66.3 ps and 334.9 ps (``runs/08-release.rst``). Since commit 95ed05d the trim also works
the latest sink down to 340 ps at SS: the latest sink's driver and the buffer that feeds it are tried
at every size, with the whole tree timed again for each, and the size that brings the tree's latest
sink earliest is kept within the spread aim and the slew bound. On run 21's routed database it took
the latest sink from 369.2 to 361.2 ps before legalisation and rerouting (a trial of the trim alone).

The router gives the clock layer range only to the tree's nets above the leaves; leaf nets route as
signals. With the range at M4 to M7 those nets took M4 and M5 (19 to 20 ohm/um in the platform's RC;
the trunk and sibling nets of run 21 had 3,528 of
their 3,895 um there), and the trunk repeater's wires gave the first-level buffers
122 to 155 ps of slew at SS. Since commit 27084c0 the range is M6 to M7 (12 ohm/um) in routing, the ECO
round and the metal ECO. At global route of run 22's tree database, the latest register arrival at SS
read 347.4 ps on M6 to M7 against 386.4 ps on M4 to M7, with no overflow either way; the tree stage's
own estimate is unchanged (M5). It has not yet been through detailed routing.

The limits are 350 ps of insertion (420 ps through the divider) and 80 ps of skew for each clock at
every corner, measured by ``scripts/check_clock_tree.tcl``. The figures of each run are in
``runs/``.


Power
-----

The sign-off power check runs the testbench's workload (``test=workload``, 1000 lookups at
1.176 ns) on the final netlist and adds 1.5 mW for each SRAM to what Liberty gives. Release 1.2
read 54.66 mW (run 18). We report each run's breakdown with ``scripts/power_report.py``, which
reads the check's ``power/instances.tsv``, its activity file and the final netlist, and traces the
clock from the ``clk`` port.

.. list-table:: Power of release 1.2 by class, run 18 (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
   * - SRAM macros, Liberty
     - 11
     - 25.19
     - 0.09
     - 1.42
     - 26.70
   * - SRAM macros, fixed 1.5 mW each
     - 11
     -
     -
     -
     - 16.50
   * - clock buffers
     - 390
     - 2.87
     - 3.22
     - 0.00
     - 6.09
   * - registers
     - 9,811
     - 2.94
     - 0.14
     - 0.03
     - 3.11
   * - logic and data buffers
     - 152,382
     - 0.42
     - 0.88
     - 0.01
     - 1.31
   * - clock gates
     - 726
     - 0.68
     - 0.22
     - 0.01
     - 0.90
   * - clock dummy loads of the tree builder
     - 162
     - 0.05
     - 0.00
     - 0.00
     - 0.05

The SRAMs take 43.2 mW, and 25.2 mW of it is the internal power of their clock pins. The macros'
Liberty charges 1.345 pJ on each clock edge whether or not the chip enable is high, so every
macro costs 2.29 mW on a free-running clock, read or idle. On the workload the chip enables are
high in 10.5% (buckets, rule lists), 11 to 29% (trie banks, FST keys) and 99.8% (FST result row)
of the cycles. The FST result row is read by the aging sweep in every cycle that the engine leaves
idle. That rate is part of the design (the sweep counters and the time to evict an expired flow
show it at the ports), so it stays.

Accesses on the workload, counted by ``scripts/access_count.sh`` from the first queued header to the
drain (3,276 of the run's 9,524 cycles):

.. list-table:: SRAM accesses for each lookup, workload
   :header-rows: 1

   * - macros
     - reads
     - writes
     - read data used
   * - bucket groups 0 to 3, each
     - 1.00
     - 0
     - yes, all four rows are compared
   * - FST key rows 0 and 1, each
     - 2.00 (probe, insert)
     - 0.76 and 0.24
     - yes
   * - FST result row
     - 2.27 (probe, insert, 0.27 sweep)
     - 1.00
     - yes
   * - ACL and security-group lists, each
     - 1.00
     - 0
     - yes (rows fetched ahead of a first match would be dropped, none on this workload)
   * - trie bank 0
     - 2.00 (root, route)
     - 0
     - root yes, route row one word of four
   * - trie bank 1
     - 1.00 (child)
     - 0
     - yes

Two kinds of read are not used in full. A table read over AXI4-Lite enables both FST key rows and
returns one, and the bucket rows of a lookup that hits in the FST are dropped. Neither occurs on the
workload. Outside the window the sweep makes 6,248 more result-row reads on the idle block.

Of the 9,811 registers, 7,785 (79%) sit behind a clock gate, besides 161 on the divided clock.
Most of the rest are the FST pipeline (961), whose stages load in every cycle because the sweep
keeps the engine busy, the scheduler (263) and the 272 spare flops. The tree has six buffer
levels: a BUFx24 at the pin, the trunk repeater, three and then 18 BUFx24, 138 buffers at level
five (132 BUFx24) and 213 leaf buffers (175 BUFx16f), with 726 gates at the leaves. Level five
takes 3.3 mW and the leaves 2.1 mW. ``scripts/power_report.py`` lists every gate with its enable
activity.

Measures
~~~~~~~~

.. list-table:: Power measures for release 1.3
   :header-rows: 1

   * - measure
     - estimated saving
     - risk to timing
     - decision
   * - a clock gate for each SRAM on its chip enable
     - 19.5 mW, from 2.29 mW times the idle share of each macro, less 0.1 mW for the gates
     - the enable must meet the gate's setup (35 to 55 ps at SS) a gate delay ahead of the macro's
       clock, and the macro's clock passes one more stage
     - built
   * - the aging sweep only when due
     - up to 1.4 mW on the result row
     - none
     - not built: it changes what the sweep counters show
   * - clock gates on the FST pipeline and the scheduler
     - under 0.3 mW, since the FST stages load in nearly every cycle
     - new enables on 128-bit key paths
     - not built
   * - smaller tree buffers at level five (BUFx16f for BUFx24)
     - about 1 mW
     - insertion and skew, which sit at 334 ps and 63 ps against 350 and 80
     - not built
   * - threshold voltage and size of data cells after routing
     - under 0.05 mW of leakage at TT (1.42 of the 1.46 mW of leakage is the SRAMs'), and little
       dynamic power in 1.3 mW of logic
     - setup at SS
     - not built

The SRAM gates alone take the block well under the 49.2 mW goal, so they are the only measure that
we route. On silicon the saving depends on the memory's deselected power, which a compiled SRAM
keeps small without a gate. The figure here is what the kit's models and the fixed 1.5 mW give.

Run 20 (release 1.3, ``runs/11-release-1.3.rst``) measured 34.61 mW on the workload, against 54.73 mW
for the same RTL without the gates (run 19). The SRAMs' Liberty power fell from 26.69 to 7.12 mW, as
planned, and the tree lost the 11 SRAM leaf buffers (clock buffers 6.12 to 5.80 mW). The FST result
row's gate saves nothing, because the sweep keeps that row busy.

We judge measures before routing with ``scripts/power_estimate.tcl`` (``make power-estimate``):
OpenSTA's ``report_power`` at TT on a placed or routed database, with the activity of an earlier
sign-off run on every pin of the same name, and the clock pin of a gated SRAM at the duty of its
chip enable there. No clock is defined in that session, since OpenSTA gives every pin of a clock
network the clock's own activity and would hide the gated SRAM clocks. On run 19's routed database it
read 0.3% under the sign-off check. Before the tree it does not serve, because every clock pin still
hangs on the port's net.

Spare cells
-----------

A logic fix found once the base layers are made can only go in as a metal-only ECO, and that
needs unused gates and flops near the logic it changes. Every other cell of the block serves the
function directly. The spares serve the product in another way, because they let such a fix ship
on new metal masks instead of a full rebuild. We plan for a patch of about 20 gates and 4 flops,
all of which must be found within 30 um (Manhattan) of any point of the standard-cell area, so
that the rewired nets stay as short as ordinary nets of the block.

Each cluster holds one whole patch, so a point needs only one cluster within reach:

.. list-table:: Cluster contents
   :header-rows: 1

   * - kind (name)
     - cell
     - per cluster
   * - inverter (``inv``)
     - INVx1, RVT
     - 4
   * - NAND2 (``nand2``)
     - NAND2x1, RVT
     - 3
   * - NOR2 (``nor2``)
     - NOR2x1, RVT
     - 3
   * - AOI21 (``aoi21``)
     - AOI21x1, RVT
     - 2
   * - OAI21 (``oai21``)
     - OAI21x1, RVT
     - 2
   * - multiplexer (``ao22``)
     - AO22x1, RVT
     - 2
   * - XOR2 (``xor2``)
     - XOR2x1, RVT
     - 2
   * - buffer (``buf``)
     - BUFx2, RVT
     - 2
   * - scan flop (``flop``)
     - SDFHx1, LVT
     - 4
   * - tie (``tie``)
     - TIELOx1, RVT
     - 1

The mix follows the synthesised netlist, where inverters, NAND2 and the AOI and OAI cells are the
most common gates. ASAP7 has no MUX2 cell, so a multiplexer is an AO22 with one of the cluster's
inverters on its select, which is why a cluster holds four inverters. The gates are RVT for
leakage. The flops are the LVT SDFH that every register of the block uses, so a spare flop that
takes over a register keeps that register's clock-to-output and setup, and it loads the clock
tree like every other sink.

Spacing
~~~~~~~

A cluster's 25 cells are laid out in three rows about 4 um wide, and detailed placement moves
them a little further. We therefore plan the cluster centres to reach every point within 25 um
and check the cells themselves against 30 um. A square tile reaches its corners from its centre
at a Manhattan distance equal to its side, so the pitch is about 25 um where the logic has the
mean density. Fixes land where the logic is, so the reach shrinks with the square root of the
mean cell density over the local one, down to 17 um.

``flow/spares.tcl`` places the clusters at the end of the placement stage, once the design is
legal and its mirroring set:

- Sample points every 2 um are kept where a row lies and no placement blockage does. The rows are
  already cut around the macros and their keep-outs.
- The cell density is taken in 10 um bins, as cell area over the free area of the bin. The mean
  over the standard-cell area was 0.31.
- The whole standard-cell area is one tile at first. A tile gets a cluster at the sample point
  nearest its Manhattan centre when every point of the tile lies within the tile's reach of it.
  Otherwise it is halved across its longer side, and each half is tried again.
- The cells of the cluster are placed in three rows around that point. Every other cell is then
  locked, and detailed placement moves only the spares into the nearest free sites (3.9 um at
  most). ``spare_sites.txt`` lists the sites and their reach.

Our first trial added the spares right after global placement and legalised them with the design.
Placement timing did not move, but the design cells moved 10% further in legalisation and the tree
built on them came out 4.8 ps later at SS (353.3 ps of insertion at the tree stage, over the 350 ps
limit, against 348.5 ps in release 1.0). The tree stage on the same placement with every spare
removed gave the same 353.3 ps, so the cause was the disturbed placement and not the spares. Placed
into free sites after legalisation, the spares move no design cell, and the tree stage of the
release 1.1 build gave 348.5 ps, 287.5 ps and 61.0 ps of insertion, earliest sink and skew at SS,
equal to release 1.0.

Instances are named ``spare_<cluster>_<kind>_<index>``, and a cluster's tie is
``spare_<cluster>_tie`` on the net ``spare_<cluster>_low``.

Connections
~~~~~~~~~~~

- Every input of a spare, including D, SI and SE of the flops, is on the cluster's own TIELO net,
  and every output is open.
- The gates and the tie nets are marked dont_touch in the database (``setDoNotTouch``), so the
  mark survives every later stage without being set again, and no optimizer removes, resizes or
  rewires them.
- The flops carry no mark, because the tree stage must move their clock pins onto its leaf
  nets, and odb refuses any connection change on a marked instance (ODB-0370).
- At placement a flop's clock pin is on ``clk``, the ungated root of the core clock. As sinks of
  the tree builder, the 272 spare flops gave the tree a fourth level and 386.9 ps of insertion at
  SS, over the 350 ps limit (348.5 ps at the tree stage of release 1.0). ``flow/cts.tcl``
  therefore takes them off ``clk`` before the tree is built and hangs them on its leaves
  afterwards, so that a spare flop passes as many stages as a register and never sits behind an
  enable gate.
- A cluster's flops join the buffered leaf with the register nearest to them. In the AXI4-Lite
  corner that is a leaf of ``axil_clk``: the divider's gate only halves the clock and never stops
  it, and a fix there needs a flop of that domain. The divider's own leaf is left out, because its
  phase register is the latest sink of the tree. Where the nearest core register is more than
  20 um away (south channels), the cluster gets a leaf buffer of its own
  (``spare_<cluster>_clkbuf``), fed from the net that feeds that leaf and sized like the SRAM clock
  buffers. Hung straight on leaves up to 66 um away, the far clusters had been the latest sinks,
  with 92.0 ps of skew at SS.
- The spares are added after the chains are stitched, so ``scan_chains.txt`` does not list them and
  no chain passes through them. ``scripts/scan_shift.sh`` leaves them out of its flop count and fails
  when a spare flop drives a net from QN.

To use a spare, the ECO script clears the dont_touch mark of the instance and of its tie net, since
odb refuses to disconnect a pin of a marked instance (ODB-0370) or from a marked net (ODB-0372),
and then reconnects the pins.

Cost
~~~~

Figures from the placement stage of the release 1.1 build (run 13). Leakage is the state with every
input low, from the TT Liberty at 25 C.

.. list-table:: Spare cells, placement of run 13
   :header-rows: 1

   * - item
     - value
   * - clusters
     - 68
   * - gates, flops, ties
     - 1,360, 272, 68
   * - area
     - 233.0 um2 (3.43 um2 a cluster)
   * - share of the standard-cell area
     - 3.4% (6,905 um2 without spares)
   * - utilization of the core
     - 53.9% without, 54.5% with spares
   * - leakage at TT
     - 0.82 uW (12.0 nW a cluster, 10.1 nW of it in the LVT flops)
   * - farthest nearest spare
     - 25.7 um, an inverter

The leakage is negligible next to the 30 mW of logic assumed for the grid, and the 0.7 points of
utilization leave the outline as it was frozen.

``scripts/check_spares.tcl`` samples the standard-cell area every 1 um outside the macros and
blockages and fails when a point has no spare of some kind within 30 um, fewer than 20 spare gates
or fewer than 4 spare flops within 30 um. It also fails on a spare output that drives a net, an
input that is not on a net driven by a TIELO alone, a flop clocked from anything other than the
``clk`` port through buffers and the divider, a gate without its dont_touch mark or a flop with one. ``make
check-spares`` runs it on the placed database, ``make check-spares-final`` on the final one, and
``make check-spares-selftest`` holds it to two bad copies of the placed database, one with the
clusters around the core centre removed and one with a spare flop spliced into chain 0.
