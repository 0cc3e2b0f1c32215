Sopris-FSE interface
====================

Sopris-FSE takes one new-flow header per handshake on the parser stream and returns one 256-bit flow
entry per header on the flow stream. Tables, configuration and counters sit behind an AXI4-Lite slave.
This document gives everything that is seen at the ports and registers. The lookup itself (hashing, the
trie walk, rule matching and the flow setup table) is specified in the plan, section Lookup.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except the AXI4-Lite channels, which are
synchronous to the rising edge of ``axil_clk``. ``axil_clk`` is ``clk`` divided by two inside the block,
and ``axil_phase`` tells the outside which ``clk`` edges are also ``axil_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk``
   * - ``axil_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low, synchronous to ``clk``
   * - ``hdr_valid``
     - in
     - 1
     - Header valid
   * - ``hdr_ready``
     - out
     - 1
     - Header ready, driven from a register
   * - ``hdr_data``
     - in
     - 256
     - Header, format below
   * - ``flow_valid``
     - out
     - 1
     - Entry valid, driven from a register
   * - ``flow_ready``
     - in
     - 1
     - Entry ready
   * - ``flow_data``
     - out
     - 256
     - Entry, format below, driven from a register
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - Write address channel
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - Write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - Write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - Read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - Read data channel
   * - ``axil_phase``
     - out
     - 1
     - High in the ``clk`` cycle that ends on an ``axil_clk`` rising edge, driven from a register
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - Scan test mode, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16, 16
     - Scan chain inputs and outputs, one bit per chain

The parameter ``NUM_CONTEXTS`` (8 to 24, default 8) sets the number of lookup contexts. Software reads
it from the CAPABILITY register.

Streams
-------

Both streams follow the usual valid and ready rules. A transfer happens at a ``clk`` rising edge where
valid and ready are both high. The block never lowers ``flow_valid`` or changes ``flow_data`` before the
transfer. ``hdr_ready`` does not depend on ``hdr_valid`` in the same cycle, and ``flow_valid`` does not
depend on ``flow_ready`` in the same cycle.

Entries may leave in another order than their headers arrived. Each entry carries the header's cookie so
that the parser can match them.

``hdr_ready`` is low while the core is in reset, while the flow setup table is cleared after a core
reset, while CONTROL.ENABLE is 0, and while no lookup context is free.

Header format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 31:0
     - ``src_ip``
     - IPv4 source address
   * - 63:32
     - ``dst_ip``
     - IPv4 destination address, the route lookup key
   * - 79:64
     - ``src_port``
     - Source port (0 where the protocol has none)
   * - 95:80
     - ``dst_port``
     - Destination port
   * - 103:96
     - ``protocol``
     - IP protocol number (6 is TCP, 17 UDP, 1 ICMP)
   * - 111:104
     - ``tcp_flags``
     - TCP flags, bit 104 FIN, 105 SYN, 106 RST, 107 PSH, 108 ACK, 109 URG, 110 ECE, 111 CWR
   * - 135:112
     - ``vpc_id``
     - VPC ID
   * - 136
     - ``direction``
     - 0 for ingress, 1 for egress
   * - 143:137
     - reserved
     - Must be zero
   * - 159:144
     - ``cookie``
     - Returned in the entry
   * - 191:160
     - ``metadata``
     - Returned in the entry
   * - 247:192
     - reserved
     - Must be zero
   * - 255:248
     - ``version``
     - Header format version, must be 1

A header whose reserved bits are not all zero, or whose version is not 1, is malformed. It makes no
table access and gets an entry with action software and reason MALFORMED.

The flow key is the 128-bit value ``{vpc_id, protocol, dst_port, src_port, dst_ip, src_ip}``, which is
header bits 103:0 with ``vpc_id`` above them. It is the FST key and bits 127:0 of the entry.

