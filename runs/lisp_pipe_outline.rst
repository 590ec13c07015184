Partition: the frozen outline and the clock tree
================================================

The partition was rebuilt from synthesis at the outline that RTL freeze
derives (281.2 x 130 um, core 280.12 x 127.71 um, the specification's
"Outline at RTL freeze") and taken through the clock tree and global routing.
Detailed routing was not run. All figures below use estimated parasitics,
either the placement estimate or the global-route estimate, and every SRAM
figure rests on the kit's typical-only SRAM views, so all of them are
estimates. The static drop was estimated with OpenROAD's own grid analysis
(``analyze_power_grid``, TT, placement parasitics), not with ``signoff``.

The outline
-----------

Only ``CORE_WIDTH`` changed, from 290 to 281.2 um. The macros keep their
places from the west edge, so the 8.8 um come out of the strip east of the
locator SRAMs, which is 7.7 um wide now. Utilization at global placement rose
from 50.7% to 52.3%, and ``make lisp_pipe-check_floorplan`` passes all eight
checks on the globally placed database, so its pending row was removed.
Global routing of the unchanged flow on this outline ended without overflow
(the stage runs without ``-allow_congestion``).

Causes
------

Each open item was traced in the databases of the last routed run and of the
unchanged flow on the new outline.

The 23 registers that the clock port drives directly (``punt_valid``,
``hdr_valid``, the skid buffers' valid bits, ``stat_*``, ``desc_ready`` and
the update counters) lie all over the partition. The builder gave them a tree
of their own, two levels deep, behind a chain of 13 delay buffers
(``delaybuf_30_clk`` to ``delaybuf_42_clk``) that runs along the north strip
above level 5. The grid analysis puts the worst drop exactly there::

    Worstcase IR drop: 8.35e-03 V
    Percentage drop  : 1.19 %
    0.691655,delaybuf_33_clk,146.5560,121.7700

which matches the sign-off figure of the last routed run (8.37 mV at
``delaybuf_32_clk``). The second level of that tree has its driver at
(220.9, 92.3) um, west of the map-cache SRAM, and its loads east of it, so the
router had to take the wire round the SRAM's southern end. The placement
estimate draws the straight wire, which is why it read 64 ps where the routed
partition read 285 ps.

The map-cache gate's leaf nets also reach the punt record registers in the
north strip, 80 um from their drivers. Where those registers formed one group
of at most ``SPLIT_SPAN`` um, the split step left them on the net, since it
buffered every group but the nearest::

    clknet_3_2_0_u_map_cache.gclk: 13 pins over 60; driver clkbuf_3_2_0_u_map_cache.gclk (156.8, 65.9)
        punt_data\[20\]_reg (81.9, 127.2) slew 197.3

Each SRAM's clone gate was an ICGx2 driving the SRAM's clock pin of 25 fF,
which gave 90 to 100 ps of delay and 160 ps of slew at SS.

Fixes
-----

``flow/cts.tcl`` now does the following.

1. The ungated registers stay on the clock port's net while the tree is
   built, so that the builder balances the gated branches as it did. After
   the tree they are taken off its branch, and the branch that the builder
   made for them, 17 buffers with its chain of 13 delay buffers, is removed.
   They are then grouped (at most ``SPLIT_SPAN`` um, one side of every SRAM)
   and each group gets a buffer at its centre. The buffer is tried on the
   ungated nets of the tree that reach it without a detour, and the tap whose
   measured arrival comes closest to the mean register latency is kept. A
   group that is still early gets delay buffers in front of its own. The
   clock port's net is no tap (see the trials below).
2. Where no tap lies on the group's side of the SRAMs, a second buffer stands
   at an SRAM's corner, so that the estimate measures the wire that the
   router will draw. In this run every group found a tap on its own side, the
   skid, ``hdr_valid`` and ``stat_*`` registers in the map channel on the
   delay chain of the stall gate there.
