Top: second pass on the routed partition's views
=================================================

The first pass (runs/lisp_engine_first_pass.rst) left three causes that its
sign-off run pointed at: the top was built on the partition's views after its
tree, whose LEF and latency differ from the routed partition's; the 30 um
north region was over routing capacity once the tree's hold buffers were in;
and the unrepeated 420 um branch of the clock spine reached the north band
400 ps late on the routed top. The second pass changes all three at once,
since each is a fix in its own stage (commit ``9c48bb7``):

- the top reads the routed partition's LEF and Liberty (``BLOCK_VIEW_DIR``),
  which sign-off and flat timing read too;
- the north region is 45 um high, so the die is 291.2 x 1,167 um, 4.01 times
  as high as wide (doc/spec.rst, "Die size"), and the bump sites were
  generated again (``make bumps``, 138 a rail);
- every branch of the clock spine gets a repeater at each band centre that it
  passes (``flow/top_cts.tcl``).

The partition's databases are those of the routed pass at ``3be7833``. Timing
before routing uses estimated parasitics and the partition's views rest on
typical-only SRAM views, so the figures before the routed database are
estimates. Top stages ran at seven threads, the detailed route at fourteen.

Placement
---------

Global and detailed placement with the electrical and setup repair took
about 17 minutes::

    fence north       35396 cells   5486.3 um2  43.1%
    fence south        2088 cells    271.6 um2   8.6%
    worst slack max -296.80
    tns max -90574.38

The north region holds the same cells as before (5,486 um2) at 43.1% of its
area instead of 65.7%. The placement estimate reads 66 ps worse than the first
pass's -230.3 ps; its worst paths were not read in this pass.

Clock tree and repair
---------------------

With the repeaters the bands and the partition pins arrive about 110 ps
earlier than in the first pass, before the pads that set the lead::

    cts: tree built: band means 1024.4 - 915.4 - 912.8 - 878.5 - 912.0 ps, partition pins 841.2 884.2 823.9 865.5 822.7 864.4 792.1 783.9 ps
    cts: bands from 1265.4 to 1283.3 ps, partition pins from 876.5 to 897.3 ps, lead 368.1 to 406.8 ps against 380

The first repair's legalisation stopped twice with DPL-0036 on the same 43
hold buffers. The database that the stage now keeps on such a failure
(``4_cts_unlegalised.odb``) showed them all at y = 1,165.8 to 1,166.6 um,
beyond the core's top edge, in the chains of hold buffers that repair had put
at the pins of the top's own ``scan_in`` ports on the north edge. Outside the
core they joined no fence, and the north fence, an exclusive region across
the whole core width, kept them out. The repair now moves such cells to the
core's edge before the fences are assigned (``move_into_core`` in
``flow/cts_repair.tcl``). A second change, made before the cause was known,
moves a hold buffer that repair puts over a partition's side edge into the
port-buffer strip rather than up or down into a channel
(``flow/top_fences.tcl``); it stays, since it shortens those moves::

    [INFO RSZ-0032] Inserted 11592 hold buffers.
    cts: 66 cells moved into the core
    cts: after repair, setup with scan_en low      worst slack max -137.38, tns max -33225.72
    cts: after repair, hold with scan_en free      worst slack min -40.71

.. list-table::
   :header-rows: 1

   * - after the tree's repair
     - first pass
     - second pass
   * - setup, SS
     - -379.7 ps
     - -137.4 ps
   * - hold
     - -55.8 ps
     - -40.7 ps
   * - hold buffers
     - 12,680
     - 11,592

Global route
------------

The same stage as in the first pass (ten congestion iterations, no repair)
routed the die with no gcell over capacity: the router wrote no congestion
report, where the first pass had 1,538 gcells over in the north region::

    global_route: after the route, setup with scan_en low   worst slack max -67.59, tns max -3628.31
    global_route: after the route, hold with scan_en free   worst slack min -14.78

.. image:: lisp_engine_routed_views_grt.png

The picture (the global-routed database: partitions in blue, the top's cells
in orange and blue) shows the north region with room left at its east end,
and sparse channels.

Detailed route
--------------

The route ran unbounded to the partition's bound of 16 end iterations
(``ROUTE_END_ITER``) at fourteen threads, 79 minutes and a peak of 16.8 GB.
The violations after each iteration::

    35420 9488 7563 639 343 219 182 165 140 29 3 2 2 8 1 1 1

One Metal Spacing marker on M3 is left, between the punt return net
``g_pipe[4].g_hop[0].u_slice.punt_data_out[13]`` and VSS in the north region
(162.9, 1130.7 um). The first pass had 164,592 after two iterations. Fill
placed 158,805 filler and decap cells, and the GDS was streamed with the
partition's GDS merged in (138 MB, 194 cells).

GDS merge
---------

A count of the merged cell in KLayout showed that the GDS stage had never
merged the partition's layout properly: its copy of shapes through a cell
mapping dropped the instances of every cell that the layout already held, so
the ``lisp_pipe`` cell of both passes' GDS kept 2,552 of the partition's
434,447 instances and none of its standard cells. That was the cause of the
first pass's LVS failure ("lisp_pipe is not drawn as in its library"). The
stage now reads the partition's GDS into the layout with its cells
overwriting those of the same name, and stops unless the merged cell holds as
many instances as the partition's own top cell::

    gds: lisp_pipe taken from build/lisp_pipe/6_final.gds, 434447 instances
    gds: build/lisp_engine/6_final.gds written, 219 cells

