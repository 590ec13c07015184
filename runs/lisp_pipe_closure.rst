Partition: closure of the routed pass
=====================================

The routed pass on the frozen outline (commit ``3be7833``, runs/lisp_pipe_outline.rst,
"Routed pass") left three classes open: one clock pin at 60.44 ps against
60 ps at TT, 12 punt record registers 54.9 ps off the port-register mean at SS
behind a split buffer, and 9 pins over the signal slew limit on the
``bus_word[23]``/``bus_staged[23]`` nets. The SRAM clock lead was also below
its planned 50 ps on two SRAMs. This record covers the first closure run.

Changes
-------

* Clock tree: a split group that holds port registers and arrives more than
  ``SPLIT_PORT_LATE`` (20 ps) after the port registers' mean at SS is hung on
  the upstream net of its branch that brings it nearest the mean. The tree
  stage found 1,381 port registers (mean 413.7 ps on placement parasitics) and
  hung 9 split buffers higher, one group from 517.8 to 410.6 ps.
* Global route: the repair keeps a 15% slew and capacitance margin, since the
  estimate read ``bus_word[23]_reg/D`` 9% under its routed slew.
* ECO: a slew and capacitance repair on the extracted parasitics, and clock
  drivers whose sink slew is over 70 ps at SS are resized.
* The credit assertion of ``upd_ctrl`` waits until the partition has seen its
  reset (commit ``808e38c``), for the top's gate-level simulation from a
  random start.

First run (commit ``df11d57``)
------------------------------

Global route ended at +12.5 ps setup and +9.6 ps hold, the detailed route at 5
violations. The ECO resized 26 clock drivers, added 474 hold buffers and
routed all 28,502 nets again. Before its route the block read +30.7 ps setup
and -8.8 ps hold, after it +18.5 ps and -106.8 ps.

The whole sign-off run with drc gave SIGNOFF FAIL::

    FAIL  slack        hold/func/FF: -0.1068 ns (at least 0), bus_word[127]_reg/QN to u_map_cache.u_sram.u_macro/wd_in[127]; 104 of 13644 endpoints miss
    FAIL  lvs          shorts: 2 shorts: net5244 to u_map_cache.gclk on M4 at 156.370 94.236 um, g_level[5].u_level.row_data[228] to net5399 on M4 at 156.370 84.972 um
    FAIL  routing      rules/Short/M4: 6 ...; rules/Metal_Spacing/M4: 1
    OPEN  clocks       port_skew/func/SS/clk: 0.06698 ns (at most 0.04545), punt_data[35]_reg/CLK at 0.4649, mean 0.3979; 21 of 1298 port registers over
                       slew/func/TT: 63.079 ps (at most 60), bus_staged[3]_reg/CLK; 7 of 5606 pins over
    OPEN  electrical   slew/func/SS: 3 pins over; worst sram_clock_gate_9/CLK 0.8045 ns (at most 0.32)
    PASS  ir, drc (76 of 377 windows), gatesim, equiv, mutants, coverage, bench

Cause. The map-cache SRAM's clock feed runs 178 µm from its tap at
x = 64 µm to the SRAM's own gate at x = 242 µm. After the first route it read
232.6 ps of slew at SS, so the ECO resized its driver (BUFx8 to BUFx12f), and
the net was routed again: 527 µm (298 µm on M4, 228 µm on M5) against 188 µm
before, 313 ps from the feed to the gate's output at FF. The SRAM's clock then
arrived 107 ps after the data that ``bus_word[127]_reg`` launches into it. The
26 resized drivers also moved the port registers' latencies (skew 67.0 ps
against 54.9 ps before), and the ECO's route of every net left two shorts and
a spacing marker on M4 beside the trie SRAMs.

SRAM hold at FF (``make lisp_pipe-sram_hold``, extracted parasitics of the
final database):

