Specification
=============

Triller-LISP is the LISP encapsulation engine with map-cache of the fabric
switch. Each of its eight pipes takes one packet descriptor per cycle, finds
the longest-prefix map-cache entry for the descriptor's instance ID and inner
destination address, picks a locator by flow hash and returns the outer IPv4,
UDP and LISP headers to the packet editor. A miss or a negative entry is also
sent to the CPU as a punt record. The block is built on ASAP7 for a 1.1 GHz
core clock.

Ports, record formats, the lookup algorithm, the APB registers and the reset
and ordering rules are specified in the Interface document.

Levels
------

The block has two levels. The partition ``lisp_pipe`` carries one pipe with its
own copy of the tables and is hardened once. The top ``lisp_engine`` places
eight copies of it, pipe 0 at the north and pipe 7 at the south, and adds the
shared logic: the update broadcast, the punt FIFOs with their policers and
arbiter, the APB registers, the clock-domain crossings, the reset synchronisers
and the pass-through bus.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - level
     - copies
     - contents
   * - ``lisp_pipe``
     - 8
     - lookup pipeline, 11 SRAMs, update FIFO and write control, nonce
       generator, punt record, event pulses
   * - ``lisp_engine``
     - 1
     - update input register and credits, punt path to the CPU port, APB3
       registers, configuration and status crossings, reset synchronisers,
       pass-through stages, port buffers

A descriptor enters a pipe on the west edge and its header record leaves on
the east edge of the same partition, so the main data flow runs west to east
inside each partition and never crosses the top. Update words, punt records,
configuration, status, the core reset and the clock travel north and south on
the top's trunk, beside the pass-through bus.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 0.909 ns
     - 10 ns
     - every partition and most of the top
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - APB3 registers in the top, asynchronous to ``clk``

Two modes are timed. In ``func`` the block does its normal work. In ``shift``
both ``scan_en`` and ``test_mode`` are held high by case analysis and every scan
chain shifts at 10 ns. Every clock carries an uncertainty of 27 ps for setup
and 8 ps for hold in both modes.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - corner
     - kit conditions
     - checks
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - TT
     - 0.70 V, 25 C
     - power and static IR drop
   * - FF
     - 0.77 V, 0 C
     - hold

On-chip variation is modelled by a 5% derate, early and late, on cells and
nets. The SRAM macros have typical views only, so they take a 10% derate
instead, and every figure that rests on them is an estimate.

Resets
------

``rst_n`` clears the core domain and ``apb_rst_n`` the APB domain. Each pin
passes a two-flop synchroniser of its own domain and is used synchronously from
there. The APB domain's sits in the north top region. The core domain's sits in
channel 2 with its test-mode multiplexer, every gate of it, since it drives the
reset stages of channels 2, 4 and 6 and the north region in one cycle: from
the north region it was 880 µm from channel 6, and with the multiplexer's first
gate left north its output ran up and back before going south (design review
case T5). ASAP7 scan flops have no asynchronous clear, so
every flop is reset synchronously. Only control state is reset (pipeline valid bits, pointers, counters, state
machines, the trie staging valid bit). Datapath registers, the held-data
registers of both crossings and the pass-through flops have no reset.

The synchronised core reset runs down the trunk to the ``rst_n`` pin of every
partition, and each partition registers it once before its own fan-out. The
tree has the same depth to every pipe, so all eight pipes enter and leave reset
on the same cycle. With ``test_mode`` high each synchroniser and the
partition's reset register are bypassed, so test controls the resets directly
from the pins. The core reset is also synchronised into ``apb_clk`` for the
access rules in Interface, Reset behaviour.

Pipe microarchitecture
----------------------

The lookup pipeline advances as one. It never stalls for a punt and never
reorders. The stages and their cycle counts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - cycles
     - unit
     - work
   * - 1
     - ``pipe_in``
     - input register and skid
   * - 1
     - ``iid_table``
     - 16-entry instance table, 4-bit network index, root address
   * - 2 per level
     - ``trie_level``
     - cycle 1 reads the 256-bit row and multiplexes the 16-bit slot straight
       into a slot register, cycle 2 decodes the slot and drives the next
       level's SRAM address
   * - 2
     - ``map_cache``
     - row read, 64-bit entry select
   * - 2
     - ``loc_select``
     - locator-set read, choice by comparing six hash bits with the eight
       bounds
   * - 2
     - ``rloc_table``
     - RLOC row read
   * - 2
     - ``hdr_build``
     - outer IPv4 with checksum, UDP with hashed source port, LISP with nonce
       and status bits
   * - 1
     - ``pipe_out``
     - output register and two-entry skid

With ``TRIE_LEVELS`` = 8 the trie takes 16 cycles and the pipe 27, which is the
latency in Interface, Latency and rate. Nine levels would take 29 cycles, which
is the bound of the specification, so eight and nine both fit and 6 to 9 levels
can be built with the strides refit to the 36-bit key. Each level adds one
64x256 SRAM and about 4% of the pipe's cells. Only eight levels give the 88
macros of the floorplan.

``flow_hash`` computes the CRC-32 of the 104-bit five-tuple in two registered
stages beside the trie, since the hash is first needed at the locator choice.
The descriptor fields that the header needs (instance ID, length, tag, hash
bits and destination address) travel with the lookup in the side pipeline
``carry``. ``punt_gen`` forms the punt record, and ``nonce_gen`` steps once
for each encapsulated record. A lookup that ends at a leaf or an empty slot
passes its result through the later trie levels without reading their SRAMs.

