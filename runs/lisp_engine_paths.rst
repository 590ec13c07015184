Top: three paths shortened in RTL
=================================

``make lisp_engine-timing`` rebuilt ``lisp_engine`` from synthesis to
placement after three RTL changes, against the partition abstract of the
placement with the spread north pins (``lisp_pipe_route.rst``). Every figure
is an estimate: the partition view comes from placement and its SRAM views
are typical only.

Changes
-------

The core reset synchroniser drove the north region's logic through a buffer
tree and, behind it, an 850 um wire to the southern channel's reset stage
(-167.5 ps). It now drives only the four channel reset stages and the APB
side's crossing. The north region's logic takes channel 0's stage, so all core
logic leaves reset at the same depth, one cycle after the synchroniser.

The arbiter started from each FIFO's level (``level != 0``, three gates) and
decoded a 3-bit pointer. Each FIFO now keeps a registered ``occupied`` flag,
and the pointer is held as the mask of the pipes at and after it
(-128.9 ps before).

``upd_ready`` and the credit counters were computed from ``upd_valid`` through
the credit arithmetic (-172.4 ps, an input budget of 365 ps). Both results,
with and without a transfer, are now computed from registers, and
``upd_valid`` only selects between them.

The top bench passed all ten runs, and the mutants scored 29 of 30 and 20 of
20 as before.

Results
-------

==========================================  ==============  ==============
figure                                      before          after
==========================================  ==============  ==============
WNS at SS, placement estimate (ps)          -338.4          -234.8
TNS at SS, placement estimate (ps)          -118,273.1      -112,162.2
WNS at SS, global-route estimate (ps)       -172.4          -334.7
TNS at SS, global-route estimate (ps)       -11,627.4       -6,679.4
hold WNS, ideal clock (ps)                  +40.4           +40.7
worst pipe ``rst_n`` (ps)                   -167.5          +161.1
worst ``fifo_level`` path (ps)              -128.9          -91.8
paths failing, global-route estimate        not recorded    8
route overflow of the estimate              51              52
==========================================  ==============  ==============

The reset and credit paths are gone from the failing list. The worst path on
the global-route estimate is now a pass-through bit (``pt_north[0]`` to
``pt_out[0]``, -334.7 ps), whose estimate put 135 to 140 um of each of its
eight segments on M3 instead of M7. With the previous placement the same
estimate gave -39.0 ps on the pass-through, so this figure follows the layer
assignment of a congested estimate. Routing the pass-through bus on M7 with a
layer rule is the next step, then the top's clock tree.

Not checked
-----------

The global-route estimate leaves out ``clk``, and shift mode was not timed.
The partition view at the top has no timing arc on 83 of each pipe's header
outputs, which a tie cell drives inside the partition. An early sign-off run
on the top netlist with these views therefore finds 664 unconstrained
endpoints, listed under ``lisp_engine:constrained``.
