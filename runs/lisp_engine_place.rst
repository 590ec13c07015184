Top: fenced placement
=====================

``make lisp_engine-timing`` placed ``lisp_engine`` on the floorplan of
``lisp_engine_floorplan.rst`` and reported timing at SS in ``func`` with
placement parasitics, ideal clocks and the placed partition's SS view. Every
figure here is an estimate, because the partition view comes from placement
and its SRAM views are typical only.

Why global placement did not converge
-------------------------------------

The partitions cover 90% of the core. The free area is the 30 um north
region, the 12 um south region, seven 10 um channels and two 5 um strips,
against placer bins of 0.58 x 1.12 um. The top's cells connect mostly to
partition pins and to each other across the partitions: a channel slice sits
on a wire between a partition's north pins and the next slice 140 or 280 um
away, the pass-through flops have no preferred position along their 1,100 um
of wire, and most cells start at the core centre, which lies inside pipe 3. A
wire-length-only initial placement (``global_placement
-skip_nesterov_place``) left 4,214 of the 6,102 um2 of top cells over
partition footprints and 66 um2 in the north region. The placer counts fixed
blocks at the target density, so a cell deep inside a 130 um block feels
almost no density force, while cells near its edges are pushed hard. The
earlier run spread to an overflow of 0.35 by iteration 320. The wire length
then grew 25-fold in 40 iterations and the overflow settled near 0.7. Its
timing-driven repair at iteration 268 had also added 7,839 buffers (+25% of
cell area) on the unconverged placement.

Fix
---

``flow/top_floorplan.py`` now builds exclusive fences (``dbRegion`` and
``dbGroup``) for the north region, the south region and the channels that
hold register slices. These are channels 1, 3 and 5, which hold logical
channels 1 to 3. Registers are assigned by structure, because flattening
renamed most of them. Walking from each partition's pins, the n-th register
stage of pipe k's punt and event returns, and of its broadcast and enable
feeds, lies in logical channel k/2 - n + 1. Later stages lie in the north
region. Buffered resets and enables (more than 32 loads through their buffer
tree) are not walked. The registers that drive ``pt_out`` go south. Each gate
goes where every register, partition pin and port that it feeds lies. A gate
that feeds two channels stays with its own driving register. The cells with no
single home (2 gates) stay free.

``flow/top_global_place.tcl`` (selected by ``GLOBAL_PLACE_TCL``) buffers the
ports. Buffers of north and south ports join those fences, and the rest stay
free for the edge strips. Tie cells join the fence of the cell that they
drive. Global placement runs on wire length alone, so that no repair buffer is
created outside a fence while the cells are still spreading. In
``flow/top_place.tcl``, the repeaters that ``repair_design`` leaves over the
partitions are moved straight up or down to the nearer partition edge, 2 um
into the channel. Each new cell then joins the fence under it, before
legalisation. ``flow/design.mk`` takes both script names from variables whose
defaults are the shared scripts, so the partition's stage hashes are
unchanged.

Results
-------

==================================  =====================  ======================
figure                              before (no fences)     after
==================================  =====================  ======================
global placement                    stopped at 9 min,      converged, overflow
                                    overflow 0.77          0.096 at iteration 371
global placement step               more than 9 min        1 min 3 s
cells over partition footprints     (not placed)           1.0 um2 after global
                                                           placement, none placed
repair and legalisation step        (not run)              36 min 5 s, of which
                                                           ``repair_design`` 30 min
buffers from ``repair_design``      (not run)              9,532 in 2,199 nets
port buffers                        none                   5,443
WNS, TNS at SS (ps)                 (not run)              -1,070.4, -143,085.8
hold WNS, ideal clock (ps)          (not run)              +41.6
==================================  =====================  ======================

Cell area and utilization of each zone after detailed placement (standard
cells without taps and endcaps, over the zone's core area):

==========  ======  =========  ===========
zone        cells   area um2   utilization
==========  ======  =========  ===========
north       36,216  5,537.5    64.4%
channel 0    1,866    526.4    17.7%
channel 1    2,259    588.2    19.6%
channel 2    2,094    615.6    20.6%
channel 3    1,822    486.6    16.3%
channel 4    1,298    376.4    12.6%
channel 5    1,266    345.7    11.5%
channel 6      646    179.8     6.0%
south        2,088    271.8     8.3%
strips       4,146    302.4    about 3%
==========  ======  =========  ===========

An earlier run legalised the repeaters where ``repair_design`` had left them.
8,851 of them lay over the partitions, and that legalisation was stopped after
more than 20 minutes. Moving them off the partitions first fixed this.

The north region is at 64.4%. Global placement raised its target density from
0.75 to 0.82 (GPL-0302), because the padded cells need 82% of the region.
``check_placement`` passed. The first legalisation with a search of 50 x 20 um
failed on 18 buffers (DPL-0036). By their names, 12 of them buffer the pins of
pipes 0, 2, 4 and 6, whose north edges face the fenced regions. Their
positions were not inspected. A search of 150 x 30 um legalised every cell,
with an average move of 0.7 um and a largest move of 176 um.
``lisp_engine_place.png`` shows the result (partitions blue, flops orange,
logic green, buffers light blue).

Worst paths
-----------

The worst paths start at ``g_channel[0].u_reset.rst_q_reg`` in the north
region. Synthesis merged the four ``reset_stage`` registers, despite their
``keep_hierarchy``, so one register drives every pipe's ``rst_n`` and every
slice's reset across the die::

    wire5525/Y (BUFx24_ASAP7_75t_R)        154.6   930.8
    g_pipe[7].u_pipe/rst_n (lisp_pipe)     684.1  1614.9   slew 2057.8
    library setup time                    -337.5
    slack                                           -1070.4

The same net gives -368 ps at the slice registers of pipes 6 and 7 and -342
ps at ``g_channel[3].g_stage.u_broadcast.valid_out_reg``. The other long
paths are these:

* ``punt_ready`` to ``fifo_level[29]_reg``: -357.6 ps. After the port's
  320 ps budget come 12 gates of arbiter and FIFO pointer logic and 3
  buffers (886 ps).
* ``pt_north[322]_reg`` to ``pt_out[322]_reg``: -242.5 ps. The repeated
  1,100 um wire takes 125 ps per 140 um segment with the placement estimate,
  which models every signal wire at 32 ohm/um, against 12.5 ohm/um on M7.

As a probe, the same placed database was timed with every signal wire at
M7's resistance and capacitance (``set_wire_rc -signal -layer M7``), which is
optimistic for the short wires in the north region. The pass-through path then
had +162.3 ps. The reset path to the slice registers of pipe 7 had -30.4 ps,
and the TNS was -13,485 ps. This probe is not a result of the flow.

A global route of the placed top was tried as a probe, with M2 to M7 at a
layer adjustment of 0.3 and no clock tree, so ``clk`` was one net of 3,752
pins. It was still removing overflow after 16 extra iterations of about 50 s
each and was stopped, so it gives no congestion figure.

Open
----

The target WNS of -45 ps is missed by 1,025 ps. The reset distribution needs
the four channel reset stages kept apart in synthesis, and the punt-ready path
needs fewer logic levels or a register after the port. Neither is a layout
change. The pass-through figure needs a layer-aware estimate or a global
route, since the bus is planned on M7. ``repair_design`` takes 30 minutes on
this netlist. No ``repair_timing``, clock tree, hold repair, scan stitching or
global route was run. Routing congestion at the channels' centres, where the
pin buffers of the partitions crowd, was not checked.
