Top: layer-aware estimate, setup repair at placement and the token zero test
===========================================================================

Three changes were judged on ``make lisp_engine-timing`` against the
partition's placement abstract. Every figure is an estimate: the partition view
comes from its placement and the SRAM views are typical only. "Global-route
estimate" is ``flow/top_timing.tcl``: a global route with five congestion
iterations, ideal clocks, at SS in ``func``.

Changes
-------

The global-route estimate had put 135 to 140 um of each pass-through segment
on M3 in the edge strips (``lisp_engine_paths.rst``). The estimate's route,
and the flow's own global route for the top, now use the router's
resistance-aware layer assignment on the worst tenth of the nets by slack
(``-resistance_aware -critical_nets_percentage 10``). The pass-through bit
that read -334.7 ps now reads +61.3 ps.

The worst paths left were the punt path's arbitration, through gates of the
smallest drive at up to 270 ps of slew: placement ran electrical repair only.
``flow/top_place.tcl`` now also runs setup repair on the placement estimate
before legalisation.

The grant path started at each token bucket's count and ran through its
16-bit zero test. ``has_token`` is now a register that equals ``tokens != 0``;
its next value is chosen among zero tests of the candidate counts, which come
from registers, so the late spend and refill only select. The top bench passed
all 14 items and the mutants scored 29 of 30 as before.

Results
-------

==========================================  ============  ============  ============
figure                                      layer-aware   setup repair  token test
==========================================  ============  ============  ============
WNS, placement estimate (ps)                -235.7        -231.2        -230.4
TNS, placement estimate (ps)                -112,130.2    -86,290.8     -89,572.1
WNS, global-route estimate (ps)             -151.0        -142.1        -207.8
TNS, global-route estimate (ps)             -6,505.2      -7,298.7      -37,669.9
worst pass-through path (ps)                +61.3         -18.2         +107.2
worst ``fifo_level`` path (ps)              -98.0         -94.1         -155.9
==========================================  ============  ============  ============

The placement estimate stays near -231 ps on pass-through bits, because it
gives the 1,100 um bus the default layer's resistance; setup repair there
spends its effort on those bits. On the global-route estimate the token
change did not pay: the worst paths moved to the synchronous reset of the
nine token buckets (``g_channel[0].u_reset/rst_q_reg`` to the shaper's
``tokens``, -207.8 ps, through a NOR2x1 at 393 ps of slew on a fanout of
about 300) and to ``spare_valid`` through the shaper's grant to each FIFO's
``occupied`` (-172.2 ps), both on gates sized against placement parasitics.

Not checked
-----------

Repair on the global-route estimate itself was tried in a scratch session and
stopped with a crash (signal 11) in ``repair_timing``, so the slack that such
repair would reach is not known. Issue 2's bar of about -45 ps at placement is
not met.
