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
