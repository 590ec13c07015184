Top: channel reset stages and a layer-aware estimate
====================================================

``make lisp_engine-timing`` rebuilt ``lisp_engine`` from synthesis to
placement after two RTL changes, and timed it at SS in ``func`` with ideal
clocks and the placed partition's SS view. Every figure here is an estimate,
because the partition view comes from placement and its SRAM views are
typical only.

Reset stages
------------

With ``SLANG_KEEP_HIERARCHY = 1`` the netlist keeps the four modules
``reset_stage$lisp_engine.g_channel[0].u_reset`` to ``[3]``. Each contains
one ``rst_q_reg`` (``DFFHQNx1``) and its test-mode bypass (a NAND2 and an
OAI21). ``flow/top_floorplan.py`` now places every cell of
``g_channel[j].u_reset`` in logical channel j (channel 0 in the north
region), and stops unless it finds exactly one stage register in each
channel::

    floorplan: reset stage g_channel\[1\].u_reset/rst_q_reg in channel_1
    floorplan: reset stage g_channel\[2\].u_reset/rst_q_reg in channel_3
    floorplan: reset stage g_channel\[3\].u_reset/rst_q_reg in channel_5

On the placed database of ``lisp_engine_place``, whose netlist had the merged
register, the same function run alone stops with ``expected one reset stage
register in each channel, found {}``.

The punt path now has the two-entry CPU port queue, so ``punt_ready`` no
longer reaches the arbiter. The netlist has 38,520 standard cells. The cell
count report lists 12 macros where it listed 8, because it counts the four
kept ``reset_stage`` modules as macros.

Layer-aware estimate
--------------------

The partitions block M1 to M5, so a wire over a partition can only run on M6
or M7. ``flow/top_timing.tcl`` (selected by ``REPORT_TIMING_TCL``) keeps the
placement estimate for comparison. It then routes the placed top globally on
M2 to M7 with a layer adjustment of 0.3 and times it with
``estimate_parasitics -global_routing``, which takes each segment's layer RC
from the platform's layer table and adds its vias. The route leaves out
``clk``, which is ideal at this stage, and stops after five extra iterations.
It took 4 min 11 s and finished with an overflow of 51 (25 on M6 and 26 on
M7). 41 of the 48 congested gcells lie above y = 1,000 um, over pipe 0 and in
the north region::

    M6             2625686        119401            4.55%             2 /  0 / 25
    M7             6265557       1747043           27.88%             1 /  1 / 26

The worst pass-through path has 1,377 um of wire, of which 1,113 um are on
M7. Each 140 um partition crossing is 132 to 141 um of M7 with a few um of
lower layers at its ends.

The figure depends on the route. On the placement of ``lisp_engine_place``
(the previous RTL), the same route with 20 extra iterations gave a
pass-through slack of -374.2 ps and a WNS of -867.6 ps, against -23.2 ps and
-729.1 ps with five. The layers of the 20-iteration route were not recorded,
so the cause of this difference is not known.

Results
-------

================================  ======================  =====================  =====================
figure                            before                  after, placement       after, global-route
                                                          estimate               estimate
================================  ======================  =====================  =====================
WNS at SS (ps)                    -1,070.4                -444.4                 -292.7
TNS at SS (ps)                    -143,085.8              -118,273.1             -23,360.4
hold WNS, ideal clock (ps)        +41.6                   +41.6                  +40.3
worst pass-through (ps)           -242.5                  -242.4                 -39.0
worst ``fifo_level`` (ps)         -357.6                  not in the worst 30    -81.6
worst pipe ``rst_n`` (ps)         -1,070.4                -336.8                 -125.1
reset stage registers             1 (merged)              4                      4
buffers from ``repair_design``    9,532 in 2,199 nets     9,465 in 2,187 nets
port buffers                      5,443                   5,426
placement step                    36 min 5 s              35 min 19 s
================================  ======================  =====================  =====================

The before column is the placement estimate of ``lisp_engine_place``. Of the
placement step, 30 min passed before legalisation.

Global placement converged at iteration 367 with an overflow of 0.098 in 1
min. ``check_placement`` passed, and ``scripts/check_floorplan.py`` passed its
six checks on the placed database with 10,171 scan flops (the chains are not
stitched, so their lengths are not checked). The zones after detailed
placement are at 64.4% (north), 8.3% (south), 19.5% (channel 1), 16.3%
(channel 3) and 11.6% (channel 5). ``lisp_engine_reset.png`` (from ``make
lisp_engine-image``) shows the placed top (partitions blue, flops orange,
logic green, buffers light blue).

Worst paths
-----------

