Partition: scan chains and the flush simulation
===============================================

``make lisp_pipe-scan`` stitched the 5,606 SDFH flops of the placed partition
into 16 chains and removed the 52 scan-in ties of global placement. The flops
are split by height into 16 bands of equal count, and each band is walked
west to east in 3 um columns, up and down in turn. Chain ``i`` takes
``scan_in[i]`` on the west edge and ends in its own driver on
``scan_out[i]``. SDFH has QN only, so every stage inverts. A chain of odd
length ends in an inverter (INVx2) and one of even length in a buffer (BUFx2),
so every chain returns the shifted data unchanged.

=============================  ===========================================
figure                         value
=============================  ===========================================
chains                         16 (6 of 351 flops, 10 of 350)
longest chain                  351, against the limit of 500
band heights                   2.2 to 16.5 um (the middle band is densest)
legalisation after stitching   max displacement 0.9 um, HPWL unchanged
=============================  ===========================================

Flush simulation
----------------

``make lisp_pipe-scan_flush`` runs ``scripts/scan_flush.sh`` on
``3_3_scan.v`` (written from the database by ``write_verilog``) in Icarus,
with the kit's combinational models, the project's SRAM models and the
sequential models in ``tb/scan/scan_cells.v``. Shift runs with ``scan_en``
and ``test_mode`` high. The bench flushes every chain with zeros, shifts a
1,200-bit pseudo-random pattern into each chain and compares every chain's
output, cycle by cycle, with the pattern delayed by the chain's length. It
also searches for the delay at which the output matches. The script holds the
sum of the chain lengths to the number of SDFH cells in the netlist.

::

    scan_flush: 5606 scan flops in the netlist, chains of 350 to 351
    scan_flush: chain 0: length 351, pattern seen after 351 cycles, 0 mismatches
    scan_flush: chain 6: length 350, pattern seen after 350 cycles, 0 mismatches
    scan_flush: PASS: 16 chains

The run took 60 s, on the stitching of the final floorplan.
``make lisp_pipe-scan_flush_bad`` ties the scan input of the 175th flop of
chain 6 low in a copy of the netlist. The bench then found
586 mismatches on chain 6 and no delay that matched, and the script reported
the break as rejected.

Not checked
-----------

The flush ran on the stitched netlist before the clock tree and hold repair.
The chains were not flushed again on the routed netlist in this run. Capture
(``scan_en`` low with ``test_mode`` high) was not simulated, and no ATPG was
run.
