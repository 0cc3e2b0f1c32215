Sopris-FSE design plan
======================

Sopris-FSE is the new-flow setup lookup engine of the DPU network coprocessor. For each new-flow header
from the parser it finds the route by longest-prefix match, checks the ACL and security-group rules,
remembers permitted flows in the flow setup table (FST), and emits one 256-bit fast-path flow entry. The
DPU carries two copies, one per direction.

The lookup is the hash plus radix-16 trie of *XFir: Accelerating New-Flow Setup on Host Servers of a
Large Cloud Network*, section 3.3, with tree-bitmap nodes in place of per-node prefix lists. The block is
one flat level, ``sopris_fse``, closed on ASAP7 without SLVT cells at 850 MHz. Ports, registers and table
formats are in the interface document. This document specifies the lookup, the micro-architecture, the
clocking and the floorplan.

Lookup
------

Malformed headers
~~~~~~~~~~~~~~~~~

A malformed header (interface document, Header format) reads no table and gets action software with
reason MALFORMED. Every other header takes the steps below.

Hashing
~~~~~~~

Prefixes are split into four groups. Group g (1 to 4) holds lengths 8g-7 to 8g and is keyed on the top
n = 8g-7 bits of the destination (1, 9, 17 and 25 bits). Keying on one bit more than the group below means
that every trie is a root, which covers lengths n to n+3, and one child level for n+4 to n+7.

The bucket index of group g is ``H(K, HASH_SEEDg)`` over the 56-bit key
``K = {vpc_id, dst_ip & mask}``, where the mask keeps the top n bits of the address. The FST set index is
``H(flow_key, HASH_SEED_FST)`` over the 128-bit flow key. For a key of m bytes, ``k[0]`` being bits 7:0:

.. code-block:: text

   x[i] = k[i] XOR seed[8*(i mod 4)+7 : 8*(i mod 4)]
   H    = (sum over i of rotate_left_8(x[i], i mod 8)) mod 256

The byte rotation and the carries of the sum make the seed change which keys collide.

Bucket probe
~~~~~~~~~~~~

The four bucket rows and the FST set are read together. Group g hits when its row is valid and its tag
equals ``{vpc_id, dst_ip[31:32-n]}``. A valid row with another tag is a collision when its collided bit is
set, and otherwise a plain miss.

Groups are taken from 4 down to 1. The first group that hits starts a walk. A collision met before any
prefix has matched ends the lookup with reason COLLISION, because the route may sit in the trie that lost
the bucket. When no group is left, the lookup ends with reason NO_ROUTE.

Trie walk
~~~~~~~~~

A walk reads the root in bank 0 at the bucket's ``root`` row, with nibble ``a`` = the four address bits
after the top n. The node's internal prefix of l extra bits (l from 0 to 3) matches when bit
``2**l - 1 + a[3:4-l]`` of ``prefix_bitmap`` is set (for l = 0 the index is 0). The longest match wins, and
its result index is ``result_base`` plus the number of set bits of ``prefix_bitmap`` below that index. The
matched length is n + l.

If ``child_bitmap[a]`` is set, the walk reads the child in bank 1 at row ``child_base`` plus the number of
set bits of ``child_bitmap`` below bit a. The child's nibble is the next four address bits, padded with
zeros past bit 0 of the address, and its internal match is found the same way with length n + 4 + l. The
child's child bitmap is not used.

The longest match of the group (the child's, else the root's) selects its route result word. Results of a
root are in bank 1 and results of a child in bank 0. When the group has no match, the walk goes on with the
next shorter group that hits, unless a collided group comes first, which ends the lookup with reason
COLLISION. With no group left it ends as described under Bucket probe. A walk never visits more than one
root and one child per group.

Route and rules
~~~~~~~~~~~~~~~

The route word's kind decides first. Drop gives action deny with reason ROUTE_DROP, and punt gives action
software with reason ROUTE_PUNT. Both skip the rules. A forward route reads its ACL list and its SG list.

A list starts at its start row and holds its count of rows, modulo 64, and it also ends after a row whose
``last`` bit is set. Both lists are read in parallel, one row per cycle each. A rule matches when it is
valid, its direction mask has the header's direction, both addresses match their prefixes over the given
lengths, both ports lie within their ranges, and the masked protocols are equal.

The first matching ACL row denies (ACL_DENY). Otherwise the first matching SG row permits (SG_PERMIT), and
no SG match denies (SG_DENY). Rows after the first match of a list need not be read.

Flow setup table
~~~~~~~~~~~~~~~~

The FST has 256 sets of two ways. A way matches a header when it is valid and its key equals the flow key.
The age of a way is ``(AGE_STAMP - stamp) mod 256`` ticks, and it is expired when its age is at least
AGE_TIMEOUT.