The worst path runs from ``u_core_reset_sync.stage2_reg`` in the north region
to channel 3's stage register in channel 5, about 850 um away. It passes three
gates and three buffers of the north region's reset tree before five
``BUFx16f`` repeaters::

    _50808_/Y (NOR2x1_ASAP7_75t_R)           slew 611.9   50.2   127.8
    _50810_/Y (NOR2x1_ASAP7_75t_SL)          slew 280.7  166.5   294.3
    _53035_/Y (INVx1_ASAP7_75t_R)            slew 198.8  163.9   458.2
    ...
    wire5492/Y (BUFx16f_ASAP7_75t_R)                      88.0  1111.2
    g_channel[3].u_reset/rst_q_reg/D                            1134.7
    slack                                                       -292.7

The next paths start at the stage registers and cross the stage's own OAI21,
whose output slew is 2,898 ps although it drives 8.6 fF::

    g_channel[3].u_reset/_3_/Y (OAI21x1_ASAP7_75t_SL)  slew 2898.1   49.5   112.4
    _45366_/Y (INVx1_ASAP7_75t_R)                      slew  897.7  802.9   915.3
    g_channel[3].g_stage.u_broadcast.valid_out_reg/D   slack -205.5

The slew comes from ``test_mode``. The flow holds ``test_mode`` at 0 by case
analysis, and ``repair_design`` then left its net unbuffered, with a slew of
13,651 ps at ``g_channel[3].u_reset/_3_/A2`` on the placement estimate. The
timer still carries that slew through the bypass gates to their outputs. The
same net feeds the core reset synchroniser's bypass on the worst path, where
the probe described next took the output slew of ``_50808_`` from 459.8 to
64.1 ps. 130 pins (138 on the global-route estimate) break the 320 ps slew
limit. As a probe, the placed database was repaired once more with the case
analysis on ``test_mode`` removed and timed with the placement estimate. The
WNS went from -444.4 to -338.0 ps, the slew violators from 130 to 44, and the
broadcast and enable paths left the worst twelve. The probe was not legalised
and is not a result of the flow.

The other long paths on the global-route estimate are these:

* ``u_core_reset_sync.stage2_reg`` to the policers' ``tokens`` registers
  (-126.8 ps). The path crosses ``_50808_`` with the ``test_mode`` slew, and
  the next two NOR2 gates take 166.5 and 194.3 ps.
* pipe 7's ``rst_n`` (-125.1 ps). The bypass OAI21 of channel 3 passes its
  2,898 ps slew to the first repeater (``wire5485``, 448.4 ps), and the
  partition pin takes a setup time of 337.5 ps.
* ``fifo_level[14]_reg`` to ``punt_data[15]_reg`` (-123.4 ps) and to
  ``fifo_level[30]_reg`` (-81.6 ps). Both are 13 and 14 gates of arbiter,
  grant and record selection with no net above 15.3 fF, so they are
  RTL paths.
* ``upd_valid`` to ``upd_ready_reg`` (-103.3 ps). After the port's 365 ps
  budget come 10 gates of credit arithmetic, so this is an RTL path too.
* ``pt_north[300]_reg`` to ``pt_out[300]_reg`` (-39.0 ps). The first
  repeater after the north register takes 198.2 ps, against 38 to 114 ps
  for each later one.

Open
----

The target WNS of -45 ps is missed by 248 ps on the global-route estimate.
``flow/top_place.tcl`` now lifts the case analysis on ``test_mode`` for
``repair_design`` and sets it again afterwards. This has only been tried as
the probe above, and no placement has been run with it yet. The wire from the
core reset synchroniser to the channel stages starts deep in the north
region's reset tree and is about 850 um long to channel 3, so it needs either
``repair_timing`` on the layer-aware estimate or a reset stage in each channel
that is fed from the channel before it. That is an RTL change. It makes
channel 3's reset three cycles longer, which must be checked against the
eight-cycle limit of the interface specification (Clocks, resets and
transfers). No ``repair_timing``, clock tree, hold repair or scan stitching
was run. The global route is only a parasitic estimate: it leaves out ``clk``,
stops with an overflow of 51 and is not kept.

Buffered test_mode
------------------

The next placement lifted the case analysis on ``test_mode`` for
``repair_design`` only, so the net was buffered. Everything else was
unchanged. Its worst paths were not read before this record was written.

==============================  ==============  ==============
figure at SS, func (estimate)   before          after
==============================  ==============  ==============
placement estimate WNS (ps)     -444.4          -338.4
placement estimate TNS (ps)     -118,273.1      -112,396.9
global-route estimate WNS (ps)  -292.7          -172.4
global-route estimate TNS (ps)  -23,360.4       -11,627.4
hold WNS, ideal clock (ps)      +40.3           +40.4
==============================  ==============  ==============
