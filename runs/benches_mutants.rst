Port timing and reset runs
==========================

The mutant runs of the routed pass left survivors at both levels, and the
second draw of the top (``--seed 2``) stood below its bar. Every survivor was
classified from the mutant report, and the port timing under back-pressure is
now checked cycle by cycle in both testbenches. The reset runs of the
requirements were added as named runs at both levels.

Port timing model
-----------------

``model/pipe_timing.py`` models the ports of one pipe at the cycle level from
the specification (Pipe microarchitecture, Stalls and clock gating) and the
interface specification (Latency and rate, Partition ports). A lookup
accepted at edge t reaches the output register at edge t + 26 when nothing
stalls. The output register and its skid hold three records. The stall
register is set at an edge after which they would be full if no record left
at that edge, and ``desc_ready`` is registered from the enable and that
stall. The model writes a golden trace of 4,000 cycles of random back-pressure
and enable windows, and each testbench checks its own copy of the rules
against that trace before it starts.

The pipe testbench compares ``desc_ready`` and ``hdr_valid`` with the model at
every edge of every run. A low ``desc_ready`` that the model does not explain
must be a write slot, so ``upd_credit`` of a writing word must follow in the
next cycle, and every writing credit must follow an edge at which the model
advanced. Each punt record must leave a fixed number of pipeline steps after
its lookup (21 in every run), and only after an advancing edge. The top's
testbench runs one model per pipe from the first cycle in which the pipe is
empty and has raised ``desc_ready`` since the last core reset, and explains a
low ``desc_ready`` only by a word that the top has accepted and that can
write a table.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change
     - outcome
   * - partition
     - 25
     - stall request taken as if a record arrived at every edge
     - killed by the timing model (``backpressure``, ``stall_sweep``, ``long_stall``)
   * - partition
     - 1
     - locator-set SRAM read for every valid lookup
     - weakness: an SRAM read whose data no output uses
   * - partition
     - 19
     - map-cache SRAM enable stuck high
     - weakness: an SRAM read whose data no output uses
   * - partition, control
     - 93
     - RLOC read flag set during reset
     - weakness: the flag is set only while its valid bit is low, and the RLOC
       SRAM enable is qualified by valid
   * - partition, control
     - 108
     - walk flag of trie level 0 set during reset
     - weakness: data while valid is low; the next level reads only for a
       valid lookup
   * - top
     - 21
     - RLOC SRAM enable of pipe 1 stuck high
     - weakness: an SRAM read whose data no output uses
   * - top, seed 2
     - 6
     - shaper cycle count not cleared while the shaper is off
     - weakness: equivalent, because with the interval at zero the refill
       clears the count in every cycle; a check that the first token comes an
       interval after turn-on was added (``reset_idle``) and passes with the mutant
   * - top, seed 2
     - 12
     - bit 3 of the instance ID compare of pipe 2 ignored
     - killed by ``punt`` (instance sweep, "Second draw" below)
   * - top, seed 2
     - 13
     - bit 2 of pipe 5's credit count inverted
     - killed by ``stall`` (credit check, "Second draw" below)
   * - top, seed 2
     - 18
     - APB reset synchroniser bypassed
     - weakness: moves the end of the APB reset by the synchroniser's two
       cycles, inside the eight cycles that the interface allows
   * - top, seed 2
     - 24
     - staging bit 125 of pipe 3 stuck low at the trie SRAM
     - weakness: bit 13 of slot 7, in the slot bits 13:9 that no slot kind uses
   * - top, seed 2
     - 26
     - image armed flag of the configuration crossing inverted
     - killed by ``r5`` (writes cut by the shortest core reset, "Second draw"
       below)
   * - top, seed 2
     - 27
     - clock of pipe 4's update FIFO entry inverted
     - weakness: zero-delay simulation captures the same word on either edge,
       because the trunk register holds it for a whole cycle
   * - top, seed 2, control
     - 92
     - RLOC SRAM enable of pipe 7 stuck high
     - weakness: an SRAM read whose data no output uses
   * - top, seed 2, control
     - 99
     - reset term of a stall-stage clock gate of pipe 6 lost
     - weakness: the stall register's own reset opens the gate one cycle
       later, inside a partition reset that lasts longer

Reset runs
----------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - contents
   * - partition
     - ``reset_idle``
     - four resets (2 to 9 cycles, one in test mode) with every port idle
       before, during and after; a staged trie half left before the first, so
       the half after it is dropped and counted
   * - partition
     - ``reset_first``
     - six resets in traffic (two while the header port is held, two in test
       mode); in the first cycle after each a punt lookup and a word that
       changes other lookups, and the group after it must see the word
   * - top
     - ``reset_idle``
     - a core reset and an APB reset alone with every port idle, then the
       counters, the kept configuration, the restarted nonces and the
       shaper's start from zero
   * - top
     - ``reset_first``
     - in the first cycle after ``rst_n`` rises an update word, a descriptor
       on every pipe, ``punt_ready`` and an APB read; the word must be seen by
       lookups of all eight pipes, and the words taken while every pipe is
       stalled must be 4 before and after the reset; then the same after
       ``apb_rst_n`` rises, with a configuration write as the first access

