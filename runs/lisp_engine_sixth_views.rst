Top: the fifth-view route read, a partition margin trial, the next build
=========================================================================

The top rebuilt on the partition's fifth closure-run views with the spine
rule (runs/lisp_engine_fourth_views.rst, "Rebuilt on the fifth closure run's
views") was detailed-routed in 16 iterations (2 h 11 min, 14 threads, 3
markers; picture: runs/lisp_engine_fifth_views_routed.png, 1 pixel a µm). This record reads that routed database, names the causes of its
worst classes, and gives the fixes that the next top run carries. All timing
figures rest on typical-only SRAM views and are estimates.

The routed database before its ECO
----------------------------------

The ECO stage (``make lisp_engine-eco``, 14 threads, all three corners)
extracts the routed database first; its report before any edit, worst over
the corners: setup -65.3 ps (TNS -1,220.9 ps), hold -35.4 ps. At global
route the same database read -17.3 ps and -25.1 ps.

Setup classes at SS, from a scratch session on the routed database and that
extraction (one corner, func mode):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst
   * - ``pt_in`` to the first pass-through stage (input leg)
     - 39
     - -65.3 ps
   * - core reset synchroniser to a channel's reset stage
     - 1
     - -46.7 ps
   * - first to second pass-through stage (middle leg)
     - 2
     - -34.6 ps
   * - ``scan_in`` to a partition's ``scan_in``
     - 33
     - -16.8 ps
   * - image registers to a punt FIFO's pointers and gates
     - 10
     - -9.3 ps
   * - ``scan_in`` to a punt FIFO's chain head
     - 3
     - -8.4 ps
   * - ``hdr_ready`` to the partition pin
     - 3
     - -5.4 ps

Pass-through legs by bit
------------------------

The same session, over all 512 bits of each leg (setup at SS):

.. list-table::
   :header-rows: 1

   * - leg
     - worst
     - mean
     - bits under 0 ps
   * - input (``pt_in`` to ``pt_north``)
     - -65.3 ps
     - +52.7 ps
     - 39
   * - middle (``pt_north`` to ``pt_out``)
     - -34.6 ps
     - +286.1 ps
     - 2
   * - output (``pt_out`` registers to the ports)
     - +25.2 ps
     - +169.3 ps
     - 0

Hold on the input leg reads -1.2 ps at SS (mean +56.4 ps), on the output leg
+170.3 ps.

The failing bits are the ones nearest the die's west edge (ports at x = 20 to
35 µm). Their repeaters stand at x = 2 µm, in the port-buffer strip beside
the partitions: ``pt_in[10]`` runs from its port buffer at (27, 1129) µm to
repeaters at (2, 1051) and (2, 956) µm and to its register at (20, 849) µm.
The typical bit has its repeaters in the channels: ``pt_in[243]`` at
(117, 990) and (118, 984) µm, +54.4 ps. Wire by layer on the routed
database:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - wire
     - R, C (extracted)
   * - ``wire10777`` (bit 10, strip)
     - 95.0 µm of M3
     - 3.05 kΩ, 21.0 fF (18.4 coupling)
   * - ``wire10776`` (bit 10, strip)
     - 107.0 µm of M3, 18.2 of M2
     - 4.03 kΩ, 26.9 fF (23.3 coupling)
   * - ``wire10480`` (bit 243, channel)
     - 135.2 µm of M7
     - 1.88 kΩ, 26.7 fF (19.2 coupling)
   * - ``wire9236`` (middle leg, bit 0, strip)
     - 125.2 µm of M3
     - 4.03 kΩ, 20.1 fF
   * - ``wire8048`` (middle leg, bit 368, channel)
     - 138.5 µm of M7
     - 1.96 kΩ, 27.6 fF

Cause: repair puts a long wire's repeaters on the straight line between its
ends, over the partitions, and ``move_off_partitions`` (``flow/top_fences.tcl``)
sends each to the nearest edge of its partition. For a bit within about 65 µm
of the west edge, the west edge is nearer than the channel, so the repeater
lands in the strip, and the router then takes the hop on M3 down the strip,
twice the resistance of the M7 hop. Fix (design review case T4): a cell whose
nets reach past the partition's north or south edge goes to the nearer
channel; the strip stays for the side ports' buffers and delay cells.

On M7, coupling is 72% of a hop's capacitance (19.2 of 26.7 fF on bit 243),
as on the spine before its rule (case T1). A non-default rule with a free
track on each side on M4 to M7 was put on the port legs' nets for the next
build's global route: on every leg net (4,096 nets), the router had taken it
off three hop nets and off the clock trunk's ``clock_trunk_1_net`` one at a
time after about 12 minutes (GRT-0273, congestion), so that route was
stopped, and the legs keep minimum spacing.