Stalls and clock gating
~~~~~~~~~~~~~~~~~~~~~~~

The stages are clocked through clock gates (the ``clock_gate`` wrapper around
an LVT ICG of drive x1 or more, test enable on ``scan_en``). One stall signal
closes all of them. It is a register, set from the fill level of the header skid in
``pipe_out``, so the pipeline stops one cycle after the skid starts to fill and
the second skid entry takes the record that arrives in that cycle. The stall
register is replicated by region to limit its fan-out.

Each SRAM is clocked through the clock gate of the stage that captures its
read data. A stall therefore stops the SRAM together with the registers around
it, and the read data on ``rd_out`` holds until the pipeline moves again. An
SRAM clocked freely would sample the next lookup's address during the stall
and hand its row to the stalled lookup.

Every signal that leaves the pipe without a ready (``punt_valid``,
``upd_credit`` and the ``stat_*`` pulses) is qualified by its stage advancing,
so it is sent exactly once however long a stall lasts.

Table writes
~~~~~~~~~~~~

``upd_ctrl`` holds arriving update words in a four-entry FIFO. A word that
writes a table takes one lookup slot: ``desc_ready`` is low for that cycle and a
write marker enters the pipeline in place of a lookup. When the marker reaches
the stage that reads its table, that stage writes the row instead of reading.
Lookups ahead of the marker therefore see the old contents and lookups behind
it the new. The write data is driven on one bus from ``upd_ctrl`` to the write
port of every SRAM and to the instance table, and stays there until the marker
has passed its table, so only one marker is in flight at a time.

A trie row is written from two words through a 128-bit staging register with a
valid bit, level and row (Interface, Update words). Each word that leaves the
FIFO returns one credit pulse to the top.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 18 10 16 36

   * - kit macro
     - size (µm)
     - per pipe
     - wrapper
     - content
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 8
     - ``sram_64x256``
     - one trie level each, 64 rows of sixteen 16-bit slots
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1
     - ``sram_256x128``
     - map-cache, two 64-bit entries a row
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 2
     - ``sram_256x64``
     - one for the locator sets, one for the RLOCs

The macros are single-port and are used without write masks. All their signal
pins lie on the west edge on M4, with ``rd_out`` at the bottom, ``wd_in`` in the
middle and address and controls at the top. A 64x256 macro has its 256 read-data
pins in 12.3 µm, one on every M4 track.

The kit ships no usable simulation model for these macros, so the project
writes one for each under the kit's module and pin names. The models behave as
follows.

* A rising ``clk`` edge with ``ce_in`` and ``we_in`` high writes ``wd_in`` over
  the whole row at ``addr_in``.
* ``rd_out`` changes only at a rising ``clk`` edge with ``ce_in`` high. It then
  shows the row's contents from before that edge, on a write as on a read.
* At every other time ``rd_out`` holds its value.
* The contents start unknown.

``ce_in`` and ``we_in`` are forced low while ``scan_en`` is high, so a scan
shift never writes a table. A stage raises ``ce_in`` only for a lookup
that reads the table or a marker that writes it.

Top
---

Update broadcast. The update port has an input register at the north edge and
a credit counter for each pipe, which starts at four. A word is sent only when
every pipe holds a credit, and ``upd_ready`` is low otherwise. The broadcast
runs down the trunk and the credit pulses return up it, both registered at
every second partition. The credit counters, the trunk registers and the pipes'
FIFOs are all in the core domain and are all cleared by a core reset, so the
reset cannot leave a credit behind.

Punt path. Each pipe's punt record has no ready. It returns north through the
trunk registers into the pipe's eight-entry FIFO in the north region, past the
pipe's policer. The arbiter, the global shaper and the CPU port's output
queue sit beside the FIFOs. Their rules are in Interface, Punt path.

APB and crossings. The APB3 register block is the only logic on ``apb_clk``.
The configuration registers cross to ``clk`` as one image, by a request and
acknowledge handshake with held data, and the core keeps the copy that the
pipes use (``cfg_*``). A status read crosses the same way, with its address
held on the way in and its data held on the way back. Every crossing is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - signal
     - direction
     - scheme
   * - ``rst_n``
     - pin to ``clk``
     - reset synchroniser
   * - ``apb_rst_n``
     - pin to ``apb_clk``
     - reset synchroniser
   * - core reset state
     - ``clk`` to ``apb_clk``
     - two-flop synchroniser
   * - image request, status request
     - ``apb_clk`` to ``clk``
     - two-flop synchroniser
   * - image and status acknowledge
     - ``clk`` to ``apb_clk``
     - two-flop synchroniser
   * - image, status address
     - ``apb_clk`` to ``clk``
     - held data, qualified by the request
   * - status data
     - ``clk`` to ``apb_clk``
     - held data, qualified by the acknowledge

Every crossing path is bounded by a maximum delay of one core period
(0.909 ns), with clock latency ignored and hold not checked. This keeps the
held data settled before the request or acknowledge has passed its two
synchroniser flops.

