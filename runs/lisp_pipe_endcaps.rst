Partition: endcaps inside the pin keep-outs
===========================================

Cause
-----

The floorplan places a hard placement blockage of 1.5 um in front of every SRAM
pin edge, so that pin access stays free of cells. ``tapcell`` cut the rows only
1.0 um from the macros and put its endcaps at the row ends, inside those
blockages. Detailed placement then rejected the layout::

    [WARNING DPL-0004] Placed in rows check failed (2016).
    [ERROR DPL-0033] detailed placement checks failed.

Fix
---

``flow/floorplan.py`` gives ``tapcell`` a horizontal halo equal to the pin
keep-out (``PIN_HALO``), so the rows end where the blockages begin. The
vertical halo stays at ``MACRO_HALO``.

=========================  ===========  ===========
figure                     before       after
=========================  ===========  ===========
cells outside rows         2016         0
check_placement            failed       clean
=========================  ===========  ===========

Not checked
-----------

The tap distance was not measured by a separate check here. It is set to the
kit's 25 um, and the layout check of sign-off measures it against 30 um.
