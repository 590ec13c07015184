Partition: placement with the present flow
==========================================

``make lisp_pipe-timing`` ran global placement, repair and detailed placement
of ``lisp_pipe`` on the 290 x 130 um outline and reported timing at SS in
``func`` with placement parasitics, ideal clocks, 5% derates and 10% on the
typical-only SRAM views. The figures are estimates.

=============================  ===========================================
figure                         value
=============================  ===========================================
standard cells at synthesis    18,051 (SLVT 8.6%)
scan flops                     5,606
WNS, TNS (ps)                  +88.9, 0.0
hold WNS, ideal clock (ps)     -7.5
global placement overflow      0.099
design area                    18,698 um2
utilization of the core        50.7% (cells, taps and macros)
run time                       3 min 59 s, global placement to report
=============================  ===========================================

The worst endpoint is ``u_pipe_out.skid0[99]`` from ``hdr_ready``. The trie
channels and the middle band hold most of the flops, as planned (see
``lisp_pipe_place.png``: SRAMs blue with their pin edges marked, flops orange,
logic green, buffers blue, keep-outs red).

Open
----

The utilization is below the 54% target band of ``scripts/check_floorplan.py``
(51 to 57%), which fails on it. The outline is still the first estimate and is
fixed from the measured area at RTL freeze, after scan stitching, the clock tree
and repair have added their cells. Hold, routing and congestion were not run.