3. A leaf net is split if a register pin is over ``SPLIT_SLEW`` or if its
   driver reaches a register only round an SRAM. Groups never straddle an
   SRAM, and the nearest group stays on the net only if it lies within
   ``SPLIT_SPAN`` of the driver with no SRAM between them. Every other group
   gets a buffer at its own centre, since only the registers' pins are held to
   the slew limit.
4. The SRAMs' clone gates are ICGx4 (``SRAM_GATE_CELL``). On the tree of the
   unchanged flow this took 24 ps off the RLOC SRAM's clock at SS and 8 ps at
   FF. Repeaters on the feed wire were tried in the same probe and lost 5 to
   17 ps, so they were not used.

The builder's 43 delay buffers fall to 30, with 6 more in front of the
ungated registers' buffers, one or none per group::

    cts: 17 buffers of the ungated registers' branch removed
    cts: register_clock_4 with 1 registers at (244.6, 77.4) from delaynet_1_clk and 1 delay buffers, 400.0 ps against a mean of 404.9 ps
    cts: 23 ungated registers in 11 groups, 6 delay buffers
    cts: 20 wide leaf nets, 63 buffers added

``make lisp_pipe-grt_parasitics`` routes the global-route stage's database
again with the stage's settings and writes the estimate as SPEF, so that
``scripts/clock_report.tcl`` can read the detours at global route.

Results
-------

