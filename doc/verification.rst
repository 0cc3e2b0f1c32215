Verification
============

The self-checking testbench ``tb/sopris_fse_tb.sv`` drives the block through its ports only and checks
every entry, field by field, against the reference model ``model/fse_model_pkg.sv``. Both were written
from the interface document and the plan, not from the RTL. Entries are matched to their headers by
cookie, because they may leave out of order, and where the interface document leaves the order free
the scoreboard accepts either outcome.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - 1,000 distinct flows on the reference lookup, all counters, cycles per lookup and the context count
       read from CAPABILITY
   * - ``latency``
     - The reference lookup, a group-4 /32 and a group-3 /24, each alone
   * - ``fst``
     - Insert, hit, direction miss, handshake delete, eviction with ties, aging, generation bumps between
       SYN and ACK (R5), a delete, an insert and a sweep clear on one set with read-back (R2). Then
       STATUS.DRAINING: never set by a bump without traffic, set while the contexts in use at the bump
       remain, clear once they have sent their entries under continuing traffic, cleared by a core reset,
       and a route move with walks and FST hits running that reuses the old result row only after the
       drain. Then an ACK that hit way 0 while a lookup in flight evicts that way before the delete (12
       offsets), and two SYNs of one flow in flight into a set with one and with two other flows, with
       the set read back after the SYNs and after the final ACK. Then an FST key read cut off by an
       AXI4-Lite reset while inserts to one set queue at the write engine, at six offsets, each followed
       by a key read of another set right after the release
   * - ``rules``
     - Port-range and prefix edges, protocol and direction masks, invalid rows, multi-row lists, the last
       bit, wrap past row 63, empty lists, drop and punt routes
   * - ``trie``
     - Root match after a child miss, restart at the next group (R1), trie table writes during walks,
       collided buckets (R3), group boundaries (R4), NO_ROUTE, every group, one and two extra bits. Then a
       collided group met after a longer group whose walk found nothing (COLLISION), and collided groups
       shorter than the match. Then walks of eight node reads without a break, with trie writes and
       reads and FST hits in the stream (bounds below)
   * - ``axil``
     - Reset values, strobes, SLVERR and DECERR cases, every table ID, TABLE_ERROR, busy behaviour
   * - ``reset_core``
     - Core reset alone in mid-traffic, a header in the first cycle after it, a table command during it.
       Then eight core resets alone during AXI4-Lite writes and read-backs, four at each ``axil_phase``,
       and a trie write waiting behind walks when a core reset or an AXI4-Lite reset cuts it off, at 6
       and 12 offsets, followed by a read command in the first cycles after the release and by a new
       write, with every row read back
   * - ``reset_axil``
     - AXI4-Lite reset alone in mid-traffic, accesses in the first cycle after it, R6, R7 in both
       release orders. Then a GENERATION_BUMP write, a hash seed write and a counter clear, each at 12
       offsets around an AXI4-Lite reset alone, with address and data together and with either one two
       ``axil_clk`` cycles ahead, and the register or counter checked after each write (below). Then a
       bucket read issued while the done of a trie read cut off by an AXI4-Lite reset is still owed, at
       16 offsets (case 7)
   * - ``backpressure``
     - ``flow_ready`` low until every context is finished, then random
   * - ``random`` (seeds 1 to 3)
     - Random mixes of all header kinds with table updates and bumps between bursts. The three seeds
       run one after another in one run (``+seeds=3``), each from a reset of both domains, because
       the sign-off tool takes at most 12 runs
   * - ``aging``
     - AGE_TIMEOUT of 0, in six cases (``+case=N`` for one). The flows are TCP flows in both ways of
       their sets, inserted by a SYN and probed with SYN and ACK, which neither inserts nor deletes, with
       walks of other flows between the probes. Case 1: four pairs are placed in sets 64 apart, the value
       goes from 16 to 0 in mid-traffic and the entries grow to 152 ticks, older than the default, and
       still hit, with FST_SWEEPS at 0. The default written back expires them for every probe taken after
       the write. FST_SWEEPS is then polled, and 0 is written again as soon as it shows the first clear.
       The sweep visits at most one set per cycle, and the bench checks that the write of 0 ends within
       128 cycles of the last read of 0, so at least one pair set is never visited under the default. At
       least one way must be left, and each way left must hit at every probe after the write. Case 2: with
       the value at 0 the sweep clears only ways of the older generation, in whole sets and in sets
       written by TABLE_CMD with one way of each generation, checked by FST_SWEEPS and by TABLE_CMD reads
       of every row. The current ways, 132 ticks old or more, hit. An insert into a full set replaces the
       older way, and the default then clears every old way. Case 3: entries 42 ticks old meet writes of
       16 and back to 0 at eight offsets from the start of the probes. Each probe must match the old or
       the new value, every header taken from the ``clk`` edge at which ``bvalid`` rises (one edge before
       the bench sees ``bvalid`` high) must match the new one, and a set whose two ways share a stamp must
       lose both or neither. Case 4: four pairs are inserted at four stamps with the value at 0, the first
       288 ticks before the write that turns aging on again, so their ages modulo 256 are 32, 181, 84 and
       72. The value written is 84 in mid-traffic. The pairs aged 32 and 72 hit, the pairs aged 84 and 181
       never hit and are expired until the sweep clears them, and the sweep leaves the other two. Case 5:
       an AXI4-Lite reset alone in mid-traffic returns the value from 0 to 120. CONTROL.ENABLE is set by
       the first write after the reset, then four pairs 174 ticks old are expired and two pairs 12 ticks
       old hit, and the sweep clears the old pairs alone. Case 6: a write of 0x100 reads back 0, and
       entries 162 ticks old then hit with FST_SWEEPS at 0 until the default is written back. Each of the
       six cases fails on the RTL of release 1.1, in which a value of 0 expires every entry. Case 1 alone
       also passes at ``+seed=1`` to ``12`` (outside the sign-off list), with one pair set cleared at each
   * - ``id``
     - ID reads 0x46530002 (block 0x4653, revision 2) at every alias of its address and after each reset
       alone. Writes with every strobe pattern get SLVERR and change neither ID nor CONTROL, AGE_TIMEOUT
       and TABLE_ADDR

