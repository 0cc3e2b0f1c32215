Release 1.2 metal-only change
=============================

Release 1.2 changes two things of the specification on release 1.1's final layout, using only the spare
cells and only the metal and via layers. AGE_TIMEOUT of 0 turns FST aging off, and ID reads 0x46530002
(doc/interface.rst, Registers and Requests that meet). The RTL carries the same change as the block's own
code (``rtl/fse_fst.sv``, ``rtl/fse_axil.sv``), and the sign-off run proves the patched netlist equal to
the netlist synthesised from it, register by register.

Logic
-----

In the RTL a way is expired when ``age_timeout != 0 && way_age >= age_timeout``. The base netlist
already computes ``way_age >= age_timeout`` for each way as one net, which feeds the hit test, the
``fst_expired`` report, the sweep's clear and the route pointer select. The patch ANDs each of those nets
with ``aging_on`` (AGE_TIMEOUT not 0) and moves every load of the net to the gated copy. Everything
downstream of the comparison stays as it is, so hits, expiries and clears follow from the one changed
term.

For ID, a read of word 0 must return bit 0 low and bit 1 high. ``read_word`` holds ``araddr[15:2]``
from the address handshake, so it is the word of the read while ``read_execute`` is high. The patch
builds the condition of an ID read in progress (``read_execute`` and ``read_word`` equal to 0, whose
inverse is the gate ``read_id_n``) and changes the next state of the two ``axil_rdata`` flops: bit 0
becomes ``D0`` and not that condition, and bit 1 ``D1`` or that condition. When no read executes the
flops hold, and the condition is 0 then, so holding is unchanged. The scan multiplexer is inside each
SDFH flop, so the patch on the functional D pin leaves shift alone.

.. list-table:: Spare gates of the patch
   :header-rows: 1
   :widths: 26 10 64

   * - Gate
     - Kind
     - Function
   * - ``timeout_any_0`` to ``_3``
     - NAND2
     - OR of two AGE_TIMEOUT bits, from the registers' inverted outputs
   * - ``timeout_zero_low``, ``_high``
     - NOR2
     - Bits 3:0 and 7:4 all 0
   * - ``aging_on``
     - NAND2
     - AGE_TIMEOUT is not 0
   * - ``timeout_zero``
     - AO22
     - AGE_TIMEOUT is 0, as an AND with one pair left on the tie net
   * - ``expired_0_*`` (and ``_b``)
     - AO22
     - Way 0's comparison AND ``aging_on``, two copies, each driving one group of the comparison's
       13 loads
   * - ``expired_1_*``
     - AO22
     - Way 1's inverted comparison OR ``timeout_zero`` (both pairs doubled), driving every load of it
   * - ``read_low_any``
     - NAND2
     - ``read_word`` bit 0 or 1 set
   * - ``read_id``
     - NOR2
     - ``read_word`` is 0, from ``read_low_any`` and the base's decode of bits 13:2
   * - ``read_id_n``
     - NAND2
     - Not (``read_id`` and ``read_execute``)
   * - ``rdata_0`` (and ``_n``)
     - NAND2, INV
     - New next state of ``axil_rdata[0]``
   * - ``rdata_1`` (and ``_p``)
     - INV, NAND2
     - New next state of ``axil_rdata[1]``

That is 18 gates: 9 NAND2, 3 NOR2, 4 AO22 and 2 INV on release 1.1's netlist. No spare flop is used, so
the scan chains are unchanged. The FST terms use an AO22 each, one stage, because a NAND2 and an
inverter in their place cost 29 ps more on way 0's path at SS in a trial on release 1.1's database
(global-route estimate, 122.1 against 150.7 ps). A gate that takes over more than six loads is doubled,
and the loads are split in two groups by place (two means on the load positions), because one x1
spare is too weak for them: in run 15 a single AO22 drove all 13 loads of way 0's comparison with
13.4 fF and a 210 ps edge, and ``fst_probe_ready`` missed setup at SS by 10.6 ps. With the split (4
and 9 loads) the same path gains 58 ps at the global-route estimate.

Each net that the script finds comes in one polarity (way 0's comparison true, way 1's inverted, the
decode of ``read_word[13:2]`` inverted, ``read_execute`` true on release 1.1). The FST gate is an AND
for a true comparison and an OR for an inverted one, and an inverter is added where an ID gate needs the
other polarity, so the count depends on the netlist. The script prints what it found.

Release 1.1 measured 57.2 ps of clock-pin slew at TT on the spare flops of cluster 0, which hang on the
far end of a long ``axil_clk`` leaf, and 54.9 ps at the design flops of that leaf. The patch moves each
free spare flop that lies more than 40 um from its leaf driver to the leaf of the same clock whose
driver is nearest, when that one is at least 10 um nearer. On release 1.1 that moves the four flops of
cluster 0 from ``clknet_4_2__leaf_axil_clk_regs`` to ``clknet_4_1__leaf_axil_clk_regs``. Both leaves
are rerouted with the patch. In run 18 the sign-off run's worst clock-pin slew at TT is 36.0 ps, at
``u_table_port.table_command_read_data[94]``, and no spare flop or register of the old leaf is
worse.

