Interface
=========

The engine is seen through six port groups on the top level ``lisp_engine``
(descriptors, headers, table updates, punt records, pass-through and APB3) and
through the APB3 register map. The partition ``lisp_pipe`` has its own port
list, given at the end, because it is delivered as a hardened block.

Bit 0 is the least significant bit of every field. Multi-byte header fields are
in network order, so the first byte on the wire is the most significant byte of
its field. Field positions are also defined in ``rtl/lisp_pkg.sv``.

Clocks, resets and transfers
----------------------------

The descriptor, header, update, punt and pass-through ports are synchronous to
``clk`` (1.1 GHz, 0.909 ns). The APB3 group is synchronous to ``apb_clk``
(100 MHz), which is asynchronous to ``clk``. The resets are asynchronous,
``scan_en`` and ``test_mode`` are static in functional operation, and each scan
chain is clocked by the clock of its own domain. A transfer on a valid/ready port takes place at a rising edge of
``clk`` at which both ``valid`` and ``ready`` are high. A source must hold
``valid`` and its data until the transfer. A sink may raise or drop ``ready``
at any time.

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are
active low and may be asserted and released at any time, independently of each
other and of the clocks. Each is synchronised into its own domain and then
distributed through a registered reset tree, so a reset takes effect within
eight cycles of its domain's clock and ends at most eight cycles after the pin
is released. ``rst_n`` must be held low for at least two ``apb_clk`` cycles.
With ``test_mode`` high the synchronisers and the tree's registers are bypassed,
so that test controls the resets from the pins.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - use
   * - ``clk``
     - in
     - 
     - core clock
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``desc_valid[7:0]``
     - in
     - clk
     - descriptor of pipe k is valid (bit k)
   * - ``desc_ready[7:0]``
     - out
     - clk
     - pipe k accepts a descriptor
   * - ``desc_data[1279:0]``
     - in
     - clk
     - descriptor of pipe k at bits 160k+159:160k
   * - ``hdr_valid[7:0]``
     - out
     - clk
     - header record of pipe k is valid
   * - ``hdr_ready[7:0]``
     - in
     - clk
     - the packet editor accepts pipe k's record
   * - ``hdr_data[2559:0]``
     - out
     - clk
     - header record of pipe k at bits 320k+319:320k
   * - ``upd_valid``, ``upd_ready``, ``upd_data[159:0]``
     - in, out, in
     - clk
     - table-update words, broadcast to all pipes
   * - ``punt_valid``, ``punt_ready``, ``punt_data[63:0]``
     - out, in, out
     - clk
     - punt records to the CPU
   * - ``pt_in[511:0]``
     - in
     - clk
     - pass-through bus, north edge
   * - ``pt_out[511:0]``
     - out
     - clk
     - pass-through bus, south edge
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 
     - APB clock and reset, active low
   * - ``apb_addr[11:0]``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata[31:0]``
     - in
     - apb_clk
     - APB3 request
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - apb_clk
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - scan shift enable and test mode, both low in functional operation
   * - ``scan_in[151:0]``, ``scan_out[151:0]``
     - in, out
     - clk, apb_clk
     - scan chains; bits 16k+15:16k belong to pipe k, bits 147:128 to the
       top's ``clk`` chains and bits 151:148 to its ``apb_clk`` chains

``pt_out`` equals ``pt_in`` delayed by exactly two ``clk`` cycles. The
pass-through flops have no reset and no enable, so the bus keeps flowing through
either reset.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 159:136
     - instance ID (IID)
   * - 135:104
     - inner source IPv4 address
   * - 103:72
     - inner destination IPv4 address
   * - 71:56
     - inner source port
   * - 55:40
     - inner destination port
   * - 39:32
     - inner protocol
   * - 31:16
     - inner packet length in bytes
   * - 15:0
     - tag, returned in the header record

Bits 135:32 form the five-tuple.

Header record
-------------