Sign-off run
------------

``signoff run signoff/lisp_engine.toml`` with every check but drc (own
``--out``, 29 minutes at eight jobs), and lvs and drc in a run of their own
on the GDS with the merge fixed::

    SIGNOFF FAIL lisp_engine (not signed off): 19 passed; failed: macros; open: gatesim, routing, ir, lvs, slack,
      clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: drc, record
    FAIL  macros       7 of 8 items passed        (nothing fails under the pending row)
    FAIL  lvs          7 of 8 items passed        (nothing fails under the pending row; the GDS with the merge fixed)

So macros and lvs pass, and their rows were removed; lvs traces the metal
and vias to the cells' pins, since the kit has no LVS deck. The drc run (fourteen
jobs, 22 minutes) drew 702 of the die's 3,510 windows::

    OPEN  drc          3 of 4 items passed, 1293 s
        fail rule/M6.W.2: 1112 of 'Max. vertical width of M6 : 640nm' at (162.84, 1131.08) in lisp_engine, ...
        note: 229361 markers lie in 16 rules that stock blocks break too, and are not judged

The M6.W.2 markers were not traced to their shapes in this pass; the first
lie in the north region, where the grid's via stacks from M8 to M5 land on
M6 beside the top's own wires.

.. list-table::
   :header-rows: 1

   * - check
     - first pass (1,152 um die)
     - second pass (1,167 um die)
   * - routing
     - 50,030 shorts, 78,284 markers
     - 0 shorts, 1 marker (M3 spacing)
   * - setup, SS
     - -553.1 ps, 2,006 endpoints
     - -307.1 ps, 555 endpoints
   * - hold, FF
     - -229.2 ps, 1,600 endpoints
     - -62.0 ps, 1,054 endpoints
   * - output hold, FF
     - -203.5 ps, 1,548 outputs
     - met
   * - port-register skew, SS
     - 285 ps, 520 registers
     - 51.8 ps, 114 registers (limit 45.45)
   * - clock-pin slew, TT
     - 100.0 ps, 55 pins
     - met
   * - signal slew, SS
     - 1,512 pins
     - 82 pins (0.4345 ns, limit 0.32)
   * - static drop, VDD and VSS
     - 12.51% and 8.18%
     - 13.57% and 8.19% (limit 2%)
   * - power
     - 579.9 mW
     - 581.3 mW

The worst setup path is the pass-through bus (``pt_north[20]_reg`` to
``pt_out[20]_reg``): eight ``BUFx16f`` repeaters of about 137 ps each across
the die, against the plan's 120 ps for every 280 um, and the north band's
registers clocked 95 ps after the south band's, since the bands were
balanced on placement parasitics. The hold misses lie on the partitions'
``scan_in`` pins at FF, where the partition's first chain register sits
behind its tree, and no repair ran after the tree's. Two top scan inputs
(``scan_in[150]`` and ``scan_in[151]``) reach logic with no port buffer. The
drop is the grid's, as in the first pass.

Flat timing
-----------

``scripts/flat_timing.sh`` on the second pass's final netlists and
extractions::

    flat_timing: func SS: setup wns -307.1 ps, tns -97901.5 ps, hold wns -23.5 ps, SRAM input hold wns 9.4 ps
    flat_timing: func FF: setup wns -115.2 ps, tns -216.9 ps, hold wns -67.0 ps, SRAM input hold wns 47.5 ps
    flat_timing: shift SS: setup wns 648.6 ps, tns 0.0 ps, hold wns -7.0 ps, SRAM input hold wns 5954.4 ps
    flat_timing: shift FF: setup wns 780.7 ps, tns 0.0 ps, hold wns -77.3 ps, SRAM input hold wns 5704.5 ps

Setup equals sign-off's. Flat hold is up to 15 ps worse than the top's run on
the partition's views: the worst path runs from ``hdr_ready[1]`` into
``g_pipe[1].u_pipe/stat_drop_reg``, a register clocked 180 ps after the top's
mean arrival at FF behind the partition's delay buffers.

Own checks on the final netlists
--------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scripts/check_withdrawn.py
     - PASS, 83,837 instances in the top, 31,598 in the partition, none withdrawn
   * - scripts/check_slvt.py
     - PASS, 14.07% SLVT in the top, 3.77% in the partition (limit 32%)
   * - scripts/check_passthrough.py
     - PASS, exactly two flops on all 512 bits
   * - scripts/run_four_state.sh
     - PASS, 0 unknown control values at the top and in the partition
   * - scripts/check_floorplan.py
     - PASS, channels 9.97 to 10.02 um, north region 45.0 um, south 12.0 um

The floorplan check first failed on one plain flop: hold repair had put a
buffer between a synchroniser's two stages, and the check looked through one
cell only. It now follows a chain of inverters and buffers.