Finding the points
------------------

The base netlist's internal nets have names that synthesis made up, so ``eco/find_points.py`` finds them
by function. It simulates the base's final netlist with 4,096 random patterns on every register, macro
output and input (scan held off), with AGE_TIMEOUT and ``read_word`` biased towards 0, and picks the nets
whose values equal a target function or its inverse: each way's ``way_age >= age_timeout``,
``read_word[13:2] == 0`` and ``read_execute``. A net that is an inverter or buffer of another such net is
left alone, because it follows the gated one. The register pins (AGE_TIMEOUT, ``read_word``, the
``axil_rdata`` D pins) are found by register name. The script fails if a target has no net.

``eco/check_patch.py`` then simulates the patched netlist beside the netlist synthesised from the new RTL,
from equal register states, macro outputs and inputs, and compares the next state of 9,539 registers and
the 300 outputs over 12,288 patterns. Two of its runs copy the probe's key and generation into the ways'
fields, since random keys never match. On the base netlist it fails on 22 points (``fst_done_hit``,
``fst_done_expired``, the 11 bits of ``fst_done_route_pointer``, ``fst_probe_ready``, two bits of the
sweep count, the two valid bits of ``s3_result``, ``s3_write``, ``s3_write_result`` and
``axil_rdata[1:0]``), and it passes on the patched one. It is a simulation
and not a proof. The proof is the sign-off run's ``equiv`` check.

Placement and routing
---------------------

Each gate takes the nearest free spare of its kind to the mean place of the pins it connects to, and a
gate that connects only to other patch gates takes the mean of their spares. The spare's inputs are taken
off its cluster's tie net. The script opens the global route for incremental work, makes the connections,
destroys the wires of every net that gained or lost a pin (the tie nets included), closes the global
route and runs the detailed router with the flow's settings. A pin without an access point (DRT-1231)
gets its net's wires destroyed and the route repeated, at most twice. The script fails if any cell's
master, place or orientation differs from the base, or if a net is left unrouted.

The router does not stay near the patch. Each call works through the whole block in its first
iteration and takes about 30 minutes on 10 threads, with 25 GB, the same as the flow's full route. In
run 15 the first call stopped in its third iteration with DRT-1231 on
``u_ctx_store.context_bucket_index[205]$_DFFE_PP_/SI``, a scan input on a net that the patch does not
touch. The second call, with that net's wires destroyed too, ended with 19 markers after 64
iterations, on rerouted nets and on clock trunks beside the rails. ``eco/metal_eco_clean.tcl`` then
destroyed every signal wire and routed from the guides, as the flow's ECO round does, and ended with 0
markers in 48 minutes. Run 18 went the same way: DRT-1231 at the same pin, 20 markers after the
second call, and 0 markers and 0 antenna nets after the full route (44.6 minutes, 25.2 GB). The cells
are as in the base after both steps, which the scripts check, and the sign-off run's ``frozen``
check counts 0 cells added, removed, resized or moved and 23,432 nets rerouted.

Timing of the new logic
-----------------------

AGE_TIMEOUT is an ``axil_clk`` register that changes only on a write, and ``aging_on`` is three gates from
it. Its paths into the FST have one ``clk`` period, as before, since the SDC holds no exception between
the two clocks. The gated terms add two gates and the wire to the spares to the FST's stage-2 paths from
the read row to the probe result, the sweep clear and the route pointer, which had 114.0 ps of setup
slack through way 0's comparison and 134.0 ps through way 1's at SS in release 1.1 (run 13, extracted).
With one AO22 for way 0 (run 15) the worst of them fell to -10.6 ps and ``s3_write`` from 133.8 to
17.9 ps, which the fanout split above answers: in run 18, after extraction, ``fst_probe_ready`` has
+61.2 ps and ``s3_write`` +81.7 ps at SS, and the sign-off run's worst setup of the whole block is
+25.0 ps at SS, on a port path (``runs/10-release-1.2.rst``).
The ID read adds two gates to the paths into ``axil_rdata[1:0]``, which start at core and AXI4-Lite
registers and had 312.0 and 493.8 ps of setup slack. The added gates lengthen paths, but the rerouted
nets around them can change other paths in either direction, so ``make metal-eco-timing`` reports setup
and hold of every endpoint of the patch before and after at each corner, and the sign-off run judges
the whole block.

Resets
------

The patch holds no state. AGE_TIMEOUT returns to 120 at an AXI4-Lite reset, so aging is on after every
reset that reaches that register, and it keeps its value over a core reset. The FST clear after a core
reset writes whole rows and does not test expiry.
