Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each finding came with a failing case worked through the plan. R1 to R9 were fixed in the plan
before the RTL was written. R10 to R15 came from a second reading of the plan once the RTL was frozen. Each
was tested on the design as it stood, and the RTL was changed only for the two that failed (R10, R11).
Every finding names the bench run or flow run that covers it. Bench runs are
the ``+test=NAME`` runs of ``tb/sopris_fse_tb.sv``, and their state is in the README. Where a fault is
named, a patch in ``tests/faults`` puts the failing behaviour back into a copy of the RTL, and the
sign-off faults check requires the named bench run to fail on it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Walk A needs the root's result in bank 1 after its child missed, in the cycle in which walk B drives
       its child address to bank 1, so one walk reads the other's row. A restart at the next group's root
       and a table write taking a walk's cycle fail the same way.
     - high
     - A walk owns its slot on both banks (frames of four cycles). A walk that needs the bank it has just
       read waits one step. Table accesses and route reads of FST hits use only free slots.
     - ``test=trie``: root match after a child miss, restart after a root-only group, trie table writes
       during four active walks. Fault ``r1_trie_slot_collision``
   * - R2
     - The FST result row holds both ways and the macro has no write mask. A delete built from an old copy
       of the row wipes an insert made in between, or an insert brings back a deleted way.
     - high
     - One write engine serves every FST write (insert, delete, sweep clear, table write) one at a time,
       each from a fresh read of the set.
     - ``test=fst``: delete, insert and sweep clear on one set, FST read back over AXI4-Lite. Fault
       ``r2_fst_stale_copy``, caught by case 5 of that run
   * - R3
     - Two keys hash to one group-4 bucket. The lookup of the key that lost the bucket fails the tag compare
       and falls back to a shorter route without telling software.
     - high
     - A collided bit in each bucket row, set by software. A tag mismatch on a collided row ends the lookup
       with reason COLLISION.
     - ``test=trie``: two keys in one bucket. Fault ``r3_collided_bit_ignored``
   * - R4
     - Keyed on the top 24, 16, 8 and 0 bits, a /24 in group 3 or a /32 in group 4 needs a third node read,
       which leaves one cycle of the latency limit.
     - medium
     - Group g is keyed on the top 8g-7 bits (25, 17, 9, 1), so every trie is a root and one child level.
     - ``test=latency``: /32 and /24 lookups beside the reference lookup
   * - R5
     - A generation bump between a flow's SYN and ACK makes the ACK miss, walk and insert again, so a
       finished flow holds a way until it ages out.
     - medium
     - Only TCP SYN-only headers and non-TCP headers insert. An ACK-only header that finds its key with an
       older generation deletes it.
     - ``test=fst``: bump between SYN and ACK, FST read back empty for that flow. Fault
       ``r5_tcp_reinsert``
   * - R6
     - An AXI4-Lite reset alone returns the generation to an old value while the FST keeps entries of that
       value, so a flow denied since then hits again. Wrap-around and an insert stamped at write time do the
       same, and reset seeds move every bucket.
     - high
     - Seeds and generation are reset only by both resets together. An insert carries the generation of its
       probe and is dropped if it changed. The sweep clears older generations, and a bump waits for a full
       sweep pass.
     - ``test=reset_axil``: AXI4-Lite reset alone after a bump. ``test=fst``: bumps faster than the sweep,
       then lookups of the old flows. Fault ``r6_generation_axil_reset``
   * - R7
     - The divider toggle was reset by the core reset, so ``axil_clk`` stopped during a core reset and the
       AXI4-Lite registers could leave reset unknown when ``axil_rst_n`` was released first.
     - medium
     - Both resets are registered on ``clk``. The toggle is set on the first cycle of a core reset and keeps
       toggling. Either release order is allowed.
     - ``test=reset_axil``: ``axil_rst_n`` pulsed during a core reset, both release orders. Four-state
       simulation with each release order. Fault ``r7_divider_stops``
   * - R8
     - A hand-built clock trunk leaves gated and free branches unbalanced, about 90 ps apart against the 80 ps
       skew limit.
     - high
     - The tree builder builds the tree from the pin with its wire model on M5 and a large root buffer. A
       hand trunk is only a fallback.
     - ``scripts/check_clock_tree.tcl`` on the final database with extracted parasitics at every
       corner, and sign-off's clock-pin slew (run 10)
   * - R9
     - With SLVT removed, the platform's default is RVT alone. Insertion then reaches about 403 ps and the
       trie step about 1,050 ps.
     - high
     - LVT and RVT, LVT first, so flops, clock buffers and clock gates are LVT. Hold on the trie address is
       fixed on the short branches.
     - Placement timing at SS within 5% of the period, SLVT check on every checkpoint netlist
   * - R10
     - The divider toggle was set in the first cycle of a core reset. When the enable was already high in
       the cycle before, ``axil_clk`` rose again one core cycle later, while the AXI4-Lite side was
       running, so its 2.352 ns paths had 1.176 ns. Static timing and zero-delay simulation do not show it.
     - high
     - The toggle is set only in the first cycle in which both resets are asserted. A reset of one domain
       alone leaves it running (fixed in ed0109b).
     - ``axil_clk`` period check in every bench run, and the core reset at both phases in
       ``test=reset_core``. Fails on 9ec8730, passes from ed0109b. Fault ``r10_divider_core_reset``
   * - R11
     - A route update that moves result rows does not change the generation, so an FST entry, or a walk that
       read the old node, can still read a result row that software has reused for another route.
     - high
     - Route changes also need a generation bump. STATUS.DRAINING stays set until every context in use when
       the bump took effect has been released, and software reuses old rows only after that (ed0109b).
     - ``test=fst``: DRAINING around bumps with and without traffic, and the row-reuse sequence with lookups
       in flight. Fails on 9ec8730, passes from ed0109b. Fault ``r11_no_drain``
   * - R12
     - A walk that finds nothing in the longest hitting group could restart in a shorter hitting group and
       skip a collided bucket between them, returning a shorter route.
     - high
     - Already handled: a walk restarts at the next group that hit or is collided, and a collided group
       ends the lookup with reason COLLISION unless a longer group has matched.
     - ``test=trie``: the exact case (COLLISION), and collided groups below the match (route returned).
       Fault ``r12_restart_skips_collision``
   * - R13
     - Sustained walks with no match could hold all four slots, so table accesses and FST-hit route reads
       would wait forever.
     - medium
     - Already handled: a waiting table command takes the next slot that frees, and with one slot left
       walks and route reads take turns by cycle parity.
     - ``test=trie``: trie writes and FST-hit reads inside a stream of eight-step walks, within 64 cycles.
       Fault ``r13_table_yields``
   * - R14
     - An FST delete or insert that chose its way at the probe could clear another flow's newer entry or
       store one key in both ways.
     - high
     - Already handled: the write engine reads both key banks with the result row and decides the way from
       the keys at that time.
     - ``test=fst``: an ACK's delete after an eviction by another insert at 12 offsets, two SYNs of one
       flow, read back over AXI4-Lite. Fault ``r14_way_from_probe``
   * - R15
     - A table command already passed to the core was undefined if one domain alone was reset: lost on a
       core reset, and written with reset data or ended by a late done after an AXI4-Lite reset.
     - medium
     - Handled at the review: a command cut off by a core reset is issued again, the units hold the row
       data from the issue, and a new command waits for the done owed by the abandoned one. Not handled
       until commit d70b619: a command issued with the core running and cut off by an AXI4-Lite reset was
       lost to a core reset that came before it reached its macro. It now moves to the abandoned store
       of ``fse_axil``, which issues it again after such a core reset, without setting TABLE_BUSY.
     - ``test=reset_core``: core reset at 6 offsets and AXI4-Lite reset at 12 offsets during a trie write.
       ``test=reset_axil``: a bucket read issued while the done of a cut-off trie read is still owed,
       and an FST key-way write over an AXI4-Lite reset and a second core reset during the FST clear
       (fails on release 1.5's RTL). Faults ``r15_command_lost``, ``table_command_in_progress_dropped``.
       The order of a new command behind a dropped abandoned one: ``make prove-command-owed`` only

At commit 93effdc every bench run named above passes, the four-state simulation passes with each release
order (``scripts/xcheck.sh``), placement at SS is within 5% of the period (-8.3 ps), and the SLVT check passes
on every checkpoint so far. For R8 the tree was built by the tree builder and checked at every corner in run 4
(``runs/03-first-full-pass.rst``): it met the insertion and skew limits at TT and FF and missed them at
SS (core clock 436 ps and 86 ps, divided clock 508 ps). Since the builder missed the limit, run 5 adds
the steps of our own that ``doc/floorplan_power.rst`` describes around it, with gated and free branches
given the same number of stages: skew is 66.9 ps and the divided clock 309.9 ps at SS, but the core
clock's insertion is still 380.1 ps (``runs/04-second-pass.rst``). In run 7 the gate copies hang as
leaves on the register tree and its levels are split to 10 loads. On the final database the core
clock's insertion is 334.0 ps at SS and the divided clock's 277.6 ps, and skew is 66.4 ps at TT and
62.5 ps at FF but 80.3 ps at SS, between two SRAM clock pins (``runs/06-fourth-pass.rst``). Run 9
feeds the SRAMs at the register leaf level, splits wide gate copy groups and puts ICGx1 gates on the
smallest copies; two of those copies then set 93.4 ps of skew at SS, and the ICGx1 copies 81.4 ps of
clock-pin slew at TT (``runs/07-fifth-pass.rst``). Run 10 takes the ICGx1 gates out again and
trims the clock leaves on extracted wires in the ECO round. On its final database, with extracted
parasitics, the core clock's insertion is 334.9 ps and its skew 66.3 ps at SS, 55.5 ps at TT and
51.3 ps at FF, the divided clock's insertion is 280.3 ps at SS, and sign-off reads 36.2 ps of
clock-pin slew at TT (``runs/08-release.rst``). R8 passes at every corner in run 10.

Smaller corrections:

- The FST result bank is three quarters busy at one lookup every four cycles, so the sweep has a
  guaranteed share of one visit in 16 cycles. Covered by the throughput figure of ``test=workload``.
- The north macro row blocks the west edge above about 116 um and the east edge above about 106 um, so the
  stream pins sit below those heights. Covered by the floorplan check in CI.

Release 1.2 review
------------------

The release 1.2 change (AGE_TIMEOUT of 0 disables aging, ID revision 2) and the plan of its metal-only
ECO (``doc/metal_eco.rst``) were reviewed by one reviewer who had only the requirements, the interface
specification and the plan, and worked cases through them by hand: requests that meet, resets of one
domain, the first cycle after each reset and the timing of the new logic. Of 41 items, 11 were cases
found sound (the gating in both polarities, the ID equations for every case of ``read_execute`` and
address, writes meeting a probe's set read or a sweep step, a bump with aging off, a core reset alone
and both resets with aging off). The rest are below, each with what was done and what covers it. The
bench runs are those of ``tb/sopris_fse_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With aging off for 256 ticks or more, the age of a way counts modulo 256, so a way can read young
       again when a nonzero AGE_TIMEOUT is written back. The specification said that old ways are expired
       again at once.
     - fault
     - The specification states the modulo 256 count (Registers, Requests that meet). The RTL and the
       patch already behave so.
     - ``test=aging`` case 4
   * - E2
     - ``axil_rdata[1:0]`` have core-domain sources (STATUS bits, counters, AGE_STAMP), whose paths have one
       ``clk`` period, and the two added gates sit on those paths too.
     - fault (in the plan's argument)
     - The plan no longer claims two cycles. The patched endpoints are timed at every corner.
     - ``make metal-eco-timing`` and the sign-off slack check (run record)
   * - E3
     - The gates assume a polarity for each net found (``read_word`` bits, the decode of bits 13:2,
       ``read_execute``), and a net of the other polarity would need an inverter.
     - gap
     - ``eco/find_points.py`` takes the polarity of each net it finds and adds an inverter where the
       gate needs the other one, and prints what it chose.
     - ``make metal-eco-check``, the sign-off ``equiv`` check
   * - E4
     - The plan did not say that ``read_word`` holds ``araddr[15:2]`` in the cycle of ``read_execute``.
     - gap
     - Stated in the plan. Reads of every alias of ID are in the bench.
     - ``test=id``, ``equiv``
   * - E5
     - If a scan multiplexer stood in front of an ``axil_rdata`` D pin, the patch would force chain bits
       during shift.
     - gap
     - The scan multiplexer is inside the SDFH flop, and the patch drives its functional D pin. The plan
       says so.
     - ``make scan-shift`` on the ECO netlist
   * - E6
     - The plan's list of points that fail on the base left out the ``fst_expired`` register.
     - gap
     - ``eco/check_patch.py`` lists every point. On the base it names ``fst_done_expired``,
       ``fst_done_hit``, the route pointer, the sweep count, ``s3_result`` valid bits and write flags,
       ``fst_probe_ready`` and ``axil_rdata[1:0]``.
     - ``make metal-eco-check-selftest``
   * - E7
     - A copy of AGE_TIMEOUT in the ``clk`` domain would give one cycle in which ways are judged with
       neither value.
     - gap
     - No copy exists: the FST reads the AXI4-Lite register directly, which is timed as one ``clk`` path.
     - ``test=aging`` case 3, ``equiv``
   * - E8
     - The write rule (every request after the edge at which ``bvalid`` rises uses the new value) has no
       bound for sweep steps, and "one value for both ways" cannot be seen at the ports for a probe.
     - gap
     - The specification keeps the rule. The bench checks it for probes, and for a set whose two ways share
       a stamp, that both or neither are lost.
     - ``test=aging`` case 3
   * - E9
     - With aging off, an AXI4-Lite reset alone returns AGE_TIMEOUT to 120, so old ways expire before
       software can write 0 again. The specification did not say it.
     - gap
     - Stated in the AGE_TIMEOUT row of Requests that meet.
     - ``test=aging`` case 5
   * - E10
     - Bits 31:8 of AGE_TIMEOUT were undefined, so a write of 0x100 could read back nonzero with aging off.
     - gap
     - The specification says they are not stored, so 0x100 turns aging off.
     - ``test=aging`` case 6
   * - E11
     - The expired test of the insert was unclear from the new row.
     - gap
     - The row says that an insert does not test expiry and chooses the older way as before.
     - ``test=aging`` case 2
   * - E12
     - The ECO's timing argument left out the AGE_TIMEOUT to FST paths that get longer, the drive of one
       spare inverter into every former load of way 0's comparison, and new hold paths.
     - gap
     - The run record gives setup and hold of every endpoint of the patch before and after, at each
       corner, and the sign-off run judges them.
     - ``make metal-eco-timing``, sign-off ``slack`` and ``electrical``
   * - E13
     - Synthesis could have cloned a comparison net, and a clone left ungated would keep the old rule.
     - gap
     - ``eco/find_points.py`` gates every net that carries the function, apart from inverters and buffers
       of another such net.
     - ``make metal-eco-check``, ``equiv``
   * - E14
     - The AXI4-Lite reset table says the outputs are low during the reset, and the paragraph below it
       says from the first ``axil_clk`` edge after the sampling ``clk`` edge. This is older text, not part
       of release 1.2.
     - note
     - None. The paragraph gives the exact edge, which is what the design does.
     - ``test=reset_axil``

Notes without a change: the plan's gate names read the wrong way round for two gates, antennas are not
judged by the kit's LEF (``check_antennas`` runs after the ECO route), the release notes say that 0 no
longer expires every entry, and which of ``fst_expired`` and ``fst_stale`` a probe reports when the two
ways disagree is unchanged from release 1.1. The reviewer also asked for the RTL change as a patch and
for a separate sign-off configuration. Both were not followed: the RTL is the block's source, and the
one configuration holds the ``[frozen]`` section of the release.

After the review, the FST terms of the patch were changed from a NAND2 and an inverter to one AO22 each,
for timing (``doc/metal_eco.rst``). The functions are those the reviewer worked, and the ``equiv`` check
proves them.

Release 1.3 review
------------------

The release 1.3 change, a clock gate in front of each SRAM on its own chip enable, and the power plan
(``doc/floorplan_power.rst``, Power) were reviewed before the build by one reviewer who had only the
requirements, the architecture plan, ``doc/interface.rst``, the plan, the RTL and flow changes as
diffs and the macro model. The reviewer worked requests that meet, a table write over AXI4-Lite beside
a gated read, a reset of each domain alone, the first cycle after each reset and the timing of the new
enables, and found no change at the ports. Each gate's enable is the net on the macro's ``ce_in``, the
gate samples it at the same rising edge, and an edge with the enable low never writes the array, so
the gated block differs from the old one only in holding read data where the model gave unknown data.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Case
     - Severity
     - Answer
     - Covered by
   * - P1
     - Read data now holds between accesses, so a unit that used a read in a cycle after an idle one
       would read a stale row and the bench would no longer see unknown data there.
     - risk
     - A harness bound to every SRAM wrapper makes read data unknown after an edge with the enable
       low, as the old model did, and every bench run must still pass.
     - ``scripts/stale_read_check.sh``, every run of ``design.json``
   * - P2
     - Ports are unchanged on condition that the old ports carried no unknown data.
     - note
     - As P1.
     - P1, ``bench``, ``gatesim``
   * - P3
     - The wrappers' ``test_enable`` is tied to ``scan_en`` in four units, which might lack the port.
     - risk
     - ``fse_bucket``, ``fse_fst``, ``fse_rule`` and ``fse_trie`` each have a ``scan_en`` input, connected
       to the port in ``sopris_fse``.
     - ``structure``, ``equiv``, scan shift
   * - P4
     - The enable must meet the gate's setup (35 to 55 ps at SS) a gate delay ahead of the macro's clock.
     - risk
     - The gate stands beside the pin, sized so that the SRAM meets the median register arrival.
     - sign-off ``slack`` at SS, the ``ce`` gate endpoints in the run record
   * - P5
     - Hold buffers on the shared enable stem would cost the gate's setup.
     - risk
     - Left to the flow's hold repair, judged at every corner.
     - sign-off ``slack`` (hold at SS, TT, FF)
   * - P6
     - Every SRAM clock passes one more cell, with insertion at 334 of 350 ps and skew at 63 of 80 ps.
     - risk
     - The gate replaces the SRAM's leaf buffer, so the stage count is unchanged.
     - ``make check-clock-tree``, sign-off ``clocks``
   * - P7
     - The enable must be timed as a clock-gating check, and the test enable held by case analysis.
     - note
     - As for the 726 register gates of release 1.2.
     - sign-off ``sdc``, ``constrained``, ``slack``
   * - P8
     - The gate is placed at the pin's coordinates inside the macro's keep-out, and legalisation may
       push it away.
     - note
     - Detailed placement moves it to the nearest legal site.
     - distance from gate to pin in the run record
   * - P9
     - In shift, ``scan_en`` opens the gates, so the SRAMs are clocked as before. In capture an SRAM is
       clocked only with its enable high.
     - note
     - No change for test beyond 11 gates whose outputs no scan cell observes.
     - ``make scan-shift``
   * - P10
     - At power-up the enables are unknown until the reset pipeline has passed.
     - note
     - As in release 1.2: an edge with an unknown enable writes nothing.
     - ``make xcheck``, ``test=reset_core``, ``test=reset_axil``
   * - P11
     - Glitches and races on the gated clock.
     - note
     - None with a latch-based gate whose setup and hold are met.
     - sign-off ``slack``
   * - P12
     - The flow resizes the RTL's ICGx2 to a larger ICG, which equivalence must accept.
     - risk
     - The register gates' copies are resized in the same way since release 1.1.
     - sign-off ``equiv``
   * - P13
     - The 19.5 mW saving rests on the macros' Liberty charging every clock edge, counts idle cycles of
       the whole workload run, and leaves out the larger gates.
     - note
     - The plan states the dependence on the model and gives the saving as an estimate. The release
       figure is the sign-off power check's.
     - sign-off ``power`` and ``goals``
   * - P14
     - The FST result row is enabled in 99.8% of the cycles, so its gate saves almost nothing and adds
       a setup check to the engine's enable.
     - note
     - Kept, so that every SRAM wrapper is the same and every SRAM clock is a leaf of the same kind.
     - sign-off ``slack`` at that gate