Entry format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 127:0
     - ``key``
     - Flow key
   * - 128
     - ``direction``
     - Header direction
   * - 130:129
     - ``action``
     - 0 forward, 1 deny, 2 software
   * - 134:131
     - ``reason``
     - Reason code, table below
   * - 166:135
     - ``route``
     - Route result word, zero when no route was read
   * - 172:167
     - ``prefix_length``
     - Length of the matched prefix (1 to 32), zero when the walk found none or did not run
   * - 173
     - ``acl_hit``
     - An ACL rule matched
   * - 179:174
     - ``acl_row``
     - Row of the first matching ACL rule, zero without a hit
   * - 180
     - ``sg_hit``
     - A security-group rule matched, reported also when an ACL rule denies
   * - 186:181
     - ``sg_row``
     - Row of the first matching SG rule, zero without a hit, reported also when an ACL rule denies
   * - 187
     - ``fst_hit``
     - The FST held a valid entry for the flow, bypassing the walk and the rules
   * - 188
     - ``fst_insert``
     - An FST insert was requested for this header
   * - 189
     - ``fst_delete``
     - An FST delete was requested for this header
   * - 190
     - ``fst_expired``
     - The FST held the key with the same direction, but expired
   * - 191
     - ``fst_stale``
     - The FST held the key with an older table generation
   * - 199:192
     - ``generation``
     - Table generation captured when the FST was probed. For a malformed header, the generation current
       when the header is taken into a lookup context
   * - 207:200
     - ``tcp_flags``
     - Header TCP flags
   * - 223:208
     - ``cookie``
     - Header cookie
   * - 255:224
     - ``metadata``
     - Header metadata

Malformed headers and lookups that end before a table is read carry zero in every field that was not
reached, apart from the fields copied from the header and ``generation``.

.. list-table:: Reason codes
   :header-rows: 1
   :widths: 10 22 12 56

   * - Code
     - Name
     - Action
     - Meaning
   * - 0
     - FST_HIT
     - forward
     - Valid FST entry, same direction, not expired, current generation
   * - 1
     - SG_PERMIT
     - forward
     - No ACL rule matched and an SG rule matched
   * - 2
     - ACL_DENY
     - deny
     - An ACL rule matched
   * - 3
     - SG_DENY
     - deny
     - No ACL rule and no SG rule matched (an empty SG list denies)
   * - 4
     - ROUTE_DROP
     - deny
     - The route's kind is drop
   * - 5
     - ROUTE_PUNT
     - software
     - The route's kind is punt
   * - 6
     - NO_ROUTE
     - software
     - No prefix matched in any group
   * - 7
     - COLLISION
     - software
     - A bucket marked as collided had another tag, so the route may be lost
   * - 8
     - MALFORMED
     - software
     - Reserved bits set or wrong version

Table formats
-------------

Software writes and reads every table through the indirect access registers. A row is written whole, so
a lookup sees either the old or the new row, never a mix.

.. list-table:: Tables
   :header-rows: 1
   :widths: 10 28 10 10 42

   * - ID
     - Table
     - Rows
     - Bits
     - Data registers
   * - 0 to 3
     - Bucket table of group 1 to 4
     - 256
     - 64
     - TABLE_DATA0 and 1
   * - 4, 5
     - Trie bank 0, 1
     - 256
     - 128
     - TABLE_DATA0 to 3
   * - 6
     - ACL rules
     - 64
     - 256
     - TABLE_DATA0 to 7
   * - 7
     - SG rules
     - 64
     - 256
     - TABLE_DATA0 to 7
   * - 8, 9
     - FST key way 0, 1
     - 256
     - 128
     - TABLE_DATA0 to 3
   * - 10
     - FST result
     - 256
     - 64
     - TABLE_DATA0 and 1

TABLE_DATA0 holds bits 31:0 of the row, TABLE_DATA1 bits 63:32 and so on.

Bucket row
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 7:0
     - ``root``
     - Row of the root node in trie bank 0
   * - 56:8
     - ``tag``
     - ``{vpc_id, dst_ip[31:32-n]}`` right aligned, upper bits zero, where n is 1, 9, 17 or 25 for
       groups 1 to 4
   * - 57
     - ``collided``
     - Set by software when a second key hashes to this row
   * - 58
     - ``valid``
     - Row in use
   * - 63:59
     - software
     - Stored and returned, not used by the lookup

Trie rows
~~~~~~~~~

A row of a trie bank holds either one node or four route results. Root nodes live in bank 0 and child
nodes in bank 1. The route results of a node live in the other bank. The node fields sit in the upper
bits, which the macro places next to its address pins.

.. list-table:: Node row
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 127:112
     - ``child_bitmap``
     - Bit i set when the child for next nibble i exists
   * - 111:97
     - ``prefix_bitmap``
     - Bit ``2**l - 1 + v`` (bit 97 is index 0) set when the node holds the prefix that extends its path
       by the l bits v, l from 0 to 3
   * - 96:89
     - ``child_base``
     - Row in bank 1 of the node's first child. The sum with the child's offset wraps modulo 256 rows
   * - 88:79
     - ``result_base``
     - Result index, in the other bank, of the node's first route result. The sum with the result's
       offset wraps modulo 1024 results
   * - 78:0
     - software
     - Stored and returned, not used by the lookup