Every accepted descriptor gives exactly one header record on the same pipe's
header port, in acceptance order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 319:318
     - action: 0 encapsulate, 1 drop, 2 punt
   * - 317:302
     - tag of the descriptor
   * - 301:290
     - zero
   * - 289:288
     - punt reason (as in the punt record), zero unless the action is punt
   * - 287:128
     - outer IPv4 header, 20 bytes
   * - 127:64
     - UDP header, 8 bytes
   * - 63:0
     - LISP header, 8 bytes

For the drop and punt actions bits 287:0 are zero. For encapsulation the
headers hold the following, with ``len`` the descriptor's length and all sums
taken modulo 2^16.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 287:272
     - version, IHL, DSCP and ECN
     - 0x4500
   * - 271:256
     - total length
     - ``len`` + 36
   * - 255:240
     - identification
     - 0
   * - 239:224
     - flags and fragment offset
     - 0x4000 (don't fragment)
   * - 223:216
     - TTL
     - OUTER_TTL register
   * - 215:208
     - protocol
     - 17
   * - 207:192
     - header checksum
     - ones' complement of the ones' complement sum of the ten 16-bit words
       of bits 287:128, taken with this field zero
   * - 191:160
     - source address
     - source RLOC
   * - 159:128
     - destination address
     - destination RLOC
   * - 127:112
     - UDP source port
     - 0xC000 + flow hash bits 29:16
   * - 111:96
     - UDP destination port
     - UDP_DPORT register
   * - 95:80
     - UDP length
     - ``len`` + 16
   * - 79:64
     - UDP checksum
     - 0
   * - 63:56
     - LISP flags
     - 0xC8 (N, L and I set)
   * - 55:32
     - nonce
     - the pipe's nonce generator
   * - 31:8
     - instance ID
     - descriptor IID
   * - 7:0
     - locator-status bits
     - map-cache entry

The flow hash is the CRC-32/MPEG-2 of the five-tuple taken as 13 bytes, bits
135:128 first: polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection
and no final inversion.

Each pipe has a 24-bit nonce generator, a Fibonacci LFSR with feedback
``s[23]^s[22]^s[21]^s[16]`` shifted into bit 0. A core reset loads it with
``{pipe_id, 21'h15A5A5}``. An encapsulated record carries the current value,
and the generator then steps once. Drop and punt records do not step it, so the
n-th encapsulated record of a pipe after reset always carries the same nonce.

Punt record
-----------

A lookup that ends in a miss, at a negative map-cache entry, or with an
unknown instance ID gives a punt record as well as its header record.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - reason: 1 miss, 2 negative entry, 3 unknown instance ID
   * - 61:59
     - pipe number
   * - 58:56
     - zero
   * - 55:32
     - instance ID
   * - 31:0
     - inner destination IPv4 address

Lookup
------

The tables of each pipe are written only through the update port, and all
pipes receive the same words. A lookup of a descriptor with instance ID ``iid``
and destination address ``dip`` runs as follows.

1. Instance. The lowest-numbered valid entry of the instance table whose IID
   equals ``iid`` gives the 4-bit network index ``net``. With no such entry the
   result is a punt with reason 3.
2. Root. Trie level 0, row ``net``, slot ``dip[31:28]``.
3. Levels 1 to 7. While the slot read is a child pointer, level k reads row
   ``child`` at slot ``dip[31-4k:28-4k]``, so level 7 uses ``dip[3:0]``.
4. The first slot that is not a child ends the walk. A leaf gives the map-cache
   entry number ``entry``. An empty slot, a slot of kind 3, or a child pointer
   at level 7 is a miss (reason 1).
5. Map-cache. Row ``entry[8:1]``, half ``entry[0]`` (half 0 is bits 63:0 of
   the row). An entry whose valid bit is clear is a miss (reason 1). Action
   encapsulate continues, action drop gives a drop record, and actions 2 and 3
   give a punt with reason 2.
6. Locator choice. The locator-set row ``set`` holds bounds ``b0`` to ``b7``
   and ``last``. With ``h`` the flow hash bits 5:0, the locator is the lowest
   ``i`` not above ``last`` with ``h <= b_i``, or ``last`` if there is none.
7. RLOC. Row ``base + i`` (modulo 256) of the RLOC table gives the destination
   and source RLOCs.

Table formats
-------------

.. list-table:: Trie slot (16 bits, slot i of a row at bits 16i+15:16i)
   :header-rows: 1

   * - bits
     - field
   * - 15:14
     - kind: 0 empty, 1 child, 2 leaf, 3 treated as empty
   * - 8:0
     - leaf: map-cache entry number (row in 8:1, half in 0)
   * - 5:0
     - child: row of the next level

.. list-table:: Map-cache entry (64 bits, two a row)
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:61
     - action: 0 encapsulate, 1 drop, 2 negative, 3 treated as negative
   * - 60:53
     - locator set (row of the locator-set table)
   * - 52:45
     - locator-status bits, copied to the LISP header
   * - 44:0
     - reserved, written as zero

.. list-table:: Locator-set row (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 6i+5:6i
     - ``b_i``, the highest hash value that locator i serves (i = 0 to 7)
   * - 50:48
     - ``last``, the number of locators in the set minus one
   * - 58:51
     - ``base``, the RLOC row of locator 0
   * - 63:59
     - reserved, written as zero

Weights are cumulative: a set of n locators with weights summing to 64 has
``last`` = n - 1 and ``b_{n-1}`` = 63. A set of eight equal locators has
``last`` = 7 and bounds 7, 15, 23 and so on to 63.

.. list-table:: RLOC row (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - destination RLOC
   * - 31:0
     - source RLOC

Update words
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 159:156
     - table: 0 instance, 1 map-cache, 2 locator set, 3 RLOC, 8 + k trie level
       k; codes 4 to 7 are reserved
   * - 155:148
     - row
   * - 147
     - half, trie words only
   * - 146:128
     - reserved, written as zero
   * - 127:0
     - data

.. list-table::
   :header-rows: 1

   * - table
     - rows used
     - data
   * - instance
     - row bits 3:0
     - bit 31 valid, bits 27:24 network index, bits 23:0 IID
   * - map-cache
     - 0 to 255
     - the whole row, half 1 in bits 127:64
   * - locator set, RLOC
     - 0 to 255
     - bits 63:0
   * - trie level k
     - row bits 5:0
     - half 0: slots 0 to 7 in bits 127:0; half 1: slots 8 to 15

A trie row is written by two words. A half-0 word loads a staging register and
records its level and row bits 5:0, and sets the staging valid bit; a later
half-0 word replaces it. A half-1 word whose level and row bits 5:0 equal the
staged ones writes the
whole row and clears the valid bit. A half-1 word that finds the valid bit clear
or a different level or row is dropped and counted, and the staging register
is left as it was. A core reset clears the valid bit. A word with a reserved
table code is dropped and counted.

Each pipe holds arriving words in a four-entry FIFO and performs them in order.
A word that writes a table takes one lookup slot: in that cycle the pipe
accepts no descriptor and a write marker enters the lookup pipeline. Other
words take no slot. Lookups
accepted before the marker see the old contents of every table, and lookups
accepted after it see the new. A row written by one word is therefore never
seen half old and half new.

Ordering at the top level. A word accepted on ``upd_*`` at edge u reaches all
pipes. In each pipe, lookups accepted at or before edge u see the old contents,
and lookups accepted at or after edge u + 64 see the new, provided that the
pipe's header port was ready throughout and no earlier word was still waiting.
Between the two the order is free, but within one pipe a lookup accepted after
one that saw the new contents also sees them.

``upd_ready`` is low during a core reset and until the configuration has been
loaded after it, and while a word cannot be sent because some pipe's FIFO has
no room.

Punt path
---------

Punt records of pipe k enter an eight-entry FIFO through the pipe's policer.
A record is dropped and counted in the pipe's PUNT_DROPS counter when the
policer has no token or the FIFO is full at the start of the cycle, even if the
arbiter takes its head in that cycle. A round-robin arbiter moves heads of
the FIFOs to the CPU port, one record a cycle at most. It keeps a pointer, zero
after a core reset, and serves the first non-empty FIFO at or after the pointer
in cyclic order, then moves the pointer past the FIFO that it served. A grant
needs a token in the global shaper, the punt enable bit set and room in the CPU
port's two-entry output queue, whose state alone decides the room, so
``punt_ready`` never reaches the arbiter. The global shaper never drops a
record. Records of one pipe reach the CPU port in the order of their lookups.
The CPU port holds a record until ``punt_ready``.

Token buckets. Each bucket has an interval ``I`` and a burst ``B`` from its
register, a token count ``T`` and a cycle count ``C``, both zero after a core
reset. With ``I`` = 0 the bucket is off, never limits, and holds ``T`` and
``C`` at zero. Otherwise ``C`` counts ``clk`` cycles and, in the cycle in which
``C >= I - 1``, returns to zero and makes ``refill`` = 1. A record takes a token
whenever ``T >= 1`` at the start of the cycle, also when the full FIFO then
drops it. Then
``T' = min(T - take + refill, B)``. So a bucket turned on from zero admits
records at one per ``I`` cycles on average, with bursts of at most ``B``.

APB3 registers
--------------

APB3 transfers have a setup phase and an access phase. The access phase ends
at the first rising edge of ``apb_clk`` with ``apb_ready`` high, and
``apb_rdata`` and ``apb_slverr`` are valid then. Addresses are byte addresses
of 32-bit registers; bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x4C495350
     - constant
   * - 0x004
     - ENABLE
     - RW
     - 0x000001FF
     - 7:0 pipe k accepts descriptors (bit k); 8 punt records are sent to
       the CPU port
   * - 0x008
     - UDP_DPORT
     - RW
     - 0x000010F5
     - 15:0 UDP destination port (4341)
   * - 0x00C
     - OUTER_TTL
     - RW
     - 0x00000040
     - 7:0 outer TTL
   * - 0x010
     - GLOBAL_BUCKET
     - RW
     - 0
     - 15:0 interval ``I``, 31:16 burst ``B`` of the global shaper
   * - 0x020 + 4k
     - PIPE_BUCKET k
     - RW
     - 0
     - 15:0 interval, 31:16 burst of pipe k's policer
   * - 0x100 + 0x20k
     - LOOKUPS k
     - RO, core
     - 0
     - header records of pipe k
   * - 0x104 + 0x20k
     - ENCAPS k
     - RO, core
     - 0
     - encapsulated records
   * - 0x108 + 0x20k
     - DROPS k
     - RO, core
     - 0
     - drop records
   * - 0x10C + 0x20k
     - PUNTS k
     - RO, core
     - 0
     - punt records made by the pipe
   * - 0x110 + 0x20k
     - PUNT_DROPS k
     - RO, core
     - 0
     - punt records dropped by the policer or a full FIFO
   * - 0x114 + 0x20k
     - UPD_DROPS k
     - RO, core
     - 0
     - update words dropped by the pipe
   * - 0x118 + 0x20k
     - FIFO_LEVEL k
     - RO, core
     - 0
     - 3:0 records in pipe k's punt FIFO
   * - 0x200
     - PUNTS_SENT
     - RO, core
     - 0
     - records delivered on the CPU port

Reserved bits read as zero and are ignored on writes. Counters are 32 bits,
wrap, count one per event and are cleared only by a core reset. A read of an
unmapped address, or a write to an unmapped or read-only address, completes with
``apb_slverr`` high and has no effect; such a read returns zero.

The configuration registers (RW) live in the APB domain, and the core works on
a copy of all of them, the image. A write updates the register and sends the
whole image to the core; the access completes only when the core has taken it,
so a completed write is in use. Records whose lookups are in flight when the
image changes may carry the old or the new values, but each record is built
from one image, and never from an older image than the record before it on the
same pipe, so its IPv4 checksum always matches its TTL. Status registers
(RO, core) live in the core domain; a read fetches the value from there. Both take a few ``apb_clk`` wait
states. ID and configuration reads take one wait state. After a reset of either
domain, while the core is out of reset and the image is still pending, every
access waits until the core has taken the image.

Reset behaviour
---------------

No port accepts a transfer while the logic behind it is in reset.

Core reset alone. Pipes, update path, punt path, buckets and counters return
to their reset state and all traffic in flight is lost. Pending trie staging
is cleared. Table contents, including the instance table's valid bits, are
kept. A word accepted before the reset may or may not have been performed in
each pipe, so it must be sent again. ``desc_ready``, ``upd_ready``,
``punt_valid`` and ``hdr_valid`` are low from the time the reset takes effect.
When it ends the core first receives the image from the APB registers, then
raises ``desc_ready`` for the enabled pipes and ``upd_ready``: ``upd_ready``
rises first, and ``desc_ready`` of enabled pipe k rises floor(k/2) + 1 cycles
after it. The nonce generators
restart from their seeds. APB registers are not changed.

APB reset alone. The APB registers return to their reset values and ``apb_ready``
stays low during the reset. When it ends the whole image is sent to the core
before any access that is not answered under the rules below completes, so the
registers always show the configuration in use. Traffic continues, on the old
configuration until the new image arrives.

APB accesses while the core domain is in reset, as seen by the APB domain.
A configuration write and a status read complete with ``apb_slverr`` high and
no effect, and the configuration register keeps its value. ID and configuration
reads complete normally. An access that was waiting for the core when its reset
began completes the same way. An access that completed before the reset was
seen returned the value from before the reset, and its write is part of the
image that the core reloads. When both resets are low together and
``apb_rst_n`` ends first, the image stays pending and is sent when the core
reset ends.

Stalls
------

A pipe that cannot place a header record stops its whole lookup pipeline, so
lookups are never reordered or dropped. Punt records, update credits and
counter events are each produced exactly once however long a stall lasts. A
stall of a pipe does not stop the other pipes, except that a full update FIFO
in one pipe holds ``upd_ready`` low for all.

Latency and rate
----------------

Without contention a pipe accepts one descriptor every cycle and returns its
header record 27 cycles after acceptance: a descriptor taken at edge t gives a
record that is valid for the transfer at edge t + 27. A table write costs one
cycle of descriptor acceptance.

Partition ports
---------------

``lisp_pipe`` carries one pipe. Its descriptor and header ports are those of one
pipe of the top level. ``rst_n`` here is synchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - port
     - dir
     - use
   * - ``clk``, ``rst_n``
     - in
     - clock and synchronous reset, active low
   * - ``desc_valid``, ``desc_ready``, ``desc_data[159:0]``
     - in, out, in
     - descriptor port, west edge
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data[319:0]``
     - out, in, out
     - header port, east edge
   * - ``upd_valid``, ``upd_data[159:0]``
     - in
     - update word; the top sends one only while it holds a credit
   * - ``upd_credit``
     - out
     - one-cycle pulse for each word that leaves the FIFO, in the cycle after
       it leaves; a word that writes a table leaves at the edge of its write
       slot
   * - ``punt_valid``, ``punt_data[63:0]``
     - out
     - punt record, valid for one cycle, no ready
   * - ``cfg_udp_dport[15:0]``, ``cfg_ttl[7:0]``, ``cfg_enable``
     - in
     - configuration, held static by the top; ``cfg_enable`` low holds
       ``desc_ready`` low
   * - ``stat_lookup``, ``stat_encap``, ``stat_drop``, ``stat_punt``
     - out
     - one-cycle pulse for each header record transferred, of any action and of
       each action; at most four cycles after the transfer
   * - ``stat_upd_drop``
     - out
     - one-cycle pulse for each dropped update word
   * - ``pipe_id[2:0]``
     - in
     - pipe number, tied by the top
   * - ``scan_en``, ``test_mode``
     - in
     - scan shift enable and test mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan chains

At the partition, the top sends an update word only while it holds one of four
credits for the pipe, so the FIFO never overflows. A write slot's edge is an
edge at which no descriptor is accepted and ``upd_credit`` is high in the
following cycle; lookups accepted before that edge see the old contents and
those after it the new. A pipe drains at least one word every 40 cycles in which
its header port is ready.
