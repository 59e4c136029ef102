Mutants
=======

We ran ``signoff run signoff/ssba.toml -j 4 --only
lock,design,bench,coverage,mutants`` on the two-lane RTL (main's commit
23db365, merged as 99cadf2) twice: before the bench held the workload's
period to the schedule (commit 6a8ac3c), and after it (commit 0b3adcc).

.. list-table::
   :header-rows: 1

   * - run
     - all modules (26 of 30 needed)
     - control logic (14 of 20 needed)
     - lines
     - branches
   * - commit 6a8ac3c
     - 26 caught, 1 proved equivalent by the check
     - 17 caught, 1 set aside
     - 99.67%
     - 98.85%
   * - commit 0b3adcc
     - 27 caught, 1 proved equivalent by the check
     - 17 caught, 1 set aside
     - 99.67%
     - 98.85%

At four lanes the ``search`` case was added for two search-correlator
mutants, and it holds SSBs whose two best hypotheses tie or lie within 2%.
No correlator mutant survives at two lanes.

Caught by a new test
--------------------

``rtl/ssba_seq.sv`` line 236, bit 3 of the next ``pass_age`` inverted. The
inversion also hits the held value 15, so the count cycles and reaches 15
only every eighth cycle. The load of each pass's constants then waits up to
seven cycles, every record stays bit-exact, and the workload's period grows
from 1,647 to 1,680 cycles per SSB, inside the 2,000-cycle goal. At four
lanes this mutant was listed as changing no port. The workload run now also
fails above the two-lane schedule of 1,647 cycles (``SCHEDULE_CYCLES`` in
``tb/ssba_tb.sv``), and the mutant is caught by ``test=workload``.

Survivors that change no port
-----------------------------

We built each of the six remaining survivors as a copy of the RTL and ran
all twelve bench runs on it beside the unchanged RTL. The port trace
(``re_tready``, ``res_tvalid``, ``res_tdata``, ``res_tlast`` and
``scan_out`` at every falling edge after the first reset) is the same in
every run for every one of them. No new case can catch them, so each is kept
as a patch in ``tests/cases/mutants/`` for ``make mutant-proofs``, which
asks the equivalence checker to prove the mutated RTL equal to the RTL after
reset. The selftest (``make mutant-proofs-selftest``, a mutant that holds
every unit in reset) ends with a difference found, as it should. Every one
of the six proofs ends without an answer within 600 seconds, so these
mutants stay survivors. The checker's lines are in the tools folder's log
excerpts, under "Mutant proofs".

.. list-table::
   :header-rows: 1
   :widths: 28 22 30 20

   * - mutant
     - patch
     - why no port changes
     - proof
   * - ``rtl/ssba_refgen.sv`` line 180, ``pss_word`` stuck at 1
     - ``refgen_pss_word_stuck_1``
     - Only cycles without a word change: the reference kind is BPSK instead
       of pad, and the lanes accumulate valid words alone.
     - no answer (exit 2)
   * - ``rtl/ssba_ingest.sv`` line 189, no FILLING state on a configuration
       beat
     - ``ingest_no_filling_state``
     - ``slot_open`` treats FREE and FILLING alike and ``slot_ready`` looks
       for READY. A filling slot is never taken or released, because the
       sequencer takes READY slots only.
     - no answer (exit 2)
   * - ``rtl/ssba_search.sv`` line 57, bit 0 of the reset value of
       ``score_hypothesis`` inverted
     - ``search_score_hypothesis_reset_bit_0``
     - The stale hypothesis shifts out in three edges of the search's
       clock, each with ``score_valid`` clear, and only a valid score reads
       it.
     - no answer (exit 2)
   * - ``rtl/ssba_lane.sv`` line 103, lane 0's ``rst`` stuck at 0 for
       ``seg_start``
     - ``lane0_seg_start_without_reset``
     - ``seg_start`` keeps its bits through reset but shifts with ``valid``,
       which reset clears. A stale bit only zeroes the partner of a product
       that nothing accumulates.
     - no answer (exit 2)
   * - ``rtl/ssba_lane.sv`` line 103, ``rst`` inverted for lane 1's ``last``
     - ``lane1_last_reset_inverted``
     - Lane 1's ``last`` is zero outside reset. Its ``z_last`` and
       ``sum_valid`` drive nothing outside the lane (the search and the
       sequencer take lane 0's), and the edge that the lane's clock gate
       then skips adds zero to accumulators whose sums were already taken.
     - no answer (exit 2)
   * - ``rtl/ssba_seq.sv`` line 433, ``power_busy`` set by reset
     - ``seq_power_busy_reset_to_1``
     - It adds 36 busy cycles after reset. No record can be due that soon,
       since an SSB takes 241 beats to arrive, and each power computation
       clears ``record_power`` and loads its own operands first.
     - no answer (exit 2)

The ingest, lane and ``power_busy`` mutants are the survivors of the
four-lane design again, with the same reasons. ``rtl/ssba_lane.sv`` line 106 at four lanes held lane 1's
``last`` at zero. Here the drawn change is an inverted reset condition, with
the same effect outside reset.

The check itself proved mutant 26 equivalent (a bit of the x2 jump in
``rtl/ssba_refgen.sv`` line 62), set mutant 91 aside by its rule (the reset
value of lane 0's ``pass_end``), and drew replacements for both.

Open
----

* The six survivors above rest on the reasoning in the table and on the
  unchanged port traces, not on a proof. The checker pairs registers by
  name and behaviour, and each mutant needs a relation that is not a
  pairing, such as a register that differs only while a valid bit is clear.
* A proof of the ingest mutant on ``ssba_ingest`` alone ends with a
  difference, because the module's inputs may take a slot that is still
  filling, which the sequencer never does. A proof of the search mutant on
  ``ssba_search`` alone ends without an answer after 300 and 600 seconds.
  A proof with another engine (the open model checker's PDR on the search
  module, from zeros) reached frame 25 without an answer in 15 minutes.
* Lines 123 to 125 of ``rtl/ssba_refgen.sv`` (N_ID1 of 336 or more) stay
  uncovered: no cell ID up to 1007 reaches them. The CORDIC's branches for a
  negative x after normalization are also not reached.
