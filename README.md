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

The design is **not signed off**. The partition, at the outline that RTL
freeze derives (281.2 x 130 um), is routed, filled, streamed to GDS and
judged by a whole `signoff` run: SIGNOFF OPEN with 26 checks passing, setup
+12.9 ps, hold +5.9 ps and a static drop of 0.73%; open are one clock pin at
60.44 ps against 60, 12 port registers at 54.9 ps of skew against 45, and 9
pins over the slew limit. The top's first pass, on the 291.2 x 1,152 um die
and the partition's views after its tree, is placed, stitched, clocked,
routed for two detailed-route iterations, filled, streamed to GDS and judged
by a whole `signoff` run without drc: 20 checks pass or fail only on pending
rows that nothing fails under any more; open are its routing (50,030 shorts in
the north region, which was over capacity), setup -553.1 ps and hold
-229.2 ps, clock skew and slew, electrical limits, a static drop of 12.5%
against 2%, gate-level simulation of the synthesised top from one random
start, and the partition's LEF and GDS against the views it was built on.
Flat timing of the whole die agrees with sign-off's worst paths. The second
pass, on the routed partition's views with a 45 um north region (die 291.2 x
1,167 um) and a repeated clock spine, is being built.
The RTL is frozen at commit `81c17a8`.

## Targets and results

Figures come from commits `0294d4e`, `5d88a36` and `4f13716` (the top's first pass on the 291.2 um die, its GDS and a partial sign-off run,
runs/lisp_engine_first_pass.rst), from `7f24bb1` (the partition on the frozen outline routed, filled and signed off,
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
| `lisp_pipe` setup, routed, 5% OCV | no violation | +12.9 ps at SS on the routed partition of the frozen outline, met at every corner in both modes (-1.0 ps on the 290 um partition of the ECO run) | runs/lisp_pipe_outline.rst, "Routed pass" |
| `lisp_pipe` hold, routed | no violation | +5.9 ps, met at every corner in both modes, after 137 ECO hold buffers | runs/lisp_pipe_outline.rst, "Routed pass" |
| `lisp_pipe` clock-pin slew at TT | at most 60 ps | 60.44 ps on 1 of 5,606 pins (`dip_at[518]_reg`) when routed: **open** (285.5 ps on 50 pins in the ECO run) | runs/lisp_pipe_outline.rst, "Routed pass" |
| `lisp_pipe` port-register skew | at most 45 ps | 54.9 ps on 12 of 1,299 port registers at SS (`punt_data[17]_reg`, behind a split buffer): **open** (154 ps on 10 in the ECO run) | runs/lisp_pipe_outline.rst, "Routed pass" |
| `lisp_pipe` detailed route | no violation | 0 violations after the ECO's route (2 after the first route) | runs/lisp_pipe_outline.rst, "Routed pass" |
| `lisp_pipe` static IR drop | at most 1.0% | 0.732% on VDD and 0.746% on VSS (1.196% in the ECO run, whose tree had a delay chain at its root) | runs/lisp_pipe_outline.rst, "Routed pass" |
| `lisp_pipe` equivalence, gate-level sim, coverage, bench | pass | pass; coverage 100% of lines and branches | runs/lisp_pipe_outline.rst, "Routed pass" |
| `lisp_pipe` LVS and routing rules | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | runs/lisp_pipe_outline.rst, "Routed pass" |
| `lisp_pipe` DRC | clean | passes on the 76 of 377 windows that the deck drew | runs/lisp_pipe_outline.rst, "Routed pass" |
| `lisp_engine` setup at placement | about -45 ps | -230.3 ps on the placement estimate of the 291.2 um die (partition views after its tree); -232.3 ps on the 300 um die; best -142.1 ps on the layer-aware global-route estimate (`81c17a8`): **open**, missed after three attempts (signoff/pending) | runs/lisp_engine_first_pass.rst, runs/lisp_engine_place_repair.rst |
| `lisp_engine` clock tree | spine with a tap per channel | bands fed by a tree: bands 1,375.9 to 1,396.0 ps, partition pins 982.0 to 1,002.9 ps, lead 373.0 to 414.0 ps against 380 (SS, placement parasitics); clock-pin slew at TT up to 100.7 ps, 70 pins over 60 | runs/lisp_engine_first_pass.rst |
| `lisp_engine` after the tree's repair | no violation | hold -55.8 ps after 12,680 hold buffers (on the partitions' scan inputs); setup -379.7 ps with `scan_en` low, on scan hops (the scan flop's `SI` arcs have no condition) and on the pass-through and broadcast buses: **open** | runs/lisp_engine_first_pass.rst |
| `lisp_engine` at global route | no overflow, no violation | 1,538 gcells of the north region over capacity (2,252 in all, x 160 to 260 um) after ten congestion iterations, 633 after thirty; setup -451.5 ps, hold -25.9 ps, no repair (it failed both ways tried): **open** | runs/lisp_engine_first_pass.rst |
| SRAM clock lead at FF | at least 50 ps | 28.1 ps (locator SRAM) and 44.1 ps (RLOC SRAM) on the routed partition of the frozen outline, 68.5 ps and more on the other nine: **open** | runs/lisp_pipe_outline.rst, "Routed pass" |
| cells, partition | about 25,000 (estimate) | 18,051 standard cells at synthesis, 5,606 flops | signoff figures |
| cells, top | about 18,000 (estimate) | 38,520 standard cells at synthesis, review case R6 | runs/lisp_engine_reset.rst |
| SRAM macros | 88 | 88 | synthesis |
| SLVT share | at most 32% per level | 8.6% partition, 10.4% top at synthesis | synthesis reports |
| withdrawn cells | none in any netlist | none at synthesis | scripts/check_withdrawn.py |
| pass-through | exactly two flop stages | two on all 512 bits, synthesized netlist | scripts/check_passthrough.py |
| scan | chains of at most 500 flops, flushed | partition 16 chains of 350 to 351; top 24 chains (4 on `apb_clk`) of 172 to 476; both flushed, a broken chain rejected at each level | scripts/scan_flush.sh |
| partition utilization | 54% | 52.3% at global placement on the frozen outline (281.2 x 130 um), inside the check's 3% tolerance; 54% of the core after the ECO (flow's report) | runs/lisp_pipe_outline.rst |
| channels | plain, at most 12 um | 10 um | scripts/check_floorplan.py |
| mutants | 85% of 30, 70% of 20 control | partition 27 of 30 and 18 of 20 (routed pass); top 29 of 30 (after the token change) | `signoff` mutants |
| coverage | 90% of lines and branches | partition 100% and 100% (routed pass); top 100% and 100% (commit `318d736`) | `signoff` coverage |
| four-state reset | no control output unknown | none unknown, synthesized netlists | scripts/run_four_state.sh |
| static IR drop, top | 2.0% | not run; bump sites on the M9 straps, 50 um apart on each rail (`make bumps`) | signoff/lisp_engine.bumps.toml |
| top routed, DRC, LVS | clean | 164,592 violations after two detailed-route iterations (177,292 after the first); GDS written (160 MB, 196 cells); DRC and LVS not run: **open** | runs/lisp_engine_first_pass.rst |

