Partition: CI run through global placement
==========================================

``make ci-place`` builds the restricted kit, synthesises ``lisp_pipe``, builds
its floorplan and runs global placement, then ``flow/ci_checks.tcl`` on the
globally placed database. The checks fail on an SDC object that matches
nothing, on any warning of ``check_setup -verbose`` (unconstrained endpoints
among them), on a macro that is not fixed, lies outside the core, is off the
manufacturing grid or has signal pins off the M4 tracks, on overlapping macros,
and on a supply pin that has no net or, on a macro, no via to the grid.

Cause
-----

The first version also ran ``check_power_grid`` on the globally placed
database. It failed on both nets, because global placement leaves the cells off
the rows and so off the rails::

    [WARNING PSM-0039] Unconnected instance _25277_/VDD at location (8.783um, 44.189um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Fix
---

``check_power_grid`` now runs for both nets at the end of the floorplan stage,
where only macros, taps and endcaps are placed, and stops the stage on a
failure. The CI checks keep the logical and via checks of the supply pins.

Results
-------

=====================================  ============================================
run                                    result
=====================================  ============================================
``make ci-place`` from an empty build  PASS, 5 min 31 s on 4 threads
``make ci-place-bad``                  the checks failed as required (3 failures)
=====================================  ============================================

The run with injected faults adds ``set_input_delay`` on a port that does not
exist and moves one trie SRAM onto another::

    ci_checks: FAIL: sdc: [WARNING STA-0366] port 'no_such_port' not found.
    ci_checks: FAIL: macro g_level\[1\].u_level.u_sram.u_macro pin rd_out[0] is off the M4 tracks
    ci_checks: FAIL: macros g_level\[0\].u_level.u_sram.u_macro and g_level\[1\].u_level.u_sram.u_macro overlap

The clean run was timed while another 4-thread placement ran on the machine.

Not checked
-----------

No fault was injected for an unconstrained endpoint or an unconnected supply
pin, so those two checks have not yet been seen to fail. The via check on macro
supply pins tests that a via of the net lies inside the bounding box of the
pin's shapes, not on each M4 stripe.