.. list-table::
   :header-rows: 1

   * - SRAM
     - worst hold slack at FF
     - pin
   * - ``u_map_cache``
     - -106.8 ps
     - ``wd_in[127]``
   * - ``u_loc_select``
     - 78.2 ps
     - ``addr_in[1]``
   * - ``g_level[5]``
     - 93.1 ps
     - ``wd_in[158]``
   * - ``g_level[6]``
     - 100.4 ps
     - ``wd_in[102]``
   * - ``u_rloc_table``
     - 104.5 ps
     - ``ce_in``
   * - ``g_level[0]`` to ``g_level[4]``, ``g_level[7]``
     - 110.8 to 155.2 ps
     -

No SRAM input has a hold buffer on its net. On the routed pass's database
(``3be7833``) the same check passed with 66.5 ps on the locator SRAM, 96.2 ps
on the RLOC SRAM and 105.6 ps on the map-cache SRAM.

Fix for the second run: clock drivers keep their size in the ECO
(``ECO_CLOCK_SLEW = 0``), so no clock net is routed again, and leaf nets are
split at 50 ps at SS instead of 55 ps, for the 7 clock pins over 60 ps at TT.

Second run (commit ``6405764``)
-------------------------------

The ECO kept every clock driver and added 129 hold buffers; before its route
the block read +7.7 ps setup and -8.0 ps hold, after it +14.2 ps and +6.7 ps,
with 7 detailed-route violations left. The whole sign-off run with drc gave
SIGNOFF FAIL with 24 checks passing, slack among them at every corner and in
both modes::

    FAIL  routing      rules/Short/M3 and M4, rules/Metal_Spacing/M4: 7 at x = 156.2 to 156.4 um, beside the trie and map-cache SRAMs
    FAIL  lvs          shorts: 1 shorts: net12087 to net5023
    FAIL  drc          rule/M4.S.1: 2 at (156.36, 123.10) in lisp_pipe
    OPEN  clocks       port_skew/func/SS/clk: 0.081725 ns (at most 0.04545), punt_data[35]_reg/CLK at 0.4763, mean 0.3946; 20 of 1298 port registers over
    OPEN  electrical   slew/func/SS: 2 pins over; worst sram_clock_gate_9/CLK 0.5312 ns (at most 0.32), place5175/A 0.3411 ns
    PASS  slack, ir, gatesim, equiv, mutants, coverage, bench, record, clock-pin slew

.. list-table::
   :header-rows: 1

   * - item
     - routed pass (``3be7833``)
     - first run
     - second run
   * - setup, hold (worst corner)
     - +12.9, +5.9 ps
     - +18.5, -106.8 ps
     - met, met
   * - clock-pin slew at TT
     - 60.44 ps, 1 pin
     - 63.1 ps, 7 pins
     - met
   * - port-register skew at SS
     - 54.9 ps, 12
     - 67.0 ps, 21
     - 81.7 ps, 20
   * - signal slew pins
     - 9
     - 3
     - 2
   * - route markers, shorts
     - 0, 0
     - 7, 2
     - 7, 1

The clock-pin slew and the ``bus_word``/``bus_staged`` slew are closed. What
is left has two causes. The ECO routes every net again and ends with 7
markers in the column at x = 156 µm between the trie SRAMs and the map-cache
SRAM, where both runs left their shorts. The punt record registers in the
north strip stay 80 ps late: hanging their split groups higher on placement
parasitics (10 groups) did not hold after routing, and the map-cache SRAM's
178 µm clock feed still reads 0.53 ns of slew at its gate, so the feed needs a
repeater at the tree stage.

SRAM hold at FF on the second run (``scripts/sram_hold.tcl``): every SRAM
input meets hold, worst 14.0 ps (``u_map_cache`` ``wd_in[113]``), 93.4 ps on
``g_level[5]``, 96.5 ps on the RLOC SRAM and 102.1 ps on the locator SRAM.
The check still fails, because 117 inputs (13 on each of 9 SRAMs, the upper
bits of the update write word) have hold buffers that the tree's repair put
upstream on nets that they share with registers. The check was seen to fail
on its bad case too: one buffer put in front of an address pin of
``g_level[0]`` gives "has hold buffers on its net: hold_test_012497" and
FAIL.

