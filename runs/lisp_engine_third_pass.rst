Top: third pass to global route
===============================


.. image:: lisp_engine_third_pass_cts.png

The third pass of the top takes the plan's revision (review cases R11 to
R15): the pass-through stages in channels 2 and 6, the channel 2 band clocked
15 ps late and the channel 6 band 15 ps early, the new grid, delay cells on
the partitions' scan inputs, the top's chains ordered by clock leaf, and the
core reset synchroniser in channel 2. It was run on the views of the
partition's first closure run (runs/lisp_pipe_closure.rst) to global route,
at commit ``6405764``. Every figure here rests on estimated parasitics and on
typical-only SRAM views, so all of them are estimates. The detailed route,
the ECO and sign-off were not run.

Scratch runs
------------

A scratch run on the partition's views after its tree measured the causes
that the flow then took up:

* the core reset synchroniser, in the north region, was 880 µm from the reset
  stage of channel 6 (-136.6 ps at placement), so it moved to channel 2;
* the pass-through output inverters sat in the south region, so they moved
  beside the second stage;
* with BUFx4 pads alone, legalised only at the end, the bands ended 19 to
  56 ps after their targets; the tree is now legalised before each measure,
  the first rounds stop short and the later ones use BUFx2 pads;
* the partition pins spread 21 ps on the M5 clock estimate and 48 ps on the
  global route (46 ps on an M7 estimate), so the top's tree is balanced on M7;
* after the tree's repair, 8,736 hold buffers, counted by
  ``scripts/hold_classes.tcl``.

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - scratch run (no leaf order, no delay cells)
     - third pass
   * - input port at its zero minimum delay
     - 3,873 (``desc_data`` 2,647, ``upd_data`` 989, ``scan_in`` 188)
     - 2,870 (``desc_data`` 1,847, ``upd_data`` 746, ``scan_in`` 252)
   * - scan hop inside the top
     - 4,780
     - 874
   * - other
     - 83
     - 11
   * - in all (delay cells included)
     - 8,736
     - 3,755 (3,605 from the repair, 350 delay cells)

The second routed pass had 11,592. Ordering the chains by leaf changed 9,473
places in the 24 chains. The delay cells took the 128 partition scan inputs
from -21.8 to 19.9 ps of hold at FF to 20.2 to 31.2 ps (placement
parasitics), 350 cells in two rounds.

Clock
-----

.. list-table::
   :header-rows: 1

   * - band
     - target
     - tree stage (M7 estimate)
     - global route
   * - north
     - 1,097.2
     - 1,108.6
     - 1,108.2
   * - channel 2
     - 1,112.2
     - 1,117.8
     - 1,114.6
   * - channel 4
     - 1,097.2
     - 1,106.4
     - 1,102.1
   * - channel 6
     - 1,082.2
     - 1,094.3
     - 1,092.9

Partition pins read 712.6 to 732.4 ps at the tree stage and 697.4 to
717.6 ps at global route. The channel 2 band ends 6 ps after the north band
and the channel 6 band 15 ps before it, against +15 and -15 ps asked: the
BUFx2 pad gave 24 ps, no finer than the BUFx4 pad's 26 ps, so the finer
rounds still move in steps of about 25 ps.

Global route
------------

