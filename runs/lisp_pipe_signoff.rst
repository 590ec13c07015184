Partition: first whole sign-off run
===================================

``signoff run signoff/lisp_pipe.toml --out build/signoff/full_pipe -j 4`` was
run on the routed, filled partition of commit ``271b3f6`` (database, GDS, SPEF
and views from ``make lisp_pipe-gds lisp_pipe-views``). The run had not
finished when the results below were taken: drc and the later checks were
still running, so they are not recorded here.

Passed, or failed only because a pending row had nothing left under it (the
rows were removed): design, bench, coverage, size, lock, equiv, crossings,
rtl, gatesim (final netlist), placement, macros, grid, routing, antenna, lvs,
power, parasitics, corners, sdc, constrained and exceptions.

Open, with the run's own lines::

    fail hold/func/FF: -0.019098 ns (at least 0), hash_at[302]_reg/QN to punt_valid_reg/SI; 7 of 13644 endpoints miss
    fail drop/VDD: 1.1234 % (at most 1), 7.86 mV at clkbuf_3_3_0_u_carry_dip.clk (75.6, 115.83)
    fail slew/func/TT: 374.29 ps (at most 60), punt_valid_reg/CLK; 155 of 5606 pins over
    fail port_skew/func/SS/clk: 0.073424 ns (at most 0.04545), punt_valid_reg/CLK at 0.4977, mean 0.4243; 10 of 1299 port registers over
    fail slew/func/SS: 32 pins over; worst place4603/A 0.4111 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: hdr_ready, rst_n, upd_valid
    fail constant_output: 86 constant outputs not listed under [[allow]]
    fail unread_input: 19 unread inputs not listed under [[allow]]

Setup passes in both modes at every corner. The clock slew and port-skew
misses share one cluster of clock pins (``punt_valid_reg`` and its
neighbours), which points at one under-driven leaf net of the tree. The hold
misses at FF are scan paths, which an ECO round with hold buffers on the
routed database can close. The drop of 1.12% is fed only from the partition's
own M5 pins and is judged with the top's share in the top run.

Second routed run
-----------------

The partition was rebuilt from synthesis on commit ``60302f5`` with port
buffers, M5 straps at a 4.32 um pitch, the tied-output and reserved-input
``[[allow]]`` entries, the SRAM clock feeds and the split leaf nets
(``lisp_pipe_clock.rst``). Global route after repair read +14.7 ps of setup
and no overflow, and the detailed router stopped after 16 iterations (53 min
at eight threads) with 2 violations. ``signoff run`` was then run on the
filled database with every check but drc (``--record``, which wrote
runs/signoff.csv), and drc in a run of its own. drc passed in 878 s; its deck
ran on 76 of the die's 377 windows, and 22,316 markers of 12 rules that stock
blocks also break were not judged.

Passed, or failed only because a pending row had nothing left under it (the
row was removed): lock, design, bench, coverage, mutants, gatesim (final
netlist), size, equiv, rtl, structure, crossings, placement, macros, grid,
power, lvs, drc, corners, parasitics, sdc, constrained, exceptions, goals and
record.
Setup passes in both modes at every corner (+28.1 ps), and every port now has
a buffer.

Open, with the run's own lines::

    fail hold/func/FF: -0.03848 ns (at least 0), hash_at[344]_reg/QN to stat_lookup_reg/SI; 6 of 13644 endpoints miss
    fail hold/func/TT: -0.023003 ns (at least 0), hash_at[344]_reg/QN to stat_lookup_reg/SI; 1 of 13644 endpoints miss
    fail slew/func/TT: 289.63 ps (at most 60), punt_valid_reg/CLK; 48 of 5606 pins over
    fail port_skew/func/SS/clk: 0.156 ns (at most 0.04545), u_pipe_out.skid1_valid_reg/CLK at 0.5359, mean 0.3799; 10 of 1297 port registers over
    fail slew/func/SS: 13 pins over; worst place4435/A 0.3781 ns (at most 0.32)
    fail drop/VDD: 1.196 % (at most 1), 8.37 mV at delaybuf_32_clk (144.828, 121.77)
    fail rules/Short/M4: 1 in routing/violations.txt: inst:g_level[5].u_level.u_sram.u_macro and net4848 at 156.231 103.116 um
    fail rules/Metal_Spacing/M4: 1 in routing/violations.txt: VSS and net4848 at 156.201 103.140 um

