Top: first full pass on the frozen partition
============================================

The machine's build cache was empty, so both levels were rebuilt from
synthesis. The top was built at the die that RTL freeze derives (291.2 x
1,152 um, doc/spec.rst, "Outline at RTL freeze") on the partition's views
after its clock tree and repair (``make lisp_pipe-cts_views``, placement
parasitics, one corner a session), so that it could start while the partition
was routed; sign-off reads the routed partition's views. Timing before
routing is at SS on estimated parasitics, and the SRAM arcs inside the
partition's views come from typical-only SRAM views, so every figure before
the routed database is an estimate. Top stages ran at seven threads beside
the partition's eight (commits ``8f607aa`` to ``0294d4e``, on the branch
``top-pass``).

Placement
---------

Synthesis took 21 s (37,905 instances), global placement about 2 minutes,
and the detailed placement stage with its electrical and setup repair about
25 minutes (``3_place.log``)::

    worst slack max -230.31
    tns max -88112.45
    fence north       35384 cells   5487.3 um2  65.7%

The worst slack before ``repair_design`` reads -98,391.9 ps: ``scan_en``
drives 10,316 scan flops from one input buffer until the repair builds its
tree. The placement stage was once stopped on that figure and run again.

Scan
----

The stripes of the previous pass were stitched again on the narrower die and
flushed (``make lisp_engine-scan_flush``)::

    scan_flush: PASS: 152 chains

Clock tree and repair
---------------------

The tree is built as planned (bands fed by a tree, a tap per band)::

    cts: bands from 1375.9 to 1396.0 ps, partition pins from 982.0 to 1002.9 ps, lead 373.0 to 414.0 ps against 380
    cts: legalised: band means 1381.1 - 1404.5 - 1404.1 - 1398.1 - 1407.5 ps, partition pins 1003.2 992.1 994.7 981.8 997.4 987.8 998.2 990.9 ps

The lead of 380 ps stays the routed partition's port-register mean: the
routed partition of this pass reads 385.8 ps in its sign-off run, while the
views after its tree read 415.6 ps on the same registers (a scratch query
on ``4_cts.odb``, not committed), about the 40 ps by which an estimate
after the tree exceeds the routed tree.

The repair now runs setup first and hold after it (``flow/repair.tcl``).
At the cap of 15% of the cells in hold buffers the repair stopped with
RSZ-0060 after 10,772 buffers at -111.4 ps of hold; the cap was raised to
22%, and a repair that reaches it now keeps its buffers and goes on::

    cts: before repair, setup with scan_en low     worst slack max -3726.80
    cts: before repair, hold with scan_en free     worst slack min -185.93
    [INFO RSZ-0032] Inserted 12680 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    cts: after repair, setup with scan_en low      worst slack max -379.69, tns max -43672.35
    cts: after repair, hold with scan_en free      worst slack min -55.82

The hold that is left lies on the partitions' scan inputs
(``g_pipe[1].u_pipe/scan_in[14]``): the partition's view after its tree puts
the first register of a chain up to 461 ps behind its clock pin, against the
380 ps lead.

