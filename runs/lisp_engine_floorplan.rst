Top: floorplan and first global placement
=========================================

The top floorplan is built by ``flow/top_floorplan.py`` from the placed
partition's abstract (``write_abstract_lef`` and ``write_timing_model`` at SS,
TT and FF, one session each, from the partition SDC without
``set_driving_cell``). Both views are estimates: they come from a partition at
placement with placement parasitics and typical-only SRAM views.

Floorplan
---------

=================================  ==========================================
item                               value
=================================  ==========================================
die                                300 x 1,152 um
partitions                         8, pipe 0 at the north, R0, x = 5 um
north and south regions            30.0 and 12.0 um
channels                           7, 9.97 to 10.02 um after track snapping
port-buffer strips                 5 um west and east
signal layers                      M2 to M7
power                              M1 and M2 rails, M5 straps, M8 and M9 mesh
pins                               5,515 (desc and hdr in pipe order beside
                                   their partitions on M4, the rest on M5)
scan                               10,106 scan flops; 14 synchroniser and 4
                                   asynchronous-reset flops kept as they are
=================================  ==========================================

``scripts/check_floorplan.py`` passed all six of its checks on this floorplan
(pin sides and layers, signal layers, pin layers, channel widths, region
heights, scan flops). The scan chains are not stitched, so their lengths are
not checked. ``pdngen`` removed 84 via stacks between M5 and M8 for spacing
(PDN-0195), and both supply nets passed ``check_power_grid``.

Global placement
----------------

Global placement of the top's 38,664 movable cells (7,759 um2 against 309,678
um2 of partitions, taps and endcaps) did not converge. After 1,200 Nesterov
iterations the overflow stayed near 0.76 while the density penalty kept
rising::

         1150 |   0.7827 |  3.646775e+07 |   +2.64% |  7.61e+02 |
         1200 |   0.7660 |  3.500283e+07 |   +0.43% |  1.38e+03 |

The run was stopped after 9 minutes of global placement. Before placement, the worst path
at the top was the unbuffered ``scan_en`` net into 10,000 SE pins (-14.7 ns
without wires), the same fault that the partition had before its fanout limit.
The fanout limit is set here too, but timing-driven placement weights nets from
the unrepaired netlist in its first iterations.

Not done
--------

The top has no placement, so it has no WNS or TNS at placement. The likely
causes to look at next are the 5 um edge strips and 10 um channels, which hold
rows that global placement must fill at 55% target density around eight large
fixed blocks, and the 512-bit pass-through bus, whose two stages sit 1,100 um
apart. A placement region for each group of top cells (north region, south
region, channels) is the next attempt.
