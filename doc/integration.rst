Integration notes
=================

Sopris-FSE is one flat hard block, ``sopris_fse``, with its eleven SRAM macros inside. The DPU top
instantiates two copies, one per direction. Both copies use the same views, and each has its own
``clk``, resets, AXI4-Lite slave and ``axil_phase``. These notes give what the top needs to place,
connect, clock and time the block. Ports, registers and reset behaviour are specified in the interface
document, and the outline and grid in *Floorplan and power grid*.

These notes describe the database of run 10, built from an empty ``build/`` by one ``make signoff`` at
commit 914c985. It is release 1.0, and the views were written by the same run. Every figure below comes
from that database. The block is signed off. The sign-off run inside ``make signoff`` and the release run
on the same database both ended in SIGNOFF PASS, and our own clock check passes, with 334.9 ps of
``core_clk`` insertion and 66.3 ps of skew at SS, 55.5 ps at TT and 51.3 ps at FF.

Views
-----

``make views`` builds the views from the final database into ``build/sopris_fse/views/``. One OpenROAD
session writes the abstract and the netlist and copies the SDC of each mode. Then each corner gets a
session of its own for its Liberty model, because a session with several corners gives every model the
slow corner's clock-to-output. The target ends with ``views-check``, which reads every view back.
``make gds`` writes the GDS with KLayout, and ``make signoff`` builds both.

.. list-table:: Hand-off views, run 10, commit 914c985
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
     - 160,905 instances, of which 111,378 are fill, decap and tap cells kept for LVS at the top
   * - Constraints
     - ``sopris_fse_func.sdc``, ``sopris_fse_shift.sdc``
     - func, shift
     - The block's own SDC, with the port budgets below and the derates
   * - Liberty
     - ``sopris_fse_WC.lib``, ``_TC.lib``, ``_BC.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, func only
     - Estimates. Boundary arcs only, and several gaps listed under Liberty models
   * - Parasitics
     - ``sopris_fse_WC.spef``, ``_TC.spef``, ``_BC.spef``
     - one file per corner
     - The three files are identical, because ASAP7 has one RC set

The kit gives the SRAM macros a typical view only, and the flow uses it at every corner. Any timing
through an SRAM is therefore an estimate. The SDC puts a 10% derate on SRAM cell delays and 5% on every
other cell and net to stand in for the missing corners. With the SDC, the netlist and SPEF views give
the block's own timing, and only paths through an SRAM are estimates. No port path passes through an
SRAM. The Liberty models are estimates at every corner, because they were written from the same SRAM
views and carry no derate. Power and IR drop depend on the estimated SRAM power, so they are
estimates too.

Outline, pins and power
-----------------------

The die is 172.152 by 216.000 um. The core, 167.832 by 211.680 um, sits inside a 2.16 um margin. The
outline was fixed at RTL freeze. Inside the block, signals use M1 to M7, and M8 and M9 carry only the
supply straps. The abstract obstructs M1 to M9 over the whole die except the pin shapes, so the top can
place nothing and route nothing over the block. Signal pins are 0.2 um deep at the die edge, and each
bus is in bit order.

.. list-table:: Pin groups, abstract of run 10, commit 914c985, coordinates from the die's lower left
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

``VDD`` and ``VSS`` are the block's only supply pins. They are 1.6 um straps, horizontal on M8 and
vertical on M9. The straps of one net are 41.04 um apart, and the two nets alternate every 20.52 um.

.. list-table:: Supply pins, abstract of run 10, commit 914c985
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

.. list-table:: Static IR drop per copy, sign-off run on run 10, commit 914c985, reference workload at TT
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block drop
     - Share of 0.7 V
     - Left for the top
   * - ``VDD``
     - 9.97 mV
     - 1.42%
     - 1.58% (11.0 mV)
   * - ``VSS``
     - 8.74 mV
     - 1.25%
     - 1.75% (12.3 mV)