A result index r names bits ``32*(r mod 4)+31`` to ``32*(r mod 4)`` of row ``r div 4``.

.. list-table:: Route result word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 11:0
     - ``next_hop``
     - Next-hop ID, passed to the entry
   * - 14:12
     - ``sg_count``
     - Number of SG rules in the list, 0 to 7
   * - 20:15
     - ``sg_start``
     - First SG row
   * - 23:21
     - ``acl_count``
     - Number of ACL rules in the list, 0 to 7
   * - 29:24
     - ``acl_start``
     - First ACL row
   * - 31:30
     - ``kind``
     - 0 forward, 1 drop, 2 and 3 punt to software

Rule row
~~~~~~~~

ACL and SG rows have the same format.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 31:0
     - ``src_prefix``
     - Source prefix
   * - 37:32
     - ``src_length``
     - Source prefix length, 0 to 32 (0 matches any, above 32 counts as 32)
   * - 69:38
     - ``dst_prefix``
     - Destination prefix
   * - 75:70
     - ``dst_length``
     - Destination prefix length
   * - 91:76
     - ``src_port_low``
     - Lowest source port, inclusive
   * - 107:92
     - ``src_port_high``
     - Highest source port, inclusive
   * - 123:108
     - ``dst_port_low``
     - Lowest destination port, inclusive
   * - 139:124
     - ``dst_port_high``
     - Highest destination port, inclusive
   * - 147:140
     - ``protocol``
     - Protocol value
   * - 155:148
     - ``protocol_mask``
     - Protocol bits that are compared (0 matches any protocol)
   * - 157:156
     - ``direction_mask``
     - Bit d set when the rule applies to direction d
   * - 158
     - ``last``
     - The list ends after this row
   * - 159
     - ``valid``
     - An invalid row never matches
   * - 255:160
     - software
     - Stored and returned, not used by the lookup

FST rows
~~~~~~~~

Key way w of set s holds the flow key of that way. The result row of set s holds way 0 in bits 31:0 and
way 1 in bits 63:32, each half as follows.

.. list-table:: FST result half
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 10:0
     - ``route_pointer``
     - Bank (bit 10) and result index (bits 9:0) of the route result
   * - 13:11
     - zero
     - Written as zero by the engine
   * - 21:14
     - ``generation``
     - Table generation of the insert
   * - 29:22
     - ``stamp``
     - Age stamp at the insert
   * - 30
     - ``direction``
     - Direction of the inserting header
   * - 31
     - ``valid``
     - Way in use

Registers
---------