Third run
---------

Changes, each from a reading of the second run's reports and databases:

* Port-register skew. ``punt_data[35]_reg`` hangs on split group
  ``clock_split_44`` below the map-cache gate. The tree stage's estimate of
  its clock pin equals the routed one (441.9 against 442.1 ps, early, SS), so
  the estimate was not the cause. The group arrived within 20 ps of the port
  registers' mean when it was judged and stayed on its leaf; six other groups
  were then hung on the gate's output (an ICGx2), which slowed the gate and
  everything below it. The groups are now judged again in up to three rounds
  (``PORT_ROUNDS``), each against that round's mean, and a gate that drives a
  rehung group becomes an ICGx4 (``PORT_GATE_CELL``). The second round found
  ``clock_split_44`` at 476.0 ps, as sign-off had read it (476.3 ps).
* SRAM clock feeds longer than 100 µm get repeaters of the feed's cell
  (``SRAM_FEED_SPAN``), placed evenly along the feed and off the SRAMs.
* SRAM inputs behind hold buffers. The 117 of the second run came from the
  global-route stage's repair, not the tree's, and each lies behind the
  inverter that follows an update-word register's ``QN``. The repairs of the
  tree stage and of global route now move an SRAM input ahead of a hold
  buffer that drives it through buffers alone (``flow/sram_hold_keep.tcl``).
  An input behind an inverter and a hold buffer is not moved.
* Routing. Every violation of the second run lies in an SRAM pin column: a
  via on the M3 track just inside the SRAM's edge, whose M4 enclosure reaches
  into the SRAM. The global router counts the gcell column across the pin
  edge as mostly free, although every M4 track there carries a pin's own
  escape. That column's M3 and M4 now take an adjustment of 0.5
  (``PIN_EDGE_ADJUSTMENT``), and the detailed router runs to its own bound of
  64 iterations, since its count still fell at 16.

A first start of this run's detailed route, without the pin-column
adjustment, stood at 3 violations after 36 iterations, all in SRAM pin
columns (a via at M3 x = 156.249 µm beside ``g_level[4]``, and at
x = 240.201 µm beside the map-cache SRAM). It was stopped by mistake, with a
top run, and the run went on from global route with the adjustment.

The tree stage ended at +15.4 ps setup and +9.8 ps hold on placement
parasitics, with 4 feeds repeated (the map-cache, locator, RLOC and level 0
SRAMs, one repeater each). The port groups took three rounds and ended with
14 groups hung higher, the map-cache gate an ICGx4, and every split port
register within 29.9 ps of the mean (413.5 ps). Neither repair put an SRAM
input behind a hold buffer. Global route ended at +14.1 ps setup and -4.8 ps
hold after its repair, and the detailed route at one violation after 64
iterations, in the pin column of ``g_level[5]``.