Pass-through. ``pt_in`` enters a flop stage in channel 2 and a second stage
in channel 6, then leaves on ``pt_out``. The two stages are written as
separate named stages (``u_pt_north`` and ``u_pt_south``, names kept from the
first placement in the north and south regions) so that the flow can place
them apart. They have no reset and no enable.

Partition ties. The eight partitions are copies of one hardened block and are
instantiated without parameter overrides. Each copy's ``pipe_id`` is tied to
its pipe number in the top, and it is the only source of a pipe's identity
(nonce seed, pipe field of the punt record). ``cfg_enable`` of pipe k is high
when the configuration image has been loaded and ENABLE bit k is set.

Scan
----

The design is full scan. Every flop is a scan flop except the synchroniser
flops. Each chain stays in one clock domain, so no lockup latches are needed.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 14 14 24

   * - chains
     - count
     - clock
     - flops (est.)
     - per chain
     - ports
   * - each partition
     - 16
     - ``clk``
     - 5,600
     - 350
     - in on the west, out on the east
   * - top, core
     - 20
     - ``clk``
     - 6,500
     - 325
     - in on the north, out on the south
   * - top, APB
     - 4
     - ``apb_clk``
     - 1,000
     - 250
     - in on the north, out on the south

A chain holds at most 500 flops, so a partition fills about 70% of its chains.
A 256-bit row register in each trie level would raise the partition to 7,600
to 7,900 flops, which is one reason the slot is taken straight from the SRAM
output. In ``shift``
the clock gates are held open by ``scan_en``, the SRAMs are disabled and the
resets come from the pins. The mapping of chains to ``scan_in`` and
``scan_out`` bits is in Interface, Top-level ports.

Cell library
------------

Every step, from synthesis to ECO, works on a restricted view of the kit that
``scripts/restrict_kit.py`` builds at build time. It removes these cells from
every flavour and corner:

* every drive below x1,
* four-input NAND and NOR,
* AOI and OAI cells with a three-input group,
* every SLVT sequential cell.

Fillers and taps stay. Because cells are only removed, the kit's decks apply
unchanged. Every final netlist must contain no withdrawn instance. SLVT cells
may make up at most 32% of the cells at each level. LVT is the base flavour
for flops and the clock tree.

Without half adders, adders map to full adders and plain gates, so the CRC and
the header checksum take more stages than usual.

Timing budgets
--------------

The top's ports are budgeted by interface. A budget applies in both directions
to every port of its interface, a ready included, and counts from the mean
clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - interface
     - ports
     - edge
     - budget in ``func``
   * - descriptors
     - ``desc_*``
     - west
     - 410 ps
   * - headers
     - ``hdr_*``
     - east
     - 365 ps
   * - table update
     - ``upd_*``
     - north
     - 365 ps
   * - punt
     - ``punt_*``
     - north
     - 320 ps
   * - pass-through
     - ``pt_in``, ``pt_out``
     - north, south
     - 455 ps
   * - APB3
     - ``apb_*``
     - north
     - 5 ns on ``apb_clk``
   * - every other port
     -
     -
     - 455 ps

In ``shift`` every port is budgeted at 3.0 ns. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every port sees a 5 fF load.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's port budgets are derived from the top's, since a path that
crosses the partition edge must fit one core period between the top's half and
the partition's half. The top's half is computed for the copy with the longest
top path, because all eight copies share one set of budgets.

* ``desc_*`` and ``hdr_*`` connect through a port buffer in the 5 µm strip to
  the partition's west or east pins. Their partition budget is the top's budget
  plus the delay of that buffer and its wire.
* The north-edge inputs (``upd_*``, ``cfg_*``, ``rst_n``) come from top
  registers in the trunk. Their budget is the register's clock-to-output delay
  plus the longest wire to the partition's pin.
* The north-edge outputs (``punt_*``, ``upd_credit``, ``stat_*``) go to top
  registers in the trunk. Their budget is the longest wire from the pin plus
  the capturing register's setup time.

The figures are set in the partition's constraints (``flow/sdc/lisp_pipe.sdc``)
and its sign-off configuration, and are repeated here with their derivation. The
delays on the top's side are SS figures with the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - partition ports
     - top's side of the path
     - input
     - output
   * - ``desc_*``
     - 410 ps budget, port buffer and strip wire (45 ps in, 65 ps out)
     - 455 ps
     - 475 ps
   * - ``hdr_*``
     - 365 ps budget, port buffer and strip wire
     - 410 ps
     - 430 ps
   * - north edge
     - trunk register (72 ps), one 280 µm segment (126 ps), pin buffer
       (45 ps), rounded up
     - 250 ps
     - 250 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - 455 ps budget, port buffer and strip wire
     - 500 ps
     - 520 ps
   * - every port in ``shift``
     - 3.0 ns budget, rounded up
     - 3.1 ns
     - 3.1 ns

The top's clock tree is balanced against the partitions' insertion delay, so
both halves count from the same mean clock arrival.

