# Triller-LISP

Triller-LISP is the LISP encapsulation engine with map-cache of an enterprise
fabric switch, built on ASAP7 for a 1.1 GHz core clock under a restricted cell
list. Eight identical hardened pipe partitions (`lisp_pipe`, 11 SRAM macros
each) sit under a shared top (`lisp_engine`). Each pipe takes one packet
descriptor per cycle, walks an eight-level multibit trie for the longest
prefix of its instance and destination address, chooses a locator by flow
hash, and returns the outer IPv4, UDP and LISP headers. Misses and negative
entries are also sent to the CPU as punt records, policed and arbitrated in
the top.

![lisp_pipe after placement](runs/lisp_pipe_place.png)

The design is **not signed off**. The partition and the top are placed on
their designed floorplans; clock trees, routing and GDS are the next work.

## Targets and results

Figures are from commit `COMMIT` unless a row says otherwise. Timing at
placement uses placement parasitics, an ideal clock and the typical-only SRAM
views, so it is an estimate.

| target | specification | result | run |
|---|---|---|---|
| lookups per cycle per pipe | at least 0.999 | 1.0000 (pipe and top benches) | bench `+test=workload` |
| descriptor to header latency | at most 29 cycles | 27 | bench `+test=workload` |
| clock | 0.909 ns at SS, 5% OCV | `lisp_pipe` +89 ps WNS at placement (estimate); top not placed | runs/lisp_pipe_place.rst |
| cells, partition | about 25,000 (estimate) | 17,941 standard cells at synthesis, 5,558 flops | runs/first_synthesis.rst |
| cells, top | about 18,000 (estimate) | 38,609 standard cells at synthesis (review case R6) | runs/first_synthesis.rst |
| SRAM macros | 88 | 88 (11 per partition) | synthesis |
| SLVT share | at most 32% per level | 8.7% partition, 9.4% top, at synthesis | scripts/check_slvt.py |
| withdrawn cells | none | none at synthesis | scripts/check_withdrawn.py |
| pass-through | exactly two flop stages | two on all 512 bits (synthesized netlist) | scripts/check_passthrough.py |
| partition utilization | 54% | 50.7% at placement, outline not yet fixed | scripts/check_floorplan.py |
| mutants, partition bench | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff --only mutants` |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| setup and hold, both modes, SS and FF | no violation | not run (no clock tree) | |
| DRC, LVS | clean | not run (no GDS) | |

## What is closed and what is open

Closed: the specification (doc/), the reference model and generated cases,
the full RTL at both levels, both testbenches passing on the RTL, the
constraints for both modes at both levels with the early sign-off run
passing, the restricted cell views, synthesis and the partition's placement.

Open, each listed in `signoff/pending`: the top's placement, scan stitching,
clock trees, routing, GDS, the partition views from the routed partition,
every sign-off check that needs a routed database, power and IR drop, and the
partition outline, which is fixed at RTL freeze.

## Use

The tools are those of the machine: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off command.
Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench and mutants at both levels, `lisp_pipe` through global placement with its checks, the early sign-off runs and the project's own checks |
| `make place` | both levels through placement from a clean checkout |
| `make lisp_pipe-STAGE` | one stage of the partition (`synth`, `floorplan`, `place`, `timing`, `abstract`) |
| `signoff run signoff/lisp_pipe.toml` | sign-off of the partition |

`build/` holds every generated file and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog: `pipe/`, `top/`, wrappers in `lib/`, SRAM models in `macros/` |
| model/ | Python reference model and the case generators |
| tb/ | testbenches |
| tests/ | model and check tests, generated cases in `tests/cases/` |
| flow/ | synthesis, floorplan, placement stages and constraints (`flow/sdc/`) |
| scripts/ | restricted views and the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | records of the runs that decided something |
