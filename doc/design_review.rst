Design review
=============

The architecture was reviewed against its requirements before design work
began, by working concrete cases through it and recomputing its budgets. Only
faults that could be shown with a failing case were kept. Each was fixed in the
architecture, and the fixes are part of the Specification and the Interface
document. The last column names the test or run that must show each fix. This
page does not record results, which are in the bench logs, in runs/ and in the
sign-off reports.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two lookups run back to back and a stall begins while the first one's
       row is on a trie SRAM's output and the second one's address is on its
       pins. A free-running SRAM clock reads the second address during the
       stall, so the first lookup resumes with the wrong row. Up to eleven
       lookups go wrong per stall, and a write marker behind the first lookup
       is performed before its read.
     - serious
     - Each SRAM is clocked through the clock gate of the stage that captures
       its read data, and the SRAM models change ``rd_out`` only at a clock
       edge with ``ce_in`` high (Specification, Stalls and clock gating).
     - Pipe bench, stall sweep run: ``hdr_ready`` dropped at every offset from
       0 to 27 cycles after a lookup, with lookups back to back and a write
       marker directly behind a lookup, checked against the reference model.
   * - R2
     - A miss waits in the punt stage with ``punt_valid`` high while
       ``hdr_ready`` is low for 50 cycles. The top takes 50 copies, its FIFO
       fills and later punts are dropped. The same stall repeats the
       ``upd_credit`` pulse every cycle and overflows the pipe's update FIFO.
     - serious
     - Every output without a ready (``punt_valid``, ``upd_credit``,
       ``stat_*``) is qualified by its stage advancing.
     - Pipe bench, long stall run: stalls of 50 cycles and more during misses
       and updates, with punt records, credits and event pulses counted
       exactly. Top bench, long stall check: each punt record reaches the CPU
       port once.
   * - R3
     - The first word of a trie row is accepted, then a core reset alone clears
       the staging register. The second word commits the reset value with its
       own half, so eight slots become empty or point to child row 0 without
       any error. Two first words for different rows before a second word do
       the same.
     - serious
     - Both words carry level, row and half. The staging register keeps a
       valid bit with the first word's level and row, and the second word
       commits only on a match. Otherwise it is dropped and counted. A reset
       clears the valid bit.
     - Pipe bench, staging run: interleaved first words, an unmatched second
       word and a reserved table code, each dropped and counted. Pipe bench,
       core reset run: a reset between the two words of a row.
   * - R4
     - The global shaping rate is set, then ``apb_rst_n`` alone is asserted.
       The registers read their defaults while the core still shapes at the old
       rate, and a later write of one field moves every other field to its
       default in mid-traffic.
     - serious
     - After an APB reset the registers return to their defaults and the whole
       image is sent to the core before further accesses complete.
     - Top bench, APB reset run: APB reset alone in mid-traffic, registers read
       back, shaping rate and header fields checked against the defaults.
   * - R5
     - The core loads held status data and raises its acknowledge. The APB
       synchroniser samples it, then a core reset clears the held data before
       the second stage. The APB side captures zeros and completes without an
       error. The crossing check does not judge data stability.
     - serious
     - The held-data registers of both crossings have no reset. The core reset
       is synchronised into ``apb_clk``, so an access that is open when it is
       seen ends with ``apb_slverr``. An access that completed earlier returned
       the value from before the reset.
     - Top bench, reset during access run: a core reset alone at each phase of
       a status read and of a configuration write.
   * - R6
     - The top's own contents (5,510 port buffers, 4,096 FIFO flops, 1,024
       pass-through flops, 6,530 repeaters in every channel, 1,536 FIFO read
       multiplexers) make 18,700 cells before registers, buckets, arbiter and
       clock tree, about 23,000 in all against the planned 18,000.
     - serious
     - Long buses are repeated in every second channel. The top carries a
       bottom-up count of about 19,500. The 18,000 stays an estimate and is
       corrected if synthesis confirms the excess, never met by padding or
       cutting.
     - First synthesis of the top, with its cell count by category in runs/.
   * - R7
     - A set with one locator needs a cumulative weight of 64, which six bits
       store as 0, so no hash value selects it.
     - minor
     - Each 6-bit bound is the last hash value that its locator serves, and a
       separate field gives the number of locators (see case 2 below).
     - Pipe bench, locator cases: sets of one and of eight locators, with
       boundary hash values.
   * - R8
     - The pipes are one hardened block, so every nonce generator resets to the
       same seed and all eight pipes send the same nonce sequence.
     - minor
     - The seed contains ``pipe_id`` and is never zero.
     - Top bench, update broadcast run: the first nonces of the eight pipes
       differ. The pipe bench varies ``pipe_id`` between runs.
   * - R9
     - Sixteen chains hold 8,000 flops. With a 256-bit row register per trie
       level the pipe has 7,600 to 7,900 flops, and the APB domain about 1,020
       against two chains.
     - minor
     - The slot is multiplexed straight from ``rd_out`` into a 16-bit register,
       about 5,600 flops per pipe. The top has 20 core chains and 4 APB chains.
     - Scan insertion report and the chain flush simulation. Neither is built
       yet.
   * - R10
     - The SRAM views are typical only, so their 50 ps input hold also applies
       at FF. A 50 ps clock lead at SS is about 28 ps at FF, which leaves about
       zero hold slack on ``ce_in`` and ``we_in``.
     - minor
     - The SRAM clock lead is at least 50 ps at FF, about 90 ps at SS. After
       the routed pass the rule is restated as the margin that the lead
       exists for: every SRAM input meets hold at FF on the extracted
       parasitics with no hold buffer on its net (Specification, SRAM
       margins).
     - ``make lisp_pipe-sram_hold`` (``scripts/sram_hold.tcl``) on the final
       database at FF, with the worst pin of each SRAM listed, and hold at FF
       in the sign-off run. ``make lisp_pipe-sram_hold_bad`` shows the check
       rejecting one hold buffer on an address pin.

