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
       ``axil_clk`` cycles ahead, and the register or counter checked after each write (below)
   * - ``backpressure``
     - ``flow_ready`` low until every context is finished, then random
   * - ``random`` (seeds 1 to 3)
     - Random mixes of all header kinds with table updates and bumps between bursts

Every run also checks the stream and AXI4-Lite handshake rules, ``hdr_ready`` and ``flow_valid`` during
resets, and that the AXI4-Lite outputs change only on ``axil_clk`` edges. From the first edge that samples
both resets low, it checks through ``axil_phase`` that every ``axil_clk`` edge comes two ``clk`` periods
after the one before, except for one edge a period early within 8 cycles of an edge that samples both
resets low together. The first ``clk`` edge after power-up is not judged, since ``axil_phase`` then
still holds its register's power-up value. All 12 runs take under two seconds of simulation together, and ``+test=review2``
runs the six added cases alone (``+case=N`` for one of them).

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
way of its own key, and no reissue of a command cut off by a core reset. A command that ignores the done
still owed after an AXI4-Lite reset is not caught. The cut-off trie write gets its slot within about 16
cycles, while the next command needs the 8-cycle reset and a write to TABLE_CMD, so the late done always
arrives first.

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

The checks were seen to fail on scratch copies of the RTL. The seed check fails on the RTL before commit
f605553 (six writes, each with its later half at -2). The counter check fails when the clear pulse is still
raised at E. The bump check fails when the bump request is still raised at E, and when the reset holds
the request instead of clearing it, which bumps a second time after a write taken by -4.

Mutants
-------

The mutant draw of the sign-off tool on the RTL of commit 3c8373c and the present bench caught 29 of 30
mutants over all modules and 19 of 20 in control logic. Mutant 98 of earlier draws (``rst_n`` stuck at 1
in the reset of ``generation_bump_request``) is now proved to change no output, because the slave no
longer carries out a write while it is in reset, so the tool draws another in its place. Two mutants
survive. We list them here with what a test would need:

- ``u_core_reset.stage[1]`` stuck at 1 makes the core leave reset one cycle early, so ``hdr_ready``
  first rises 257 cycles after the release instead of 258. The interface document only says that
  ``hdr_ready`` stays low while the FST is cleared (256 cycles), so no check can tell the two apart.
- The clear of ``command_owed`` in ``fse_axil`` inverted. This shows only when a table command cut off
  by an AXI4-Lite reset finishes after the next command has been issued. ``test=trie`` pulses the
  AXI4-Lite reset while a trie-bank read waits behind four busy walk slots, and ``test=fst`` while an
  FST key read meets a queue of inserts to one set. Both check the next read, at six offsets each, and
  neither catches the mutant. In a trace of the FST case the cut-off read finished 6 to 10 ``clk``
  cycles after it was issued, while entries of the crowd went on leaving every third cycle for about
  20 more cycles, so the read was not held behind their inserts. Its done arrives during the reset or
  in the cycle after it, and the next command is issued about 18 cycles after the release. We found no
  sequence within the interface document that holds a table access for longer than the reset.

Own checks
----------

- ``scripts/xcheck.sh``: four-state simulation in Icarus Verilog, no control output unknown after
  reset in each release order. It fails with ``--skip-reset``.
- ``scripts/scan_shift.sh``: shifts random data through all 16 chains of a netlist and checks each
  chain's length and polarity. It fails on the copy made by ``tests/cases/scan_broken_chains.tcl``.