The reset stage path
--------------------

``u_core_reset_sync.stage2_reg`` (channel 2, y = 849 µm) to
``g_channel[3].u_reset/rst_q_reg`` (channel 6): -46.7 ps at SS over seven
hops. The synchroniser's output runs north to a NOR2 of the test-mode
multiplexer at (179, 1123) µm in the north region, back south to the
multiplexer's AO21 at (173, 850) µm, and then down to channel 6. The
floorplan homes the synchroniser and the multiplexer's last gate in channel 2
(``home_of_reset_stages`` in ``flow/top_floorplan.py``), but not the gate
behind it, which the placer put beside the ``test_mode`` and ``rst_n`` ports.
Fix (case T5): every gate between the synchroniser and the stages' inputs
whose loads all lie in that cone is homed in channel 2 too. The ports' own
wires are bounded (``rst_n``: 909 ps without clock latency) or static
(``test_mode``).

Band arrivals: placement estimate against the route
---------------------------------------------------

Mean clock arrival (late, SS) of each band's registers. The tree stage's
figures are its own report after the pads, on placement parasitics; the
routed figures are from a scratch session on the routed database:

.. list-table::
   :header-rows: 1

   * - band
     - registers
     - tree stage
     - routed
     - routed less tree stage, against the north region
   * - north
     - 7,097
     - 1,106.1 ps
     - 1,085.8 ps
     - 0
   * - channel 2
     - 1,114
     - 1,115.3 ps
     - 1,080.8 ps
     - -14.2 ps
   * - channel 4
     - 462
     - 1,103.9 ps
     - 1,062.9 ps
     - -20.7 ps
   * - channel 6
     - 836
     - 1,091.8 ps
     - 1,046.0 ps
     - -25.5 ps

The mean over all 9,509 registers is 1,080.6 ps routed, set by the north
region. The channel 2 band, planned 15 ps late against the mean, stands at
+0.2 ps, and the channel 6 band, planned 15 ps early, at -34.6 ps: the
channel bands lose more of their estimated latency in the route than the
north region, since the routed spine under its rule is faster than its
estimate (case T1). Fix (case T6): the tree's band offsets carry the
measured shift, channel 2 at +29, channel 4 at +21 and channel 6 at +10 ps on
the placement estimate, so that the routed bands stand at +15, 0 and -15 ps.

The ECO on this database
------------------------

The ECO stage ran on this database (1,208 hold buffers in six rounds,
85 cells from the slew repair, every net routed again). After six rounds 127
endpoints were left under the hold margin, held by the 20 ps setup keep; the
worst are port paths into the partitions where setup and hold are both short:
``g_pipe[1]``'s ``hdr_ready`` hold -22.7 ps with setup +19.3 ps,
``scan_in[14]`` hold -17.2 ps with +17.2 ps, ``g_pipe[3]``'s ``hdr_ready``
hold -11.2 ps with setup -6.4 ps. Those ports take more setup margin inside
the partition (the trial below).