Each copy draws 54.2 mW on that workload, and 43.2 mW of it is the estimated SRAM power, so both the power
and the drop are estimates.

Clocks
------

``clk`` enters at the southwest corner, on the south edge at x = 3.408 um. A BUFx24 beside the pin drives
the trunk, and the divider's gate is fed from the trunk repeater, so both trees are built inside the
block. The port budgets are counted from the mean clock arrival at our port registers. The top should
therefore balance its registers that face our ports to that mean, not to the latest sink. Insertion,
earliest sink and skew come from ``scripts/check_clock_tree.tcl`` (late arrivals with the 5% derate). The
means come from the sign-off run (midway between early and late arrival). The SRAM clock pins are among
the sinks, but at every corner the latest and earliest core clock sinks are registers (at SS
``u_fst.g_entry[2].entry[113]`` and ``u_fst.s3_key[49]``).

.. list-table:: Clock arrival in ps, run 10, commit 914c985, final database, extracted parasitics
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` insertion, latest sink (limit 350)
     - 334.9
     - 263.7
     - 224.6
   * - ``core_clk`` earliest sink
     - 268.7
     - 208.1
     - 173.3
   * - ``core_clk`` skew (limit 80)
     - 66.3
     - 55.5
     - 51.3
   * - ``core_clk`` mean at the 675 port registers
     - 277.1
     - 218.8
     - 185.1
   * - ``core_clk`` widest port register from that mean
     - 24.8
     - 20.9
     - 19.2
   * - ``axil_clk`` insertion, latest sink (limit 420)
     - 280.3
     - 210.1
     - 171.0
   * - ``axil_clk`` earliest sink
     - 262.9
     - 197.2
     - 159.8
   * - ``axil_clk`` mean at the 105 port registers
     - 251.5
     - 188.9
     - 153.7
   * - Liberty model clock-tree path, minimum and maximum
     - 227.9, 301.8
     - 178.7, 239.9
     - 150.6, 206.2
   * - ``clk`` pin capacitance in the Liberty model (fF)
     - 2.70
     - 2.88
     - 3.16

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
- The phase is set when both resets are asserted together, and one such assertion can move it by one
  ``clk`` cycle. The master therefore keeps no divider of its own. Each copy has its own divider, so each
  master follows its own copy's ``axil_phase``.
- At the first ``clk`` edge after power-up, ``axil_phase`` still shows its register's power-up value.

Resets
------

``rst_n`` (core) and ``axil_rst_n`` (AXI4-Lite) are active low and synchronous to ``clk``. Both are
registered on entry and pipelined like data. ``rst_n`` also goes straight to the ``hdr_ready`` and
``flow_valid`` registers, so that both fall in the cycle after the edge that samples it low. An
assertion must last at least 8 ``clk`` cycles. After power-up both must be asserted together once to set
the phase of ``axil_clk``, and from then on they may be asserted and released in either order. No port
accepts a transfer while the logic behind it is in reset. The interface document (Resets) gives every
case in full, and the testbench checks each first transfer in every run.

.. list-table:: Resets and the first transfer after each, as specified and checked by the bench in run 10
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
     - returns the registers to their reset values, except the hash seeds and GENERATION. ENABLE falls to
       0, so no new header is taken, while the lookups in flight complete.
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
netlist view. Setup slack is the margin left inside the block at SS. The hold margin is the slack against
the minimum of 0, after 8 ps of uncertainty. An input may change that much before the mean clock arrival,
and an output holds its value that much longer than the minimum requires. Every worst hold margin falls
at FF.

.. list-table:: Functional port budgets, run 10, commit 914c985, final database with extracted parasitics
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
     - 57.2
     - 17.8
   * - ``hdr_ready``
     - out
     - ``core_clk``
     - 530
     - 195.1
     - 170.8
   * - ``flow_valid``, ``flow_data``
     - out
     - ``core_clk``
     - 640
     - 242.0
     - 47.7
   * - ``flow_ready``
     - in
     - ``core_clk``
     - 640
     - 62.0
     - 26.5
   * - AXI4-Lite channel inputs (73)
     - in
     - ``axil_clk``
     - 940
     - 852.7
     - 16.8
   * - AXI4-Lite channel outputs (41)
     - out
     - ``axil_clk``
     - 940
     - 1,013.6
     - 84.9
   * - ``rst_n``
     - in
     - ``core_clk``
     - 530
     - 272.0
     - 31.1
   * - ``axil_rst_n``
     - in
     - ``core_clk``
     - 940
     - 15.4
     - 27.1
   * - ``axil_phase``
     - out
     - ``core_clk``
     - 940
     - 33.7
     - 68.6
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - ``core_clk``
     - 530
     - 261.8
     - 11.0
   * - ``scan_out``
     - out
     - ``core_clk``
     - 640
     - 61.5
     - 68.7

Note that ``axil_rst_n`` is sampled on ``clk`` but carries the AXI4-Lite budget of 940 ps. That leaves
236 ps inside the block before uncertainty, and its path to the reset pipeline is the block's worst setup
path. The top should drive it from a register near our south-edge pins. The worst setup path of ``rst_n``
is the direct one to the ``hdr_ready`` register. The smallest hold margins are on the scan inputs
(``scan_in[1]``) and the AXI4-Lite inputs (``axil_wstrb[3]``). In shift mode every port has 4,000 ps
outside, 40% of the 10 ns period. Setup slack there is at least 5,411 ps at SS, and hold is as in the
functional mode.

Scan
----

Every flop is a scan flop (SDFH, QN only), stitched into 16 chains from ``scan_in[i]`` to
``scan_out[i]``. Each stage inverts, so a chain of odd length shifts its input out inverted. The
AXI4-Lite registers form chain 15, and the core flops the other 15, so no shift path crosses between
the two clock trees. Both clocks come from ``clk``, so the chains need no lockup latch.

.. list-table:: Scan chains, run 10, commit 914c985
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Flops each
     - Clock
     - Output
   * - 0 to 4
     - 597
     - ``core_clk``
     - inverted
   * - 5 to 14
     - 596
     - ``core_clk``
     - as shifted in
   * - 15
     - 594
     - ``axil_clk``
     - as shifted in

``scan_en`` high selects the scan input of every flop and opens every clock gate. ``scan_mode`` high
holds the divider's gate open, so ``axil_clk`` follows ``clk`` and chain 15 shifts with the others. Both
must be 0 in functional operation, where the func SDC holds them by case analysis. Shift runs on ``clk``
at 100 MHz, so a full load of 597 cycles takes 5.97 us. Our SDC covers functional operation and shift
only. Capture with ``scan_mode`` high is not constrained. ``scripts/scan_shift.sh`` shifts random data
through all 16 chains of the final netlist and passed 16 of 16 in run 10.

Liberty models
--------------

Each model has 668 ports and 826 arcs. 118 ports have no arc. ``make views-compare`` times each model
against the block (the final database with its SPEF and the func SDC). The top should note what the
models leave out:

- The 114 AXI4-Lite channel ports have no arcs, because ``axil_clk`` is generated on an inner pin and
  the model writer makes arcs only to clocks on ports. ``scan_in[15]`` and ``scan_out[15]`` have none
  either. The top must time these ports from the netlist and SPEF views with the func SDC, or hold them
  to the budgets above against ``axil_phase``.
- ``scan_en`` and ``scan_mode`` have no arcs, because the model is written in functional mode with both
  held. Shift is not modelled.
- Each output has one clock-to-output for both max and min, so the minimum is overstated by 21.3 to
  24.4 ps at SS, 15.0 to 18.1 ps at TT and 12.1 to 14.3 ps at FF. The top's hold on paths from our
  outputs reads optimistic by that much.
- The models carry no derate, neither the 5% on cells and nets nor the 10% on SRAM cells.
- The models contain no internal paths, and the SRAMs behind them have typical views only.
- ``VDD`` and ``VSS`` appear as plain input pins.
- The ``BUFx2_ASAP7_75t_R`` driving cell stays on the data inputs (2.2 to 3.7 ps per port at SS, 8.2 ps
  on ``axil_rst_n`` and 45.1 ps on ``rst_n``, whose first load is a BUFx12). The clock port was written
  without it on purpose, because the top adds its own driver there.
- With an ideal clock, OpenSTA subtracts the model's clock-tree path from every arc. The model gives the
  block's numbers only when the top propagates its clock.

.. list-table:: Model minus block in ps, run 10, commit 914c985
   :header-rows: 1
   :widths: 8 16 16 16 16 28

   * - Corner
     - Setup
     - Hold
     - Clock to output, max
     - Clock to output, min
     - Without derates (setup, hold, max)
   * - SS
     - -4.1 to -16.0
     - -34.2 to -39.3
     - -39.8 to -52.8
     - +26.6 to +41.5
     - +14.0, -17.1, -17.6 to -17.8
   * - TT
     - -4.8 to -13.9
     - -24.6 to -28.2
     - -28.5 to -38.0
     - +20.3 to +31.8
     - +9.3, -11.2, -11.7 to -11.8
   * - FF
     - -5.4 to -12.4
     - -19.0 to -21.8
     - -22.1 to -29.3
     - +17.5 to +25.7
     - +6.6, -7.7, -8.2 to -8.3

The first four columns compare with the block under the SDC's derates. Without the derates, the
differences shrink to offsets that are constant within 0.2 ps, which come from the clock driver that the
model leaves out. Timed with the func SDC without that driver and without derates, the model matched the
block within 0.7 ps on every arc at all three corners. Setup and hold matched exactly, and the model's
maximum clock-to-output was 0.45 to 0.63 ps early.

Checks on the views
-------------------

These ran on the views that run 10 wrote from its final database:

- ``scripts/check_lef_pins.tcl`` read the abstract with the kit's technology LEF and passed all 22 items:
  668 pins against 668 ports, pin edges and layers, bus order, obstructions covering the outline on M1
  to M7, and ``VDD`` and ``VSS`` on M8 and M9. ``make check-views-selftest`` shows the check failing on a
  pin moved to another edge and on a missing file.
- ``scripts/read_views.tcl`` timed the netlist with each corner's SPEF in each mode (table below).
  Every session loaded 160,905 cells, with 111,378 physical only, none unresolved and no loaded driver
  without parasitics, and each corner's model loaded. The functional figures are within 0.1 ps of the
  sign-off run, which extracts its own parasitics.
- The negative hold in shift is false. OpenSTA passes no clock edge through the divider's gate with its
  test enable held at 1, so ``axil_clk`` starts at the gate without the latency above it. Sign-off times
  that gate and passes shift. A top that times shift with plain OpenSTA and our shift SDC will see the
  same false misses.
- ``make views-compare`` gave the model comparison above. It is not part of the sign-off run.
- Sign-off compared the GDS with the database and found no wire, via, pin or cell missing. Its DRC deck
  ran on 80 of the die's 396 windows, and its LVS traced metal to the cell pins without device
  extraction, since ASAP7 has no LVS deck. The SRAMs were black boxes in both.

.. list-table:: Views read back in OpenSTA, worst slack in ps, run 10, commit 914c985
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - SS
     - +15.3
     - +24.4
     - +5,419.9
     - -22.9
   * - TT
     - +55.5
     - +14.9
     - +5,563.0
     - -38.6
   * - FF
     - +78.6
     - +9.3
     - +5,640.4
     - -50.4

These were not run: a check that the pins sit on routing tracks, the abstract in a top-level route, the
top's grid connection through V9, the models in a top-level timing run, and shift through chains
stitched at the top.
