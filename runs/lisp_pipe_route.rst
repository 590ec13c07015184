Partition: global routing congestion
====================================

Global routing on M2 to M5 of the partition after the clock tree did not
converge. Every trial below is a global route of the stage's database alone,
without repair, and reports the overflow that remained in the router's
congestion report. The SRAMs block M1 to M4 over their whole outline, so only
M5 crosses them, and every gcell over an SRAM has no horizontal capacity.

First floorplan
---------------

The stage's own run (adjustment 0.25, up to 100 congestion iterations) was
stopped after 19 minutes without a result. A trial at an adjustment of 0.10
and 10 iterations ended with 1,429 overflow in 982 gcells, 866 of them with no
capacity at all. Two places held nearly all of it:

- the north edge over ``g_level[5]``. The 264 north pins lie between x = 120
  and 170 um, and the SRAM's top edge is 1.2 um below the die's, so the pins
  have no horizontal track to reach the channel;
- the south-west corner of the map-cache SRAM (x = 200 to 240 um,
  y = 40 to 60 um). The map-cache stands against the north edge and reaches
  below the top of ``g_level[7]``, so every net from the middle band to the
  east of the partition passes a 4 um gap between the two SRAMs.

Fixes
-----

``NORTH_STRIP`` (8 um) places the north trie SRAMs that much below the core's
top, which leaves the north pins a strip of rows and horizontal tracks. The
pins stay where they were, so the partition's interface is unchanged. At
placement, with ``MAP_CHANNEL`` widened from 14 to 18 um and ``WEST_ZONE`` cut
from 28 to 26 um, a trial (0.25, 10 iterations) left 709 overflow, none of it
at the north edge. The rest lay
around the map-cache cluster.

After the clock tree on that floorplan, the stage's run at 0.25 had not
finished in 28 minutes and was stopped. A trial at 0.05 and 30 iterations left
135 overflow, all within x = 215 to 219 um and y = 47 to 50 um, which is the gap
between ``g_level[7]`` and the map-cache:

::

    violation type: Horizontal congestion
        srcs: net:clknet_3_5__leaf_u_map_cache.gclk
        comment: capacity:0 usage:1 overflow:1
        bbox = (218.3100, 48.4500) - (218.8800, 49.0200) on Layer -

The third floorplan widens that gap and the gap between the trie clusters
(``CLUSTER_GAP`` 6 to 12 um) and takes the width from the west zone (26 to
22 um) and the map channel (18 to 16 um). The global routing adjustment is
0.10.

============================================  ==========  ==========
run                                           overflow    gcells
============================================  ==========  ==========
first floorplan, after tree, 0.10, 10 iter.   1,429       982
north strip, placement, 0.25, 10 iter.        709         633
north strip, after tree, 0.05, 30 iter.       135         132
final floorplan, stage run, 0.10              0           0
============================================  ==========  ==========

On the final floorplan the stage's own run (``make lisp_pipe-global_route``)
routed without congestion. ``global_route`` runs there without
``-allow_congestion``, so any overflow would have stopped the stage, and the
first route and both incremental routes after repair wrote no congestion
report. The router prints no usage table at this verbosity, so the figure 0
rests on that and not on a printed count.

Timing at global route
----------------------

Global-route parasitics, SS and FF in one session, propagated clocks:

==========================  ==============  ==============
figure                      before repair   after repair
==========================  ==============  ==============
setup WNS (ps)              -216.9          +10.1
setup TNS (ps)              -1,204.1        0.0
hold WNS (ps)               -94.7           +5.9
hold buffers added          --              1,015
design area (um2)           19,120          19,280
==========================  ==============  ==============

``repair_design`` first fixed 172 slew violations with 223 buffers, which
left 30 setup endpoints at -136.6 ps, mostly SRAM write data
(``g_level[0].u_level.u_sram.u_macro/wd_in[64]``). Sizing and Vt swaps
repaired all 30. The worst hold endpoint before repair was a scan input
(``iid_at[309]_reg/SI``, -94.8 ps). ``check_antennas`` found no violation,
as the kit's technology LEF has no antenna rules.

``lisp_pipe_route.png`` shows the final floorplan after global routing and
repair: SRAMs blue with their pin edges marked, flops orange, logic green,
buffers light blue, soft blockages pink. The north trie SRAMs stand 8 um
below the top edge, and the 12 um gaps beside the second trie cluster are
open for routing.

Detailed routing
----------------

The first detailed route of this floorplan ran with six threads for five
hours and stopped improving at 95 violations. From the 22nd iteration on,
each pass took 23 to 26 minutes and changed nothing::

    [INFO DRT-0195] Start 22nd guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 95.
    [INFO DRT-0195] Start 23rd guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 95.

Every marker of the 20th iteration's report lay within 3 um of x = 156 um,
the pin edge of trie level 5, and most of them around its north-east corner
(156, 121 um). Shorts there joined nets of ``u_upd_ctrl``, the map-cache
clock tree and level 5's address pins. The 264 north pins stood in a 50 um
span (119.8 to 170.3 um), right above level 5 and the mouth of the channel
between levels 5 and 6, so the update and punt logic was drawn into that one
channel mouth.

The next run spreads the north pins over 190 um (``NORTH_PIN_SPAN``), from
the first trie channel's mouth to the map channel's, and runs every stage
with eight threads. A density cap on the north strip was tried as well, but
the detailed placer then found the strip's taps outside any row
(``DPL-0033``), so it was left out. The detailed route now stops after 16
iterations (``ROUTE_END_ITER``) and hands what is left to an ECO stage.

================================  ================  ================
figure                            50 um pin span    190 um pin span
================================  ================  ================
setup WNS after GRT repair (ps)   +10.1             +11.3
hold WNS after GRT repair (ps)    +5.9              -9.9
global route overflow             0                 0
design area (um2)                 19,280            19,307
violations after first pass       9,758             8,965
violations at the end             95 (24 passes)    0
detailed route time               5 h, stopped      52 min
================================  ================  ================

Hold is estimated with global-route parasitics in one session with both
corners, so the -9.9 ps is judged again on the extracted layout.

Not checked
-----------

Shift mode was not timed by the flow. Timing on the extracted layout, DRC and
LVS are judged by the sign-off run on the routed partition, recorded apart.