Review of the revision after the first full pass
------------------------------------------------

The first routed top showed four faults of the plan: pass-through stages too
far apart for one cycle, repeated wires slower than planned, no plan for hold
on the partitions' scan inputs, and a top grid whose channel rails reach M8
only at the die edges. The revision was reviewed against its budgets and the
first pass's run records.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - The two pass-through stages sat in the north and south regions, about
       1,100 µm apart, so the bus crossed eight repeater hops of about 137 ps
       in one cycle (setup -307 ps at SS on 555 endpoints). Moving them to a
       quarter of the die each way still leaves each port leg two hops plus a
       port buffer, clock-to-output or setup and the clock OCV of its band,
       which misses by 10 to 30 ps at 137 ps a hop.
     - serious
     - First stage in channel 2, second in channel 6, with the three legs'
       budgets in the Specification (Top routing, Pass-through legs). The
       channel 2 band is clocked 15 ps late and the channel 6 band 15 ps
       early, which the middle leg's four hops can spare, and the port legs
       get super-low-threshold repeaters, about 18 ps faster a 132 µm hop than
       the repair's regular cells of the same size.
     - Top global route: no pass-through path misses setup at SS on the
       estimate (runs/lisp_engine_third_pass.rst, "Port-leg repeaters"). Top
       sign-off run (not yet run): setup and port-register skew.
   * - R12
     - An M8 strap of 1.6 µm crosses a partition's 0.12 µm M5 strap. The stack
       between them takes the crossing's whole height, so its M6 landing is
       1.574 µm high against the 0.64 µm of M6.W.2. Every crossing of the
       north region's straps and of the partitions' pins gives one marker, and
       an M8 pitch of 8 µm would only add crossings.
     - serious
     - M8 straps of 0.6 µm, whose stacks land 0.534 µm of M6, at a pitch of
       140/63 µm a rail over the whole die. Over a partition the stacks meet
       6% of the M7 tracks and 56% of the M6 tracks, and take 1.8% and 1.9%
       of their length (Specification, Top power grid).
     - The kit's DRC deck on the floorplan's grid alone, before placement,
       with no marker outside the rules that stock blocks break (the earlier
       grid gives M6.W.2 markers on the same check). Top DRC in the sign-off
       run.
   * - R13
     - The analysis draws a partition's 95 mA at the middles of its 66 M5
       straps, 1.44 mA each on a line through the partition. With M8 every
       25 µm (or 8 µm) such a point can lie 4 µm or more from the nearest
       stack, 15 Ω of M5, and a single 1.6 µm M9 strap a rail carries the
       line's current 25 µm to the bump rows. The channels and the 10.8 µm
       straps of the north region add their own drop. Fed at one point a
       bump, the grid reads 9.5% on VDD with the partitions and the top's own
       49 mW.
     - serious
     - North-region and channel M5 straps at 4.32 µm, every channel crossed by
       the M8 mesh, the mesh's pitch chosen so that each partition's middle
       lies 0.26 µm from a stack of each rail, and six 2 µm M9 straps a rail
       under each bump column. The derivation uses the top's own power, the
       point feed and the partitions' line of pin middles.
     - OpenROAD IR analysis with sign-off's resistances on the placed top, at
       most 2.0% per rail fed at the bump file's points and at one point a
       site. Sign-off static drop at most 2.0% per rail.
   * - R14
     - Every partition chain runs from a top ``scan_in`` port straight to the
       partition's pin, so no top register launches into it and the rule for
       lock-up latches finds nothing to fix. The path is a port path with a
       zero minimum input delay, and the top's general hold repair spread
       11,592 buffers over the die while 1,054 partition scan inputs still
       read -62 ps at FF.
     - serious
     - The partitions' scan inputs get chains of delay cells beside their
       port buffers in the west strip, sized at FF to 20 ps of hold slack
       before the general repair (``flow/top_scan_delay.tcl``). Lock-up
       latches stay only where a top register and a partition exchange a
       scan hop.
     - Top clock-tree stage: hold buffers counted by path class
       (``scripts/hold_classes.tcl``). Top sign-off run and flat timing: hold
       at FF and TT in both modes.
   * - R15
     - A hold repair that ends at 0 ps on the partition's views leaves about
       -15 ps in flat timing of the same paths (flat FF -67.0 ps against
       -62.0 ps on the views), since the views lump the partition's clock
       and its first stage.
     - serious
     - Hold into a partition is repaired to at least 20 ps of slack on the
       top's run, and flat timing is part of the sign-off of every top ECO.
     - Flat timing at FF in both modes after the top's ECO.

