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

For ID, a read of word 0 must return bit 0 low and bit 1 high. The patch builds ``read_id`` (a read in
progress, ``read_execute``, of word 0) and changes the next state of the two ``axil_rdata`` flops:
bit 0 becomes ``D0 & !read_id`` and bit 1 ``D1 | read_id``. When no read executes the flops hold, and
``read_id`` is 0 then, so holding is unchanged.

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
   * - ``expired_0`` (and ``_n``)
     - NAND2, INV
     - Way 0 expired and aging on, driving every load of way 0's comparison
   * - ``expired_1`` (and ``_p``)
     - INV, NAND2
     - Way 1 not expired or aging off, driving every load of way 1's inverted comparison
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

That is 18 gates: 11 NAND2, 3 NOR2 and 4 INV. No spare flop is used, so the scan chains are unchanged.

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
fields, since random keys never match. On the base netlist it fails on 22 points (the FST hit, clear and
route pointer registers and ``axil_rdata[1:0]``), and it passes on the patched one. It is a simulation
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

Timing of the new logic
-----------------------

AGE_TIMEOUT is an ``axil_clk`` register that changes only on a write, and ``aging_on`` is three gates from
it. The gated terms add two gates and the wire to a spare to the FST's stage-2 paths from the read row
to the probe result, the sweep clear and the route pointer. The ID read adds two gates to ``axil_rdata[1:0]``, which are timed over two
``clk`` cycles. Every added gate delays, so no hold slack falls. The run record gives the before-and-after
slack of these paths at each corner.

Resets
------

The patch holds no state. AGE_TIMEOUT returns to 120 at an AXI4-Lite reset, so aging is on after every
reset that reaches that register, and it keeps its value over a core reset. The FST clear after a core
reset writes whole rows and does not test expiry.