Wide M6 and M7 spacing on the 4,541 nets of the port legs (three tracks each)
did not route: the stage had not ended after 70 minutes, and a scratch global
route of three iterations left an overflow of 422 (at the north region's
edge, where the grid's landings take 56% of the M6 tracks), 69 with the rule
on M7 alone, and none without it. The rule was taken out. Without it the
global route ended without overflow. Worst endpoints at SS with ``scan_en``
low (global-route estimate):

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints
     - worst
   * - ``hdr_ready`` to the partition pin
     - 8
     - -31.6 ps
   * - ``pt_in`` to the first stage (input leg)
     - 10
     - -17.6 ps
   * - ``scan_in`` to a partition pin (func setup, behind the delay cells)
     - 44
     - -13.0 ps
   * - ``scan_in`` to top chain flops
     - 5
     - -11.9 ps
   * - ``punt_ready``, ``upd_valid`` to top registers
     - 8
     - -2.6 ps

The middle leg and the output leg meet setup at this estimate, and hold reads
-18.9 ps. The global-route estimate read -67.6 ps on the second pass against
-307.1 ps after routing, so these legs are not yet judged to have margin; the
faster port-leg repeaters of R11 are open, and the comparison of two repeater
cells on one hop could not be made with ``replace_cell`` on the global-route
parasitics (the timer dropped the net's parasitics, and a re-estimate crashed).

Not run: the detailed route, the top's ECO stage, sign-off, flat timing, the
gate-level simulation and the flush of the final top netlist.

Port-leg repeaters
------------------

Review case R11 asks for two repeater choices compared on one hop before the
port legs get faster repeaters. The comparison was made in a scratch timing
session on the tree stage's database (placement parasitics with the M7
resistance and capacitance, SS), replacing the second of the four repeaters
between ``pt_north[20]_reg`` and ``pt_out[20]_reg`` (``wire8752``, a 132 µm
hop to ``wire8751``) and reading the arrival at the next repeater's input:

.. list-table::
   :header-rows: 1

   * - repeater
     - hop delay
   * - ``BUFx16f``, regular threshold (the repair's choice)
     - 68.6 ps
   * - ``BUFx24``, regular threshold
     - 76.6 ps
   * - ``BUFx12f``, regular threshold
     - 64.9 ps
   * - ``BUFx16f``, low threshold
     - 56.7 ps
   * - ``BUFx24``, low threshold
     - 63.1 ps
   * - ``BUFx16f``, super-low threshold
     - 50.2 ps
   * - ``BUFx24``, super-low threshold
     - 55.6 ps

The next hop read 71.1 to 72.8 ps in every case, so the input load of the
larger cells costs the driving hop little. A larger cell is slower at this
hop length, and the threshold is what buys time: about 18 ps a hop with the
super-low cell, 36 ps on a two-hop port leg, which covers the 10 to 30 ps that
the legs missed. The port legs' buffers (``pt_in`` to the first stage,
second stage to ``pt_out``) now take the super-low threshold at the tree
stage, ahead of the general repair (``flow/top_leg_repeaters.tcl``,
``LEG_REPEATER_VT``): 3,072 buffers, port buffers included, of some 77,000
cells, against a super-low share of 14% and a limit of 32%.

The top was taken again to global route on the partition's second
closure-run views (``make lisp_engine-global_route``), first with the
repair's regular cells and then with the super-low legs. Worst setup at SS
with ``scan_en`` low on the global-route estimate, by path class, after the
second route::

    global_route: after the route, setup with scan_en low
    worst slack max -15.61
    tns max -716.30
    global_route: after the route, hold with scan_en free
    worst slack min -21.85

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints
     - regular legs
     - super-low legs
   * - all, worst
     -
     - -22.96 ps
     - -15.61 ps
   * - ``scan_in`` to a partition pin (func setup, behind the delay cells)
     - 58
     -
     - -15.6 ps
   * - ``desc_data`` to a partition pin
     - 60
     -
     - -11.5 ps
   * - ``scan_in`` to a punt FIFO entry's scan input
     - 3
     -
     - -10.8 ps
   * - ``hdr_ready`` to a partition pin
     - 3
     -
     - -10.2 ps
   * - ``punt_ready`` and ``upd_valid`` to top registers
     - 8
     -
     - -3.1 ps

No pass-through path misses setup at this estimate. The classes left are
input ports that reach a partition pin through a port buffer and the top's
wire, with the partition's own input path behind it; the per-class split of
the first route was not taken. Hold reads -25.29 ps with the regular legs and
-21.85 ps with the super-low ones, which the top's ECO stage is to repair.

Routed on the third closure run's views
---------------------------------------

.. image:: lisp_engine_third_pass_routed.png
   :alt: lisp_engine routed on the partition's third closure-run views

The top was taken again from global placement on the partition's third
closure-run views (commit ``ec8fc82``). Its floorplan database holds only the
partition's abstract, which the third run did not change, so until that
commit the stages after the floorplan did not stamp the partition's timing
views and stood on the second run's timing; each stage that times the top
now stamps the views of all three corners. Figures before sign-off rest on
estimated parasitics; every figure rests on typical-only SRAM views, so all
are estimates.

* Tree: bands 1,094.3 to 1,117.8 ps, partition pins 710.3 to 730.2 ps, SRAM
  lead 364.1 to 407.5 ps against 380 (placement parasitics, SS). After the
  tree's repair: setup -266.5 ps with ``scan_en`` low (``scan_out[128]``, on
  placement parasitics), hold -27.1 ps after 4,981 hold buffers.
* Hold buffers by class at the tree stage (``scripts/hold_classes.tcl``):
  5,223 in all (delay cells included); input ports 4,338 (``desc_data``
  3,208, ``upd_data`` 746, ``scan_in`` 359, ``apb_wdata`` 23, ``scan_en`` 2),
  scan hops 875, other 10. ``desc_data`` took 1,847 on the first closure
  run's views and 3,208 on the third's; the views' hold requirement at the
  partition's ``desc_data`` pins has not been compared yet.
* Global route: no congestion report (no gcell over capacity); setup
  -17.8 ps (TNS -997.1 ps) with ``scan_en`` low, hold -22.0 ps.
* Detailed route: 16 iterations in 2 h 04 min at 14 threads (the partition's
  ECO ran on 8 other threads for the first hour), 1 marker left (M6 spacing
  of ``_01859_`` to VSS at 117.48, 1145.98 µm, north region).