The release 1.2 runs were tried on release 1.1's RTL and netlists, with the bench of commit 95a7e61 in
a checkout whose ``rtl/`` came from bdc3bad. On the RTL, ``aging``, ``id``, ``axil`` and ``reset_axil``
fail (the last two read the old ID) and the other runs pass. The sign-off tool's gatesim on run 13's
synthesised and final netlists gives the same four failures from every start (16 of 24 runs pass). The
full ``aging`` run stops at its error limit in case 1, so each case was also run alone on the final
netlist, from a random and from an all-ones start: all six fail (41, 41, 9, 41, 41 and 11 errors).

Every run also checks the stream and AXI4-Lite handshake rules, ``hdr_ready`` and ``flow_valid`` during
resets, and that the AXI4-Lite outputs change only on ``axil_clk`` edges. From the first edge that samples
both resets low, it checks through ``axil_phase`` that every ``axil_clk`` edge comes two ``clk`` periods
after the one before, except for one edge a period early within 8 cycles of an edge that samples both
resets low together. The first ``clk`` edge after power-up is not judged, since ``axil_phase`` then
still holds its register's power-up value.

Every run also checks the first transfer after each reset against the interface document (Resets):

- After a core reset alone with CONTROL.ENABLE set, ``hdr_ready`` is low at every edge up to edge 258
  counted from the edge that samples ``rst_n`` high, and high at edge 259.
- After an AXI4-Lite reset, ``awready``, ``wready`` and ``arready`` are low up to the first ``axil_clk``
  edge from edge 2 on, and all three are high one edge later.
- A write that sets CONTROL.ENABLE with no lookup in flight, after the FST clear, raises ``hdr_ready``
  exactly one ``clk`` cycle after ``bvalid`` rises. Every run makes such a write after its first reset.

