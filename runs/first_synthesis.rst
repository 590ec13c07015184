First synthesis at both levels
==============================

Both levels were synthesised with Yosys (read_slang) on the restricted views at
the SS corner, with flops mapped to DFFHQNx1 of the LVT flavour and all three
flavours offered to ABC. The counts below come from ``flow/count_cells.py`` on
``build/NAME/1_synth.v``. Macros are counted apart from the standard cells, and
the SLVT share is taken over the standard cells.

Partition
---------

The first run used ABC's default delay script. The second is the present flow,
with the mapping script described in the mapping record. The RTL grew by 12
flops between the two runs.

=================  ============  =============
category           first run     present flow
=================  ============  =============
flops              5,546         5,558
clock gates        23            23
buffers            895           934
logic              11,070        11,426
standard cells     17,534        17,941
macros             11            11
LVT share          33.1%         33.4%
RVT share          61.2%         57.9%
SLVT share         5.7%          8.7%
=================  ============  =============

The partition is at about 72% of its 25,000-cell estimate before scan, repair
and the clock tree.

Trie depth
----------

``TRIE_LEVELS`` stays at 8. Each level adds one 64x256 SRAM and one
``trie_level`` instance, which holds 37 flops in this netlist (24 at the root)
besides its slot multiplexer and decode. The logic is not attributable by name
after flattening, so the plan's figure of about 4% of the partition's cells per
level is taken, about 720 cells at the measured size. Nine levels would then
give about 18,700 cells, still 25% below the estimate, while adding an SRAM to
every partition (96 macros against the required 88) and taking the latency to
the bound of 29 cycles. Fewer levels move further from both figures. The
partition's size is recorded as measured and is not padded.

Top
---

The partition is a black box here. The flops are split by instance path: the
punt FIFOs (``u_punt_path...u_fifo``), the two pass-through stages
(``pt_north``, ``pt_out``), the statistics counters (``u_stat_counters``), and
all others, which include the channel slices and the APB registers.

====================  ======
category              cells
====================  ======
FIFO flops            3,960
pass-through flops    1,024
counters              1,618
other flops           3,518
clock gates           115
buffers               1,976
logic                 26,398
standard cells        38,609
partitions            8
LVT share             27.4%
RVT share             63.2%
SLVT share            9.4%
====================  ======

The top is more than twice its 18,000-cell estimate and its bottom-up count of
about 19,500, before any port buffer or repeater is added. Of the logic, 7,100
cells are AO21x1 and 5,836 are INVx1. Most of them form the hold multiplexers of
flops with an enable, because the restricted list has no enable flop and every
clock gate in the top comes from the RTL, and the FIFO read multiplexers. The
planned size is an estimate and stands as measured here. It is neither padded
nor cut.

SLVT stays below the 32% cap at both levels at synthesis. The share after
repair and the clock tree is measured again at each later stage.

Not checked
-----------

The top's counts were taken with the pass-through group matched on the flops'
output names, since synthesis names a flop after the wire that it drives. A
rename of those wires in the RTL moves the 1,024 flops into "other flops"
without an error.
