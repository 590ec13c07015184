Partition: clock tree and SRAM clock lead
=========================================

The tree is built from ``clk`` in a session with the SS corner alone, with
LVT buffers (BUFx4, BUFx8, BUFx12f), the clock wire model of M5 and sink
clustering. Setup and hold are then repaired in a second session with SS and
FF loaded, after the SDC is read again against the built tree. All figures
are at placement parasitics and are estimates. The SRAM views are typical
only, so every SRAM figure is an estimate too.

Cause
-----

The first tree kept the synthesised clock gates (ICGx1, each placed beside
its enable logic) and hung each SRAM clock pin back on its stage gate's
output. The gates of the trie levels, map-cache, locator and RLOC stages sat
far from their loads, so their registers were clocked up to 300 ps after the
large stages, and the SRAMs 170 to 270 ps after the registers that launch
into them::

    corner SS, 5606 register clock pins
      latency (late) min 362.0 max 661.8 mean 402.3 ps, skew 299.9 ps
      g_level[4].u_level.u_sram.u_macro  late 601.2 ps, earliest launch 333.7 ps, lead -267.5 ps

Hold repair found 4,622 failing endpoints at -279 ps and stopped at its
buffer limit (RSZ-0060).

Fix
---

Before the tree, every clock gate is moved to the centre of its registers and
sized to ICGx2. The SRAM clock pins are taken off the clock nets while the
tree is built. Afterwards each SRAM gets a clone of its stage gate (same
enable and test enable, placed at the SRAM's clock pin), and the clone's
clock input is moved up the tree, one branch point at a time, until the SRAM
clock leads the earliest register that launches into it by
``SRAM_CLOCK_LEAD`` (95 ps at SS), or the root is reached. A second trial
chose the branch point from the arrivals alone, without measuring the clone
and its wire, and missed the lead by about 120 ps.

========================================  ==========  ==========  ==========  ==========
figure (placement parasitics)             first tree  fixed tap   measured    final
========================================  ==========  ==========  ==========  ==========
register skew SS / FF (ps)                300 / 139   119 / 91    95 / 81     99 / 54
mean insertion SS / FF (ps)               402 / 234   398 / 234   497 / 278   486 / 278
SRAM lead, least, SS / FF (ps)            -268 / -146 -26 / -19   102 / 62    87 / 46
setup WNS after repair, SS and FF (ps)    stopped     +57.3       +10.7       +18.3
hold WNS after repair (ps)                stopped     +9.2        +7.5        +7.4
hold buffers                              5,230       4,538       2,279       4,088
========================================  ==========  ==========  ==========  ==========

The first three columns are on the first floorplan. The last is on the
floorplan that global routing needed (see the run record on global routing
congestion), with the measured tap, and is the database that was routed.

In the measured trial the clone clocks of three SRAMs were fed from the root
net, so the root carries more wire and every register's insertion rose by
about 100 ps at SS.
Port budgets count from the mean arrival, so that costs no port path. The
SRAM input paths lose the lead on setup. Four endpoints failed by up to
172 ps before repair and were repaired.

The lead is set at SS. On the final floorplan it came out 87 ps at SS but
only 46 ps at FF for the RLOC SRAM and 49 ps for the map-cache SRAM, short of
the 50 ps that their inputs' hold needs at FF without buffers. Hold there is
left to the hold repair, which ended at +7.4 ps over every endpoint.

Hold buffers are BUFx2 (RVT), since the restricted kit withdraws the HB
cells. Of the 4,538 in the second trial, 1,333 drove scan inputs and 852
data inputs of flops.

Not checked
-----------

The skew of 99 ps at SS comes from the builder's balancing of 23 gated
branches with delay buffers. It was not reduced further, and the rule of
``signoff`` for registers on port paths may fail on it. Hold was repaired
with a 10 ps margin in the flow and ended at +7.4 ps, so the margin is not
fully kept. Shift mode was not timed by the flow.
