# Triller-LISP

Triller-LISP is the LISP encapsulation engine with map-cache of an enterprise
fabric switch, built on ASAP7 for a 1.1 GHz core clock under a restricted cell
list. Eight identical hardened pipe partitions (`lisp_pipe`, 11 SRAM macros
each, 88 in all) sit under a shared top (`lisp_engine`). Each pipe takes one
packet descriptor per cycle, walks an eight-level multibit trie for the
longest prefix of its instance and destination address, chooses a locator by
flow hash, and returns the outer IPv4, UDP and LISP headers. Misses and
negative entries are also sent to the CPU as punt records, which the top
polices, queues and arbitrates.

![lisp_pipe on the frozen outline, routed and filled](runs/lisp_pipe_frozen_routed.png)

The design is **not signed off**: the partition is, the top is not. The
partition `lisp_pipe`, at the outline that RTL freeze derives
(281.2 x 130 um), is routed, filled, streamed to GDS and has **SIGNOFF PASS**
from a whole `signoff` run with drc in its sixth closure run (commit
`3a3cb56`, recorded on `9276fd1`: the ECO on the third run's routed
database that gives the port paths the setup margin that the top's clock
variation takes and, new in this run, 60 ps of hold at FF on the input
ports' branches that can spare it, review case T9; runs/lisp_pipe_closure.rst,
"Sixth run"; figures in runs/signoff.csv): setup +35.7 ps and hold +4.1 ps
at the worst corners in both modes. Its fifth closure run (commit `7c10708`,
setup +40.8 ps, hold +5.8 ps) was rebuilt from an empty build folder and
repeated its recorded figures exactly. Its timing figures
rest on the kit's typical-only SRAM views and are estimates.

The top has been rebuilt to the plan's revision (pass-through stages in
channels 2 and 6, banded clock offsets, a new grid, delay cells on the
partitions' scan inputs, chains in clock-leaf order, super-low-threshold
repeaters on the pass-through's port legs). Its third pass, routed on the
partition's third closure-run views (commit `ec8fc82`) and judged by a whole
`signoff` run before its ECO, read setup -64.6 ps at SS and hold -86.7 ps at
FF (runs/lisp_engine_third_pass.rst). Reading that database again showed two
causes (runs/lisp_engine_fourth_views.rst): the clock spine's trunk and branch
on neighbouring M7 tracks, whose coupling made the routed spine about 200 ps
slower than the estimate that balanced it (review case T1; the spine now has
a spacing rule and the trunk stands apart), and the partition's port paths
without the margin that the top's clock variation takes on a top port path
(review case T2; the partition's fifth closure run gives it). Rebuilt with
the spine rule on the fourth closure run's views and routed (commit
`7c10708`), the top's whole `signoff` run before its ECO reads setup
-53.2 ps at SS on 57 endpoints (the pass-through's input leg), hold -34.6 ps
at FF on 47, port skew 46.2 ps on 12 registers against 45.45, 54 slew pins,
one route short, and a static drop within 2.0% on every pin
(runs/lisp_engine_fourth_views.rst). Taken again on the fifth closure run's
views and routed, the top read setup -65.3 ps and hold -35.4 ps before its
ECO (against -17.3 and -25.1 ps at global route), and its ECO (1,208 hold
buffers, every net routed again) left setup at -128.0 ps and hold at
-24.6 ps by its own figures (runs/lisp_engine_sixth_views.rst). Reading that
route gave three more causes, now fixed in the flow (commit `d7ee7a7`):
the pass-through bits nearest the west edge had their repeaters in the side
strip and their hops on M3 (review case T4), the core reset's test-mode
multiplexer had a gate left in the north region, so the reset ran north and
back (T5), and the channel bands stand earlier against the north region on
the route than on the estimate that sets them (T6). A trial to give the
partition's port paths the views' missing derates by sizing (T3) made
`hdr_ready` worse and was not taken. The top rebuilt with the three fixes on
the fifth closure run's views reached global route with setup -13.6 ps and
hold -37.4 ps on the estimate, no pass-through or reset path failing.
Rebuilt again from an empty build folder (runs/lisp_engine_seventh_views.rst),
the partition repeats its fifth closure run exactly (SIGNOFF PASS, the same
recorded figures), and the top, with its scan ports moved over their chains'
ends (review case T7, commit `9e2e064`), reached global route with setup
-17.7 ps and hold -41.9 ps on the estimate: every setup class but two is a
top input port path behind hold buffers, hold misses on `pt_in` (512 bits,
+147 ps of setup to spare), and one gcell is over capacity by one. With its
west- and east-edge pins across from the partition pins they reach (review
case T8; the handshake pins had stood 107 to 112 um away), it read setup
-14.7 ps and hold -30.9 ps with no gcell over capacity, and `hdr_ready`'s
window at the top was then the partition's (setup -3.1 ps, hold -21.7 ps at
FF), which the partition's sixth closure run widens (T9): on its views the
top reads setup -13.9 ps and hold -31.0 ps at global route, with
`hdr_ready` meeting hold. The top has not been routed on these fixes; its
ECO and sign-off have not run.

