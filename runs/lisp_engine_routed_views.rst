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