Cases from the third pass's routed top
--------------------------------------

The third pass lost 47 ps of setup and 65 ps of hold between its global
route and its routed database. Reading that database again, with the rebuilt
top's global route beside it, gave two cases of the plan, and flat timing of
the next routed top a third (runs/lisp_engine_fourth_views.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The spine's trunk down to the root and its branch back up to the north
       bands stood on one line and took neighbouring M7 tracks, between
       broadcast and pass-through wires at minimum spacing. Coupling (about
       16 to 18 fF a neighbour on a 140 µm hop, against 5 to 15 fF to
       ground) made the routed spine about 200 ps slower at SS than the
       global-route estimate that balanced the tree, and the partitions'
       clock pins spread over 111 ps instead of 20.
     - serious
     - Trunk repeaters 4 µm west of the branches' and a non-default rule with
       a free track on each side of every spine net on M4 to M7
       (Specification, Clock trees).
     - Routed top with the rule (runs/lisp_engine_fourth_views.rst): the
       spine 29 ps faster than its estimate at SS, the partition pins spread
       over 49 ps. Sign-off port-register skew before the ECO: 46.2 ps on 12
       registers against 45.45 (open).
   * - T2
     - The partition budgets add only the top's port buffer and wire to the
       top's budgets. Sign-off derates the whole clock path of the port
       budgets' reference register, with no credit for what it shares with
       the partition's clock, so a top port path into a partition loses a
       tenth of the top's latency to the partition's clock pin besides: about
       65 ps of setup at SS and 45 ps of hold at FF. ``scan_in[13]``
       (+6.6 ps in the partition) misses setup at the top by 16.7 to 33.5 ps
       on the global-route estimate, and ``desc_ready`` (+7.5 ps) missed by
       35.8 ps on the third pass's routed top.
     - serious
     - The partition's ECO sizes the paths of the west-, east-edge and scan
       ports to 60 ps of setup at SS and takes surplus hold buffers off an
       input's chain while 40 ps of hold remain (Specification, Partition
       budgets): ``scan_in[13]`` lost three of its ten and reads +90.4 ps,
       ``desc_ready`` +130.0 ps. The top's delay cells give the hold.
     - Partition sign-off (fifth closure run: SIGNOFF PASS,
       runs/lisp_pipe_closure.rst). Top sign-off setup and hold on the port
       classes on those views (not yet run).
   * - T3
     - Flat timing of the routed top reads the port paths into and out of
       the partitions 30 to 40 ps worse than sign-off on the partition's
       views: ``hdr_ready`` into partition registers -53.0 ps on 834
       endpoints flat against -19.5 ps on 1 on the views, ``desc_ready``
       -42.4 against -6.0 ps. Review case R15 allowed 15 ps, for hold only.
       The views are written by OpenSTA's ``write_timing_model``, which
       leaves ``set_timing_derate`` out of the arcs it writes, so each arc
       carries the partition's internal delays at nominal: at ``g_pipe[7]``'s
       ``hdr_ready`` pin the view's setup arc is -9.2 ps, the internal path
       and clock at nominal give -5.7 ps, and with the 5% derates that flat
       timing applies +26.2 ps.
     - serious
     - Open. A trial sized the port paths to 95 ps at SS in place of 60
       (5% of each port path's internal delay and clock latency more): on
       ``hdr_ready`` the per-bit gates' added load slowed the shared tree and
       its worst path fell from +61.0 to +48.4 ps, and one scan input missed
       hold by 0.7 ps at FF, so the fifth closure run's views stand
       (runs/lisp_engine_sixth_views.rst). The shared tree has to be rebuilt
       for the margin, not sized. Flat timing stays the judge of the top's
       port paths.
     - Flat timing is part of the top's sign-off (scripts/flat_timing.sh).
   * - T4
     - The pass-through bits nearest the die's west edge miss setup on the
       routed top by up to 65.3 ps on the input leg and 34.6 ps on the
       middle leg, while the mean bit has +52.7 and +286.1 ps. Their
       repeaters, put over a partition by the repair, were moved to the
       partition's nearest edge, which for a bit within about 65 µm of the
       west edge is the port-buffer strip, and the router took the hops on
       M3 down the strip: 3 to 4 kΩ a hop against 1.9 kΩ on M7.
     - serious
     - A cell over a partition whose nets reach past the partition's north
       or south edge moves to the nearer channel; the strip keeps the side
       ports' buffers and delay cells (``flow/top_fences.tcl``). A spacing
       rule like the spine's on the legs' hops (coupling is 72% of an M7
       hop's capacitance) overflowed the global route and is not used
       (Specification, Pass-through legs).
     - The top's next build (runs/lisp_engine_sixth_views.rst).
   * - T5
     - The core reset synchroniser in channel 2 reaches channel 6's reset
       stage through the test-mode multiplexer, whose first gate the placer
       put in the north region beside the ``test_mode`` and ``rst_n`` ports:
       two of the path's seven hops run north and back, -46.7 ps at SS on
       the routed top.
     - serious
     - Every gate between the synchroniser and the reset stages' inputs
       whose loads all lie in that cone is homed in channel 2 with it
       (``flow/top_floorplan.py``).
     - The top's next build (runs/lisp_engine_sixth_views.rst).
   * - T6
     - The channel bands are set on placement parasitics, and on the routed
       top they stand earlier against the north region, whose 7,097
       registers set the mean, than set: channel 2 by 14.2 ps, channel 4 by
       20.7 ps and channel 6 by 25.5 ps. The channel 2 band, planned 15 ps
       late, stood at +0.2 ps, and the channel 6 band, planned 15 ps early,
       at -34.6 ps.
     - moderate
     - The band offsets carry the measured shift: +29, +21 and +10 ps on the
       placement estimate for channels 2, 4 and 6 (``flow/lisp_engine.mk``).
     - The top's next build (runs/lisp_engine_sixth_views.rst).
   * - T7
     - The top's scan inputs 128 to 151 stood together at x = 226 to 255 µm
       on the north edge, sorted by name, while their chains' stripes span
       the die, so chain heads stood 23.5 to 201.1 µm from their ports.
       ``scan_in[128]``'s port buffer drove 192 µm of wire to its chain's
       first flop, and the ECO's five hold buffers beside that flop, at the
       far end of the wire, took setup to -128.0 ps.
     - high
     - Spread evenly at the floorplan (the k-th of a domain's n chains at
       (k + 1/2)/n of the die width, ``flow/top_floorplan.py``), the heads
       still stood 4.8 to 77.9 µm from the core chains' ports and up to
       212.6 µm from the APB chains', whose flops lie in the west of the north
       region. So the tree stage moves each top scan port to the free M5 track
       nearest its chain's first flop or output driver
       (``flow/top_scan_ports.tcl``; Specification, "Pins and layers").
     - The top's next build (runs/lisp_engine_seventh_views.rst).
   * - T8
     - The top's west- and east-edge pins were spread evenly over each
       partition's span in name order, which put the handshake pins
       (``desc_valid``, ``desc_ready``, ``hdr_valid``, ``hdr_ready``) at the
       south end of the span, while the partition has them at the north end:
       107 to 112 µm of wire from the top's port buffer to the partition pin
       (data bits 3.6 to 3.8 µm on average, at most 8 µm). ``hdr_ready`` into
       partition 1 read -17.7 ps at global route, 28.1 ps of it on that wire.
     - high
     - Each west- or east-edge pin stands across from the partition pin that
       its net reaches, on the nearest free M4 track
       (``flow/top_floorplan.py``; Specification, "Pins and layers"); every
       one of them now lies at its partition pin's height.
     - The top's next build (runs/lisp_engine_seventh_views.rst).
   * - T9
     - The partition's input ports had 18 to 22 ps of hold at FF in the fifth
       closure run against the 45 ps that the top's clock variation takes on
       a port path, so the top paid the rest with delay cells at twice their
       FF delay at SS, and on ``hdr_ready``, once its pin stood across from
       the partition's (T8), the top's window closed: setup -3.1 ps at SS
       and hold -21.7 ps at FF at global route.
     - high
     - The partition's ECO gives each input port 60 ps of hold at FF on every
       branch that can spare the setup (``flow/eco_port_paths.tcl``;
       Specification, "Partition budgets"). ``hdr_ready``'s hold is set by its
       statistics registers, off its critical path.
     - The partition's sixth closure run (runs/lisp_pipe_closure.rst, SIGNOFF
       PASS; ``hdr_ready`` hold +57.9 ps for 3.0 ps of setup) and the top
       built on its views (runs/lisp_engine_seventh_views.rst).

Second review
-------------

A later review of the architecture found two more cases. Both were settled in
the Interface document.

.. list-table::
   :header-rows: 1
   :widths: 8 31 8 28 25

   * - case
     - failing case
     - severity
     - settlement
     - covered by
   * - 1
     - Both resets are low at power-up, ``apb_rst_n`` is released first and the
       CPU starts an APB write while the core is still in reset. The rule that
       sends the image before any access completes and the rule that ends a
       core-domain access with an error during core reset conflict.
     - serious
     - Interface, Reset behaviour. Accesses that need the core complete with
       ``apb_slverr`` and no effect, configuration reads complete normally, and
       the image stays pending until the core reset ends.
     - Top bench, power-up run with the APB reset released first and a write
       during the core reset.
   * - 2
     - A 3-bit count of locators holds at most seven, so a set of eight
       locators cannot be written.
     - minor
     - Interface, Table formats. The field is the number of locators minus one
       (``last``).
     - Pipe bench, locator cases: a full set of eight equal locators with hash
       values 0, 7, 8 and 63.

Status
------

At commit 318d736 every bench run named above passes on the RTL: the
partition bench's eight runs (``workload``, ``writes``, ``backpressure``,
``corners``, ``reset``, ``stall_sweep``, ``long_stall``, ``staging``) and the
top bench's ten (``workload``, ``apb``, ``punt``, ``core_reset``,
``apb_reset``, ``r5``, ``power_up``, ``ordering``, ``stall``, ``test_mode``).
R6 is confirmed by the first synthesis of the top, at about twice its
estimate. R9 is shown for the partition by the scan record (16 chains of 350
to 351 flops, flushed in simulation); the top's chains are not stitched yet.
R10 is not yet shown: the partition's clock tree gives a lead of 46 ps at FF
on one SRAM, and hold at FF has not been judged on a routed database.

Found sound
-----------

The reviews recomputed the following and found no fault:

* the latency at eight trie levels (27 cycles) and at nine (29),
* the widths of every record and table row,
* single-port, unmasked use of the SRAMs,
* partition area at 54 to 56% of 37,700 µm²,
* pin counts on every partition and top edge,
* M7 track demand, about 1,250 of 4,690 tracks over a partition,
* pass-through timing from the north stage to the south stage, about 650 ps
  against a 909 ps period,
* the port budgets,
* the split of the static IR drop between partition and top,
* the two-entry header skid against a registered stall,
* update credits across a core reset alone,
* every punt FIFO full at once.