Sign-off run on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Final, views and GDS were built from the route's database without the ECO
(``FINAL_IN`` set to ``5_route.odb``), and the whole sign-off run was made
on it while the ECO ran::

    OPEN  slack        setup/func/SS: -0.06462 ns, hdr_ready[7] to g_pipe[7].u_pipe/hdr_ready; 230 of 23283 endpoints miss
                       output_setup/func/SS: -0.035772 ns, g_pipe[3].u_pipe/desc_ready to desc_ready[3]; 7 of 2673 endpoints miss
                       hold/func/FF: -0.086733 ns, scan_in[30] to g_pipe[1].u_pipe/scan_in[14]; 1243 of 22955 endpoints miss
    OPEN  electrical   slew/func/SS: 56 pins over; worst g_pipe[1].g_hop[0].u_slice.punt_data_out[38]_reg/D 0.4262 ns (at most 0.32)
    OPEN  ir           drop/VDD: 50.732 % (at most 2), 355 mV at wire10298 (144.504, 983.07)
    OPEN  clocks       port_skew/func/SS/clk: 0.050545 ns (at most 0.04545), bcast_data[498]_reg/CLK at 1.183, mean 1.234; 78 of 1357 port registers over
    OPEN  routing      rules/Metal_Spacing/M6: 1: VSS and _01859_ at 117.480 1145.981 um
    FAIL  drc          nothing fails under the pending row lisp_engine:drc: remove the row (702 of 3,510 windows drawn)
    OPEN  levels       lisp_pipe: the partition run that the top's views come from (third closure run) says FAIL
    PASS  lvs, gatesim (the pending row has nothing under it), mutants, equiv, bench, coverage, crossings, power, sdc, constrained, exceptions
    SIGNOFF FAIL lisp_engine (not signed off): 21 passed; failed: gatesim, drc; open: routing, ir, slack, clocks, electrical, levels, record

Setup at SS by class (func mode, from the run's slack table):

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints
     - worst
   * - ``hdr_ready`` to the partition pin
     - 3
     - -64.6 ps
   * - ``scan_in`` to a partition's ``scan_in`` (func mode, behind the delay cells)
     - 48
     - -58.7 ps
   * - ``pt_in`` to the first stage (input leg)
     - 32
     - -58.3 ps
   * - first stage to ``pt_out`` stage (middle leg)
     - 3
     - -46.0 ps
   * - core reset synchroniser to a channel reset stage
     - 1
     - -41.1 ps
   * - partition ``desc_ready`` to its port (output)
     - 7
     - -35.8 ps
   * - ``scan_in`` to punt FIFO entries
     - 6
     - -23.4 ps
   * - ``punt_ready`` to ``punt_data`` registers
     - 52
     - -18.9 ps
   * - ``desc_data`` to the partition pin
     - 62
     - -8.4 ps

Hold at FF by class: ``scan_in`` to partition ``scan_in`` pins -86.7 ps (98),
``hdr_ready`` to the partition pin -78.9 ps (7), ``desc_valid`` -52.0 ps (4),
``desc_data`` -49.2 ps (888), ``pt_in`` to the first stage -36.8 ps (165),
``upd_data`` to the broadcast registers -9.0 ps (63), the rest under 20 ps.

Against the second pass (-307.1 ps setup on 555 endpoints, 13.57% drop, 114
registers over the port skew limit), the pass-through misses by 58 ps on its
input leg instead of 307 ps, and the drop meets 2.0% everywhere but one row.
What the run shows:

* Static drop. Every pin but one row's meets the limit: VDD at most 1.70%
  (in ``g_pipe[4]``) and VSS 1.67% (in ``g_pipe[7]``) outside that row. The
  382 pins over it all sit on row ``ROW_3637`` at y = 983.07 µm, the first row
  of channel 1, 1.07 µm above ``g_pipe[1]``'s top edge. The floorplan's grid
  log shows why: pdngen removed all 66 via stacks between that row's M2 rail
  and the M5 straps (PDN-0195, "Removing 7 via(s) between M2 and M5 at (x,
  983.0750 um) for VDD"), so the rail is fed only through its neighbours' ends.
  No other row lost its stacks: the partition grid's 1 µm halo ends 0.075 µm
  below this rail, and the stacks' enclosures reach into it. The halo is now
  0.5 µm (``flow/pdn_top.tcl``); a scratch floorplan with it removes no stack
  between M2 and M5, and shows two new groups of removed M5-to-M8 stacks on
  VSS (25 at y = 853.166 µm and 40 at y = 993.150 µm, just above the bottom
  edges of ``g_pipe[1]`` and ``g_pipe[0]``), of the kind that the grid already
  had at y = 13.208 and 153.19 µm. No IR run has judged the new halo yet.
* Setup is 47 ps worse on the routed database than at global route. The
  classes are the port paths of the plan's legs and the input ports into
  partition pins. The ``scan_in`` class fails setup at SS and hold at FF on
  the same pins: the delay cells that hold needs at FF cost the setup that the
  core period leaves at SS, since the kit's scan flop times ``SI`` without a
  condition on ``SE`` and the path is timed in the main mode at 909 ps.
* The port-register skew now comes from early ``bcast_data`` registers
  (51 ps before the mean), not from the pass-through bands.
* The 56 slew pins are the punt-data slices' inputs (0.43 ns on
  ``punt_data_out``), as in the second pass.