All 12 runs take under two seconds of simulation together, and ``+test=review2`` runs the seven added
cases alone (``+case=N`` for one of them).

The trie bounds follow from the interface document. A walk of eight node reads holds its slot for 16
cycles, so a waiting access gets a slot within 16 cycles and one frame of 4. We allow 64 cycles from the
TABLE_CMD response to the STATUS read that shows TABLE_BUSY clear, which leaves 44 cycles for the
command's way to the core and back and for polling. The interface document gives the next free slot to
table accesses only. We assume the same for the route read of an FST hit and allow 64 cycles from its
header to its entry, the lookup time under load that the plan allows. At 8 contexts the commands wait
16 cycles and the FST hits take at most 26.

The six added cases were seen to fail on the RTL of commit 9ec8730 (divider period at half of the core
resets, no DRAINING) and on hand-made changes to a scratch copy of the RTL: a walk restart that ignores
collided groups, table accesses or FST-hit route reads that yield to walks, an insert that ignores the
way of its own key, and no reissue of a command cut off by a core reset.

Case 7 covers the done still owed after an AXI4-Lite reset. In steady traffic the walks in the four
trie slots are spread out, so a waiting trie access gets a slot within a few cycles and its done arrives
before the next command can be issued. The case therefore waits for the engine to go idle and then sends
eight walker headers together, so that four eight-step walks start within a few cycles of each other and
hold every slot for about 16 cycles. TABLE_CMD for a trie read is driven by hand, and the AXI4-Lite reset
is sampled at the ``clk`` edge at which the slave issues the command, the last edge at which the command
still reaches the core. The reset lasts 8 cycles, and a read of bucket table 0 row 0 (the TABLE_ADDR reset
value) is offered during it, so it is issued 16 ``clk`` cycles after the trie read. The offset of TABLE_CMD
from the first header of the burst is swept over 16 values. The bucket read must return its own row at
every offset. With the clear of ``command_owed`` inverted, the trie read finishes after the bucket read
has been issued at 4 of the 16 offsets, and the bucket read then returns the stale data of that done.

Writes around an AXI4-Lite reset
--------------------------------

The interface document states which writes an AXI4-Lite reset alone carries out. We take its first edge
in reset to be edge E, the first ``axil_clk`` edge after the ``clk`` edge that samples the reset low, at
which the slave's outputs fall. Counted in ``clk`` cycles from E, a write must take effect exactly when its
address and data were both taken by -4 (two ``axil_clk`` edges before E), or both after the release.
``reset_axil`` offers each of the writes below at 12 reset offsets in three ways (address and data
together, address first, data first), with ``bready`` high, and checks the effect after every write.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Write
     - Checked after it
   * - GENERATION_BUMP
     - STATUS.BUMP_PENDING, then GENERATION
   * - HASH_SEED1 to 4 or HASH_SEED_FST, a new value each time
     - All five seeds
   * - HEADERS or ENTRIES clear, after two lookups
     - Every counter
   * - TABLE_CMD write of a rule or SG row (TABLE_ADDR and TABLE_DATA written first)
     - The row, read back with a new table read

A write without effect must not be answered, and a write held through the reset must be answered. A write
that takes effect may lose its response. The RTL gives these outcomes for every register:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Address and data taken
     - B response
     - Effect
   * - both by -4
     - at E or earlier
     - yes
   * - both by -2, the later one at -2
     - none
     - none
   * - one at E, the other by -4
     - none
     - none
   * - both at E
     - none
     - none
   * - one by E, the other after the release
     - none
     - none
   * - both after the release
     - after the release
     - yes

Where the address or the data was taken by E and the other one only after the release, the slave is
left with one half of a write. The run then applies a second AXI4-Lite reset, because the interface
document does not say what the half does to the next write.

The run then writes TABLE_CMD during a core reset, asserts the AXI4-Lite reset 4 to 12 cycles later
while the core reset stays, releases the two in either order and reads the row back after the FST
clear. The command must be carried out, since it was accepted long before the AXI4-Lite reset.