"Last sign-off" is the routed partition at 290 um (the ECO run of the
partition's sign-off record, with tree figures from its clock record). "Flow
unchanged" is the same flow at 281.2 um (commit ``abfff41``). "This run" is
the tree of this record. Port-register skew is the largest distance of a
register on a port path from the mean register latency, both taken midway
between early and late, as the sign-off rule does. It was measured with a
script outside the flow that finds the port registers from timing paths; it
counts 1,288 registers where sign-off counts 1,297.

After the tree, placement estimate:

==========================================  ===============  ===============  ===============
figure                                      last sign-off    flow unchanged   this run
==========================================  ===============  ===============  ===============
utilization at global placement             50.7%            52.3%            52.3%
clock-pin slew, worst at TT (ps)            64.6             195.9            46.6
register pins over 60 ps at TT              8                31               0
register skew at SS (ps)                    87.3             103.8            103.2
port registers over 45 ps at SS             not measured     20 (on GRT db)   12
SRAM lead at FF, RLOC SRAM (ps)             22.2             19.7             29.8
SRAM lead at FF, map-cache SRAM (ps)        53.5             37.4             46.3
SRAM lead at FF, locator SRAM (ps)          45.2             31.6             54.5
SRAM lead at FF, level-4 trie SRAM (ps)     36.0             43.9             54.2
delay buffers in the tree                   44               43               36
static drop on VDD, grid analysis           not run          1.19%            0.84%
hold buffers at the tree                    4,341            4,018            4,062
setup / hold after the tree's repair (ps)   +22.9 / +9.9     +23.1 / +9.8     +10.5 / +9.8
==========================================  ===============  ===============  ===============

At global route, global-route estimate (``make lisp_pipe-grt_parasitics``,
then ``scripts/clock_report.tcl`` on its SPEF):

==========================================  ===============  ===============  ===============
figure                                      last sign-off    flow unchanged   this run
==========================================  ===============  ===============  ===============
clock-pin slew, worst at TT (ps)            285.5 (routed)   251.3            53.0
register pins over 60 ps at TT              50 (routed)      98               0
port registers over 45 ps at SS             10 (routed)      19               3
SRAM lead at FF, locator SRAM (ps)          not measured     18.6             22.7
SRAM lead at FF, RLOC SRAM (ps)             not measured     34.3             41.8
SRAM lead at FF, map-cache SRAM (ps)        not measured     39.0             68.3
setup / hold at SS on the estimate (ps)     not measured     +21.5 / +11.8    +7.0 / +9.9
setup / hold at FF on the estimate (ps)     not measured     +170.5 / -12.2   +200.0 / +0.5
setup / hold before the stage's repair      not recorded     -120.0 / -36.8   -95.5 / -71.7
setup / hold after the stage's repair       +14.7 / -23.8    +15.7 / +9.9     +15.3 / +7.0
overflow                                    0                0                0
==========================================  ===============  ===============  ===============

The drop of 0.84% was estimated after the tree, and its worst point moved to
logic in the west zone (5.85 mV at (7.6, 56.4) um), away from the clock
tree. The same analysis on the global-route database also reads 0.84%. Setup and hold pairs are the stage's own figures with SS and FF loaded
in one session, so each is the worse of the two corners.

Global routing of this run ended without overflow. On the global-route
estimate every register pin is under 60 ps at TT, the corner of the limit
(ten pins are over 60 ps at SS, worst ``dip_at[518]_reg`` at 69.5 ps). The
last three port registers over 45 ps are punt record registers behind split
buffers::

    corner TT, 5606 register clock pins
      clock-pin slew max 53.0 ps at dip_at[518]_reg/CLK, mean 22.6 ps, 0 pins over 60 ps
    corner SS: 1288 port registers, mean of all registers 415.7 ps, 3 over 45.45 ps
      late +51.1 punt_data[34]_reg

The per-corner setup and hold figures were taken on the SPEF of the fresh
global route with one corner loaded. They differ by a few ps from the stage's
own, which come from its incremental routes. The locator SRAM reads less lead
at global route (22.7 ps) than after the tree (54.5 ps). Its clone is fed
from ``clknet_0_clk``, the net of the tree's first buffer, about 100 um away,
so the routed feed wire is the likely cause; this was not separated.

Trials
------

A first version took the ungated registers off the clock port's net before
the tree was built and hung six single-register groups on the port's net,
whose arrival was the nearest to the mean that their side of the SRAMs
offered. At global route the port's net then carried 83 fF, and the port's
driving cell gave 333 ps of slew and 257 ps of delay to the tree's root
buffer, so setup before repair read -335.7 ps. The run was stopped, and the
port's net is no tap now.

The second version still took the registers off before the tree, with the
corner buffers. Its clock-pin slew was as good (46.6 ps at TT), but without
the registers the builder balanced the gated branches differently: it placed
14 delay buffers instead of 43, the big stall gate domain
(``u_stall_ctrl.g_gate[13]``, 2,346 registers) started 41 ps earlier and the
update controller's entry gates 45 ps later at SS. Skew at SS read 192.6 ps,
564 of 1,288 port registers were over 45 ps (update bus registers up to
+102 ps), and the locator SRAM's lead fell to 23.4 ps at FF. Global route
before its repair read -175.7 ps of setup and -54.5 ps of hold, and the run
was stopped during its hold repair. The registers now stay on the port's net
until the tree is built.

A version that left the nearest group of a split net on the net at any
distance kept the punt record registers 80 um from their driver and read
128.8 ps on ``punt_data[4]_reg`` at SS, with 18 pins over 60 ps at TT.

Routed pass
-----------

The machine's build cache was empty, so the partition was rebuilt from
synthesis at commit ``3be7833`` (the flow of ``8f607aa`` with the ECO's
net lookup fixed), at eight threads, and taken through detailed routing,
the ECO, fill, GDS, its routed views and a whole ``signoff`` run. The flow's
setup repair now runs with ``scan_en`` held low and its hold repair with it
free (``flow/repair.tcl``); the tree and the global route read as in the
estimate above (after the tree's repair setup +10.5 ps, hold +9.8 ps; at
global route before its repair -95.5/-71.7 ps, after it +15.3/+7.0 ps).

.. image:: lisp_pipe_frozen_routed.png

Stage times at eight threads: synthesis to scan 2.3 minutes, tree and
repair 5.5, global route with repair about 8, detailed route 26.4 (peak
17.6 GB, 2 violations left), ECO 26.7.

The ECO's first run stopped: the router's report names nets as the
database holds them, with hierarchical brackets escaped
(``g_level\[5\].u_level.row_data\[163\]``), and the stage stripped the
backslashes before its lookup. It now looks the name up as written first.
It then read::

    eco: round 1, 134 endpoints under the margin, 134 buffers
    eco: round 2, 3 endpoints under the margin, 3 buffers
    eco: 137 hold buffers
    eco: 27676 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    eco: after
    worst slack max 12.91
    worst slack min 5.86

The final stage's report on the extracted parasitics, one corner a
session (``make lisp_pipe-final_report``)::

    corner  setup    hold
    SS      +12.9    +7.2
    TT      +85.1   +10.3
    FF     +128.4    +5.7

Clock report on the same parasitics (``scripts/clock_report.tcl``)::

    corner SS, 5606 register clock pins
      latency (late) min 375.6 max 526.7 mean 414.9 ps, skew 151.1 ps
    corner TT, 5606 register clock pins
      clock-pin slew max 60.4 ps at dip_at[518]_reg/CLK, mean 21.6 ps, 1 pins over 60 ps
    corner FF, 11 SRAM clock pins
      u_loc_select.u_sram.u_macro   late 195.3 ps, earliest launch 223.4 ps, lead 28.1 ps
      u_rloc_table.u_sram.u_macro   late 179.2 ps, earliest launch 223.4 ps, lead 44.1 ps
      (the other nine 68.5 to 124.8 ps)

``signoff run signoff/lisp_pipe.toml -j 8 --record`` (all checks, drc
included, 7 minutes) then read::

    SIGNOFF OPEN lisp_pipe (not signed off): 26 passed; open: clocks, electrical
    setup_slack_ns=0.012912 hold_slack_ns=0.005859 cell_area_um2=3879.7 power_mw=66.573
    drop/VDD 0.73229 % (at most 1), 5.13 mV at sram_clock_feed_10 (158.382, 85.59)
    drop/VSS 0.74557 % (at most 1), 5.22 mV at sram_clock_feed_1 (121.014, 112.86)
    fail port_skew/func/SS/clk: 0.054891 ns (at most 0.04545), punt_data[17]_reg/CLK at 0.4406,
         mean 0.3858; 12 of 1299 port registers over
    fail slew/func/TT: 60.441 ps (at most 60), dip_at[518]_reg/CLK; 1 of 5606 pins over
    fail slew/func/SS: 9 pins over; worst bus_staged[23]_reg/D 0.3498 ns (at most 0.32)

Against the ECO run on the 290 um partition, setup went from -1.0 to
+12.9 ps, the static drop from 1.196% to 0.73% (the root's delay chain is
gone), clock-pin slew at TT from 285.5 ps on 50 pins to 60.44 ps on one,
port-register skew from 154 ps on 10 registers to 54.9 ps on 12, and the
signal slew from 11 pins to 9. The ``ir`` and ``slack`` rows were taken off
the pending list, since nothing failed under them, and the figures were
recorded in ``runs/signoff.csv``. The deck ran on 76 of the die's 377
windows, as the run's own note says. Still open: the one clock pin at
60.44 ps, the 12 port registers, the 9 slew pins and the SRAM lead at FF
(28.1 ps on the locator SRAM, 44.1 on the RLOC SRAM).

Open
----

The SRAM lead of 50 ps at FF is missed on the RLOC SRAM (29.8 ps after the
tree, 41.8 at global route) and the locator SRAM (54.5 after the tree, 22.7
at global route), and on the map-cache SRAM after the tree only (46.3 ps).
The RLOC SRAM's earliest launching registers are the locator stage's own
(``loc_choice``, ``loc_base``), and both east SRAMs take their clock from
``clknet_0_clk`` about 100 um away, so the feed wire is likely to set their
lead.
Port-register skew is over 45 ps on 12 punt record registers behind split
buffers after the tree (+50.1 ps at SS) and on 3 at global route (+51.1 ps).
Hold at FF on the global-route estimate is +0.5 ps, under the flow's 10 ps
margin.
The signal slew and the setup miss of 1 ps are figures of the routed
partition and were not judged here. Detailed routing, extraction, the
routed drop and ``signoff`` itself were not run, so every figure in this
record is an estimate.
