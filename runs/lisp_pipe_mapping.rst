Partition: logic mapping for delay
==================================

Cause
-----

The first global placement of ``lisp_pipe`` with ABC's default script ended at
-861 ps. Setting the scan enable aside (see the scan enable record), the worst
path was the header checksum, from ``cfg_ttl`` through fifteen gates and an
18-bit carry chain into ``u_hdr_build.sum_1[18]``::

    Startpoint: cfg_ttl[1] (input port clocked by clk)
    Endpoint: u_hdr_build.sum_1[18]_reg
         2    2.1   22.5   48.0  532.2 v _16338_/Y (XNOR2x2_ASAP7_75t_R)
         2    2.2   23.1   49.2 1055.8 v _17933_/Y (MAJx2_ASAP7_75t_R)
         1    0.7   15.2   45.6 1337.0 v _17941_/Y (MAJx2_ASAP7_75t_R)
                                  -478.4   slack (VIOLATED)

ABC had mapped almost all logic to RVT cells (61% of the cells), because its
default script met its own wire-free delay target and then recovered area, and
the three flavours have equal areas.

Fix
---

``flow/synth.tcl`` gives ABC a script that maps for delay (``strash; dch;
map -B 0.9`` with sizing), still with LVT named first and RVT and SLVT allowed,
and no adder map. The same RTL was timed in OpenSTA at SS on the synthesised
netlist, without wires, before and after.

=====================  ===============  ================
figure                 default script   delay mapping
=====================  ===============  ================
standard cells         17,664           18,143
SLVT share             5.0%             9.4%
WNS, no wires (ps)     -134.1           +263.7
TNS, no wires (ps)     -599.0           0.0
=====================  ===============  ================

After placement with the delay mapping, the worst logic path has 82 ps of slack
(scan enable set aside) and the checksum is no longer among the worst paths.

Not checked
-----------

Leakage was not compared. Hold is not judged before the clock tree.
