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

![lisp_pipe after the clock tree and global route](runs/lisp_pipe_route.png)

The design is **not signed off**. The partition is routed without a
violation, filled and streamed to GDS, and its routed views are written. The
top is placed on its designed floorplan; its timing at placement, scan, clock
tree and routing are the next work.

## Targets and results

Figures come from commit `271b3f6` for the partition's route and the top's placement (runs/lisp_pipe_route.rst, runs/lisp_engine_paths.rst), and from `318d736` otherwise. Timing before routing uses estimated
parasitics, and every SRAM figure rests on the kit's typical-only SRAM views,
so all timing figures below are estimates. The partition was last timed after
its global route with repair; the top was timed at placement.

| target | specification | result | run |
|---|---|---|---|
| lookups per cycle per pipe | at least 0.999 | 1.0000 at both levels | bench `+test=workload` |
| descriptor to header latency | at most 29 cycles | 27 at both levels | bench `+test=workload` |
| `lisp_pipe` setup at SS, 0.909 ns, 5% OCV | no violation | +11.3 ps after global route and repair | runs/lisp_pipe_route.rst |
| `lisp_pipe` hold at FF | no violation | -9.9 ps after global route and repair, both corners in one session: **open** until judged on the extracted layout | runs/lisp_pipe_route.rst |
| `lisp_pipe` detailed route | no violation | 0 violations after 52 min, eight threads | runs/lisp_pipe_route.rst |
| `lisp_engine` setup at SS | no violation (about -45 ps at placement) | -234.8 ps on the placement estimate, -334.7 ps on a global-route estimate (pass-through on M3): **open** | runs/lisp_engine_paths.rst |
| SRAM clock lead at FF | at least 50 ps | 46 ps (RLOC SRAM) after the clock tree: **open** | runs/lisp_pipe_cts.rst |
| cells, partition | about 25,000 (estimate) | 17,941 standard cells at synthesis, 5,558 flops | runs/first_synthesis.rst |
| cells, top | about 18,000 (estimate) | 38,520 standard cells at synthesis, review case R6 | runs/lisp_engine_reset.rst |
| SRAM macros | 88 | 88 | synthesis |
| SLVT share | at most 32% per level | 4.9% partition at placement, 9.4% top at synthesis | scripts/check_slvt.py |
| withdrawn cells | none in any netlist | none at synthesis | scripts/check_withdrawn.py |
| pass-through | exactly two flop stages | two on all 512 bits, synthesized netlist | scripts/check_passthrough.py |
| scan | chains of at most 500 flops | 16 chains of 350 to 351 in the partition, flushed in simulation; top not stitched | runs/lisp_pipe_scan.rst |
| partition utilization | 54% | 50.7% at placement: **open** until the outline is fixed at RTL freeze | scripts/check_floorplan.py |
| channels | plain, at most 12 um | 10 um | scripts/check_floorplan.py |
| mutants | 26 of 30 and 14 of 20 | partition 27 of 30, 18 of 20; top 29 of 30, 20 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff --only coverage` |
| four-state reset | no control output unknown | none unknown, synthesized netlists | scripts/run_four_state.sh |
| static IR drop, power | 1.0% partition, 2.0% top | not run | |
| setup and hold in both modes, routed | no violation | not run | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed: the specification (doc/), the reference model and its generated cases,
the RTL of both levels at full size, both testbenches passing on the RTL with
the mutant and coverage bars met, the constraints for both modes at both levels
with the early sign-off run passing, the restricted cell views and the
withdrawn-cell check, synthesis, the partition's placement, scan chains, clock
tree and global route, the top's fenced placement, and the project's own checks
for the pass-through, the SLVT share, the four-state reset simulation and flat
timing.

Open, each with its figure in `signoff/pending`: the top's timing at
placement (the reset and credit paths are shortened; the pass-through bus
still needs a layer rule for M7, and arbiter paths remain near -92 ps), the
top's scan, clock tree and routing, the partition view's missing arcs on
header outputs tied inside the partition, every sign-off check that needs a routed
database, power and IR drop, the SRAM clock lead of 50 ps at FF, and RTL
freeze with the outline that 54% partition utilization gives.

Weaknesses that are known and listed: five mutant survivors in the partition
and one in the top change only data while valid is low, SRAM reads whose data
is unused, or stall timing under back-pressure, none of which the
specification defines at the ports. A second mutant draw (`--seed 2`) of the
top's bench is below its bar (24 of 30) and its survivors have no better test
yet. The cell-count script counts the top's kept reset-stage modules as macros
(12 listed instead of 8).

## Use

The tools are those of the machine: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off command.
Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench and mutants at both levels, `lisp_pipe` through global placement with its checks, the floorplan check, the early sign-off runs and the project's own checks |
| `make place` | both levels through placement from a clean checkout |
| `make lisp_pipe-STAGE` | one stage of the partition: `synth`, `floorplan`, `place`, `scan`, `scan_flush`, `cts`, `global_route`, `route`, `final`, `gds`, `views` |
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
