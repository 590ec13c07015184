Integration
===========

``lisp_engine`` is delivered to chip integration as one hard block of about
300 x 1,150 µm, higher than it is wide, with its pins on all four edges. It
contains the eight ``lisp_pipe`` partitions and the 88 SRAM macros, and uses
every metal layer from M1 to M9, so no chip-level wire may cross it. The
traffic manager's 512-bit bus crosses the block through its pass-through
stages instead, from ``pt_in`` on the north edge to ``pt_out`` on the south
edge.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the block's layout, partitions and SRAM macros included
   * - LEF
     - abstract with the outline, pins and obstructions on M1 to M9
   * - Liberty
     - timing model of the block at SS, TT and FF, one file per corner
   * - netlist
     - the final Verilog netlist, with scan chains stitched
   * - SPEF
     - parasitics of the block's final layout
   * - SDC
     - the block's constraints for ``func`` and ``shift``
   * - pin order
     - every pin with its edge, layer and position
   * - restricted-list check
     - the count of withdrawn cells in every final netlist, which must be zero

The Liberty files contain SRAM arcs that come from the kit's typical views, so
their figures are estimates at every corner. None of these views exists yet.
The make target that builds them is not yet written, and no release has been
made. Until then the block is not signed off.

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and ``apb_clk`` on the north
edge. The two are asynchronous, and every crossing between them is inside the
block. The block has its own clock trees, and its Liberty gives the insertion
delay that the chip's tree must balance against. In ``shift`` both clocks run
at 10 ns.

``rst_n`` and ``apb_rst_n`` are active low and asynchronous. Either may be
asserted alone, and the block synchronises each into its own domain. What each
reset does, and how long it must be held, is given in Interface, Clocks,
resets and transfers and Interface, Reset behaviour. The pass-through bus keeps
flowing through both resets.

Port budgets
------------

The block assumes the budgets given in Specification, Timing budgets. Each is
the share of the core period that lies outside the block for one interface,
counted from the mean clock arrival at the block's port registers. The chip must drive every
input through no more than the equivalent of ``BUFx4_ASAP7_75t_R`` and load
each output with no more than 5 fF, or the budgets must be recomputed.

Scan
----

The block has 152 scan chains of at most 500 flops each, shifted at 10 ns with
``scan_en`` and ``test_mode`` high. Each pipe has 16 chains on ``clk``, in on
the west edge and out on the east edge beside its data. The top has 20 chains
on ``clk`` and 4 on ``apb_clk``, in on the north edge and out on the south
edge. Bit assignments are given in Interface, Top-level ports. In functional
operation ``scan_en`` and ``test_mode`` must be held low. The chain order will
be delivered with the netlist. The simulation that flushes a pattern through
every chain is not yet built.

Power
-----

The block has one ``VDD`` and one ``VSS`` net. Both are brought out on the
block's M9 straps, where the chip must place bump sites at a 50 µm pitch for
each rail (Specification, Power grid). The block's static IR drop is at most
3% of the supply per rail, measured from those sites to any cell. The drop
ahead of the bump sites belongs to the chip. The SRAM powers used for the
analysis are given in Specification, Power grid, and the logic's power comes
from the block's workload simulation.
