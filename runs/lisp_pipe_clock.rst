Partition: clock-pin slew and the SRAM clock feeds
=================================================

The first whole sign-off run on the routed partition (``lisp_pipe_signoff.rst``)
read 374 ps of clock-pin slew at TT against 60 ps on 155 register clock pins,
and port-register skew up to 79 ps against 45 ps on the same cluster. All
figures below are from ``scripts/clock_report.tcl`` on the partition after the
tree and before routing (placement parasitics, clock wires on M5), so they are
estimates; the SRAM figures rest on typical-only SRAM views.

Causes
------

Two separate faults gave the slew. Each SRAM's clone of its stage gate was
hung on a tree net with its whole wire to the SRAM, up to the root, so a leaf
net carried a long extra wire. The clone is now fed by a buffer placed beside
the tap's driver (``sram_clock_feed_N``), and where the tap is the clock port
the buffer stands by the port. Where no tap gives the lead that is asked for,
the tap with the largest lead is kept, not the last one tried.

With the feeds in place the report still read 158 ps at SS on 69 pins. The
tree builder had left a few leaf nets with registers far apart: the map-cache
stage's gate also clocks the punt record registers 130 um away, and the
ungated port registers (``desc_ready``, ``upd_credit``, ``hdr_valid``,
``stat_*``) hang on two level-one nets. The tree step now splits every leaf
net with a register clock pin over 55 ps at SS into groups of at most 30 um,
each behind a buffer halfway between the net's driver and the group.

Cloning the clock gates for registers more than 80 um apart was tried as
well. It cured the slew too, but the clones sat as sinks of the main tree with
their own trees below them, so skew at SS rose to 106 ps, and after global
route the hold repair stopped at -67 ps at FF on the update bus registers,
whose clone arrived 130 ps after the registers that launch into them
(``RSZ-0064``). The clones were dropped.

Results
-------

==========================================  ============  ============  ============
after the tree, placement parasitics        feeds only    gate clones   split leaves
==========================================  ============  ============  ============
clock-pin slew, worst at SS (ps)            158.4         53.9          67.4
clock-pin slew, worst at TT (ps)            152.9         not recorded  64.6
register pins over 60 ps at TT              59            0             8
skew at SS (ps)                             64.4          105.8         87.3
SRAM lead, worst at FF (ps)                 22.2          -9.5          22.2
hold buffers at the tree                    4260          3711          4341
hold after global route and repair (ps)     not run       -67.1         see below
==========================================  ============  ============  ============

The split leaves, without gate clones, were taken forward to routing. Eight
register clock pins of the map-cache stage's punt record registers are still
over 60 ps at TT, by at most 4.6 ps.

Not checked
-----------

The SRAM lead of at least 50 ps at FF is not met by any of these trees on the
RLOC SRAM, whose launching registers are the earliest in the tree; hold at its
inputs is left to repair.
