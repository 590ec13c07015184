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
     - The SRAM clock lead is at least 50 ps at FF, about 90 ps at SS.
     - Hold at FF in the sign-off run and in flat timing, with the SRAM pins
       listed. Not yet run.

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
