Bench cases for the record number
=================================

Release 1.1's bench checked the record number in every record, but three
situations were thin: ``test=reset_pass`` only ever saw number 0, no run held
a last beat for long, and no run put a reset on a last beat's transfer. We
closed them with three directed cases in the ECO's test patch
(``eco/record_number_test.patch``). Release 1.0's bench and cases are
unchanged.

Sign-off allows at most twelve bench runs, and ``ssba_eco1`` and
``ssba_fast`` already have twelve. A trial with a thirteenth run in the
ECO's design file failed the ``design`` check::

   FAIL  design       13 of 14 items passed, 11 s
           fail bench/runs: 13 runs (at most 12)

The three cases were therefore added to existing runs, which become stricter
and keep their names. The run lists of both design files are unchanged.

Reset at a last beat
--------------------

The port register clears ``res_tvalid`` at edge 2 of a reset (edge 1 is the
first edge that samples ``rst_n`` low), and the report unit's reset leaf
clears ``record_number`` from edge 3 on. A last beat can therefore be taken
at edge 1 or 2, never at an edge that clears the counter. For the three
placements of the reset:

===============================  ==================  =====================
``rst_n`` first sampled low      record n            first record after
                                                     reset
===============================  ==================  =====================
one edge before the transfer     whole, taken at     number 0
                                 edge 2, number n
on the transfer's edge           whole, taken at     number 0
                                 edge 1, number n
one edge after the transfer      whole, number n     number 0
===============================  ==================  =====================

The rule is now in the specification, section "Record number", and in the
"SSB beam analyzer interface", section "Reset". The bench checks exactly
this and not the prefix rule of the older reset cases.

Cases
-----

=================  ===============================  ===============================
run                drives                           checks
=================  ===============================  ===============================
``reset_pass``     after the five mid-pass resets,  numbers 0 to 2 and 0 before the
                   three records at N = 1 and a     two new resets, the restart at
                   reset during fit pass 2 of a     0 after each, and numbers 0 to
                   fourth SSB, then one record      2 after the last reset
                   and a reset during residual
                   pass 4 of a second SSB, then
                   three records, the first of
                   them the SSB at N = 4 that
                   ended the case before
``full``           after the seven held SSBs, the   record 6 taken whole after the
                   last beat of record 6 held       hold with number 6, records 7
                   6,000 cycles (the longest hold   and 8 with numbers 7 and 8, and
                   elsewhere is 6,000) while two    ``res_tdata`` held steady. The
                   more SSBs arrive                 record of the first of them
                                                    enters the report buffer during
                                                    the hold.
``reset_record``   after the older segments, three  both records of each segment
                   segments of two records with     whole, record 1 taken at the
                   ``RESET LAST 0``, ``-1`` and     edge that the offset gives with
                   ``1`` on record 1, then two      number 1, and 0 then 1 after
                   records                          every reset
=================  ===============================  ===============================

A first version of the case sent the SSB that ended release 2.1's
``reset_pass`` at N = 1 instead of N = 4, which would have taken four
iterations out of the run. It now comes first after the last reset at N = 4
as before, and every line of release 2.1's ``reset_pass``, ``full`` and
``reset_record`` stands unchanged in the new cases (release 2.1's lines are
a subsequence of the new ones, checked line by line); the other nine cases
are unchanged. Its run takes 13,462 cycles in the simulator.

The new segments of ``reset_pass`` need longer waits than the first five,
because the passes of the interrupted SSB start only once the report unit has
taken the record before it. We found the waits (695 and 1,607 cycles) from a
scratch copy of the bench that printed the sequencer's pass tags. The resets
land 100 cycles into fit pass 2 and 99 cycles into residual pass 4, as the
older ones do.

Two stimulus lines are new. ``HOLD LAST n`` waits until the last beat of the
segment's latest record is offered and holds ``res_tready`` low for n cycles.
``RESET LAST o`` waits for the same beat and resets with ``rst_n`` first
sampled low o edges after the edge that takes it, with ``res_tready`` high
only at that edge. The generator's README text describes both. In the bench,
the segment that a reset ends now stays open on the result stream for the
first two edges of the reset, and after a ``RESET LAST`` every record of the
segment must be whole, with the last one ending at the expected edge. Three
model tests hold the case contents to this (offsets -1, 0 and 1 after two
records, counts of 1 and 3 before the new mid-pass resets, and a hold at least
as long as any other).

Faulty copies
-------------

Each patch in ``tests/cases/record_number/`` applies to the ECO's patched
copy. ``make record-cases-selftest`` first runs each case on the patched RTL,
where it must pass, then on the faulty copy, where it must end with ``BENCH
FAIL``. A run without a verdict is an error.

=========================================  ==================================  ================  ===============
patch                                      fault                               release 2.1's     caught by
                                                                               cases (12 runs)
=========================================  ==================================  ================  ===============
``restart_at_one_after_odd_count``         a reset that finds bit 0 of the     12 pass           ``reset_pass``
                                           count set restarts it at 1
``count_on_take_while_last_beat_waits``    a last beat also counts when the    12 pass           ``full``
                                           next record is taken while it
                                           waits, without ``res_tready``
``report_port_reset_from_pin``             the report unit's port reset taken  12 pass           ``reset_record``
                                           from ``rst_n`` instead of the port
                                           register, so ``res_tvalid`` falls
                                           at edge 1
=========================================  ==================================  ================  ===============

On the new bench each copy fails its own case only, and the other eleven runs
pass. The first error of each:

