Top: crossing check with the header entry narrowed to the tied bits
===================================================================

The top's static ``[[crossing]]`` entry for the partitions' header records
names the 83 bits of each partition that a tie cell drives, the partition's
``[[allow]]`` constant outputs, instead of the whole 320-bit ``hdr_data`` bus
of each partition (commit ``05588c3``). This record gives the top's crossing
check on that entry.

Databases
---------

The build folder was empty, so both levels were rebuilt from committed files
on commit ``05588c3``, whose flow is that of the partition's sixth closure run
(``3a3cb56``):

* the partition: ``make -f flow/design.mk DESIGN=lisp_pipe THREADS=8 gds views
  final_report scan_flush`` (3 h 7 min), then a whole sign-off run,
  ``signoff run signoff/lisp_pipe.toml -j 8``: SIGNOFF PASS with drc, setup
  +35.7 ps and hold +4.1 ps, the figures that the sixth closure run recorded
  on ``9276fd1``. Its views are the ones the top's check reads.
* the top: ``make lisp_engine-global_route`` (46 min), setup -13.92 ps
  (TNS -374.96 ps) and hold -30.98 ps on the global-route estimate, the
  figures of run ``lisp_engine_t9_grt`` in runs/runs.csv.

The top has not been detailed-routed in this build, so there is no
``build/lisp_engine/6_final.odb`` for the configuration's ``files.odb``. The
check was run on the global-route database, whose netlist holds every register,
tie cell and stitched scan chain of the final one; the ECO after the route
adds buffers and resizes cells only. The configuration was a scratch copy of
``signoff/lisp_engine.toml`` outside the repository, changed in ``files.odb``
alone (``build/lisp_engine/5_1_grt.odb``), run from the project's root:
``signoff run COPY --only crossings -j 8 --out DIR``. A whole run on the final
database waits for the top's route, ECO and fill.

Result
------

``crossings`` PASS, 7 of 7 items, 48 s; the verdict is SIGNOFF PARTIAL, since
``--only`` left the other checks out.

.. list-table::
   :header-rows: 1

   * - item
     - crossings
   * - clocked/func
     - 0 registers whose clock pin can switch and takes no clock of the SDC
   * - unlisted/func
     - 0 crossings with no ``[[crossing]]`` entry
   * - reset/rst_n
     - 4
   * - synchroniser/image_req_reg
     - 2
   * - synchroniser/image_ack_reg
     - 3
   * - qualified/image_hold*
     - 360
   * - static/g_pipe[*].u_pipe.hdr_data[56] (the header entry)
     - 664

1,033 crossings in all. The 664 under the header entry are 83 bits in each of
the eight partitions; read from the check's ``crossings/crossings.tsv``, the
bit numbers under it are, for every partition, exactly the 83 of the
partition's constant-output list, and no other header bit is a crossing. The
check notes the entry as listed with a reason and not verified, as it does for
every static entry. Mode ``shift`` was not searched (it only shifts the scan
chains), as the check notes.
