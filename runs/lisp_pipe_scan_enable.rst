Partition: scan enable fanout at placement
==========================================

Cause
-----

With every flop swapped to SDFH before placement, ``scan_en`` drives 5,558 SE
pins and 23 clock-gate SE pins. The flow SDC leaves ``scan_en`` free in
``func``, so the net is timed against the core clock from its 250 ps input
delay. Timing-driven global placement and ``repair_design`` buffered it as a
chain of 21 BUFx16f cells, one after the other, and every SE pin at the end of
the chain failed by up to 721 ps::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_pipe_out.skid0[134]_reg
        22   46.6  149.4   96.7  346.7 v scan_en (in)
        29   37.1   45.3   92.8  439.4 v load_slew1741/Y (BUFx16f_ASAP7_75t_R)
        32   37.6   39.5   60.0 1541.7 v load_slew1664/Y (BUFx16f_ASAP7_75t_R)
                                 -721.0   slack (VIOLATED)

With ``scan_en`` set aside in a diagnostic session, the worst path of the same
placement had +82.4 ps (``hdr_ready`` into ``hdr_data[200]``).

Fix
---

``flow/global_place.tcl`` and ``flow/place.tcl`` set a fanout limit of 24 on the
design before placement and repair. The limit is the flow's own and is not part
of the SDC. ``repair_design`` then builds the net as a tree. A trial with
``repair_design -buffer_gain`` stopped with EST-0104 after ten minutes and was
dropped.

==================  ==============  ===============
figure (SS, func)   chain           fanout limit
==================  ==============  ===============
WNS (ps)            -721.0          +111.6
TNS (ps)            -1,004,158.9    0.0
hold WNS (ps)       -7.5            -7.5
==================  ==============  ===============

The figures are at placement with ideal clocks and placement parasitics
(``set_wire_rc -clock -layer M5``, the platform's signal wire model), with 5%
derates and 10% on the SRAMs, whose views are typical only. They are estimates.

Not checked
-----------

Hold is not meaningful before the clock tree. Shift mode was not timed by the
flow; its 10 ns period leaves the tree ample margin.