## What is closed and what is open

Closed: the specification (doc/), the reference model and its generated cases,
the RTL of both levels at full size, both testbenches passing on the RTL with
the mutant and coverage bars met, the constraints for both modes at both levels
with the early sign-off run passing, the restricted cell views and the
withdrawn-cell check, synthesis, the partition at its frozen outline through
placement, scan, clock tree, routing, ECO, fill, GDS, routed views and a whole
sign-off run (setup, hold, IR, DRC on the windows drawn, LVS as traced,
routing, equivalence, gate-level simulation, coverage, mutants), the top's
fenced placement, its scan chains by clock domain and its clock tree to plan,
the scan flush at both levels, and the project's own checks for the
pass-through, the SLVT share, the four-state reset simulation and flat timing.

Open, each with its figure in `signoff/pending`: at the partition, one clock
pin 0.44 ps over the slew limit, port-register skew on 12 punt record
registers behind a split buffer, 9 pins over the signal slew limit, and the
SRAM clock lead of 50 ps at FF (28.1 ps on the locator SRAM); at the top,
its timing at placement (the pass-through bus, the bucket reset fanout and
the punt grant), the scan hops that the scan flop's unconditional `SI` arcs
time at the core period, hold on the partitions' scan inputs, the north
region's routing capacity after the tree's hold buffers, its routing
violations, and its sign-off, flat timing, and power and IR at its bump sites.

RTL freeze: the RTL is frozen at commit `81c17a8`, the last commit that
changed `rtl/`. The routed partition after its ECO holds 3,889.0 um2 of
standard cells, 166.7 um2 of taps and 15,257.8 um2 of SRAMs, so 54%
utilization gives a partition of 281.2 x 130 um (core 280.12 x 127.71 um) and
a top die of 291.2 x 1,152 um (doc/spec.rst, "Outline at RTL freeze"). Later
RTL changes need a reason from a report, a review or a failing test.

Weaknesses that are known and listed: five mutant survivors in the partition
and one in the top change only data while valid is low, SRAM reads whose data
is unused, or stall timing under back-pressure, none of which the
specification defines at the ports. A second mutant draw (`--seed 2`) of the
top's bench is below its bar (24 of 30) and its survivors have no better test
yet. The cell-count script counts the top's kept reset-stage modules as macros
(12 listed instead of 8). The top is built on the partition's views after
its clock tree (placement parasitics), while sign-off and flat timing read
the routed partition, whose port registers sit about 30 ps earlier; the
top's flow gave its hold repair no routed estimate (runs/lisp_engine_first_pass.rst).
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
| `make place` | both levels through placement from a clean checkout |
| `make lisp_pipe-STAGE` | one stage of the partition: `synth`, `floorplan`, `place`, `scan`, `scan_flush`, `cts`, `cts_views` (the views after the tree that the top is built on), `global_route`, `route`, `eco`, `final`, `gds`, `views` |
| `make bumps` | the top's bump sites for the IR analysis, from its floorplan |
| `make signoff` | every level to GDS and views, `signoff` at both levels and the project's own checks (hours; outside CI) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order for chip integration |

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