Addresses are byte addresses. Bits 1:0 of the address are ignored, and every access is a 32-bit word.
Write strobes select the bytes written in read-write registers and are ignored by command registers.
Bits that a register does not name read as 0 and are not stored (for example CONTROL above bit 0 and
TABLE_ADDR outside bits 7:0 and 19:16).

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 14 46

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x46530002
     - Bits 31:16 block identifier (0x4653), bits 15:0 revision (2)
   * - 0x0004
     - CAPABILITY
     - RO
     - see content
     - Bits 7:0 ``NUM_CONTEXTS``, bits 11:8 walk slots (4), bits 15:12 prefix groups (4)
   * - 0x0008
     - CONTROL
     - RW
     - 0x00000000
     - Bit 0 ENABLE, accept headers when 1
   * - 0x000C
     - STATUS
     - RO
     - see content
     - Bit 0 CORE_RESET (core in reset), bit 1 FST_CLEARING, bit 2 TABLE_BUSY, bit 3 TABLE_ERROR,
       bit 4 BUMP_PENDING, bit 5 IDLE (no context in use and the output queue empty), bit 6 DRAINING
       (a lookup that was in flight when the last generation bump took effect is still in flight)
   * - 0x0010 to 0x001C
     - HASH_SEED1 to 4
     - RW
     - 0x00000000
     - Bucket hash seeds of groups 1 to 4, kept over a reset of one domain alone. A header is hashed with
       the seeds in effect when it is taken into a lookup context: the hash register takes all five at
       that ``clk`` edge, and a seed write takes effect at the ``axil_clk`` edge at which ``bvalid`` rises
       for it
   * - 0x0020
     - HASH_SEED_FST
     - RW
     - 0x00000000
     - FST hash seed, kept over a reset of one domain alone, taken with the bucket seeds
   * - 0x0024
     - GENERATION
     - RO
     - 0x00000000
     - Bits 7:0 current table generation, kept over a reset of one domain alone
   * - 0x0028
     - GENERATION_BUMP
     - WO
     - none
     - Any write requests a generation bump, reads return 0
   * - 0x002C
     - AGE_TICK
     - RW
     - 0x32A9F87F
     - Core cycles per age tick, minus one (default 850,000,000 cycles, one second). A new value applies
       to the running tick, which ends when the prescaler reaches it, or at once if the prescaler has
       passed it.
   * - 0x0030
     - AGE_TIMEOUT
     - RW
     - 0x00000078
     - Bits 7:0 ticks after which an FST entry is expired (default 120). An entry is expired when the
       age stamp minus its stamp, modulo 256, is AGE_TIMEOUT or more. A value of 0 turns aging off, and no
       entry is then expired. Bits 31:8 are not stored, so a write of 0x100 also turns aging off.
   * - 0x0034
     - AGE_STAMP
     - RO
     - 0x00000000
     - Bits 7:0 current age stamp
   * - 0x0040
     - TABLE_ADDR
     - RW
     - 0x00000000
     - Bits 7:0 row, bits 19:16 table ID
   * - 0x0044
     - TABLE_CMD
     - WO
     - none
     - Write bit 0 to read the row into TABLE_DATA, bit 1 to write TABLE_DATA to the row. A read sets the
       data words above the row's width to 0. Reads return 0.
   * - 0x0060 to 0x007C
     - TABLE_DATA0 to 7
     - RW
     - 0x00000000
     - Row data
   * - 0x0100 to 0x0130
     - counters
     - RO, write clears
     - 0x00000000
     - Event counters, table below. A write clears the counter whatever its data and strobes.

.. list-table:: Counters
   :header-rows: 1
   :widths: 12 24 64

   * - Address
     - Name
     - Counts
   * - 0x0100
     - HEADERS
     - Headers accepted
   * - 0x0104
     - ENTRIES
     - Entries sent
   * - 0x0108
     - MALFORMED
     - Entries with reason MALFORMED
   * - 0x010C
     - FST_HITS
     - Entries with reason FST_HIT
   * - 0x0110
     - FST_INSERTS
     - FST ways written by an insert
   * - 0x0114
     - FST_DELETES
     - FST ways cleared by a delete
   * - 0x0118
     - FST_EVICTIONS
     - Inserts that replaced a valid way of another key
   * - 0x011C
     - FST_SWEEPS
     - FST ways cleared by the sweep (expired or older generation)
   * - 0x0120
     - FST_DROPS
     - Inserts dropped because the generation changed after the probe
   * - 0x0124
     - ACL_DENIES
     - Entries with reason ACL_DENY
   * - 0x0128
     - SG_DENIES
     - Entries with reason SG_DENY
   * - 0x012C
     - SOFTWARE
     - Entries with action software
   * - 0x0130
     - COLLISIONS
     - Entries with reason COLLISION

Counters are 32 bits wide and wrap. A core reset clears them.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Response
     - When
   * - OKAY (0)
     - Every other access
   * - SLVERR (2)
     - Write to ID, CAPABILITY, STATUS, GENERATION or AGE_STAMP. Write to TABLE_CMD with both or neither
       of bits 1:0 set, with a table ID above 10, or with a row above 63 for tables 6 and 7, which also sets
       STATUS.TABLE_ERROR. Write to TABLE_ADDR, TABLE_CMD or TABLE_DATA while STATUS.TABLE_BUSY is set.
       A refused write changes nothing.
   * - DECERR (3)
     - Read or write of an address that is not in the map. Reads return 0.

The slave holds one write and one read in progress at a time. It takes the write address and the write
data in either order, and answers on the B channel once it holds both. Reads and writes proceed
independently. TABLE_ERROR is cleared by the next accepted TABLE_CMD write.

Table access
~~~~~~~~~~~~

Software writes TABLE_ADDR, then for a write the data registers, then TABLE_CMD. STATUS.TABLE_BUSY is set
by the TABLE_CMD write and clears when the row has been read into TABLE_DATA or written. A table access
waits for a free cycle of its macro as follows:

- Bucket and rule tables: the access takes the port one cycle ahead of lookups.
- Trie banks: the access uses a walk slot that no walk holds. A waiting access keeps new walks out of
  the next slot that frees.