.. code-block:: text

   ERROR test=reset_pass time=6411.033 ns cycle=6813 segment=6: record 0 beat 3 is 0001001aff0189ff, expected 0000001aff0189ff
   ERROR test=full time=19056.191 ns cycle=20251 segment=0: record 7 beat 3 is 0008fe8fa100007c, expected 0007fe8fa100007c
   ERROR test=reset_record time=15312.893 ns cycle=16273 segment=4: 1 whole records and 3 beats before the reset, expected all 2 records whole

Release 2.1's resets all come at counts of 0 or 2, which is why the first
copy passes there. The old cases never took a record into the buffer while a
last beat waited, because the longest random stall of the back-pressure runs
(319 cycles) is shorter than one SSB's pass schedule at N = 1 (about 390
cycles).

The reset's clear cannot meet a transfer, so a counter that lets the advance
win over the reset is equal to the RTL at the ports. We ran that copy
(``advance_before_reset``, kept outside the project) on all twelve runs of
both benches, and every run passed. No fault of the counter alone shows at
the three reset placements, and the case there catches a fault of the output
register's reset timing instead. The same copy served as the harmless patch
for the selftest's own check. With it in place of the ``reset_record`` fault,
``make record-cases-selftest`` printed ``advance_before_reset: NOT caught by
test=reset_record`` and ended with status 2.

Runs
----

All on the working tree over commit cf68357, with the simulator at 4 threads,
on the first version of ``reset_pass``. On the restored case ``make
eco-model-test record-cases-selftest record-wrap record-wrap-selftest``
passed again (79 model tests, 3 of 3 faulty copies caught).

================================================================  ==========================================
command                                                           result
================================================================  ==========================================
``make eco-source fast-source``                                   both copies built, cases generated
``signoff run signoff/ssba_eco1.toml --only lock,design,bench``   design 14 of 14, bench 15 of 15 (12 runs
(``--out`` to a scratch folder)                                   pass), SIGNOFF PARTIAL, lock N/A
``signoff run signoff/ssba_fast.toml --only lock,design,bench``   design 14 of 14, bench 15 of 15 (12 runs
(``--out`` to a scratch folder)                                   pass, 0.833 ns), SIGNOFF PARTIAL, lock N/A
``make eco-model-test``                                           79 passed
``python3 -m pytest -q model/test_model.py`` in the grade's copy  79 passed
``make model-test`` (release 1.0's model)                         57 passed
``make record-cases-selftest``                                    3 of 3 caught, status 0
the same with the harmless patch in place of one fault            NOT caught, status 2
the same with a patch that does not compile                       ended without a verdict, status 2
``make record-wrap record-wrap-selftest``                         PASS 65533 to 1, the saturating copy caught
release 2.1's twelve runs on each faulty copy (simulator)         12 of 12 pass on each
the new twelve runs on each faulty copy (simulator)               11 of 12 pass, the catching case fails
release 1.0's twelve runs on release 1.0's RTL (simulator)        12 of 12 pass
================================================================  ==========================================

The stricter runs against release 2.1's (simulator, the patched RTL):

================  ===================  ==================  =================
run               segments             whole records       cycles
================  ===================  ==================  =================
``reset_pass``    6, then 8            1, then 7           8,562, then 13,462
``full``          1, then 1            7, then 9           16,648, then 22,657
``reset_record``  4, then 7            4, then 10          17,601, then 20,818
================  ===================  ==================  =================

Sign-off's simulation of all twelve runs of ``ssba_eco1`` took 1.195 s before
and 1.368 s after (``rtl_simulation_s``), and 1.716 s for ``ssba_fast``.

Run bench-rn
------------

``signoff run signoff/ssba_eco1.toml -j 6 --only
lock,design,bench,coverage,mutants --record`` and the same for
``signoff/ssba_fast.toml``, side by side on commit e172b40 with the lock
compared, and again without ``--record`` as run bench-rn-2 on the case with
the N = 4 SSB restored (commit 39fe9f7). Both runs of
both configurations passed all five groups (``lock`` 2 of 2, ``design`` 14 of 14,
``bench`` 15 of 15, ``coverage`` 3 of 3, ``mutants`` 2 of 2), and no figure
moved:

=================  ===========================  ===========================
figure             ``ssba_eco1``                ``ssba_fast``
=================  ===========================  ===========================
cycles per SSB     1,647                        1,647
line coverage      99.676% (922 of 925)         99.676% (922 of 925)
branch coverage    98.853% (431 of 436)         98.853% (431 of 436)
mutants, all       90% (27 of 30)               90% (27 of 30)
mutants, control   85% (17 of 20)               85% (17 of 20)
=================  ===========================  ===========================

These equal release-2.1's, and ``--record`` left ``runs/signoff.csv`` as it
was. The six survivors are the same as before (run record "Mutants"). None
of them is in the record number, so the new lines kill no new mutant of the
draw.

Not run or not covered
----------------------

* ``gatesim`` was not run on the changed bench in this run. It runs in the
  release run.
* The faulty copies ran on the project's simulator only, not on sign-off's.
  The first copy depends on the counter starting unknown, which the
  four-state simulator gives. A two-state start at an odd value would fail it
  at power-up already.
* ``lock`` was not applicable in the scratch checkout, which has no lock
  folder beside it.
* The new waits of ``reset_pass`` follow the pass schedule. A change of the
  schedule moves the resets to other pass cycles without failing the run.
* The ``RESET LAST`` placements assume a result DMA that still takes beats at
  edges 1 and 2 of the block's reset. With the DMA reset at the same edge,
  only the placement one edge after the transfer occurs.
* Sign-off's and the project's simulator give different cycle counts for
  the random runs (``backpressure`` 11,270 against 11,786 cycles), as before
  this change. Both pass.