Two more cases follow. In the first, a TABLE_CMD write during a core reset is followed by an AXI4-Lite
reset, then by a second TABLE_ADDR, TABLE_DATA and TABLE_CMD write for another row and a second
AXI4-Lite reset, with the core reset held throughout and released before or after the AXI4-Lite
reset. Both rows must hold their new data, unless STATUS.TABLE_BUSY reads 1 before the second command,
which must then be refused with SLVERR and have no effect. The RTL sets TABLE_BUSY while the first
command is held, so the second is refused. In the second case, a TABLE_CMD write is taken 0 to 5
``clk`` edges before both resets are first sampled low at one edge, and must be carried out exactly
when it was taken at least two ``axil_clk`` edges before E.

On the RTL of commit dc0c2a3 these fail with 6 errors (``signoff run --only bench``, ``reset_axil``):
the second row of the first case in both release orders, and the second case for writes taken two and
three ``axil_clk`` edges before E on an ACL and an SG row each. There the held store kept one command
and accepted the second, and a reset of both domains that started at one edge emptied it. The faults
``table_command_while_held`` and ``table_command_axil_reset`` put these behaviours back.

The TABLE_CMD checks fail on the RTL of commit 6ce0dab: the six writes whose later half was taken at
-4, and both commands written during a core reset, leave the old row (``test=reset_axil`` run by
``signoff run --only bench`` on that RTL with this bench, 8 errors). On that RTL the command reached the
waiting state and was dropped at E. The fault ``table_command_axil_reset`` puts that behaviour back.

A last pair of cases writes TABLE_CMD for FST key way 0 of set 100 (101 in the second) during a core
reset, so that after the release the command is issued and waits in the FST write engine for the clear.
At 40 cycles after the release an AXI4-Lite reset of 10 cycles follows, and a second core reset of 10
cycles comes either 20 cycles after the AXI4-Lite release or 4 cycles after the AXI4-Lite reset fell,
before the first clear has ended. After the second clear the key way must read the written key. On the
RTL of commit 3c64dda (release 1.5) the key way reads 0 in the first of them (``signoff run --only
bench``, ``reset_axil``, 14 of 15): the AXI4-Lite reset took the issued command as in progress, only
the FST's own pending register held it, and the second core reset cleared that. On commit d70b619 the
abandoned store keeps it and the bench passes 15 of 15. The fault ``table_command_in_progress_dropped``
(no abandoned store) puts that behaviour back, and ``reset_axil`` fails on it.