At the probe the block captures the current generation. A matching way with the header's direction, not
expired, and with the captured generation is a hit. A hit skips the walk and the rules. The block reads
the way's route word through ``route_pointer`` and sends the entry with action forward and reason FST_HIT.
A matching way that fails only on age sets ``fst_expired``, and one whose generation differs sets
``fst_stale``. Both then take the full lookup.

After the decision:

- A TCP header (protocol 6) with ACK set and SYN clear requests a delete when it hit, since its handshake
  is then complete, and also when it found the key with an older generation.
- A header that missed the FST and was permitted (SG_PERMIT) requests an insert when it is TCP with SYN set
  and ACK clear, or when it is not TCP. TCP headers with other flags never insert, so a completed flow is
  not brought back.

Every FST write goes through one write engine, which serves one request at a time and writes each row
from its own fresh read of the set:

- An insert is dropped if the generation has changed since the probe (FST_DROPS). Otherwise it rewrites
  the way that holds the key, or else takes an invalid way (way 0 first), or else replaces the way with
  the greater age (way 0 on a tie) and counts an eviction. It writes the key way and the result row with
  the current stamp, the generation, the direction and the route pointer.
- A delete clears the valid bit of the way that holds the key, if any. A delete or a sweep clears only
  the valid bit of the half; the rest of the half keeps its value.
- The sweep visits sets in order, one set per visit. It clears every valid way that is expired or holds
  an older generation, and counts each in FST_SWEEPS. It visits in every cycle in which the engine has no
  other request, and at least once every 16 cycles. A sweep pass ends when the sweep has visited set 255.
- A table access reads or writes one row.

After a core reset the engine clears all 256 sets before ``hdr_ready`` can rise. That clear writes every
result row as 0 and leaves the key rows. The age stamp counts
ticks of AGE_TICK + 1 core cycles.

Entry
~~~~~

The entry carries the flow key, the decision and what led to it, the FST flags, the captured generation
and the header's flags, cookie and metadata. Fields not reached are zero (interface document, Entry
format). Software takes the action software as a request to handle the header itself.

Micro-architecture
------------------

Contexts and scheduling
~~~~~~~~~~~~~~~~~~~~~~~

A header is accepted from a two-entry skid buffer into a free context, the lowest numbered one. A context
holds the header fields that the lookup and the entry need, the hashed indices, the captured generation,
the probe results, the walk state and the decision. Each context bank has its own clock gate, enabled when
the context is written.

Each resource has a ready list of contexts that wait for it, and grants the oldest one. Age is kept as an
arrival order matrix. The resources are the probe (the four bucket tables and the FST read together), the
trie walk slots, the rule tables, the FST write engine's request queue, and the output queue.

Pipeline of the reference lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference lookup misses the FST, matches at the child level of group 4 and has single-row rule lists.
Its latency is counted from the edge that accepts the header to the edge that loads ``flow_valid`` high
for its entry. The plan allowed 12 cycles. We spent the three spare cycles on registers after the bucket
read, in front of the first trie address and after the rule read, so the lookup takes 15 cycles, which is
the limit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - 1
     - Hash registered with the context, probe granted
   * - 2
     - Bucket and FST reads
   * - 3
     - Bucket rows and FST row registered
   * - 4
     - Tag and key compares registered, walk and insert decisions taken by the scheduler
   * - 5
     - Walk accepted into its slot, root address registered
   * - 6, 7
     - Root read, node register
   * - 8, 9
     - Child read, node register
   * - 10, 11
     - Route result read, walk done registered
   * - 12
     - Rule reads
   * - 13
     - Rule rows registered
   * - 14
     - Match and decision registered
   * - 15
     - Entry in the output register, ``flow_valid`` high