* DRC passes on the 702 windows drawn: the 1,112 markers of M6.W.2 of the
  second pass are gone with the 0.6 µm M8 straps of review case R12. The
  run's 406,739 markers in 17 rules that stock blocks break too are not
  judged; among them, read from the windows' reports, are 3,775 of M8.S.8
  (1 µm spacing beside an M8 edge over 1 µm long: the mesh's VDD and VSS
  straps stand 0.511 µm apart) and 1,113 of V7.M7.EN.1, which the new mesh
  brings and the next grid should avoid even though the check does not judge
  them. The drc and gatesim rows had nothing left under them and were
  removed.

The ECO (``make lisp_engine-eco``, 14 threads) started on the same routed
database: before its edits it read -68.7 ps setup and -85.7 ps hold on its
own extraction; it repaired 82 cells for slew and added 3,175 hold buffers
in five rounds, and left 1,416 endpoints under its margin, whose setup slack
is under the 20 ps that it keeps (the ``scan_in`` and input-port classes
above). It then routed all 66,546 nets again: the repair took 50 minutes and
the route's first pass 20 more (32,706 violations, as the route stage's), with
the sign-off run on eight of the cores. It was stopped in the route's second
iteration (24,711 violations at 30%), 73 minutes in, to give the cores to the
top's rebuild on the partition's signed-off views, since this database stands
on views that are not signed off. The ECO's route was not judged; its run time
to the end is not known.

Rebuilt on the fourth closure run's views, to global route
----------------------------------------------------------

The partition's signed-off database and views (fourth closure run) were
copied into this checkout's build, and the top was taken again from its
floorplan (the partitions' grid halo now 0.5 µm, commit ``f6b8a0f``) to
global route. Figures rest on estimated parasitics and typical-only SRAM
views, so all are estimates.

* Floorplan: pdngen removed no stack between M2 and M5. It removed 415
  stacks between M5 and M8, against 350 with the 1 µm halo (which also
  removed the channel row's 66 stacks between M2 and M5); the 65 more lie on
  VSS just above the bottom edges of ``g_pipe[1]`` and ``g_pipe[0]``.
* Tree: bands 1,094.3 to 1,117.8 ps, partition pins 710.6 to 730.5 ps, SRAM
  lead 363.8 to 407.2 ps against 380. After the tree's repair: setup
  -266.5 ps (placement parasitics), hold -26.2 ps after 5,018 hold buffers.
* Hold buffers by class at the tree stage: 5,284 (input ports 4,401:
  ``desc_data`` 3,255, ``upd_data`` 746, ``scan_in`` 375, ``apb_wdata`` 23,
  ``scan_en`` 2; scan hops 873; other 10).
* Global route: no congestion report (no gcell over capacity); setup
  -33.5 ps (TNS -1,285.8 ps) with ``scan_en`` low, hold -21.8 ps.

Setup at SS by class on the global-route estimate (a scratch session on the
stage's database, SS view of the partition, ``scan_en`` low):

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints
     - worst
   * - ``scan_in`` to a partition's ``scan_in``
     - 58
     - -33.5 ps
   * - ``hdr_ready`` to the partition pin
     - 8
     - -16.2 ps
   * - ``desc_data`` to the partition pin
     - 95
     - -14.4 ps
   * - ``scan_in`` to top chain registers (counters, punt FIFO)
     - 4
     - -12.1 ps
   * - ``upd_valid`` to the update credits
     - 8
     - -4.2 ps
   * - ``punt_ready`` to ``punt_data`` registers
     - 5
     - -3.1 ps

No pass-through path misses at this estimate. The ``scan_in`` class is
15.7 ps worse than on the third closure run's views: the partition's worst
setup path is now ``scan_in[13]`` to ``dip_at[151]_reg/SI`` (+6.6 ps in its
own sign-off), the chain head whose clock the partition's ECO moved earlier to
bring it inside the port-skew limit. The ``scan_in`` paths are timed in the
main mode at the core period with a 455 ps input budget, although ``scan_en``
is low there, because the kit's scan flop times ``SI`` without a condition;
that class and its hold at FF are the first item of the next pass. The
detailed route, ECO and sign-off of this database have not run.