## Targets and results

Figures come from commit `3a3cb56` where a row names it (the partition's
sixth closure run, recorded on `9276fd1`, runs/lisp_pipe_closure.rst), from
commit `7643ff3` where a row names it (the top with review case T8 to global
route, runs/lisp_engine_seventh_views.rst), from commit `9e2e064` where a row names it (the top with
review case T7 to global route, runs/lisp_engine_seventh_views.rst), from
commit `d7ee7a7` where a row names it (the top's route on
the fifth closure run's views read before and after its ECO, and the top
rebuilt with review cases T4 to T6 to global route,
runs/lisp_engine_sixth_views.rst), from commit `7c10708` (the partition's fifth closure run and its
recorded SIGNOFF PASS, runs/lisp_pipe_closure.rst, "Fifth run"; the top
rebuilt with the spine rule on the fourth closure run's views, routed and
judged by a whole sign-off run before its ECO, and taken to global route on
the fifth run's views, runs/lisp_engine_fourth_views.rst), from `ca136d8` (the partition's fourth closure run)
where a row names it, `d6626f1`
(the partition's third closure run) where a row names it, `ec8fc82` (the top's third pass routed on the third
closure run's views, runs/lisp_engine_third_pass.rst) and `f6b8a0f` (the top rebuilt on the partition's signed-off views to
global route, same record) where a row names them, and `d893cbd` (the top's third pass
to global route with the port legs' repeaters, runs/lisp_engine_third_pass.rst)
where a row names them, from `6405764` (the partition's second closure run) where a row names it, from commits `3faea36` and `86679f2` (the top's second pass on the routed partition's views, routed at
the first, its GDS with the merge fixed, sign-off run with drc and flat timing at the second,
runs/lisp_engine_routed_views.rst), `9c48bb7` (the
first pass's whole sign-off run and flat timing, runs/lisp_engine_first_pass.rst), `0294d4e`, `5d88a36` and `4f13716`
(the top's first pass on the 291.2 um die), from `7f24bb1` (the partition on the frozen outline routed, filled and signed off,
runs/lisp_pipe_outline.rst, "Routed pass"), from `402b4fd` (the top's global route with its repair,
runs/lisp_engine_route.rst), from `6a35dc1` (the partition on the frozen
outline through global route, runs/lisp_pipe_outline.rst), from `dc3cb79`
(the top rebuilt on the partition's ECO views with its chains as stripes,
runs/lisp_engine_route.rst), from `61fc49b` (the partition's ECO on its second routed
run, runs/lisp_pipe_eco.rst and runs/lisp_pipe_signoff.rst, "ECO run"), from
`07dc5ae` (the top's placement and clock tree, runs/lisp_engine_clock.rst), from `60302f5` (the
partition's second routed run, runs/lisp_pipe_clock.rst) and `81c17a8` (the
top's scan and its global-route estimate, runs/lisp_engine_place_repair.rst),
and from `318d736` where a row names it. Timing before routing uses estimated
parasitics, and every SRAM figure rests on the kit's typical-only SRAM views,
so all timing figures below are estimates.

| target | specification | result | run |
|---|---|---|---|
| lookups per cycle per pipe | at least 0.999 | 1.0000 at both levels | bench `+test=workload` |
| descriptor to header latency | at most 29 cycles | 27 at both levels | bench `+test=workload` |
| `lisp_pipe` setup, routed, 5% OCV | no violation | met at every corner in both modes on the sixth closure run (+35.7 ps at SS, `rst_n` into a statistics register; port paths `hdr_ready` +58.0, `desc_valid` +82.9, `desc_data` +50.2, `scan_in` +56.7 ps; `3a3cb56`); on the fifth closure run (+40.8 ps at SS, an SRAM write-data path; port paths `scan_in` +90.4, `desc_ready` +130.0, `hdr_ready` +61.0 ps); +6.6 ps on the fourth | runs/lisp_pipe_closure.rst |
| `lisp_pipe` hold, routed | no violation | met at every corner in both modes on the sixth closure run (+4.1 ps at FF; input ports `hdr_ready` +57.9, `desc_valid` +68.2, `desc_data` +59.2, `scan_in` +8.6 ps, after 448 port hold buffers; `3a3cb56`); on the fifth closure run (+5.8 ps at FF), after 169 ECO hold buffers; +4.8 ps on the fourth | runs/lisp_pipe_closure.rst |
| `lisp_pipe` clock-pin slew at TT | at most 60 ps | 44.3 ps on the fifth closure run; 47.5 ps on the fourth; 60.44 ps on 1 pin in the routed pass | runs/lisp_pipe_closure.rst |
| `lisp_pipe` port-register skew | at most 45 ps | 34.4 ps at FF, 34.0 at TT, 32.4 at SS on the fifth closure run, 0 of 1,298 port registers over (67.0 ps on 2 in the third, 81.7 ps on 20 in the second) | runs/lisp_pipe_closure.rst |
| `lisp_pipe` detailed route | no violation | none after the fifth closure run's ECO (17 iterations); none after the fourth; 3 markers and 1 short in the third | runs/lisp_pipe_closure.rst |
| `lisp_pipe` static IR drop | at most 1.0% | 0.76% on VDD and on VSS (fifth closure run) | runs/lisp_pipe_closure.rst |
| `lisp_pipe` equivalence, gate-level sim, coverage, bench | pass | pass on the fifth closure run; coverage 100% of lines and branches; mutants 93.3% and 90% (control) | runs/lisp_pipe_closure.rst |
| `lisp_pipe` LVS and routing rules | clean | pass on the fifth closure run (metal and vias traced to the cells' pins; the kit has no LVS deck) | runs/lisp_pipe_closure.rst |
| `lisp_pipe` DRC | clean | passes on the 76 of 377 windows that the deck drew (fifth closure run) | runs/lisp_pipe_closure.rst |
| `lisp_engine` setup at placement | about -45 ps | -296.8 ps on the placement estimate of the 1,167 um die (routed partition views); -230.3 ps on the 1,152 um die of the first pass; best -142.1 ps on the layer-aware global-route estimate (`81c17a8`): **open**, missed after three attempts (signoff/pending) | runs/lisp_engine_routed_views.rst, runs/lisp_engine_place_repair.rst |
| `lisp_engine` clock tree | spine with a tap per channel | bands fed by a tree repeated at every band centre, channel 2 band late and channel 6 early, the spine under a spacing rule with its trunk 4 um from its branches: bands 1,091.8 to 1,115.3 ps, partition pins 708.2 to 728.1 ps at SS on placement parasitics; routed, the spine reads 29 ps faster than its estimate and the partition pins spread 49 ps (194 ps slower and 111 ps without the rule, third pass) (`7c10708`) | runs/lisp_engine_fourth_views.rst |
| `lisp_engine` after the tree's repair | no violation | setup -266.5 ps with `scan_en` low (placement parasitics), hold -23.3 ps after 4,993 hold buffers on the fourth closure run's views, -25.5 ps after 4,971 on the fifth's (`7c10708`; second pass -137.4 ps and 11,592 buffers): **open** | runs/lisp_engine_fourth_views.rst |
| `lisp_engine` at global route | no overflow, no violation | setup -13.9 ps (TNS -375.0 ps) and hold -31.0 ps on the partition's sixth closure-run views with review cases T7 to T9, no gcell over capacity (`3a3cb56`; worst setup `scan_in` into top chain heads and partition pins, `desc_data` -6.7 ps, `hdr_ready` -5.9 ps on 2; hold `pt_in` at SS on 512 bits, partition `scan_in` at FF -12.0 ps); setup -14.7 ps (TNS -618.0 ps) and hold -30.9 ps with the edge pins across from the partition pins, no gcell over capacity (`7643ff3`, fifth closure-run views; worst setup image registers into a punt FIFO and the `scan_in` and `desc_data` port paths, hold `pt_in` at SS on 512 bits and `hdr_ready` at FF -21.7 ps); setup -17.7 ps (TNS -531.0 ps) and hold -41.9 ps on the estimate with the scan ports over their chains' ends (`9e2e064`; worst setup `hdr_ready` into partition pins, then `scan_in` and `desc_data` port paths behind hold buffers; hold `pt_in` at SS on 512 bits; one gcell over capacity by one); setup -13.6 ps and hold -37.4 ps on the estimate with review cases T4 to T6 fixed, fifth closure-run views (`d7ee7a7`; worst setup class `scan_in` into partition `scan_in` pins, worst hold `pt_in` at FF -18.7 ps on 496); -17.3 ps and -25.1 ps before those fixes, with no gcell over capacity (`7c10708`): **open** | runs/lisp_engine_seventh_views.rst, runs/lisp_engine_sixth_views.rst, runs/lisp_engine_fourth_views.rst |
| SRAM input hold at FF without hold buffers | every input, no buffer on its net | all 2,398 inputs met with no hold buffer on their nets, worst 84.0 ps (RLOC SRAM `ce_in`), fifth closure run (84.3 ps in the fourth; 117 behind hold buffers in the second) | runs/lisp_pipe_closure.rst |
| cells, partition | about 25,000 (estimate) | 18,036 standard cells at synthesis, 5,606 flops | signoff figures |
| cells, top | about 18,000 (estimate) | 37,893 standard cells at synthesis on this machine's Yosys (38,520 before), review case R6 | flow/count_cells.py |
| SRAM macros | 88 | 88 | synthesis |
| SLVT share | at most 32% per level | 3.77% partition, 14.07% top in the final netlists (8.6% and 10.4% at synthesis) | scripts/check_slvt.py, runs/lisp_engine_routed_views.rst |
| withdrawn cells | none in any netlist | none in the final netlists (83,837 top and 31,598 partition instances) and at synthesis | scripts/check_withdrawn.py |
| pass-through | exactly two flop stages | two on all 512 bits, final netlist | scripts/check_passthrough.py |
| scan | chains of at most 500 flops, flushed | partition 16 chains of 350 to 351; top 24 chains (4 on `apb_clk`) of 172 to 476; both flushed, a broken chain rejected at each level | scripts/scan_flush.sh |
| partition utilization | 54% | 52.3% at global placement on the frozen outline (281.2 x 130 um), inside the check's 3% tolerance; 54% of the core after the ECO (flow's report) | runs/lisp_pipe_outline.rst |
| channels | plain, at most 12 um | 9.97 to 10.02 um; north region 45 um, south 12 um | scripts/check_floorplan.py |
| mutants | 85% of 30, 70% of 20 control | partition 28 of 30 and 18 of 20; top 29 of 30 and 20 of 20; top `--seed 2` 26 of 30 and 18 of 20 | runs/benches_mutants.rst |
| coverage | 90% of lines and branches | partition 100% and 100% (routed pass); top 100% and 100% (commit `318d736`) | `signoff` coverage |
| four-state reset | no control output unknown | none unknown, final netlists of both levels | scripts/run_four_state.sh |
| static IR drop, top | 2.0% | within 2.0% on every pin, fed at the bump sites, with the partition grid's halo at 0.5 um (routed with the spine rule, `7c10708`; 50.73% on one channel row with the 1 um halo, third pass; 13.57% on the second pass's grid) | runs/lisp_engine_fourth_views.rst |
| top routed, DRC, LVS | clean | one M2 short (`_27662_` to `_29463_`, north region) after 16 detailed-route iterations, so LVS fails on it; every other LVS item passes; DRC passes on the 702 of 3,510 windows drawn (`7c10708`; second pass: 1,112 markers of M6.W.2), with M8.S.8 markers from the mesh's 0.511 um strap spacing among the unjudged ones (third pass): **open** | runs/lisp_engine_fourth_views.rst, runs/lisp_engine_third_pass.rst |
| `lisp_engine` setup and hold, routed | no violation | on the fifth closure run's views, by the ECO stage's own figures (`d7ee7a7`, no sign-off run): setup -65.3 ps and hold -35.4 ps before the ECO (`pt_in`'s west-edge bits -65.3 ps, review case T4; the core reset -46.7 ps, T5), setup -128.0 ps and hold -24.6 ps after it (`scan_in[128]` into a policer's chain head behind five ECO hold buffers at the end of a 192 um port wire); on the route's database before the ECO, fourth closure run's views with the spine rule (`7c10708`): setup -53.2 ps at SS on 57 endpoints (`pt_in` into the first pass-through stage; `scan_in` into partition pins -39.2 ps), output setup -6.0 ps on 3 (`desc_ready`), hold -34.6 ps at FF on 47 endpoints (`scan_in` into the top's chain heads): **open** (third pass -64.6 ps on 230 and -86.7 ps on 1,243) | runs/lisp_engine_fourth_views.rst |
| flat timing, whole die | no violation | on the routed top with the spine rule before its ECO, with the partition's fourth-run netlist (`7c10708`): func SS setup -69.7 ps (TNS -23,679.7 ps; `scan_in[125]` into `g_pipe[7]`'s chain head, `desc_valid` into `s0_valid_reg` -54.0 ps), hold -33.1 ps; func FF setup +41.6 ps, hold -26.2 ps; shift hold -44.8 ps (SS) and -43.6 ps (FF); SRAM input hold +18.5 ps (SS) and +59.9 ps (FF): **open** (second pass: func SS setup -307.1 ps) | scripts/flat_timing.sh, runs/lisp_engine_fourth_views.rst |

## What is closed and what is open

Closed: the specification (doc/), the reference model and its generated cases,
the RTL of both levels at full size, both testbenches passing on the RTL with
the mutant and coverage bars met, the constraints for both modes at both levels
with the early sign-off run passing, the restricted cell views and the
withdrawn-cell check, synthesis, the partition at its frozen outline through
placement, scan, clock tree, routing, ECO, fill, GDS, routed views and a whole
sign-off run (setup, hold, IR, DRC on the windows drawn, LVS as traced,
routing, equivalence, gate-level simulation, coverage, mutants), the top's
fenced placement, its scan chains by clock domain, its repeated clock spine,
a global route without overflow, GDS with the partition's layout merged in,
and a whole sign-off run in which LVS (as traced), equivalence, the RTL
match, structure, crossings, constraints, power and the macros pass, the scan
flush at both levels, flat timing of the whole die, and the project's own
checks for the pass-through, the SLVT share, withdrawn cells, the floorplan
and the four-state reset simulation on the final netlists.

The top's crossing check, with its static entry for the partitions' header
records naming only the 83 tied bits of each partition, passes with no
crossing unlisted (1,033 crossings, 664 of them under that entry) on the
global-route database of commit `05588c3`; that build has no routed top, so
the check has not yet run on a final database (runs/lisp_engine_crossings.rst).

Also closed in this pass: named reset runs at both levels (each reset alone
and with accesses in the first cycle after it ends), a cycle model of the
port stall timing checked at every edge, coverage in CI, the hand-off target
with its manifest, the restricted-list check for any netlist, and the cell
count through kept hierarchy (8 macros at the top).

Also closed in the third closure run: the slew pins, the SRAM inputs behind
hold buffers (the SRAM hold rule of review case R10 passes), the map-cache
SRAM's clock feed, DRC on the windows drawn, and the punt record registers'
port skew. The top's port legs have super-low-threshold repeaters after a
comparison of seven cells on one hop (review case R11), and the top's second
mutant draw catches 26 of 30.

Closed in the fourth closure run and the top's routed third pass: the partition, with SIGNOFF PASS from a whole
run with drc, recorded in runs/signoff.csv (the last route markers and short,
by a keep-out on M5 inside each SRAM's pin edge, and the port-register skew,
by an ECO step that judges the port registers as sign-off counts them). At
the top, DRC on the windows drawn (the M6.W.2 markers are gone), the
gate-level simulation of the synthesised netlist and of the
routed netlist before the ECO passes from every start (sign-off's gatesim),
and a test in CI compares the generated cases with their generators.

Closed in the fifth closure run and the top's spine fix: the partition again
has SIGNOFF PASS, recorded, with its port paths given the margin that the
top's clock variation takes (review case T2); at the top, the spine's
coupling (review case T1) is gone from the routed clock, the static drop
meets 2.0% on every pin, and hold before the ECO is down to 47 endpoints.

Found and fixed in the flow in this pass (review cases T4 to T6, not yet
routed): repeaters of the pass-through's west-edge bits kept out of the side
strips, the core reset's multiplexer homed whole with its synchroniser, and
band offsets that carry the routed shift against the north region.

Found and fixed in the flow in the rebuild (review cases T7 to T9, the top
not yet routed on them): the top's scan ports over their chains' ends, its
west- and east-edge pins across from the partition pins they reach, the
partition's input ports with 60 ps of hold at FF where the setup allows
(sixth closure run, SIGNOFF PASS), and the top's ECO taking surplus hold
buffers off its input ports' chains.

Open, each with its figure in `signoff/pending`: at the top, setup (-53.2 ps
at SS on the pass-through's input leg, `scan_in` and `hdr_ready` into
partition pins, the core reset to a channel register, a crossing's held
data), hold before the ECO (-34.6 ps at FF on the top's own scan-chain heads
and partition pins), 54 slew pins, port-register skew (46.2 ps on 12
registers), one route short (and so LVS), its ECO and the sign-off on it,
flat timing, the flush of the final netlist and its timing at placement;
the levels check passes. The top's ECO on the fifth closure run's views
made setup worse (-128.0 ps by its own figures): its hold buffers went to
the far end of long port wires, and the route of every net moved the rest.
The top's scan ports 128 to 151 stood together at x = 226 to 255 um while
their chains' stripes span the die, so most top chains started far from
their ports; the tree stage now moves each over its chain's end (review case
T7), not yet routed. Flat timing reads the port paths into and out of
the partitions 30 to 40 ps worse than sign-off on the partition's views
(`hdr_ready` -53.0 ps on 834 endpoints flat), more than review case R15's
15 ps: OpenSTA's `write_timing_model` leaves the 5% derates out of the views'
arcs (review case T3). Sizing the partition's port paths for it was tried and
not taken (`hdr_ready` fell from +61.0 to +48.4 ps, since its 640 per-bit
gates load one shared tree); that tree has to be rebuilt instead, and flat
timing judges the top's port paths. The `scan_in` ports are timed in the main mode at
the core period, since the kit's scan flop times `SI` without a condition on
`SE`, and the top's delay cells for their hold at FF take setup at SS.

RTL freeze: the RTL is frozen at commit `81c17a8`. One later commit,
`808e38c`, changed `rtl/pipe/upd_ctrl.sv`: an assertion under
`ifndef SYNTHESIS`, so the netlists are unchanged. The routed partition after its ECO holds 3,889.0 um2 of
standard cells, 166.7 um2 of taps and 15,257.8 um2 of SRAMs, so 54%
utilization gives a partition of 281.2 x 130 um (core 280.12 x 127.71 um) and
a top die of 291.2 x 1,167 um with its 45 um north region (doc/spec.rst,
"Outline at RTL freeze" and "Die size"). Later RTL changes need a reason from
a report, a review or a failing test.

Weaknesses that are known and listed: the port timing under back-pressure is
checked at every edge against a cycle model in both testbenches, and the
partition's stall-timing survivor is now caught (28 of 30 and 18 of 20). Four
survivors in the partition and one in the top change only an SRAM read whose
data no output uses, or a flag while its valid bit is low. The second mutant
draw of the top (`--seed 2`) catches 26 of 30 with the instance-ID sweep,
the update-credit check and the configuration writes cut by a core reset; its
other survivors are listed with their reasons in runs/benches_mutants.rst.
The stall rule of the cycle model is a reading of the specification's stall
sentence, which does not say at the ports whether a transfer at the edge
counts. The credit check's bound of eight edges for the credit return is the
testbench's own, since the specification gives no cycle count, and a
configuration write refused at a core reset is checked only on lookups
accepted after that reset. `punt_valid` is not compared cycle by cycle at
the top, and `upd_ready` only against the credit rule. The flow's single-corner stages (views, final report) read the
partition's SS view at every corner of the top, so the top's TT and FF
reports from those stages carry the partition's SS delays; the top's sign-off
reads the view of each corner.
The top's ECO stage (hold, slew and capacitance on extracted parasitics, then
a route of every net) ran once on the fifth-view route (1 h 58 min for the
route at 14 threads) and made setup worse; its setup keep is judged before
the route of every net, which then moves the paths. A route of only the
touched nets, with the other nets' guides cleared, was tried on the
partition: 27 nets took 24 minutes at four threads and left 105 markers
after four iterations, so it is not used. The partition's port-path margin
(60 ps of setup at SS, 40 ps of hold kept) rests on the top's global-route
estimate and the model of review case T2, not yet on a top sign-off on those
views. The spine rule leaves the south partition's clock pin 24 ps early at
SS on the routed top, which the tree's pads, balanced on the estimate, do not
see. The partition's fifth-run ECO log counts its 24 resized cells and four
port clock buffers as "clock drivers resized"; no clock driver was resized,
and the stage now counts the clock drivers alone (which makes the next make
of the partition's ECO run it again).
The top's scan flush runs on the stitched netlist,
while the tree's stage reorders each top chain by clock leaf, so the flush of
the final top netlist is still to be run.
The flow's setup repair holds `scan_en` low, but the kit's scan flop keeps
unconditional arcs on `SI`, so scan hops are still timed at the core period.

## Use

The tools are those of the machine: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off command.
Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench and mutants at both levels, `lisp_pipe` through global placement with its checks, the floorplan check, the early sign-off runs and the project's own checks |
| `make place` | both levels through placement from a clean checkout (the partition to its routed views first) |
| `make lisp_pipe-STAGE` | one stage of the partition: `synth`, `floorplan`, `place`, `scan`, `scan_flush`, `cts`, `cts_views` (views after the tree, for a top started before the partition is routed), `global_route`, `route`, `eco`, `final`, `gds`, `views` |
| `make bumps` | the top's bump sites for the IR analysis, from its floorplan |
| `make signoff` | every level to GDS and views, `signoff` at both levels and the project's own checks (hours; outside CI) |
| `make handoff` | from a checkout where `make signoff` has run: GDS, netlists, LEF, Liberty per corner and mode, SPEF, SDC per mode and pin order per level in `build/handoff`, with a manifest; fails naming any missing view (not yet run on a signed-off build) |
| `make check-restricted NETLIST="a.v b.v"` | the restricted-list check on any netlist (doc/integration.rst) |
| `make lisp_pipe-sram_hold` | hold at every SRAM input at FF with no hold buffer on its net; `sram_hold_bad` shows it rejecting one |

`build/` holds every generated file and is never committed. Each stage saves
its database and is redone only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog: `pipe/`, `top/`, wrappers in `lib/`, SRAM models in `macros/` |
| model/ | Python reference model and the case generators |
| tb/ | testbenches, the four-state and scan flush benches |
| tests/ | model and check tests, generated and hand-written cases in `tests/cases/` |
| flow/ | synthesis, floorplan, placement, scan, clock tree and routing stages, constraints in `flow/sdc/` |
| scripts/ | restricted views, CI driver and the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | table of runs (`runs.csv`) and records of the runs that decided something |