The mutant and coverage runs above took the reset runs as extra bench runs of
the sign-off configurations. They now stand in the bench lists of both designs
beside the other runs, and the bench check passes with them at both levels
(13 of 13 items at commit ``d3f1d0b``).

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - partition, all
     - 27 of 30
     - 28 of 30
   * - partition, control
     - 18 of 20
     - 18 of 20
   * - top, all
     - 29 of 30
     - 29 of 30
   * - top, control
     - 20 of 20
     - 20 of 20
   * - top ``--seed 2``, all
     - 23 of 30 (below the bar of 26)
     - 23 of 30 (below the bar); 26 of 30 with the checks of "Second draw"
   * - top ``--seed 2``, control
     - 18 of 20
     - 18 of 20

Lines from the reports::

    PASS  mutants      2 of 2 items passed, 62 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    25,all,caught,"test=long_stall,pipe_id=4","rtl/pipe/pipe_out.sv:39: u_pipe_out.push stuck at 1 in '3'(count) + 3'(push)' ..."
    PASS  coverage     3 of 3 items passed, 24 s
    FAIL  mutants      1 of 2 items passed, 600 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 2 set aside)

Coverage stays at 100% of lines and branches at both levels (308 and 86 in
the partition, 553 and 222 in the top). With ``-j 4`` the coverage check took
24 s for the partition and 70 s for the top, so the two signoff steps of CI
gain about a minute and a half.

Failed or unchecked
-------------------

* The second draw of the top stays below its bar. Mutants 12, 13 and 26 have
  no better test yet.
* ``upd_ready`` and ``punt_valid`` at the top are not compared cycle by cycle,
  because the credit return and the punt trunk have no cycle count in the
  specification. The credits are checked by the stalled-capacity count of
  ``reset_first``.
* The stall rule of the model is a reading of the sentence in Stalls and
  clock gating. The specification does not say at the ports whether a
  transfer at the edge counts, and the model takes the fill level alone.
* ``pipe_out.sv`` was read while classifying mutant 25, so that rule is not
  independent of the RTL.
* The mutant counts above were taken with the reset runs as extra runs; with
  them in the bench lists the mutant check was not run again before landing.

Second draw
-----------

The top's second mutant draw (``--seed 2``) left mutants 12, 13 and 26 open.
Each changes what the interface specification defines at the ports, and each
now has a check in the top's testbench that fails on it. The design and the
draw are unchanged.

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what is seen at the ports
     - outcome
   * - 12
     - bit 3 of the IID compare of instance row 7 of pipe 2 stuck at 0
     - row 7 is invalid in the loaded tables, so no lookup used the compare;
       with a valid row 7 whose IID has bit 3 set, that IID is unknown and the
       IID with bit 3 clear is found
     - killed by ``punt`` (instance sweep)
   * - 13
     - bit 2 of pipe 5's credit count after the credit return inverted
     - ``upd_ready`` toggles every cycle with every FIFO empty, and with pipe
       5's header port held the top takes 10 words instead of 4
     - killed by ``stall`` (credit check)
   * - 26
     - armed flag of the configuration crossing inverted
     - a configuration request still high when a core reset ends is taken, so
       a write that is refused at the reset reaches the first lookups after it;
       in normal operation the image is taken one ``clk`` cycle later, which no
       port rule can see
     - killed by ``r5`` (writes cut by the shortest core reset)

Checks added
~~~~~~~~~~~~

Instance table. ``model/gen_iid_cases.py`` writes two instance tables with all
sixteen rows valid, the second holding the complement of every IID of the
first, and for each row a descriptor with its IID and 24 descriptors with the
IID changed in one bit. The IIDs are at least three bits apart. The expected
records come from the reference model on the loaded tables with the instance
table replaced, and every changed IID must give a punt with reason 3. At the
end of ``punt`` each table is written, its 400 descriptors are sent on every
pipe and checked against the model's records, and the loaded rows are written
back.

Update credits. During the credit bursts at the start of ``stall`` the
testbench counts the words that the top accepts and, on each pipe, the write
slots that the port timing model finds on ``desc_ready``. A word that writes
a table leaves its pipe's FIFO at its write slot. At every edge, no pipe may
hold more than four words that have not left its FIFO, ``upd_ready`` must be
low while some pipe holds four, and ``upd_ready`` must be high once the slots
seen eight edges earlier leave room in every pipe. The phase sends 24 words
with every header port ready, then holds one pipe's header port at a time with
traffic on every pipe and sends ten words, of which exactly four must be taken
while that pipe is stalled. At the end every pipe must show a write slot for
every word taken.