Routed database before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database was also taken through fill, extraction, views and GDS
without the ECO (``FINAL_IN`` set to the route's database), to judge the tree
on routed parasitics while the ECO ran. The whole sign-off run with drc::

    FAIL  slack        hold/func/FF: -0.007629 ns (at least 0), iid_at[550]_reg/QN to u_hdr_build.iid_1[22]_reg/D; 12 of 13644 endpoints miss
    OPEN  clocks       port_skew/func/SS/clk: 0.066729 ns (at most 0.04545), dip_at[151]_reg/CLK at 0.4645, mean 0.3978; 2 of 1298 port registers over
    OPEN  electrical   slew/func/SS: 2 pins over; worst bus_word[21]_reg/D 0.3227 ns (at most 0.32), bus_staged[21]_reg/D 0.3227 ns
    OPEN  routing      rules/Short/M4: 1: inst:g_level[5].u_level.u_sram.u_macro and net4747 at 156.249 108.444 um
    PASS  lvs, drc (76 of 377 windows), ir, gatesim, equiv, mutants, coverage, bench, exceptions, sdc, constrained

``make lisp_pipe-sram_hold`` on the same database::

    u_map_cache.u_sram.u_macro           worst hold slack   107.7 ps at wd_in[124], 0 inputs with hold buffers
    u_rloc_table.u_sram.u_macro          worst hold slack    84.6 ps at ce_in, 0 inputs with hold buffers
    sram_hold: PASS: 2398 SRAM inputs meet hold with no hold buffer on their nets

The hold misses (12 endpoints, -7.6 ps) are what the ECO repairs. The punt
record registers are no longer over the skew limit; two registers are
(``dip_at[151]_reg`` 66.7 ps after the mean at SS, ``hash_at[283]_reg`` at
FF). The map-cache SRAM's clock-pin slew is closed, and its input hold went
from 14.0 to 107.7 ps with the feed's repeater. Two pins stand 2.7 ps over
the slew limit on the ``bus_word[21]`` and ``bus_staged[21]`` nets, which the
ECO's slew repair is there for. The one routing violation is a via of
``net4747``, a repeater net from x = 158 to x = 76 µm that has to pass the
trie SRAMs, on the M3 track just inside ``g_level[5]``'s pin edge.

ECO and sign-off
~~~~~~~~~~~~~~~~

.. image:: lisp_pipe_third_run.png
   :alt: lisp_pipe after the third closure run's ECO, filled

The ECO read +15.1 ps setup and -7.6 ps hold before its edits, added 143
hold buffers and 5 slew repairs, and routed every net again at eight threads
in 95 minutes: the violations fell to 49 by the seventh iteration, where one
worker took about four minutes an iteration, and hovered between 3 and 7
from the fourteenth to the 64th. It ended at 3, all in ``g_level[5]``'s pin
column, with -0.5 ps setup and +7.3 ps hold on its own extraction. The whole
sign-off run with drc on the final database::

    SIGNOFF FAIL lisp_pipe (not signed off): 23 passed; failed: drc, electrical; open: routing, lvs, clocks
    FAIL  electrical   nothing fails under the pending row lisp_pipe:electrical: remove the row
    FAIL  drc          nothing fails under the pending row lisp_pipe:drc: remove the row
    OPEN  lvs          shorts: 1 shorts: VSS to net12198
    OPEN  clocks       port_skew/func/SS/clk: 0.06696 ns (at most 0.04545), dip_at[151]_reg/CLK at 0.4644, mean 0.3975; 2 of 1298 port registers over
    OPEN  routing      rules/Short/M4: 3: VSS and net12198 at 156.201 111.660 um, g_level[5] and net12198 at 156.249 111.660 um, g_level[5] and net4654

Both failures are pending rows with nothing under them, and the rows were
removed, so the run stands open on routing, LVS and port skew.
``make lisp_pipe-sram_hold`` passes on the final database (worst 84.5 ps, the
RLOC SRAM's ``ce_in``; 105.8 ps on the map-cache SRAM).

.. list-table::
   :header-rows: 1

   * - item
     - second run
     - third run
   * - setup, hold (worst corner)
     - met, met
     - +4.2 ps (SS), +7.3 ps (FF)
   * - port-register skew at SS
     - 81.7 ps, 20 registers
     - 67.0 ps, 2 registers
   * - signal slew pins
     - 2
     - 0
   * - SRAM inputs behind hold buffers
     - 117
     - 0
   * - map-cache SRAM input hold at FF
     - 14.0 ps
     - 105.8 ps
   * - route markers, shorts, DRC markers
     - 7, 1, 2
     - 3, 1, 0
   * - static drop
     -
     - 0.77%

Open after this run:

* The pin-column violations. Each is a via on the M3 track 31 nm inside
  ``g_level[5]``'s pin edge, placed by a net that passes the trie SRAMs
  (``net4747``, ``net4654`` and ``net12198`` run between repair buffers at
  x = 158 and x = 76 µm). The global-route adjustment of that column did not
  keep them out. Next: keep the repair buffers of such nets off the pin faces
  (a wider halo on the SRAMs' pin side), which needs a new placement.
* Port skew on ``dip_at[151]_reg`` and ``hash_at[283]_reg``, 21 ps over the
  limit at SS. ``dip_at[151]_reg`` hangs on split group ``clock_split_7``
  below ``clkbuf_leaf_24_u_carry_dip``, whose stage reads 92.3 ps at SS on the
  routed parasitics, against 25 to 30 ps for the buffers above it; its parent
  net drives 14 loads (38.6 fF). The rounds at the tree stage did not list
  the group, so it stood within 20 ps of the mean on placement parasitics.
  The path of ``hash_at[283]_reg`` has not been read.
* A route of the violating nets alone was tried on the second run's routed
  database, with every other net's guides removed so that the router would
  keep their wires: the first iteration ended at 172 violations against 3
  before, and the third at 114, so the trial was stopped. The ECO still
  routes every net.
* An SRAM input behind an inverter and a hold buffer would not be moved by
  the repairs' hook; none was in this run.

Fourth run: ECO on the third run's routed database
--------------------------------------------------

The third run's placement, tree and route stand; only the ECO stage changed
(``flow/eco.tcl``, ``flow/eco_ports.tcl``), and it starts again from the
third run's routed database (commit ``d6626f1``). Causes, read from the third
run's final database:

* Port skew. Both registers over the limit are scan-chain ends:
  ``dip_at[151]_reg`` is the first register of a chain (its ``SI`` from a
  ``scan_in`` port) and ``hash_at[283]_reg`` drives ``scan_out[12]``.
  Sign-off counts the registers at the ends of every port path, scan ports
  included (1,298), while the tree stage's walk starts from the data ports
  alone (1,381 registers, some of them behind the ``test_mode`` case), so the
  rounds of the tree stage never judged these two. Both hang below the
  ``u_carry_dip`` gate, whose leaves in the east half arrive late: the upper
  net ``clknet_3_7_0_u_carry_dip.clk`` reaches its far leaf buffers with
  120 to 153 ps of slew (BUFx12f at x = 211 µm, leaf buffers up to
  x = 248 µm), and those leaves read 461 to 489 ps against a port mean of
  414 ps (late arrival, SS).
* Routing. The one net of the three markers and the short,
  ``net12198``, comes down on M5 at x = 156.204 µm, 0.112 µm inside
  ``g_level[5]``'s pin edge (x = 156.316 µm), to reach a repair buffer at
  x = 158.5 µm, just outside the 1.5 µm pin halo; its V4 lands its M4
  enclosure on the SRAM's VSS strip, which stops 0.096 µm inside the edge.
  The SRAM's obstruction covers M1 to M4 only, so M5 inside the edge was free
  to the router.

Changes (ECO stage only):

* The ECO finds the port registers as sign-off counts them (timing paths from
  every input and to every output, ``scan_en`` held low as in the main mode)
  and moves each that stands over 35 ps from their mean clock arrival
  (``ECO_PORT_SKEW``) to a clock net under the same gate. Each candidate net
  within 40 µm is judged at its sink nearest the register: hung directly, at
  that sink's arrival plus 0.3 ps per µm, if that sink's slew is under 65 ps
  at SS; or through a BUFx4 of its own beside the register, at that arrival
  plus 30 ps and the same wire allowance. Both allowances are estimates, not
  measured figures; the sign-off run below judges the result.
* M5 is kept out over 0.5 µm inside each SRAM's pin edge
  (``ECO_PIN_KEEPOUT``), so that a net reaching a cell beside the edge comes
  down outside the SRAM.
* The ECO's slew and capacitance repair keeps 5% of margin
  (``ECO_SLEW_MARGIN``).

First ECO (commit ``b2a4c9e``: the port step judged each net by its sinks'
mean arrival and worst slew, no own buffers, no slew margin). It moved 6
port registers, added 152 hold buffers and routed every net again to no
violation in 38 minutes (95 in the third run). The whole sign-off run with
drc::

    FAIL  electrical   slew/func/SS: 2 pins over; worst _20505_/C 0.3211 ns (at most 0.32), _20460_/C 0.321 ns (at most 0.32)
    OPEN  clocks       port_skew/func/SS/clk: 0.051678 ns (at most 0.04545), hash_at[283]_reg/CLK at 0.4472, mean 0.3955; 1 of 1298 port registers over
    FAIL  routing      nothing fails under the pending row lisp_pipe:routing: remove the row
    FAIL  lvs          nothing fails under the pending row lisp_pipe:lvs: remove the row

``dip_at[151]_reg`` was inside the limit; ``hash_at[283]_reg`` had moved to
another late leaf, since every net near it was late or, by its worst sink,
over the slew bound (the leaf nearer the mean, ``clknet_leaf_48``, has one
split branch at 117 ps).

Second ECO (commit ``ca136d8``, the changes above). The port step, on the
routed database's extraction (late arrival, SS, mean 415.6 ps)::

    dip_at[151]_reg             498.2 ps  own buffer on clknet_3_0_0_u_carry_dip.clk, sink 38.4 um away at 388.9 ps
    dip_at[372]_reg             464.6 ps  own buffer on clknet_3_2_0_u_carry_dip.clk, sink 2.2 um away at 406.7 ps
    dip_at[574]_reg             464.8 ps  own buffer on clknet_3_2_0_u_carry_dip.clk, sink 3.0 um away at 404.7 ps
    hash_at[283]_reg            486.7 ps  own buffer on clknet_3_7_0_u_carry_dip.clk, sink 7.2 um away at 419.8 ps
    u_hdr_build.fixed_dport[0]  468.6 ps  directly on clknet_leaf_16_u_hdr_build.gclk, sink 22.0 um away at 408.3 ps
    u_hdr_build.fixed_dport[2]  468.6 ps  directly on clknet_leaf_16_u_hdr_build.gclk, sink 22.3 um away at 408.3 ps

It then repaired 8 cells for slew, added 169 hold buffers, and routed every
net again to no violation after 64 iterations in 62 minutes (with the top's
detailed route on the other cores). Its own extraction read +4.9 ps setup and
+4.2 ps hold. The whole sign-off run with drc on the final database::

    SIGNOFF FAIL lisp_pipe (not signed off): 25 passed; failed: routing, lvs, clocks
    FAIL  lvs          nothing fails under the pending row lisp_pipe:lvs: remove the row
    FAIL  clocks       nothing fails under the pending row lisp_pipe:clocks: remove the row
    FAIL  routing      nothing fails under the pending row lisp_pipe:routing: remove the row
    figures: setup_slack_ns=0.006605 hold_slack_ns=0.004758 power_mw=66.675 cell_area_um2=3932.7

Every check passes on the design; the three failures are pending rows with
nothing under them, so the rows were removed and the run repeated with
``--record`` (below). ``make lisp_pipe-sram_hold`` passes on the final
database (2,398 inputs, worst 84.3 ps at the RLOC SRAM's ``ce_in``, 107.0 ps
on the map-cache SRAM).

.. image:: lisp_pipe_fourth_run.png
   :alt: lisp_pipe after the fourth run's ECO, filled

With the three rows removed, the whole sign-off run with drc and
``--record``::

    SIGNOFF PASS lisp_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv. The layout check ran on the 76 of 377
windows that the deck drew, and every SRAM figure rests on the kit's
typical-only SRAM views, so the timing figures are estimates.

Known weaknesses of this run, listed:

* The late leaves of ``u_carry_dip`` in the east half stand: their upper net
  reaches its far leaf buffers at 150 ps of slew, which the tree stage does
  not repair. Four port registers now take their own buffers on earlier nets
  instead. The cause belongs to the tree stage (a repeater on long upper
  clock nets), which needs a new tree and route.
* The port step's allowances (0.3 ps per µm, 30 ps a buffer) were set from
  no measurement; the routed result is what sign-off judged.
* The tree stage's own port rounds still walk from the data ports only, so
  they judge neither chain ends nor registers that sign-off counts and they do
  not; the ECO's step counts as sign-off does.

Fifth run: port-path margin for the top, ECO on the third run's routed database
-------------------------------------------------------------------------------

The fourth run's ECO again, on the same routed database, with two steps of
its own for the paths of the west-, east-edge and scan ports
(``flow/eco_port_paths.tcl``, commit ``7c10708``). A top port path into or
out of a partition loses about a tenth of the top's clock latency to the
partition's clock pin besides the top's buffer and wire: about 65 ps of setup
at SS and 45 ps of hold at FF (runs/lisp_engine_fourth_views.rst, design
review case T2). In the fourth run, ``scan_in[13]`` had +6.6 ps of setup
behind ten hold buffers sized while its chain head was clocked later, and
``desc_ready`` +7.5 ps behind a BUFx2 that drove 29 fF at 197 ps of slew.
The ECO's log::

    eco: scan_in[13]: 3 of 10 hold buffers removed, setup 85.0 ps, hold 41.6 ps
    eco: round 1, place6429 BUFx2_ASAP7_75t_L -> BUFx10_ASAP7_75t_L, desc_ready_reg/QN to desc_ready 15.1 -> 64.1 ps
    eco: round 1, _26090_ INVx1_ASAP7_75t_R -> INVx8_ASAP7_75t_R, desc_ready_reg/QN to desc_ready 64.1 -> 123.1 ps
    eco: round 1, port_buffer_hdr_ready BUFx2_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, hdr_ready to hdr_data[81]_reg/D 51.3 -> 76.7 ps
    eco: port paths, round 1: 16 paths under 60 ps, 24 cells resized
    eco: port paths, round 2: 0 paths under 60 ps, 0 cells resized
    eco: 169 hold buffers
    eco: 28398 nets rerouted
    eco: after
    worst slack max 40.83
    worst slack min 3.96

(The line ``eco: 28 clock drivers resized`` in the same log counts every
cell of the legalisation's list, the 24 resized and the four port registers'
own clock buffers; no clock driver was resized, since ``ECO_CLOCK_SLEW`` is
0.) The port-skew step moved the same six registers as in the fourth run.
The route of every net ended with no violation after 17 iterations in
48 minutes at eight threads (the top's detailed route on 14 other threads);
the stage took 50 minutes.

The whole sign-off run with drc and ``--record`` on the final database::

    SIGNOFF PASS lisp_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures (runs/signoff.csv): setup +40.8 ps at SS (an internal path; +6.6 ps
in the fourth run), hold +5.8 ps (+4.8), port-register skew 32.4 ps at SS,
34.0 at TT and 34.4 at FF against 45.45, clock-pin slew 44.3 ps at TT, static
drop 0.76%. ``make lisp_pipe-sram_hold`` passes: 2,398 SRAM inputs with no
hold buffer on their nets, worst 84.0 ps at the RLOC SRAM's ``ce_in``. The
worst setup by port class at SS, from the run's timing tables:

.. list-table::
   :header-rows: 1

   * - port class
     - fourth run
     - fifth run
   * - ``scan_in`` (16 endpoints)
     - +6.6 ps
     - +90.4 ps
   * - ``desc_ready``
     - +7.5 ps
     - +130.0 ps
   * - ``hdr_ready`` (456 endpoints)
     - +47.4 ps
     - +61.0 ps
   * - ``desc_data`` (160 endpoints)
     - +111.2 ps
     - +114.9 ps
   * - ``cfg_ttl`` (from top registers, outside the step)
     - +47.2 ps
     - +42.8 ps

Hold at FF on the same classes: ``scan_in`` +9.3 ps, ``hdr_ready`` +23.3 ps,
``desc_data`` +25.9 ps, ``hdr_data`` +26.9 ps; the top's delay cells are to
give these the 45 ps that its clock variation takes.

.. image:: lisp_pipe_fifth_run.png
   :alt: lisp_pipe after the fifth run's ECO, filled

The timing figures rest on the kit's typical-only SRAM views and are
estimates. The weaknesses listed for the fourth run stand. The margin of
60 ps and the hold floor of 40 ps come from the top's global-route estimate
(runs/lisp_engine_fourth_views.rst); the top's sign-off on these views has
not run.

Sixth run: hold margin on the input ports, ECO on the same routed database
-------------------------------------------------------------------------

The fifth run's ECO again (commit ``3a3cb56``), on the same routed database
rebuilt from an empty build folder (runs/lisp_engine_seventh_views.rst), with
one more step: each input port of ``ECO_PORT_PATHS`` gets 60 ps of hold at FF
on every branch that can spare the setup, a BUFx2 in front of each endpoint
whose path from the port has less, while that path keeps 60 ps and the
endpoint 20 ps of setup after 35 ps for the buffer (``eco_port_holds`` in
``flow/eco_port_paths.tcl``). The fifth run left the input ports 18 to 22 ps
of hold at FF against the 45 ps that the top's clock variation takes, and the
top's own delay cells for the rest cost it about twice their FF delay at SS;
``hdr_ready``'s hold is set by the four statistics registers and its setup
by the skid and output registers, so there the hold costs its critical path
nothing. The ECO's log::

    eco: port hold, round 1: 203 endpoints under 60 ps, 200 buffers, 3 refused for setup
    eco: port hold, round 2: 184 endpoints under 60 ps, 174 buffers, 10 refused for setup
    eco: port hold, round 3: 154 endpoints under 60 ps, 63 buffers, 91 refused for setup
    eco: port hold, round 4: 112 endpoints under 60 ps, 11 buffers, 101 refused for setup
    eco: port hold, round 5: 102 endpoints under 60 ps, 0 buffers, 102 refused for setup
    eco: 448 port hold buffers
    eco: 28846 nets rerouted
    eco: after
    worst slack max 36.92
    worst slack min 4.10

The route of every net ended with no violation after 27 iterations; the
stage took 50 minutes at eight threads. The whole sign-off run with drc, and
again with ``--record`` on commit ``9276fd1``::

    SIGNOFF PASS lisp_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures (runs/signoff.csv): setup +35.7 ps at SS (``rst_n`` into
``stat_drop_reg``, behind the new hold buffers; +40.8 ps in the fifth run),
hold +4.1 ps (+5.8), cell area 3,967.1 µm² (3,934.4), wire length 301,850 µm
(300,842). Worst slack by input port class in func, from the run's timing
tables:

.. list-table::
   :header-rows: 1

   * - port class
     - setup at SS, fifth run
     - setup at SS, sixth run
     - hold at FF, fifth run
     - hold at FF, sixth run
   * - ``hdr_ready``
     - +61.0 ps
     - +58.0 ps
     - +23.3 ps
     - +57.9 ps
   * - ``desc_valid``
     - +181.6 ps
     - +82.9 ps
     - +23.2 ps
     - +68.2 ps
   * - ``desc_data``
     - +114.9 ps
     - +50.2 ps
     - +25.9 ps
     - +59.2 ps
   * - ``scan_in``
     - +90.4 ps
     - +56.7 ps
     - +9.3 ps
     - +8.6 ps

``hdr_ready`` gained 34.6 ps of hold for 3.0 ps of setup. On ``desc_data``
and ``desc_valid`` the endpoint that sets the hold also sets the setup, so
each picosecond of hold at FF cost about two of setup at SS, as a delay cell
at the top would have; the ECO's 35 ps a buffer underestimates that cost on
the signed-off paths, and ``desc_data`` ends 9.8 ps under the 60 ps port
margin. ``scan_in``'s worst hold, ``scan_in[15]`` into ``dip_at[372]_reg``,
was refused in the ECO (82.4 ps of setup from the port on its estimate) and
stays at +8.6 ps. Whether the shift pays at the top is read on the top built
on these views (runs/lisp_engine_seventh_views.rst).