That derivation leaves out the clock variation of the top's own path. A port
budget counts from the clock arrival at a register at the mean, and sign-off
derates that reference's clock path late for setup and early for hold, with no
credit for the stretch that it shares with the capturing register. For a path
from a top port into a partition, the top's slack is the partition's own slack
on it, plus the partition's budget less the top's, less the top's port buffer
and wire, less about a tenth of the top's latency to the partition's clock pin
(5% late on the reference, 5% early on the pin): about 65 ps at SS, where that
latency is about 650 ps, and about 45 ps of hold at FF, where it is about
450 ps. Paths from the top's channel registers share the spine with the
partition's clock and are not affected. With the budgets above, a
partition's port path from the west or east edge needs about 45 ps of setup
slack in the partition's own sign-off for the top to meet it, and a delay
cell at the top for hold takes setup from that. The budgets themselves stand;
the partition's ECO gives the paths of the west-, east-edge and scan ports
60 ps of setup slack at SS by sizing their cells, and takes surplus hold
buffers off an input's chain while 40 ps of hold at FF remain
(``flow/eco_port_paths.tcl``). The partition's ECO also gives each input
port 60 ps of hold at FF on every branch that can spare the setup (a hold
buffer at each endpoint of a short branch while the path keeps its 60 ps of
setup after the buffer's 35 ps at SS): an input's hold is set by its shortest
branch, ``hdr_ready``'s by the four statistics registers while its setup is
set by the skid and output registers, so that hold costs the port's critical
path nothing. What hold the top's variation still takes on these ports comes
from delay cells at the top. Those are set at FF, where
each costs about half its SS delay, so a surplus of hold at FF costs twice
as much setup at SS; the top's ECO takes hold buffers off an input's chain
from the port while its setup is under 20 ps and its hold keeps 20 ps, the
partition's own step with the top's figures.

The partition's timing views carry its internal delays at nominal, since
OpenSTA's ``write_timing_model`` leaves ``set_timing_derate`` out of the arcs
that it writes, while the top derates only its own cells and nets. A top run
on the views therefore reads each port arc short by 5% of the partition's
internal path and clock latency behind that pin, about 30 to 35 ps on the
west- and east-edge ports; flat timing applies the derates throughout and
judges those paths. The port-path margin above does not yet include that
share (design review case T3). Sizing alone cannot give it on ``hdr_ready``,
which selects the next word of 640 registers, each through a gate of its own
behind one shared tree: sized path by path to 95 ps in a trial, the gates'
added load slowed the shared tree, and the worst path fell from +61.0 to
+48.4 ps (runs/lisp_engine_sixth_views.rst).

SRAM margins
~~~~~~~~~~~~

The SRAM clock pins are scheduled ahead of the registers around them (see
Clock trees). The lead helps the read path and costs the address and write
path. The figures below are for SS and rest on the typical SRAM view, so they
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - term
     - read path
     - address path
   * - period
     - 909 ps
     - 909 ps
   * - setup uncertainty
     - −27 ps
     - −27 ps
   * - SRAM clock lead
     - +90 ps
     - −90 ps
   * - SRAM clock to ``rd_out``, 218 ps with 10% derate
     - −240 ps
     -
   * - SRAM input setup, 50 ps with 10% derate
     -
     - −55 ps
   * - scan flop clock to output
     -
     - −70 ps
   * - scan flop setup
     - −30 ps
     -
   * - left for logic and wire
     - 702 ps
     - 667 ps

The read path carries the 16:1 slot multiplexer from the pin bank into the
slot register. The address path carries the slot decode and the next row
address to the next level's SRAM.

The SRAM views give a 50 ps input hold at every corner. At FF a lead of 50 ps
plus a flop's clock-to-output of about 30 ps gives about 80 ps against at most
63 ps (the 50 ps hold with its 10% derate, plus 8 ps uncertainty). The lead is
a means to one rule, which is the one that is checked: every SRAM data,
address and control input meets hold at FF on the extracted parasitics with
no hold buffer on its net. A smaller lead is accepted where the logic and wire
in front of a pin make up the difference, as on the locator and RLOC SRAMs,
whose inputs pass through the hash selection and the slot decode.

Floorplan
---------

The outline below is an estimate. It is fixed at RTL freeze from the measured
cell area at 54% partition utilization.

Partition size
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 18

   * - item
     - size
     - count
     - area (µm²)
   * - ``fakeram7_64x256``
     - 33.25 x 46.80 µm
     - 8
     - 12,449
   * - ``fakeram_256x128``
     - 16.72 x 84.00 µm
     - 1
     - 1,404
   * - ``fakeram_256x64``
     - 16.72 x 42.00 µm
     - 2
     - 1,404
   * - macros
     -
     - 11
     - 15,258
   * - standard cells after scan, tree and repair (est.)
     -
     - 25,000
     - 5,000
   * - total placed
     -
     -
     - 20,258

The cell area assumes 5,600 scan flops at 0.36 µm² (about 2,040 µm²) and about
0.15 µm² for each other cell, buffers of the clock tree and of repair
included. At 54% the partition needs 20,258 / 0.54 = 37,500 µm². The height is
set by two trie SRAMs stacked north to south (93.6 µm) plus a 36 µm band for
the side pipeline, so the partition is 130 µm high and 290 µm wide
(37,700 µm², 53.7%).

Across the width, each trie cluster takes two SRAM widths (66.5 µm) plus its
logic channel. With 15 µm channels the two trie clusters take 163 µm and the
third cluster (two columns of 16.72 µm) 48 µm, which leaves about 79 µm for the
input logic at the west edge, the header logic at the east edge and the gaps
between clusters.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``81c17a8``. The routed partition after its ECO
(the ECO run of the partition's sign-off record) gives the measured areas
below. The core keeps its height of 127.71 µm, which the stacked trie SRAMs
and the side band set, so only the width follows from 54% utilization.

.. list-table::
   :header-rows: 1
   :widths: 50 18

   * - item
     - area (µm²)
   * - 26,044 standard cells after scan, tree, repair and ECO
     - 3,889.0
   * - tap cells
     - 166.7
   * - 11 SRAM macros
     - 15,257.8
   * - total placed
     - 19,313.5
   * - core at 54% (19,313.5 / 0.54)
     - 35,766

The core is 35,766 / 127.71 = 280.1 µm wide. With the 0.54 µm margins the
partition is 281.2 x 130.0 µm (core 280.12 x 127.71 µm, 35,774 µm², 54.0%).
With its two 5 µm port-buffer strips the top's die becomes 291.2 x 1,167 µm,
4.01 times as high as wide, with the north region of 45 µm from the table
below. The estimate of 290 x 130 µm gave 52.3% on the
routed partition, inside the 3% tolerance of the utilization check, and the
databases of the first full pass keep it. The next pass builds the frozen
outline.

Die size
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 18 18

   * - item
     - width (µm)
     - height (µm)
   * - eight partitions, stacked
     - 290
     - 1,040
   * - seven plain channels of 10 µm
     -
     - 70
   * - north top region
     -
     - 45
   * - south top region
     -
     - 12
   * - port-buffer strips, west and east, 5 µm each
     - 10
     -
   * - die
     - 300
     - 1,167

The die is about 300 x 1,170 µm, close to four times as high as wide. The
north region was first planned at 30 µm. On the 291.2 µm die it held 65.7% of
its area in cells after placement, and once the clock tree's hold buffers
were added 1,538 of its gcells were over capacity at global route, while the
channels and the south region stayed sparse, so it was raised to 45 µm. A
channel may grow to 12 µm if the top's cells need it, and carries no logic
other than trunk registers, repeaters and clock taps. The north region holds
the APB block, the update input, the punt FIFOs, policers, arbiter and shaper,
the CPU port and the synchronisers. The pass-through stages sit in channels 2
and 6 (see Pass-through legs), and the south region holds only port buffers.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

Data flows west to east. The descriptor input, the instance table and the CRC
sit at the west edge. The eight trie SRAMs form two clusters of four, each
around a vertical logic channel. In a cluster two SRAMs face the channel from
each side, one against the north edge and one against the south edge. The west
pair is mirrored (MY) so that its pins face east. Of each facing pair, one SRAM
is also flipped vertically, so that the two read-data banks lie at opposite
ends of the channel and do not share M4 tracks. The trie levels follow the path
around each cluster, levels 0 to 3 in the west cluster and 4 to 7 in the east
one.

The slot multiplexer of each SRAM is placed against its read-data bank, and
keep-outs hold other logic away from the pin areas. The map-cache SRAM and the
two 256x64 SRAMs form a third cluster east of the trie, around a channel of
their own with their pins facing it. Header build and the output register sit
at the east edge. A horizontal band through the middle of the trie clusters
carries the side pipeline. The 84 µm map-cache SRAM blocks the middle of the
third cluster, so the band passes through that cluster's channel.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 56 18

   * - edge
     - layer
     - partition pins
     - count
   * - west
     - M4
     - ``desc_*``, ``scan_in``
     - 178
   * - east
     - M4
     - ``hdr_*``, ``scan_out``
     - 338
   * - north, centred
     - M5
     - ``clk``, ``rst_n``, ``upd_*``, ``upd_credit``, ``punt_*``, ``cfg_*``,
       ``stat_*``, ``pipe_id``, ``scan_en``, ``test_mode``
     - 264

A 130 µm edge offers 2,700 M4 tracks and the north edge 6,000 M5 tracks, so
pin density is not a limit. The partition routes signals on M1 to M5. The top
routes signals on M1 to M7 and uses M8 and M9 for power.

The top's pins follow the data. Pipe k's descriptor pins and scan inputs lie on
the west edge beside partition k, its header pins and scan outputs on the east
edge beside it, in pipe order, each across from the partition pin that it
reaches, on the nearest free M4 track. APB, update, punt, ``pt_in``, ``clk``,
``rst_n`` and the top's scan inputs are on the north edge, ``pt_out`` and the
top's scan outputs on the south edge. The top's chains are stripes of equal
flop count from west to east, one set per clock domain, each entering at the
north edge and leaving at the south edge. The floorplan gives the k-th of a
domain's n chains its scan input and scan output at (k + 1/2)/n of the die
width, with the other pins of those edges evenly between them in name order;
since a stripe's first flop lands where that domain's flops are placed, the
tree stage then moves each top scan input to the free M5 track of the north
edge nearest its chain's first flop, and each top scan output to the free M5
track of the south edge nearest its chain's output driver, before the port
buffers are placed at them. Those ports carry nothing before the stitch.

Top routing
~~~~~~~~~~~

A vertical trunk down the centre on M7 carries the update broadcast, the credit
returns, the punt returns, configuration, status, the reset and the clock
spine. The 512-bit pass-through bus runs on M7 in a band of its own. Both use
about 1,250 of the 4,690 M7 tracks across the die. Repeaters and trunk
registers are placed only in the channels and the top regions, because the
partitions are hard, so a repeated wire has one repeater in each channel that
it crosses. The routed second pass measured about 137 ps for such a hop of
140 µm at SS (BUFx16f repeaters), about 1 ps/µm, against the 120 ps per
280 µm first planned.

Pass-through legs
~~~~~~~~~~~~~~~~~

Channel k (1 to 7, north to south) is centred 40 + 140k µm from the north
edge. The first pass-through stage sits in channel 2 and the second in
channel 6, so the input leg from ``pt_in`` and the output leg to ``pt_out``
each take two hops and the middle leg four. The table gives each leg's budget
at SS against the 909 ps period. OCV is the 5% derate on the clock path of a
stage band below the spine's split, about 90 ps. The port budget of 455 ps
counts from the mean clock arrival at the port registers. The channel 2 band is
clocked X ps late and the channel 6 band Y ps early.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - term
     - input leg
     - middle leg
     - output leg
   * - port budget outside the block
     - 455 ps
     -
     - 455 ps
   * - clock-to-output of the launching stage
     -
     - 72 ps
     - 72 ps
   * - port buffer
     - 45 ps
     -
     - 20 ps
   * - repeater hops at 137 ps
     - 274 ps
     - 548 ps
     - 274 ps
   * - setup of the capturing stage
     - 20 ps
     - 20 ps
     -
   * - setup uncertainty
     - 27 ps
     - 27 ps
     - 27 ps
   * - OCV of the bands' clock paths
     - 90 ps
     - 90 ps
     - 90 ps
   * - band offsets
     - −X
     - +X+Y
     - −Y
   * - margin at 137 ps a hop, X = Y = 0
     - −2 ps
     - +152 ps
     - −29 ps

Each band's own spread must stay under 15 ps and the port-register skew
limit is 45.45 ps, so X + Y is at most about 30 ps, and X = Y = 15 ps is
used. The input leg then has about 13 ps, and the output leg still misses by
about 14 ps at 137 ps a hop. The port-leg hops therefore need repeaters of at
most about 125 ps per 140 µm, which the faster repeaters and the wider M7
spacing of the port legs must give.

Each hop's repeater stands in a channel. A repeater that the repair puts over
a partition moves to the nearer channel whenever its nets reach past the
partition's north or south edge; only cells whose nets stay beside the
partition, such as the side ports' buffers and delay cells, go to the 5 µm
port-buffer strip at its west or east edge. In the strip, the bits nearest
the west edge were routed down on M3 at 3 to 4 kΩ a hop against 1.9 kΩ on M7
and missed setup by up to 65 ps (design review case T4).

On M7 a hop of about 138 µm has about 27 fF, of which about 19 fF couples to
the wires on the next tracks. A non-default rule with a free track on each
side of the port legs' long hops, as on the spine, was tried: the first
global route with it ran out of room and took the rule off hop nets and off
the clock trunk one at a time (GRT-0273), so the legs keep minimum spacing.

The bands' offsets are set on the placement estimate of the tree, and the
routed channel bands stand earlier against the north region, which holds
most registers and so sets the mean, than that estimate: 14.2 ps in channel
2, 20.7 ps in channel 4 and 25.5 ps in channel 6 on the top routed with the
spine rule (design review case T6). The tree therefore sets channel 2 at
+29 ps, channel 4 at +21 ps and channel 6 at +10 ps on the estimate, so that
the routed bands stand at X = 15 ps late and Y = 15 ps early.

Clock trees
-----------

Partition. One tree is built from ``clk`` at the centre of the north edge, with
its wires on M5. The SRAM clock pins hang on the register tree behind their
stage gates rather than on a tree of their own. They are scheduled at least
50 ps ahead of the registers that launch into them at FF, which is about 90 ps
at SS. The lead is set at FF because the SRAM views are typical only, so their
50 ps input hold does not shrink at the fast corner, and a lead set at SS would
shrink to about 28 ps there. It covers hold on the 2,398 SRAM data, address and
control inputs of a partition without a buffer on each.

Each SRAM has a gate of its own beside its clock pin, fed by a buffer at the
tap that gives the lead. A feed longer than 100 µm has a repeater of the same
cell every 100 µm, because the map-cache SRAM's 178 µm feed from the clock port
reached its gate with 0.53 ns of slew. After each hold repair before routing,
an SRAM input that a hold buffer drives through buffers alone is moved ahead of
that hold buffer.

Wide leaf nets are split into groups of at most 30 µm, each behind a buffer of
its own. A group that holds port registers is hung on the net of its branch
that brings it nearest the port registers' mean latency, and the groups are
judged again after each change, because groups hung on a stage gate's output
slow that gate. A stage gate that drives such a group is an ICGx4.

Top. A spine runs from ``clk`` down the centre on M7, with a tap buffer in each
channel and in each top region. A tap drives the clock pin of the partition
south of it and the registers of its own channel. The top is balanced against
the partitions' insertion delay as their timing views give it. ``apb_clk``
drives only the north region and has a small tree of its own there.

The trunk from ``clk`` down to the spine's root and the branch from the root
back up to the north bands cover the same stretch of the die. Their repeaters
stand 4 µm apart in x, the trunk's to the west, and every spine net is routed
under a non-default rule that leaves a free track on each side on M4 to M7
(0.072 µm spacing on M4 and M5, 0.096 µm on M6 and M7). On one line and at
minimum spacing, the two took neighbouring M7 tracks, and coupling to each
other and to the broadcast and pass-through wires beside them (about 16 to
18 fF a neighbour on a 140 µm hop, against 5 to 15 fF to ground) made the
routed spine about 200 ps slower at SS than the global-route estimate on which
the tree was balanced, and spread the partitions' clock pins over 111 ps.

Power grid
----------

The partition has M1 and M2 rails along the rows and M5 straps across them and
over the SRAMs, whose supply pins are M4 stripes. Its supply pins are the M5
straps. The top joins them from an M8 and M9 mesh through via stacks and is
fed at bump sites on its M9 straps, at a 50 µm pitch for each rail. The
291.2 x 1,167 µm die offers 6 x 23 = 138 sites per rail (see Top power grid).

Static IR drop is shared between the levels, since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - level
     - share
     - at 0.70 V (TT)
   * - partition, from its M5 pins
     - 1.0%
     - 7 mV
   * - top, from the bump sites to the partition pins
     - 2.0%
     - 14 mV
   * - together, per rail
     - 3%
     - 21 mV

The SRAM power at full rate is taken from the table below. A partition's
SRAMs draw 19.8 mW and the die's 158.4 mW, about 226 mA at 0.70 V or 1.6 mA per
bump site. The logic's share comes from the activity of the workload run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 20

   * - macro
     - power each
     - per pipe
     - per pipe total
   * - ``fakeram7_64x256``
     - 1.8 mW
     - 8
     - 14.4 mW
   * - ``fakeram_256x128``
     - 2.4 mW
     - 1
     - 2.4 mW
   * - ``fakeram_256x64``
     - 1.5 mW
     - 2
     - 3.0 mW

Top power grid
~~~~~~~~~~~~~~

The top feeds every partition's M5 supply pins and its own rows from bumps on
its M9 straps. It has M1 and M2 rails along its own rows, M5 straps across
them in the regions, channels and edge strips, an M8 mesh over the whole die,
and M9 straps in groups under the bump columns. Via stacks from M8 down to M5
join the mesh to the partitions' straps and to the top's own M5 straps. The
top routes signals on M1 to M7, so no power strap lies on M6 or M7, and those
layers hold only the landings of the stacks.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 16 48

   * - layer
     - direction
     - width (µm)
     - pitch (µm)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails of the top's rows
   * - M5
     - vertical
     - 0.12
     - 4.32
     - straps of the north and south regions, the channels and the edge
       strips, joined to the rails, the same pitch as the partition's own
   * - M8
     - horizontal
     - 0.6
     - 2.222 per rail
     - mesh over the whole die, VDD and VSS alternating, stacks to every M5
       strap that each strap crosses
   * - M9
     - vertical
     - 2.0
     - 50 per group
     - six straps of each rail at a 3.2 µm pitch under each bump column,
       the VDD group beside the VSS group
   * - V5 to V7
     -
     - 
     -
     - one stack at each crossing of an M8 strap with an M5 strap of its net,
       7 V5, 7 V6 and 8 V7 cuts in one column, M6 landing 0.534 µm high

Supply current
^^^^^^^^^^^^^^

The whole die draws 581.3 mW at the workload's activity (second pass on the
routed partition's views, sign-off run). Each partition counts with its own
sign-off run's 66.57 mW, which includes its SRAMs at full rate, so the eight
partitions draw 532.6 mW and the top's own cells 48.7 mW. The sign-off
configuration of the top lists no SRAM power of its own, since the SRAMs are
inside the partitions.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - load
     - power
     - current at 0.70 V
   * - one partition
     - 66.57 mW
     - 95.1 mA
   * - eight partitions
     - 532.6 mW
     - 760.8 mA
   * - the top's own cells
     - 48.7 mW
     - 69.6 mA
   * - die
     - 581.3 mW
     - 830.4 mA

Static IR analysis treats a partition as one instance. Its current is shared
among its supply pin shapes, the 66 M5 straps of each rail, and is drawn at the
middle of each strap. A partition therefore loads the grid as a line of 1.44 mA
points along its middle, 64.94 µm above its lower edge, one point every
4.32 µm on each rail, and the drop that counts for the partition is the one at
those points. The mesh is sized for that line and not for a spread load.

Feed at the bumps
^^^^^^^^^^^^^^^^^

Each rail has a bump every 50 µm along each bump column, six columns across the
die and 23 rows, so 138 sites a rail and 6.0 mA a site. VDD bumps sit 25 µm
from the south edge of the die plus multiples of 50 µm, VSS bumps 25 µm above
them. Sign-off holds each point of the bump file at the supply as a square of
its strap's width. The bump file (generated from the floorplan by the bump
sites script) gives a point on each of the six straps of a group at the bump's
row, so each site feeds at six points of about 1.0 mA, which stands for the
pad's contact with the straps under it. Fed at one point a site, on the strap
nearest the group's middle, the drop is 1.5 mV higher, and both figures are
given below.

Drop budget
^^^^^^^^^^^

The top's share of the static drop is 2.0% per rail, 14 mV at 0.70 V, from
the bumps to the partitions' M5 pins (Specification, Power grid).

At the middle of a partition strap the nearest stack of the same rail lies
0.26 µm from the point, and the next one 1.37 µm on the other side. With the
kit's resistances (M5 0.463 Ω a square, V5 11.8 Ω and V6 and V7 8.2 Ω a
cut), the first path is 1.0 Ω of M5 and 3.9 Ω of stack and the second 9.2 Ω,
3.2 Ω together, so the 1.44 mA of a strap drops 4.6 mV before it reaches M8.
At an 8 µm pitch of M8 the same point can lie 4 µm from a stack, which is
15 Ω of M5 on each side and more than the whole share, so the mesh is made of
narrow straps at a fine pitch instead. The pitch of 140/63 µm repeats with the
140 µm pitch of the partitions, so the middle of every partition lies between
a VDD and a VSS strap and both rails see the same 0.26 µm.