The route of every net took 1 h 58 min at 14 threads and left one marker, an
M6 spacing between ``_30042_`` and VSS at (108.81, 1148.77) µm: the signal
wire passes 0.033 µm above the M6 pad of the grid's via stack where the
north region's M5 strap at x = 108.78 µm meets the M8 strap at y = 1148.2 to
1148.8 µm, the same spot as the two M6 markers of the route before. The
ECO's own figures after the route, worst over the three corners: setup
-128.0 ps (TNS -2,408.8 ps), hold -24.6 ps. No sign-off run was made on it,
since the next build replaces it. Classes from scratch sessions on that
database (SS for setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS
     - hold at FF
   * - ``scan_in`` to a policer's chain head
     - -128.0 ps, 2
     -
   * - ``pt_in`` to the first pass-through stage
     - -78.9 ps, 53
     -
   * - core reset synchroniser to a channel's reset stage
     - -45.5 ps, 1
     -
   * - ``desc_valid`` to the partition pin
     - -28.8 ps, 3
     -
   * - ``hdr_ready`` to the partition pin
     - -22.9 ps, 4
     - -25.7 ps, 4
   * - ``scan_in`` to a partition's ``scan_in``
     - -14.3 ps, 46
     - -19.9 ps, 16
   * - ``desc_data`` to the partition pins
     - -9.3 ps, 133
     -

``scan_in[128]``'s port stands at x = 226 µm on the north edge and its
chain's first flop at (34, 1164) µm: the port buffer drives 192 µm of wire
(99 ps), and the five hold buffers that the ECO put beside the flop, at the
far end of that wire, take 193 ps between them, the first alone 88.5 ps on
the wire's slow edge. The top's scan ports 128 to 151 stand together at
x = 226 to 255 µm, while their chains' stripes run from the west edge to the
east edge, so most chains start far from their ports (23.5 to 201.1 µm,
read from the tree stage's database). Not fixed in this build: the scan
ports are to be placed over their stripes.

A partition trial for the views' missing derates
------------------------------------------------

Design review case T3: the views carry the partition's internal delays
without sign-off's 5% derates, so a top port path into or out of a partition
loses another 5% of the internal path and of the partition's clock latency,
about 32 ps on ``hdr_ready``. A trial in a checkout of its own raised the
port-path margin of the partition's ECO from 60 to 95 ps at SS on the same
routed database as the fifth closure run.

A first try sized the scan inputs' hold buffers (BUFx2 to BUFx6f) for their
setup and took the partition's hold from -7.6 to -50.9 ps on the ECO's
estimate; it was stopped. The sizing step was given a hold guard (a size is
kept only while the port's hold stays at 40 ps or its value before, whichever
is less) and tried each cell once a round, since trying the shared cells
again on each of ``hdr_ready``'s paths had taken about 25 minutes for 370
paths. With those, the ECO sized 462 cells in four rounds (409 paths under
95 ps in round 1, still 309 after round 4, 33 sizes refused for hold), and
its own figures after the route were setup +42.0 ps and hold -3.8 ps (+40.8
and +4.0 ps in the fifth run).

Whole sign-off run with drc (``signoff run signoff/lisp_pipe.toml -j 8``):
SIGNOFF FAIL on one item, hold at FF in both modes, -0.73 ps on
``scan_in[15]`` to ``dip_at[372]_reg/SI`` (1 of 13,644 endpoints); every
other item passed. Port classes against the fifth run's sign-off:

.. list-table::
   :header-rows: 1

   * - port class
     - setup at SS, fifth run
     - setup at SS, trial
     - hold at FF, fifth run
     - hold at FF, trial
   * - ``hdr_ready``
     - +61.0 ps
     - +48.4 ps
     - +23.3 ps
     - +25.0 ps
   * - ``scan_in``
     - +90.4 ps
     - +95.9 ps
     - +9.3 ps
     - -0.7 ps
   * - ``desc_data``
     - +114.9 ps
     - +108.3 ps
     - +25.9 ps
     - +26.2 ps
   * - ``desc_ready`` (from its register)
     - +130.0 ps
     - +118.0 ps
     - +13.2 ps
     - +13.7 ps

``hdr_ready`` selects the next word of 640 registers, each through a gate of
its own (NAND2x1) behind one shared tree (AND2x2 and two buffer levels). Each
per-bit gate sized up gained its own path about 3 ps, and the added input
load slowed the shared tree for all, so the worst path fell by 12.6 ps. The
scan inputs' 95 ps came from hold buffers sized up while the port's hold
stood above its floor of +9.3 ps, which the route then took below zero. The
trial is not taken: the partition stays on its fifth closure run, and its
changes to ``flow/eco_port_paths.tcl`` and ``flow/lisp_pipe.mk`` were not
kept. T3 stays open; its margin needs the shared tree rebuilt (fewer, stronger
stages between the port and the per-bit gates), not sizing path by path.

The next build of the top
-------------------------

In a checkout of its own, the top is taken again from its floorplan on the
fifth closure run's views with the fixes of cases T4, T5 and T6 (commit
named in runs/runs.csv). Floorplan: the core reset synchroniser's cone is 4
cells (3 before). Placement: 7,303 repeaters moved off the partitions, 496 of
them to a channel since their nets run past the partition. Tree: bands at
1,106.0 (north), 1,141.6 (channel 2), 1,127.6 (channel 4) and 1,120.5 ps
(channel 6) on the placement estimate, against offsets of +29, +21 and
+10 ps.

Global route (``make lisp_engine-global_route``, 7 threads): setup -13.6 ps
(TNS -602.9 ps) with ``scan_en`` low and hold -37.4 ps, worst over the
loaded corners, by the stage's own report. Classes, one corner each:

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS
     - hold at FF
   * - ``scan_in`` to a partition's ``scan_in``
     - -13.6 ps, 39
     - -14.4 ps, 13
   * - ``desc_data`` to the partition pins
     - -10.3 ps, 49
     -
   * - ``scan_in`` to a punt FIFO's chain head
     - -8.3 ps, 3
     -
   * - ``hdr_ready`` to the partition pin
     - -4.4 ps, 4
     - -14.5 ps, 4
   * - ``pt_in`` to the first pass-through stage
     -
     - -18.7 ps, 496

No pass-through or reset path misses setup on the estimate. Hold on the input
leg is 14.7 ps worse than on the fifth-view estimate, as the channel 2 band
now stands later on the estimate by its new offset; the routed band is
expected about 14 ps earlier (case T6), and the ECO repairs the rest.