Sustained throughput with 8 contexts is set by the context count over the lookup time under load. One
lookup every 8 cycles at 8 contexts and every 4 at 16 holds for the reference lookup on distinct flows
(3.27 cycles per lookup at 8 contexts in the bench's workload run, sign-off run of run 22). When every header inserts into one FST
set, the write engine sets the rate instead: an operation on a set waits until the write of the one
before on that set is done, and the write takes the port in a cycle of its own, so the inserts are at
least four cycles apart. That holds the block to about one lookup every 4 cycles whatever the context
count (read from the RTL; the bench does not measure a stream of this kind). The
ingress takes two headers in three cycles at most, because a freed context is seen one cycle late.

Trie walk slots
~~~~~~~~~~~~~~~

A walk step is two cycles. In the first, the bank reads the node and the node register takes its read
data. In the second, the step logic masks the bitmaps with the nibble, counts set bits, adds the base and
drives the next address to the bank pins. A bank is therefore busy for a walk only every other cycle.

Time is split into frames of four cycles. Walk slot k (0 to 3) owns bank 0 at the cycles where
``t mod 4 = k`` and bank 1 where ``t mod 4 = (k + 2) mod 4``. A walk runs in one slot from its root to its
result read, and the root, child and child-result reads fall on its own cycles without waiting, because
they alternate banks every two cycles. A walk that needs the bank it has just read (the root's result after
a child miss, or the next group's root after a root-only group) waits one step and uses its own slot
again. Table accesses and the route reads of FST hits use only slots that no walk holds.

Each bank has one node register and one step unit. The step unit of bank 0 drives the address of bank 1
and the other way round. The bank address is a 2:1 mux of the step unit's output and a registered address
(root, result after a wait, table access), and its select is registered a cycle earlier, so no arbitration
sits in the loop.

FST write engine
~~~~~~~~~~~~~~~~

The engine is a pipeline of four cycles: a read of the set (both key ways and the result row, or the
result row alone for a sweep visit), the read data registered, the decision registered, and the write of the
key way and the result row. Operations overlap, and one on a set waits while an earlier write to that set is
in flight, so every operation still works from a fresh read. The engine's order is a due sweep visit, then a
table access, then the head of the request queue (four entries). The sweep becomes due after 11 cycles
without a visit, which keeps the gap under 16 cycles. A write claims the macros one cycle ahead of probes,
and a read claims them only when the sweep is due or the queue is about to fill, otherwise it uses cycles
that the probe leaves free.

A delete clears every way that holds the key. After a core reset the engine writes all 256 result rows
invalid before ``hdr_ready`` can rise.

Scheduling decisions
~~~~~~~~~~~~~~~~~~~~

- One age matrix, in allocation order, serves all the ready lists, and each list registers its grant.
- The scheduler itself ends a lookup with COLLISION or NO_ROUTE from the bucket outcome, so the trie only
  receives walks that have a usable hit.
- A delete is requested at the probe result (TCP ACK without SYN, with a hit or a stale way), and an
  insert at the rule result.
- A context frees once its entry is in the output queue (two entries) and its FST request has been taken.
- Counter events are registered one edge after the transfer they count.
- A table command that a core reset cuts off is issued again by the AXI4-Lite side after the reset.

Clocks and resets
-----------------

``clk`` enters at the southwest corner. ``axil_clk`` comes from a clock gate whose enable toggles every
core cycle, so it rises on every second ``clk`` edge and is synchronous with it. The toggle is set only in
the first cycle in which both resets are asserted, and it keeps toggling while they are held. A reset of
one domain alone leaves it running undisturbed, because setting it then could give ``axil_clk`` a period of
one core cycle while the AXI4-Lite side is working. ``axil_phase`` is the toggle.

Both resets are registered on ``clk`` at the pins and pipelined like data. The AXI4-Lite reset reaches the
AXI4-Lite registers through the same pipeline, so it is seen while ``axil_clk`` runs at either phase.

Every flop is a scan flop. Every clock gate takes ``scan_en`` on its test enable, and the divider's gate
takes ``scan_mode``, so the whole block shifts on ``clk``.

Unit interfaces
---------------

Units talk through request and done channels. A request is driven from registers (through at most a mux)
and is taken at the edge where ``*_valid`` and ``*_ready`` are both high. A done channel is a registered
output that the receiver always takes, one cycle wide. Context numbers are 5 bits wide whatever
``NUM_CONTEXTS`` is. All units run on ``clk`` except ``fse_axil``, which runs on ``axil_clk``.

Probe (scheduler to ``fse_bucket`` and ``fse_fst``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler raises ``probe_valid`` only when both units are ready. Both units read their macros at the
edge that takes the request and give their done one cycle after the read, so both done channels arrive at
the same edge, two edges after the request.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Signal
     - Width
     - Content
   * - ``probe_valid``, ``bucket_probe_ready``, ``fst_probe_ready``
     - 1 each
     - Handshake
   * - ``probe_context``
     - 5
     - Context number
   * - ``probe_bucket_index``
     - 4 x 8
     - Bucket rows of groups 1 to 4
   * - ``probe_fst_index``
     - 8
     - FST set
   * - ``probe_vpc_id``, ``probe_dst_ip``
     - 24, 32
     - Tag inputs
   * - ``probe_key``, ``probe_direction``
     - 128, 1
     - FST compare inputs
   * - ``bucket_done_valid``, ``bucket_done_context``
     - 1, 5
     - Done
   * - ``bucket_done_hit``, ``bucket_done_collision``
     - 4, 4
     - Per group, bit 0 is group 1
   * - ``bucket_done_root``
     - 4 x 8
     - Root rows
   * - ``fst_done_valid``, ``fst_done_context``
     - 1, 5
     - Done
   * - ``fst_done_hit``, ``fst_done_expired``, ``fst_done_stale``
     - 1 each
     - Probe outcome
   * - ``fst_done_route_pointer``
     - 11
     - Route pointer of the hit way
   * - ``fst_done_generation``
     - 8
     - Generation captured at the probe

Walk (scheduler to ``fse_trie``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Signal
     - Width
     - Content
   * - ``walk_valid``, ``walk_ready``
     - 1 each
     - Handshake. Ready while a slot is free for a walk.
   * - ``walk_context``
     - 5
     - Context number
   * - ``walk_hit``, ``walk_collision``
     - 4, 4
     - Bucket outcome per group
   * - ``walk_root``
     - 4 x 8
     - Root rows per group
   * - ``walk_dst_ip``
     - 32
     - Destination address
   * - ``route_valid``, ``route_ready``
     - 1 each
     - Route read of an FST hit
   * - ``route_context``, ``route_pointer``
     - 5, 11
     - Context and pointer
   * - ``walk_done_valid``, ``walk_done_context``
     - 1, 5
     - Done of a walk or a route read
   * - ``walk_done_status``
     - 2
     - 0 matched (or route read), 1 NO_ROUTE, 2 COLLISION
   * - ``walk_done_route``
     - 32
     - Route result word, zero unless matched
   * - ``walk_done_prefix_length``
     - 6
     - Matched length, zero for a route read
   * - ``walk_done_route_pointer``
     - 11
     - Bank and result index of the route word

Rules (scheduler to ``fse_rule``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Signal
     - Width
     - Content
   * - ``rule_valid``, ``rule_ready``
     - 1 each
     - Handshake
   * - ``rule_context``, ``rule_route``
     - 5, 32
     - Context and route word (kind forward)
   * - ``rule_key``, ``rule_direction``
     - 128, 1
     - Flow key and direction
   * - ``rule_done_valid``, ``rule_done_context``
     - 1, 5
     - Done
   * - ``rule_done_acl_hit``, ``rule_done_acl_row``
     - 1, 6
     - First ACL match
   * - ``rule_done_sg_hit``, ``rule_done_sg_row``
     - 1, 6
     - First SG match

FST requests (scheduler to ``fse_fst``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Signal
     - Width
     - Content
   * - ``fst_request_valid``, ``fst_request_ready``
     - 1 each
     - Handshake into the write engine's queue
   * - ``fst_request_delete``
     - 1
     - 1 delete, 0 insert
   * - ``fst_request_index``, ``fst_request_key``
     - 8, 128
     - Set and key
   * - ``fst_request_direction``, ``fst_request_route_pointer``, ``fst_request_generation``
     - 1, 11, 8
     - Insert fields

Table access (``fse_axil`` to the core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fse_axil`` raises ``table_command_valid`` for one ``axil_clk`` cycle and keeps the other fields stable
until ``table_command_done`` has been seen. The core routes the command by table ID to ``fse_bucket``,
``fse_trie``, ``fse_rule`` or ``fse_fst``, each of which has a ``table_*`` port of the same form with its own
local table number and width, and returns one done pulse on ``clk`` that lasts two ``clk`` cycles, so the
AXI4-Lite domain sees it at either phase.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Signal
     - Width
     - Content
   * - ``table_command_valid``
     - 1
     - New command
   * - ``table_command_write``
     - 1
     - 1 write, 0 read
   * - ``table_command_table``, ``table_command_row``
     - 4, 8
     - Table ID and row
   * - ``table_command_data``
     - 256
     - Write data
   * - ``table_command_done``
     - 1
     - Command finished
   * - ``table_command_read_data``
     - 256
     - Read data, valid with done

Configuration and events (``fse_axil`` and ``fse_counters``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fse_axil`` drives the register values (``enable``, ``hash_seed`` 5 x 32, ``age_tick`` 32, ``age_timeout``
8) from ``axil_clk`` registers, and a one-cycle ``generation_bump_request``. The core returns
``generation`` 8, ``age_stamp`` 8 and the status bits. ``fse_fst`` pulses ``bump_taken`` in the cycle in which a bump takes
effect. ``fse_sched`` then keeps the set of contexts in use and reports ``draining`` until every one of
them has been released. ``fse_counters`` takes one event bit per counter each
``clk`` cycle, or a count of 0 to 2 where two events can meet in one cycle, and answers reads by counter
number.