- FST tables: the access goes through the FST write engine, in order with inserts, deletes and the
  sweep. A write of a key way or of the result row replaces the whole row. An FST table access, also one
  that waited through a core reset, is served after the FST clear has ended.

During a core reset a table command waits, and TABLE_BUSY stays set until it has been carried out after
the reset, also over an AXI4-Lite reset, except for a command that was in progress at an AXI4-Lite reset:
TABLE_BUSY reads 0 from that reset on, while the command is still carried out (see Resets).

Configuration
~~~~~~~~~~~~~

Software changes buckets, trie rows and rules while lookups run. It writes new trie nodes before the
pointer to them, sets the collided bit of a bucket when a second key hashes to it, and requests a
generation bump after any change that should take effect for flows already in the FST.

A generation bump increments GENERATION by one, modulo 256. A requested bump waits until a whole sweep
pass of the FST has ended since the previous bump took effect (or since the FST clear after a core
reset), so that no way of an older generation than the one before can survive. STATUS.BUMP_PENDING is
set while a bump waits. A further request while one waits is merged into it.

A change of routes needs a generation bump as well, because FST entries hold route result pointers. To
move routes, software writes the new result rows and nodes, updates the pointers to them, requests a bump
and then waits until STATUS.BUMP_PENDING and STATUS.DRAINING both read 0. Only then may it reuse the old
result rows and nodes. DRAINING is set in the cycle in which the bump takes effect if any context is in use
then, and it clears when the last of those contexts is released, so the two bits never both read 0 between
the request and the end of the drain. A lookup that is still in flight may have read an old node or may
hit an FST entry of the old generation, and it reads its route row before it is released. A core reset
clears DRAINING along with the contexts.

Resets
------

Both resets are sampled on ``clk``. An assertion must last at least 8 ``clk`` cycles. The resets may be
asserted and released in any order, but after power-up both must be asserted together once, since that
sets the phase of ``axil_clk``. From then on every ``axil_clk`` period is two ``clk`` cycles, except that
the first ``clk`` cycle in which both resets are asserted together may end on an ``axil_clk`` edge one
``clk`` cycle after the previous one. A reset of one domain alone never changes the phase. At the first
``clk`` edge after power-up, ``axil_phase`` still shows the power-up value of its register.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Abandons the lookups in flight without entries, clears the contexts, the output queue, the counters,
       the age stamp and prescaler and a waiting table command's progress, and clears the FST by a sweep of
       256 cycles after the release before ``hdr_ready`` can rise. The bucket, trie and rule tables, every
       AXI4-Lite register and GENERATION keep their values. ``axil_clk`` keeps running.
   * - ``axil_rst_n`` alone
     - Returns CONTROL, AGE_TICK, AGE_TIMEOUT, TABLE_ADDR, TABLE_DATA and STATUS.TABLE_ERROR to their
       reset values. The hash seeds, GENERATION, AGE_STAMP, the counters and the STATUS bits that show core
       state keep their values. CONTROL.ENABLE returns to 0, so no new header is accepted, while the lookups in flight complete and the tables
       are kept. The slave's ready and valid outputs are low during the reset, and a transfer in
       progress is abandoned. A write whose address and data were both accepted at least two
       ``axil_clk`` edges before the first ``axil_clk`` edge after the ``clk`` edge that samples the
       reset low is carried out, even if its response is lost.
       A write accepted later has no effect, whatever register it addresses. A TABLE_CMD write so carried
       out whose command is not yet on its macro, because it waits for its issue, for the end of a core
       reset or for an abandoned command's done, is kept with the table, row, data and direction it was
       accepted with, over any later reset of either domain. It is issued once the core is out of reset
       and no abandoned command is unfinished, and TABLE_BUSY stays set until it has been carried out, so
       every table register write until then is refused. A table command in progress, issued to the
       core before the reset and not yet done, is kept too, with the table, row, data and direction it
       was issued with, over any later reset of either domain: it completes on its macro, and if a core
       reset comes first it is issued again once the core is out of reset. TABLE_BUSY reads 0 after the
       reset for it. The read data of either is discarded. A new command accepted after the reset is
       issued only once the abandoned one has finished, so its done and read data are its own.
   * - both together
     - Both of the above, and the hash seeds and GENERATION return to 0. A pending bump is cancelled.

