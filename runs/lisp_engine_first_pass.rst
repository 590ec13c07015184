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

Sign-off run
------------

The first pass was then judged by a whole ``signoff`` run without drc
(``--only`` every other check, own ``--out``, 32 minutes at eight jobs, the
SDC audit of the top alone taking 30 of them at one thread). With the
``[[allow]]`` entries for the three constant and two unread ports, the static
crossing entry for the partition's tied header bits and no SRAM powers at the
top (the SRAMs are the partitions' own, and each partition counts with its own
run's 66.57 mW), a second run of structure, crossings, power and ir (own
``--out``, the bump sites of the 1,152 um die) passed the first three::

    SIGNOFF FAIL lisp_engine (not signed off): 9 passed; failed: equiv, rtl, antenna, corners, parasitics, sdc,
      constrained, exceptions; open: gatesim, structure, crossings, macros, routing, power, ir, lvs, slack, clocks,
      electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, record
    FAIL  structure    7 of 8 items passed     (nothing fails under the pending row)
    FAIL  crossings    7 of 8 items passed     (nothing fails under the pending row)
    FAIL  power        4 of 5 items passed     (nothing fails under the pending row), 579.9 mW

A check that fails only because nothing fails under its pending row has
passed, and its row was removed: equiv, rtl, antenna, corners, parasitics,
sdc, constrained, exceptions, structure, crossings and power.

.. list-table::
   :header-rows: 1

   * - check
     - result on the first pass
   * - routing
     - 0 of 70,916 nets open, 50,030 shorts, 78,284 rule markers, nearly all above y = 1,125 um
   * - slack
     - setup -553.1 ps at SS (``pt_north[0]_reg`` to ``pt_out[0]_reg``), hold -229.2 ps at FF, output hold -203.5 ps
   * - clocks
     - port-register skew 285 ps at SS, clock-pin slew 100.0 ps at TT on 55 pins
   * - electrical
     - 1,512 slew pins at SS, the worst ``clock_tree_5/A`` at 1.292 ns
   * - ir
     - 12.51% on VDD, 8.18% on VSS, against 2%
   * - gatesim
     - the final netlist passes; the synthesised top fails from the third random start
   * - macros
     - the partition's LEF after its tree, which the top holds, is not the routed one
   * - lvs
     - the GDS's ``lisp_pipe`` cell is not the partition's GDS
   * - levels
     - the partition's own run is OPEN

The setup miss shows the clock spine's fault. The branch from the root to the
node of the north half was 420 um of unrepeated wire, which the routed top
read at 542 ps and 1.29 ns of slew, so the north band's registers were clocked
400 ps after the south band's. The top's clock now has a repeater at every band
centre that a branch passes (``flow/top_cts.tcl``).

The LVS failure was the GDS stage's own. Its merge of the partition's GDS
copied shapes through a cell mapping, which drops the instances of cells that
the layout already holds, so the first pass's ``lisp_pipe`` cell kept 2,552
of the partition's 434,447 instances and none of its standard cells (found in
the second pass by counting both cells in KLayout). The merge now reads the
partition's GDS into the layout with its cells overwriting those of the same
name, and stops unless the instance counts agree.

The gate-level failure comes from the partition's credit assertion in
``upd_ctrl``. From a random start, the top's reset stages still hold random
values for their first cycles, so a partition may run unreset with a full
update FIFO and a word arriving, and the assertion fires at the first edge.
The assertion has to wait until the partition has seen its reset, which is a
change to the partition's RTL and its rebuild, not made in this pass.

The drop is set by the grid. The worst VDD point lies in the middle of
channel_1, whose rails reach the M8 mesh only at the die's edges, since no
M8 strap of the 25 um pitch falls inside a 10 um channel. At the partitions'
supply pins the drop is 57 to 64 mV. Scratch sessions of OpenROAD's
``analyze_power_grid`` on the floorplan of the second pass, with each partition
at 66.57 mW, the top's own cells left out and the layer resistances of the
sign-off run, separate the causes (the sessions are not committed, and every
figure is an estimate):

.. list-table::
   :header-rows: 1

   * - grid variant
     - feed
     - worst drop
   * - M8 pitch 25 um (as built)
     - a point a bump
     - 9.11%
   * - M8 pitch 12.5 um
     - a point a bump
     - 7.53%
   * - M8 pitch 10 um
     - a point a bump
     - 5.95%
   * - M8 pitch 25 um
     - a 16 um pad a bump
     - 7.31%
   * - M8 pitch 10 um
     - a 16 um pad a bump
     - 3.90%
   * - M8 pitch 10 um, M9 made ideal
     - the whole M9 straps
     - 2.29%
   * - M8 pitch 25, 10 and 6.5 um, M8 made ideal
     - every M8 strap
     - 5.03%, 1.39%, 1.27%
   * - M8 pitch 10 um, M9 in groups of four 2 um straps a rail
     - a 16 um pad a bump
     - 2.37%
   * - M8 pitch 10 um, M9 in groups of six 2 um straps a rail
     - a 16 um pad a bump
     - 2.07%
   * - M8 2 um straps at an 8 um pitch, M9 in groups of six
     - a 16 um pad a bump
     - 1.69%

So the M8 straps over the partitions must be about 10 um apart, since the
partition's own 0.12 um M5 straps carry the current between them, and the
single 1.6 um M9 strap of each rail every 50 um carries more than half of the
rest. The kit allows M8 and M9 wires of at most 2 um (M8.W.5, M9.W.5), so
the last variant puts six straps of each rail side by side under its bumps.
It reaches the top's 2% only with a pad's contact along the straps, which the
bump file does not yet model, and the via stacks of its denser M8 take up to
half of the M6 tracks over the partitions, so the change waits for a run that
checks the routing beside it.

Flat timing
-----------

``scripts/flat_timing.sh`` on the first pass's final netlists and extracted
parasitics (both levels, the partition's SPEF under each copy's path). The
script now counts a driver whose net reaches no load (7,499 dummy loads of the
clock trees and the two unread inputs) apart from the nets that lack
parasitics, reads signoff 1.6's SPEF names (``SS.spef``), and reads the SDC
with the tree taken as built, so that the port budgets count from the mean
arrival as in sign-off::

    flat_timing: func SS: setup wns -553.1 ps, tns -550151.3 ps, hold wns -208.1 ps, SRAM input hold wns 9.4 ps
    flat_timing: func FF: setup wns -365.2 ps, tns -4431.3 ps, hold wns -229.2 ps, SRAM input hold wns 47.5 ps
    flat_timing: shift SS: setup wns 638.3 ps, tns 0.0 ps, hold wns -208.1 ps, SRAM input hold wns 5900.3 ps
    flat_timing: shift FF: setup wns 776.3 ps, tns 0.0 ps, hold wns -229.2 ps, SRAM input hold wns 5624.4 ps

The worst setup and hold equal sign-off's on the top with the partitions'
views, so the top's paths set them; the SRAM inputs inside the partitions keep
their hold.

Not run
-------

The drc check was left out, since the routing has 50,030 shorts; the deck is
kept for a top with clean routing. The hold that the tree's repair left was not repaired on a routed
estimate, and the layout's routing violations stand.