The M9 share follows from the drop with four, six and seven straps a group
(11.9 mV at six). A fit of the form a + b/n to the three gives 5.8 mV that does
not depend on the M9 width (stacks, M5 and the M8 mesh) and 5.9 mV at six
straps. The worst partition is the one whose middle lies furthest from the
bump rows of a rail: pipe 4 on VDD (22 µm below and 28 µm above its rows) and
pipe 7 on VSS.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part of the path (VDD, middle of pipe 4, estimate)
     - drop
   * - M9 from the bump rows to the partition's middle, six straps a group
     - 5.9 mV
   * - M8 mesh, stacks and partition M5 to the strap middles
     - 5.8 mV
   * - total, fed at the six straps of each site
     - 11.9 mV (1.69%)
   * - one point a site in place of six
     - +1.5 mV
   * - total, fed at one point a site
     - 13.4 mV (1.92%)

The busiest stack carries 0.53 mA in the analysis below, a third of one strap
middle's current, so one stack on a crossing is enough, and a 0.6 µm strap
holds no more than one.

Tracks taken by the stacks
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each stack lands 0.046 to 0.054 µm wide and 0.534 µm high on M6 and
0.032 µm wide on M7, at the x of its M5 strap. The grid tracks script counts
the tracks whose wire would meet a grid shape at its spacing, over partition 0,
in channel 1 and in the north region.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 22 22

   * - area
     - layer
     - tracks
     - meeting a stack
     - share of track length
   * - over a partition
     - M7
     - 4,394
     - 260 (5.9%)
     - 1.8%
   * - over a partition
     - M6
     - 2,031
     - 1,132 (55.7%)
     - 1.9%
   * - channel 1
     - M7
     - 4,532
     - 272 (6.0%)
     - 1.3%
   * - channel 1
     - M6
     - 156
     - 88 (56.4%)
     - 1.4%
   * - north region
     - M7
     - 4,532
     - 272 (6.0%)
     - 1.8%
   * - north region
     - M6
     - 686
     - 387 (56.4%)
     - 1.9%