Not caught by the bench, listed: the patch ``tests/faults/table_command_before_abandoned.patch`` lets a
new command issue before the abandoned one is done. It shows only when a core reset has dropped the
abandoned command and a new one waits when the core leaves reset: both then issue at one edge, and one
done ends both. No bench run makes that sequence, and ``signoff run --only faults`` with the patch
entered read "no item of bench:run/test=reset_axil went from pass to fail" (commit d70b619's RTL), so
it is not a ``[[fault]]`` of the configuration. The proof ``make prove-command-owed`` fails on it (its
selftest), and the bench is locked, so the gap stays open.

The checks were seen to fail on scratch copies of the RTL. The seed check fails on the RTL before commit
f605553 (six writes, each with its later half at -2). The counter check fails when the clear pulse is still
raised at E. The bump check fails when the bump request is still raised at E, and when the reset holds
the request instead of clearing it, which bumps a second time after a write taken by -4.

Mutants
-------

We ran the mutants check of the sign-off tool with its default draw on the RTL of commit d70b619, the
last RTL change, and the present bench (run 27's sign-off run). One mutant of the control draw
survives, 97; the check passes its bars.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Draw
     - Caught
     - Proved equivalent
     - Set aside by rule
   * - All modules
     - 30 of 30
     - 1
     - 1
   * - Control logic
     - 19 of 20 (survivor 97)
     - 2
     - 0

The three mutants proved to change no output are 5 (``count == 3'd0`` stuck at 0 in ``rows_left`` of
``fse_rule``), 98 (``rst_n`` stuck at 1 in the reset of ``generation_bump_request``, since the slave
carries out no write while it is in reset) and 102 (``clearing`` stuck at 1 in the logic of
``clear_pointer``). Mutant 17 (the test pin of a clock gate stuck at 0) is set aside, because it shows
only in scan mode. Two survivors of an earlier draw were caught by then:

- Mutant 2, ``u_core_reset.stage[1]`` stuck at 1, makes the core leave reset one cycle early, so
  ``hdr_ready`` is first high at edge 258 instead of 259. The interface document now gives the exact
  edge, and ``test=reset_core`` fails on it.
- Mutant 97, the clear of ``command_owed`` in ``fse_axil`` inverted, let a command issued after an
  AXI4-Lite reset take the done of the one the reset cut off, and case 7 of ``test=reset_axil`` failed
  on it until commit d70b619.

Since commit d70b619, mutant 97 survives (run of ``signoff run --only coverage,mutants,faults`` on that
RTL: mutants pass, 2 of 2 items, with survivor 97 in the control draw; the tool's proof did not decide
it). The abandoned store now keeps the command that the reset cut off, and a new command waits for that
store to empty, so the owed done no longer decides any issue: ``make prove-command-owed`` proves that
every issue condition already implies that no done is owed. That the mutant then changes no output,
from a start of zeros as the tool's proofs take it, is reasoning on that proof: the mutant's flag is
set only by a done and an issue at one edge, which the proved properties and the assumption that a done
answers a command on its way exclude. It is not proved by a tool, and no bench run can catch it.

Faults
------

Each design-review case whose bench test was seen to fail has a patch in ``tests/faults`` that puts the
failing behaviour back into a copy of the RTL. It is entered as a ``[[fault]]`` in
``signoff/sopris_fse.toml`` with the bench run that must fail. We ran ``signoff run
signoff/sopris_fse.toml --only design,bench,faults,mutants`` at first, and the bench caught all 12; in run 27's ``signoff run --record`` it catches all 21 of the configuration.

.. list-table::
   :header-rows: 1
   :widths: 25 6 39 30

   * - Fault
     - Case
     - Behaviour put back
     - Runs that fail
   * - ``r1_trie_slot_collision``
     - R1
     - A walk whose child misses reads its root's result in bank 1 in the cycle of its child step, which
       belongs to the slot two steps behind
     - ``trie`` (wrong route)
   * - ``r2_fst_stale_copy``
     - R2
     - The write engine does not hold an operation while a write to its set is in flight
     - ``fst`` (case 5), ``workload`` and ``backpressure`` (FST_EVICTIONS)
   * - ``r3_collided_bit_ignored``
     - R3
     - The collided bit of a bucket row is ignored
     - ``trie``
   * - ``r5_tcp_reinsert``
     - R5
     - Every permitted header inserts, and an ACK keeps an entry of an older generation
     - ``fst``, ``rules``, ``trie``, ``random``
   * - ``r6_generation_axil_reset``
     - R6
     - An AXI4-Lite reset alone returns GENERATION to 0
     - ``fst``, ``reset_axil``
   * - ``r7_divider_stops``
     - R7
     - The core reset holds the divider toggle low, so ``axil_clk`` stops
     - every run (``axil_phase`` stops at the first release)
   * - ``r10_divider_core_reset``
     - R10
     - The toggle is set by a core reset alone (RTL before ed0109b)
     - ``reset_core`` (``axil_clk`` period)
   * - ``r11_no_drain``
     - R11
     - STATUS.DRAINING reads 0 (RTL before ed0109b)
     - ``fst`` (case 2)
   * - ``r12_restart_skips_collision``
     - R12
     - A walk restart passes over a collided group
     - ``trie``
   * - ``r13_table_yields``
     - R13
     - A trie table access takes a slot only in a cycle without a walk or route request
     - ``trie`` (case 4, a write waits 288 cycles)
   * - ``r14_way_from_probe``
     - R14
     - An insert or delete uses the way that its probe chose
     - ``fst`` (R2 sequence and case 5), ``workload`` and ``backpressure``
   * - ``r15_command_lost``
     - R15
     - A command cut off by a core reset is not issued again
     - ``reset_core`` (TABLE_BUSY stays set)

The R2 sequence of ``test=fst`` (a delete, an insert and a sweep clear on one set) does not fail on
``r2_fst_stale_copy`` by itself. The missing hold matters only when two operations on one set are issued
within two cycles, and in that sequence they are not.
Case 5 of the same run, where an ACK's delete and another flow's insert meet within a few cycles, and
the eviction counter of ``workload`` and ``backpressure`` catch it.

R4, R8 and R9 have no fault. R4's earlier keying needs a third trie level that the RTL never had, so
there is no earlier behaviour to put back, and R8 and R9 are covered by flow runs.

Own checks
----------

- ``scripts/xcheck.sh``: four-state simulation in Icarus Verilog, no control output unknown after
  reset in each release order. It runs on ``rtl/`` (``make xcheck``) or, with ``--netlist``, on a
  netlist (``make xcheck-final`` on ``6_final.v``), and fails with ``--skip-reset`` on either.
- ``scripts/prove_command_owed.sh`` (``make prove-command-owed``): a k-induction proof with SymbiYosys
  (``tests/formal/command_owed.sby``) on ``fse_axil`` alone that ``command_owed``, the done owed by the
  core, equals "a command is on its way to its macro" as the accepted command, the held store and the
  abandoned store each record it, that at most one of them has a command on its way, and that every
  issue condition already implies that no done is owed. It assumes the power-up reset of both domains
  with both stores' valid pairs at no code, and a done only while a command is on its way; every other
  input is free. ``--selftest`` runs a bounded search of 30 cycles on a copy with the fault
  ``table_command_before_abandoned``, which must find a failing trace.
- ``scripts/scan_shift.sh``: shifts random data through all 16 chains of a netlist and checks each
  chain's length and polarity. It fails on the copy made by ``tests/cases/scan_broken_chains.tcl``.

The netlist run of ``xcheck.sh`` uses the kit's RVT cell models and an LVT copy of them under the
``_L`` names, with the same macro and clock-gate models as the RTL run. The testbench holds
``scan_en`` and ``scan_mode`` low, so every scan flop takes D. Each flop output is delayed by 10 ps,
because the clock tree has no delay in this simulation. The sequential models keep their specify
blocks, since their timing checks drive the delayed pins that the flop function reads. With those
blocks removed every flop stays unknown and the run fails.

The valid pairs of the held and the abandoned table command (``u_axil.held_mark_a`` and
``held_mark_b``, ``u_axil.abandoned_mark_a`` and ``abandoned_mark_b``) survive every reset by design,
so no reset can make them known in four-state simulation. The testbench forces them to a value that is
no code from time 0 until four cycles after the last release and then lets them go (the four registers
in the RTL, their 128 flops in a netlist, whose count the script checks). The check therefore does not
judge those pairs' power-up values, which in silicon are binary and pass for a command with a chance of
2^-32 each. Without the force, ``together`` reads STATUS as ``0000002X`` on the RTL of commit
f3d88b1 and fails.

We ran the check on the release 1.2 RTL and on release 1.1's final netlist (run 13):

.. list-table::
   :header-rows: 1

   * - Input
     - Orders passed
     - With ``--skip-reset``
     - Time (three orders)
   * - ``rtl/``
     - 3 of 3
     - 0 of 3
     - 2 s, 6 s with ``--skip-reset``
   * - Release 1.1 ``6_final.v`` (run 13)
     - 3 of 3
     - 0 of 3
     - 78 to 89 s, 596 s with ``--skip-reset``

Every order ends at the same simulated time on the netlist as on the RTL (798.5 ns for ``together``,
805.6 ns for the others). Without a reset the AXI4-Lite reads are never answered, so that run
simulates 3.5 us and takes longer. Release 1.2's final netlist has not been checked yet. On release
1.5's RTL and final netlist (run 25, ``make signoff``) the check passed 3 of 3 each.