The eight-edge lag covers the credit pulse, the trunk registers and the credit
counter, for which the specification gives no cycle count. The RTL passes
with a lag of six edges and fails with five.

Configuration image. A successful write written through ``write_config`` is
now in use from the ``apb_clk`` edge at which it completes, rather than from
the next falling edge. ``r5`` sends descriptors on every pipe without a break
and cuts a write of OUTER_TTL by a core reset of 20.1 ns (two ``apb_clk``
cycles) at 60 phases, 0.9 ns apart. Records of lookups accepted after a
refused write's reset must not carry its TTL, and a completed write is checked
from its completion edge. Eight writes then follow back to back, each setup
phase right after the previous access phase, each in use from its completion
edge.

A core reset now also clears the bench's record of which pipes have seen a
new image, because the reloaded image may be older than one seen before the
reset.

Each new check was seen to fail once. The faults were applied in copies of
the testbench and the RTL outside the repository.

.. list-table::
   :header-rows: 1

   * - check
     - failing input
     - message
   * - ``upd_ready`` high with room
     - mutant 13
     - ``upd_ready 0 with room in every pipe for 8 edges``
   * - four words a pipe, ``upd_ready`` low at four, four taken while stalled
     - mutant 13 with the rule above off
     - ``pipe 5: 5 words sent and not yet applied``, ``10 update words taken
       while pipe 5 was stalled``
   * - a write slot for every word
     - pipe 7's header port left held
     - ``pipe 7: write slots for 94 of 98 words``
   * - only table writes, no core reset during the check
     - a word of a reserved table, a core reset
     - ``a word that writes no table row alone taken``, ``core reset during
       the credit check``
   * - instance sweep
     - mutant 12
     - header of templates 880 and 884 (row 7 of the second table, its IID and
       its bit-3 change) on pipe 2
   * - refused write after the reset
     - mutant 26
     - ``write of TTL 68 refused at a core reset, but 104 records after the
       reset carry it``
   * - completed write in use
     - image expected 40 cycles before the write; RTL that skips the register
       update when the write completes inside a core reset
     - header mismatches
   * - records after each reset, both outcomes at the shortest reset
     - traffic stopped, four phases only
     - ``no record after the core reset``, ``0 completed and 4 refused``
   * - transition ended by the write, back-to-back writes
     - hook off, second write to ID
     - ``did not end its image transition``, ``slverr 1``

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - top ``--seed 2``, all
     - 23 of 30
     - 26 of 30
   * - top ``--seed 2``, control
     - 18 of 20
     - 18 of 20
   * - top, all
     - 29 of 30
     - 29 of 30
   * - top, control
     - 20 of 20
     - 20 of 20

Lines from the reports::

    FAIL  mutants      1 of 2 items passed, 682 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 2 set aside)
    PASS  mutants      2 of 2 items passed, 662 s
    12,all,caught,test=punt,"rtl/pipe/iid_table.sv:40: bit 3 of 'entry_iid[i]' stuck at 0 in 'entry_iid[i] == s0_iid' ..."
    13,all,caught,test=stall,"rtl/top/update_path.sv:28: u_update_path.credits_kept[17] inverted ..."
    26,all,caught,test=r5,rtl/top/cfg_image.sv:28: u_cfg_image.armed inverted
    PASS  bench        16 of 16 items passed, 46 s

The survivors of the second draw that stay are 6, 18, 24 and 27 and the
control mutants 92 and 99, each listed with its reason above. The default
draw keeps mutant 21.

The bench check passes on the RTL, 16 of 16 items. ``r5`` grows from 11,090
to 24,815 cycles, ``punt`` from 21,683 to 28,254 and ``stall`` from 9,804 to
13,914 (the earlier figures from the bench of the first mutant run, with no
mutant on). The workload run is unchanged at 9,221 cycles, and the twelve runs
take 8.1 s together.

Failed or unchecked
~~~~~~~~~~~~~~~~~~~

* The credit lag of eight edges is the testbench's bound. The specification
  gives no cycle count for the credit return.
* The specification says that a configuration write refused at a core reset
  has no effect. When the core has taken the image just before its reset, the
  records built before the reset carry the new value and may reach the header
  port, so the check covers only lookups accepted after the reset.
* Mutant 26 also moves every image capture one ``clk`` cycle later. The
  specification gives the crossing a few ``apb_clk`` wait states, so this part
  stays unseen.
* No test compares the output of ``model/gen_iid_cases.py`` with the
  committed case files.
* The fault-injection copies used to see each check fail are not kept. The
  guards that stop a check which cannot run (case files missing, too few
  RLOC rows, a pipe that does not stall) were not made to fail.
* Coverage and gate-level simulation were not run with the longer runs.
* The default draw ran on the testbench before its last edits, which changed
  comments and one message and removed a count that could not fail.