A domain is in reset from the ``clk`` edge that samples its reset low to the edge that samples it high.
From the cycle after the first of these edges, ``hdr_ready`` and ``flow_valid`` are low for a core reset,
and a header transferred at that edge is abandoned with the rest of the work in flight. For an AXI4-Lite
reset, every AXI4-Lite ready and valid output is low from the first ``axil_clk`` edge after the ``clk``
edge that samples the reset low, and a transfer made at that ``axil_clk`` edge is abandoned. "Together" means that both resets are sampled low at one ``clk`` edge. A transfer offered while a reset is
asserted or in the first cycle after it ends must be held by the master, as the protocol requires, until
it is accepted.

The first transfer after a reset comes at a fixed ``clk`` edge. The table counts edges from the one that
samples the reset high, which is edge 0.

.. list-table:: First transfer after a reset
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - First transfer
   * - ``rst_n`` alone, with CONTROL.ENABLE at 1 throughout
     - ``hdr_ready`` rises after edge 258, so the first header can be transferred at edge 259. The reset
       pipeline takes two edges, the FST clear 256 and the ``hdr_ready`` register one.
   * - ``axil_rst_n`` alone
     - ``awready``, ``wready`` and ``arready`` rise at the first ``axil_clk`` edge from edge 2 on, which is
       edge 2 or 3 as ``axil_phase`` shows. The first handshake is at the next ``axil_clk`` edge (edge 4
       or 5).
   * - both together
     - The AXI4-Lite side as for ``axil_rst_n`` alone. CONTROL.ENABLE is 0, so ``hdr_ready`` stays low
       until software sets it.

Once the FST clear has ended and no lookup is in flight, a write that sets CONTROL.ENABLE raises
``hdr_ready`` in the ``clk`` cycle after the one in which ``bvalid`` rises for that write. The first header
can therefore be transferred at the first edge at which the write response can be taken. A write that
clears ENABLE lowers ``hdr_ready`` in the ``clk`` cycle after the one in which ``bvalid`` rises for it, so
the last header can be taken at the edge that ends the cycle in which ``bvalid`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Table write and a lookup on one macro or row
     - The lookup sees the whole old row or the whole new row. The order is free.
   * - FST insert, delete, sweep clear and table access on one set
     - Served one at a time by the write engine, in the order they reach it. Each reads the set afresh,
       so no update is lost. A delete clears the way holding the key whatever its direction or generation.
       An insert of a key already present rewrites that way. The sweep clears only what is expired or of
       an older generation when it reads the set.
   * - Two headers of one flow in flight
     - Each is looked up on its own and gets its own entry. Whether the later one hits the FST depends on
       whether the earlier insert has been written, so the order is free. A set never holds one key in
       both ways.
   * - Counter read and increment at one edge
     - The read returns the value before the increment, and the increment shows in the next read.
   * - Counter clear and increment at one edge
     - A write to a counter clears it at the first ``axil_clk`` edge after ``bvalid`` rises for the write.
       Events of transfers before that edge are not counted, and the clear wins over an increment at
       that edge.
   * - Generation bump and lookups in flight
     - A lookup uses the generation captured at its FST probe for the hit test and reports it in the entry.
       Its insert is dropped, and counted in FST_DROPS, if the generation has changed when the write engine
       serves it.
   * - Output backpressure with every context finished
     - Finished contexts hold their entries and ``hdr_ready`` stays low until a context frees. No entry is
       lost or repeated.
   * - AGE_TIMEOUT write and FST requests in flight
     - Each probe and sweep step reads its set once and judges both ways with one AGE_TIMEOUT value, the
       old or the new, so that a probe never sees one way expired under the old value and the other
       under the new. Every request whose header or sweep step reaches the FST after the ``clk``
       edge at which ``bvalid`` rises for the write uses the new value. While the value is 0, a probe
       hits a matching way of its direction and captured generation whatever its age and never reports
       ``fst_expired``, and the sweep clears only ways of an older generation. Entries keep their stamps
       while aging is off, so a way whose age is AGE_TIMEOUT or more when a nonzero value is written is
       expired at once. Ages count modulo 256 ticks, so a way kept for 256 ticks or more with aging off
       reads the remainder as its age. An insert does not test expiry, and its choice between two valid
       ways (the older one) does not depend on AGE_TIMEOUT. An AXI4-Lite reset returns AGE_TIMEOUT to
       120, which turns aging on again.
   * - AXI4-Lite read and write of one register at one edge
     - The read returns the old or the new value. The order is free.