The M7 stacks stand on the x of the partition's straps, so the M7 tracks that
they take are the same 260 as with the earlier grid. Over a partition
4,134 M7 tracks run free from edge to edge against about 1,300 that the
pass-through bus (512), the update broadcast (160 data bits, valid and the
credits) and the punt returns (65 bits a pipe, seven pipes over partition 0)
need, with configuration and status. On M6 899 tracks cross a partition
without meeting a landing, and the others are free between landings 4.32 µm
apart, which is enough for the bus's jogs. The stacks take 1.9% of the M6
length in the north region against 0.2% before.

Results
^^^^^^^

Figures from analyze_power_grid with sign-off's resistances, each partition at
66.57 mW and the top's 48.7 mW shared over its legalised global placement by
cell area. They rest on the partition's placed abstract and on its power from
the typical-only SRAM views, so all of them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - grid
     - feed
     - VDD
     - VSS
   * - earlier grid (M8 1.6 µm at 25 µm, one M9 strap a rail)
     - one point a site
     - 9.48%
     - 8.17%
   * - this grid
     - six straps of each site
     - 1.69%
     - 1.67%
   * - this grid
     - one point a site
     - 1.92%
     - 1.93%

The worst top cell reads 1.27% on VDD (1.65% fed at one point a site), at the
north edge of the north region. The kit's DRC deck on the grid alone, on 180
windows of 10 µm in six bands across the die, finds no marker in any rule
that stock blocks do not break. The 0.511 µm gaps between M8 straps break the
deck's M8.S.8, which stock blocks break too and which sign-off does not judge.

Size
----

The cell counts below are estimates. They guide the floorplan and the size
check, and the design is never padded or cut to meet them.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - item
     - cells (est.)
   * - one partition
     - 25,000
   * - top, planned
     - 18,000
   * - block, planned (8 x 25,000 + 18,000)
     - 218,000
   * - top, counted bottom-up
     - 19,500

The bottom-up count of the top is made of about 5,500 port buffers, 4,100
punt FIFO flops, 1,000 pass-through flops, 2,700 repeaters and 6,000 other
cells. It exceeds the planned 18,000, and the first synthesis of the top will
show by how much. If it confirms the excess, the planned size is corrected.

Open points
-----------

* The partition's port budgets rest on estimated wire and buffer delays until
  the top is placed and routed.
* The partition's port budgets do not carry the top's clock variation
  (Partition budgets); the margin for it comes from the partition's ECO, and
  its figures (60 ps of setup, 40 ps of hold kept) rest on the top's
  global-route estimate and one routed top until the top is signed off on
  those views; the views' missing derates (design review case T3) are not
  covered yet.
* The outline, the channel widths and the cell area are estimates until RTL
  freeze.