Against the first routed run, the clock-pin slew at TT fell from 374 to
290 ps and from 155 to 48 pins, and the slew misses at SS from 32 to 13 pins.
The remaining clock misses sit on the leaf nets that the split kept: the
group nearest each driver stays on the original net, whose wire still runs to
the halfway buffers (``punt_valid_reg`` sees 96 ps of wire delay on a
BUFx12f's net of 38 fF), and the groups behind the buffers arrive late, which
gives the port-register skew and the hold misses into ``stat_lookup_reg``.
The placement estimate of the same tree had read 64.6 ps at most. The next
tree needs these sparse registers clustered by the builder itself, not split
afterwards.

The worst drop moved to the chain of 14 delay buffers that the builder put in
series at the root to balance the ungated registers against the gated
branches; the denser straps did not reach it.

The ECO stage (``flow/eco.tcl``, hold repair against extracted parasitics
with every placed cell locked) was started on the routed database. It read
-38.1 ps of setup and -37.3 ps of hold before repair, with 1,506 endpoints
under the 15 ps margin, and had legalised 53 times in 40 minutes without
finishing its first pass when it was stopped. The final stage therefore takes
the routed database directly until the ECO serves.

The 45 nets that the tree step had named like their driving instances
(``clock_split_N``, ``sram_clock_feed_N``) stopped Yosys from reading the
first final netlist; the finish stage now renames such nets, and the tree step
names them apart.

ECO run
-------

The ECO stage's second trial (``lisp_pipe_eco.rst``, commit ``07dc5ae``) was
filled, streamed to GDS and given its views in a separate build folder, and
``signoff run`` was run on it in full. Hold now passes at every corner in both
modes, and timing otherwise moved little::

    fail setup/func/SS: -0.001037 ns (at least 0), hdr_ready to u_pipe_out.skid0_valid_reg/D; 1 of 13644 endpoints miss
    fail slew/func/TT: 285.48 ps (at most 60), punt_valid_reg/CLK; 50 of 5606 pins over
    fail port_skew/func/SS/clk: 0.15422 ns (at most 0.04545), u_pipe_out.skid1_valid_reg/CLK at 0.5344, mean 0.3802; 10 of 1297 port registers over
    fail slew/func/SS: 11 pins over; worst place4435/A 0.381 ns (at most 0.32), tag_at[342]_reg/D 0.352 ns (at most 0.32)
    fail drop/VDD: 1.1964 % (at most 1), 8.37 mV at delaybuf_32_clk (144.828, 121.77)

It also failed lvs, drc and routing on one fault of the stage: it wrote its
database after extraction, which drops the detailed router's patches, so the
GDS lacked 7 wires of the database and the routing and drc checks found
16,832 M2 minimum-area markers, 8,775 V1 enclosures and corner spacings on M2
to M4 where the patches had been. The stage now writes its database before
extraction, as the finish stage does, and was run again.

The clock slew is the long leaf net of ``clkbuf_1_1__f_clk_regs``: its
driver stands west of the map-cache SRAM (x 223.6 to 240.3 um, y 44.8 to
128.8 um) and its loads east of it, and since the partition routes no
horizontal layer above M4, the wire runs 190 um round the SRAM's southern end
on M2 and M3 (162 um of M3), with 96 ps of wire delay to ``punt_valid_reg``.
The next tree must keep each leaf on one side of that SRAM.

The ECO run again with the database written before extraction (commit
``61fc49b``; the same 61 hold buffers and the same timing, since the stage
repeats exactly at eight threads) then passed lvs, drc (76 of the 377
windows drawn, 22,408 markers in 12 rules that stock blocks also break not
judged) and routing, whose pending row was removed, with the mutants at 27 of
30 and 18 of 20. The run wrote ``runs/signoff.csv`` (``--record``)::

    SIGNOFF FAIL lisp_pipe (not signed off): 22 passed; failed: routing; open: ir, slack, clocks, electrical

(``routing`` failed only on its pending row, which had nothing left under
it.) The run was made in a second checkout of the same commit, so ``lock``
read no locked copy there and is listed as not applicable; ``lock`` passes in
CI on the main checkout. Open: setup -1.0 ps at SS on one endpoint, the clock
slew and port skew above, signal slew on 11 pins, and the drop of 1.196%.

Whole run in the main checkout
------------------------------

The partition's final stage, GDS and views were rebuilt by make from the ECO's
database in the main checkout, and ``signoff run signoff/lisp_pipe.toml -j 3``
was run on them in full at commit ``3c92f32`` (flow files of the partition
unchanged since ``61fc49b``). It is the run that the top's ``levels`` check
and flat timing read (``build/signoff/lisp_pipe``)::

    PASS  drc          3 of 3 items passed, 2230 s
    SIGNOFF OPEN lisp_pipe (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every open line is the same as in the ECO run above, to the last digit. The
run took 37 minutes at three cores.