Holding ``scan_en`` low does not take the scan hops out of the setup repair
on this kit: the scan flop (``SDFHx1``) has setup and hold arcs on ``SI``
with no condition beside those conditioned on ``SE``, so OpenSTA times the
hops with ``scan_en`` low too, in the flow and in sign-off's func mode alike.
A scratch query on ``4_cts.odb`` with ``scan_en`` low counted 918 endpoints
under zero: 23 scan inputs, the worst ``pt_out[461]_reg/SI`` (the hop of a
stripe from a punt FIFO of the north region to the south region, about
1,100 um), and 895 functional ones (``pt_north``, ``bcast_data`` and the punt
path's ``spare_record``), the worst -347 ps.

Clock report after the repair (``make lisp_engine-cts``, placement
parasitics)::

    corner SS: clk 9517 register clock pins, latency (late) min 981.8 max 1486.1 mean 1385.5 ps
    corner SS: partition pin latency (late) min 981.8 max 1003.2 mean 993.3 ps, spread 21.4 ps
    corner TT: clock-pin slew max 100.7 ps at g_pipe[7].g_hop[2].u_slice.punt_data_in[50]_reg/CLK, 70 pins over 60 ps

Global route
------------

With 30 congestion iterations, as in the previous pass, the first route left
633 gcells over capacity (902 in all), all in the north region (y 1,100 to
1,152 um) between x 160 and 260 um; the 300 um die of the previous pass had
one. Its estimate before repair read -1,521.2 ps of setup, and the run was
stopped during ``repair_design``, since the repair's incremental routes take
a minute an iteration with the region over.

The top's global route is now a stage of its own
(``flow/top_global_route.tcl``): ten congestion iterations, and no repair.
Hold repair was tried twice on the routed estimate. On global-route
parasitics it routed the die again after each buffer
(``GlobalRouter::updateDirtyRoutes`` under ``RepairHold::makeHoldDelay``, a
stack sample) and had placed none after 17 minutes. On the placement estimate
it placed 180 buffers (1,465 endpoints, -53.5 ps), and the legalisation after
them crashed in the router's callback (``GlobalRouter::addDirtyNet``, signal
11), since their nets had never been routed. The ten iterations left 1,538
gcells over (2,252 in all), and read::

    global_route: after the route, setup with scan_en low   worst slack max -451.54, tns max -26316.98
    global_route: after the route, hold with scan_en free   worst slack min -25.85

.. image:: lisp_engine_first_pass_grt.png

The picture (the global-routed database, cells in orange and blue over the
partitions' outlines) shows the cause: the 30 um north region is packed with
cells from edge to edge. It held 65.7% of its area in cells after placement,
and the tree's repair then added 9,550 cells to the fences, most of them
hold buffers on the punt FIFOs' scan paths there. The channels and the south
region are sparse. The region's height is the specification's (the die is
1,152 um high), so the cure lies in fewer hold buffers there: scan chains
that do not hop between the FIFOs' gated groups, or a lead that matches the
partition's scan inputs.

Detailed route
--------------

The detailed route ran at fourteen threads once the partition was done. With
the north region over capacity its first iteration read 25,224 violations at
20% after 6.5 minutes and 129,229 at 80% after 27 minutes, so a bound of
three iterations would have taken the session's remaining time. The route
was started again with ``ROUTE_END_ITER = 1``, so that the layout goes on to
fill, GDS and sign-off with its violations. The router counts its end
iteration in, so that setting runs two iterations::

    [INFO DRT-0199]   Number of violations = 177292.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 175192 violations.
        Completing 20% with 172903 violations.

The second iteration ended at 164,592 violations; the stage took 71 minutes
at fourteen threads (peak 17.5 GB). Fill and the final netlist took 12 s.

GDS
---

The GDS stage's merge of the partition's own GDS had never run before, and it
stopped on a call that KLayout 0.30.8 lacks
(``CellMapping.create_missing_mapping``). It now maps the partition's cells
by name and creates those that the top lacks in one call
(``from_names_full``)::

    gds: lisp_pipe taken from build/lisp_pipe/6_final.gds
    gds: fakeram7_64x256 has no layout and stays a black box
    gds: build/lisp_engine/6_final.gds written, 196 cells

Sign-off, in part
-----------------

``signoff run signoff/lisp_engine.toml --only placement,size,structure,macros,grid``
(own ``--out``, 68 s) on the routed top: placement, size and grid pass, and
their pending rows were taken off; structure finds 3 constant outputs
(``punt_data[56]`` to ``[58]``) and 2 unread inputs (``apb_addr[0]``,
``apb_addr[1]``) with no ``[[allow]]`` entry; macros finds the routed
partition's LEF 11 differences from the one that the top was built on (the
views after its tree), the obstructions on the threshold-voltage layers
among them.

Not run
-------

No whole ``signoff`` run has judged the top, and there is no flat timing of
the whole die or IR analysis at the bump sites
(``signoff/lisp_engine.bumps.toml``, regenerated for the 291.2 um die and
unchanged, since the M9 straps stand where they stood). The hold that the
repair left (-55.8 ps after the tree, -25.9 ps at global route) was not
repaired on a routed estimate, and the layout's 164,592 routing violations
stand.
