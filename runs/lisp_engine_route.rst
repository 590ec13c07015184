Top: rebuilt on the partition's ECO views, chains as stripes, global route
==========================================================================

The partition's final stage was rebuilt from its ECO database (commit
``61fc49b`` flow, make's own stages), which wrote new views, so the top was
built again from its floorplan at commit ``247dcaf`` and later. Timing before
routing is at SS on estimated parasitics, and the SRAM arcs inside the
partition's views come from typical-only SRAM views, so every figure here is
an estimate.

Placement
---------

The views after the ECO changed the top's placement estimate by less than
0.1 ps (``3_place.log``)::

    worst slack max -232.28
    tns max -88113.46
    fence north       35388 cells   5488.9 um2  63.8%

Scan chains as stripes
----------------------

The plan puts the top's scan inputs on the north edge and its outputs on the
south edge. Stitched as horizontal bands, chains 131 to 147 lay wholly in the
north region, 1,140 um from their outputs, and ``scan_out[147]`` missed setup
by 2,574 ps after the tree (``lisp_engine_clock.rst``). The stitcher now walks
the top's chains (``SCAN_WALK = stripes``) as vertical stripes of equal flop
count, north to south, and shares the flops south of the lowest partition out
among them, so that every chain ends beside the south edge.

A first form split the flops by x alone, and the four eastmost stripes held
no flop in the south region (the pass-through's flops lie under their own
pins, west of the scan outputs). With the south flops shared out, all 20
chains on ``clk`` end on a ``pt_out`` flop::

    128 476 buffer 8.78 1150.34 u_punt_path.g_pipe\[0\].u_policer.tokens\[10\]_reg pt_out\[25\]_reg
    147 474 buffer 8.51 1150.61 u_punt_path.g_pipe\[7\].u_fifo.entries\[284\]_reg pt_out\[511\]_reg
    scan_flush: PASS: 152 chains

The partition's stitch is unchanged to the byte (its database compared after
each edit). The ``apb_clk`` chains have no flop south of the partitions and
still end in the north region, against their 5 ns budget. A chain now crosses
the die once, so its hop from the last channel flop to the south region is a
long wire. In the flow, which leaves ``scan_en`` free, that hop is timed
against the core period: after the tree's setup repair the worst setup
endpoint is ``pt_out[461]_reg/SI`` at -276.8 ps. Sign-off's ``func`` mode
holds ``scan_en`` low and does not time it, and ``shift`` times it at 10 ns.

Clock tree and repair
---------------------

The tree is as in ``lisp_engine_clock.rst`` and measured the same::

    cts: bands from 1374.6 to 1394.6 ps, partition pins from 984.0 to 1004.9 ps, lead 369.7 to 410.6 ps against 380

The repair's legalisation failed once (DPL-0036): a search of 150 x 30 um left
9 of 10,353 hold buffers without a site in the north fence, which then held
64% of its area in cells before the tree. A search of 300 x 40 um placed them
all. The hold buffers, by what they feed (a scratch script on ``4_cts.odb``,
not committed):

.. list-table::
   :header-rows: 1

   * - load of the buffer chain
     - buffers
   * - scan input of a flop (``SI``)
     - 4,818
   * - a gate's input
     - 3,605
   * - data input of a flop (``D``)
     - 1,107
   * - partition pins (``desc_data``)
     - 614
   * - other
     - 209

After the repair::

    worst slack max -549.62
    worst slack min -49.14
    tns max -35508.20

A trial with a north region of 40 um in place of 30 (die 1,162 um high) hit
the 15% cap on hold buffers (RSZ-0060, 10,805 inserted) and was dropped.

The project's clock report (``scripts/clock_report.tcl``, now with the
partition pins and each clock apart) on ``4_cts.odb``::

    clk: 9517 register clock pins, latency (late) min 983.7 max 1478.3 mean 1390.3 ps, skew 494.5 ps
    apb_clk: 698 register clock pins, latency (late) min 185.7 max 229.5 mean 205.4 ps, skew 43.8 ps
    clock-pin slew max 112.7 ps at g_pipe[7].g_hop[2].u_slice.punt_data_in[50]_reg/CLK, mean 25.7 ps, 153 pins over 60 ps
    partition pin latency (late) min 983.7 max 1006.0 mean 995.8 ps, spread 22.2 ps

The ``clk`` figures count the eight partition pins among the registers, which
gives the minimum of 983.7 ps.

Global route
------------

At 0.10 and then 0.08 layer adjustment, one gcell of the north region
(x 205.8 to 206.3 um) kept an overflow of 1 on a horizontal layer after 30
congestion iterations (GRT-0116)::

    violation type: Horizontal congestion
        comment: capacity:21 usage:22 overflow:1
        bbox = (205.7700, 1121.7600) - (206.3400, 1122.3300) on Layer -

The stage now goes on with that overflow (``-allow_congestion`` for the global
route stage only), for the detailed router to clear. Before its repair the
layer-aware route read::

    global_route: before repair
    worst slack max -348.95
    worst slack min -32.07
    tns max -7114.40

The stage's first run was stopped during its repair. In the incremental route
after ``repair_design`` (34 buffers), the router found the same gcell over
and took the tree's non-default rule off one clock net that crosses it each
time its 30 congestion iterations ended, then began 30 more
(``GRT-0273``). It had done so for 3 nets in about 30 minutes, with 248 such
nets in the top, and a stack sample showed it in the maze router of those
iterations (``FastRouteCore::mazeRouteMSMD`` under ``endIncremental``).

Every net with the rule in the top is a root net of a gated group in the
north region (FIFO entries, counters and the tap's own registers). All 248
span less than 100 um between their pins, 173 less than 20 um, so the double
spacing buys little on them. ``flow/top_route_ndr.tcl``, a hook of the global
route stage alone, now takes the rule off clock nets of 100 um or less before
the first route::

    top_route_ndr: non-default rule taken off 248 clock nets of at most 100.0 um, kept on 0 longer ones

The route then kept the same single overflow, and read before its repair::

    global_route: before repair
    worst slack max -352.19
    worst slack min -19.76
    tns max -6657.44

The first route took 28 minutes, of which pin access took 3, and the
incremental route after ``repair_design`` (15 buffers) 36 more, one block
of 30 iterations with no rule left to drop.

The setup repair then spent 30 minutes on 238 endpoints, most of them scan
hops that the flow times with ``scan_en`` free, and the hold repair added 26
buffers::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
        final |      48 |     185 |        1 |      0 |     0 |    -0.0% |  -67.141 |   -12270.6 |     -313.0 |     11 | g_pipe\[3\].u_pipe/hdr_ready
    [INFO RSZ-0046] Found 1196 endpoints with hold violations.
        final |       0 |      26 |            0 |    +0.0% |  -3.564 |  -9.600 | g_pipe[1].u_pipe/scan_in[15]

Legalising the repair moved 756 new cells into their fences. The last
incremental route, over the nets that legalisation moved, was still in the
maze router of its congestion iterations (``mazeRouteMSMD``) after 70
minutes, and is the figure that this record lacks.

For the next top pass, the setup repair of the flow's stages should run with
``scan_en`` held low and the hold repair with it free, since shift runs at
10 ns in sign-off and the scan hops cost the repair most of its time. The
global route's congestion iterations at the top take about 25 minutes a
block; a top without the single overflow at the partition's north edge
(x 206 um) would skip them.


Not run
-------

Detailed routing, fill, GDS, views and ``signoff`` on the top; flat timing on
a routed top; the top's power and IR analysis at its bump sites
(``signoff/lisp_engine.bumps.toml``).
