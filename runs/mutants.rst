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
of the six proofs ends without an answer within 600 seconds. The checker's
lines are in the tools folder's log excerpts, under "Mutant proofs". Two of
the six, the search mutant and the lane 0 mutant, are since proved equal to
the RTL by induction under a relation (see Open). The other four stay
survivors, without a proof.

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
     - no answer (exit 2); no relation written
   * - ``rtl/ssba_ingest.sv`` line 189, no FILLING state on a configuration
       beat
     - ``ingest_no_filling_state``
     - ``slot_open`` treats FREE and FILLING alike and ``slot_ready`` looks
       for READY. A filling slot is never taken or released, because the
       sequencer takes READY slots only.
     - no answer (exit 2); by induction under a relation on the whole
       block, no answer yet (see Open)
   * - ``rtl/ssba_search.sv`` line 57, bit 0 of the reset value of
       ``score_hypothesis`` inverted
     - ``search_score_hypothesis_reset_bit_0``
     - The stale hypothesis shifts out in three edges of the search's
       clock, each with ``score_valid`` clear, and only a valid score reads
       it.
     - no answer (exit 2), also at 1,397 s; proved by induction under a
       relation on ``ssba_search`` (``make mutant-relations``, commit
       28613ac, 2 s)
   * - ``rtl/ssba_lane.sv`` line 103, lane 0's ``rst`` stuck at 0 for
       ``seg_start``
     - ``lane0_seg_start_without_reset``
     - ``seg_start`` keeps its bits through reset but shifts with ``valid``,
       which reset clears. A stale bit only zeroes the partner of a product
       that nothing accumulates.
     - no answer (exit 2); proved by induction under a relation on lane 0
       with its multipliers shared (``make mutant-relations``, commit
       f3381ad, 155 s)
   * - ``rtl/ssba_lane.sv`` line 103, ``rst`` inverted for lane 1's ``last``
     - ``lane1_last_reset_inverted``
     - Lane 1's ``last`` is zero outside reset. Its ``z_last`` and
       ``sum_valid`` drive nothing outside the lane (the search and the
       sequencer take lane 0's), and the edge that the lane's clock gate
       then skips adds zero to accumulators whose sums were already taken.
     - no answer (exit 2); no relation written
   * - ``rtl/ssba_seq.sv`` line 433, ``power_busy`` set by reset
     - ``seq_power_busy_reset_to_1``
     - It adds 36 busy cycles after reset. No record can be due that soon,
       since an SSB takes 241 beats to arrive, and each power computation
       clears ``record_power`` and loads its own operands first.
     - no answer (exit 2); no relation written

The ingest, lane and ``power_busy`` mutants are the survivors of the
four-lane design again, with the same reasons. ``rtl/ssba_lane.sv`` line 106 at four lanes held lane 1's
``last`` at zero. Here the drawn change is an inverted reset condition, with
the same effect outside reset.

The check itself proved mutant 26 equivalent (a bit of the x2 jump in
``rtl/ssba_refgen.sv`` line 62), set mutant 91 aside by its rule (the reset
value of lane 0's ``pass_end``), and drew replacements for both.

Open
----

* The checker pairs registers by name and behaviour, and each of the six
  mutants needs a relation that is not a pairing, such as a register that
  differs only while a valid bit is clear. Given 1,800 seconds on the search
  mutant (``make mutant-proofs`` with ``MUTANT_PROOF_WALL_S=1800``, commit
  d040581) it still ended without an answer, after 1,397 seconds.
* ``make mutant-relations`` states such a relation and proves it by
  k-induction with the open model checker. A relation file beside the patch
  names the unit that both designs are cut down to, the registers that the
  mutant may change and the conditions under which they must still agree.
  Every other register is held once for both designs, so each cycle must
  give it the same next state in both. Clock gates become the enables of
  their flops, which is exact with ``scan_en`` held low. The SRAM banks are
  compared at their pins in every cycle and give both designs the same free
  read data. A pass says that from any power-up state common to both
  designs, for any inputs, every output and SRAM pin agrees in every cycle.
* The search mutant passes on ``ssba_search`` with every input free, so
  nothing about the rest of the block is assumed (``make mutant-relations``,
  commit 28613ac, 2 seconds in the model checker). Its relation keeps the
  three ``score_hypothesis`` stages apart and asks them to agree wherever
  the matching ``score_valid`` bit is set. Without these three conditions
  the same induction does not close, on the search's ``index`` (the
  relation file without its ``holds`` lines, on commit 28613ac).
* ``make mutant-relations-selftest`` runs the miter on the whole block for
  the selftest mutant with no register shared, and finds ``re_tready``,
  ``res_tvalid`` and ``res_tlast`` differing two cycles after the start
  (commit 28613ac, 2 minutes 8 seconds).
* ``make mutant-relations-selftest`` also runs the miter with shared
  multipliers on lane 0 for the lane 0 mutant, keeps ``right`` and
  ``seg_start`` apart with no condition, and starts in a reset with a stale
  segment start. It finds ``product[0]`` differing in the third cycle, as
  it must (commit f3381ad, 17 seconds in the model checker). With the
  golden product handed to the mutant whatever its operands, the same run
  passes and the selftest fails, so it catches an unsound sharing (a copy
  of the script with that change, on commit 60d8e04).
* The other four mutants stay survivors, without a proof.
* The ingest mutant's relation covers the whole block, starts two cycles
  into the 4-cycle reset and holds each slot state equal, or FILLING against
  FREE. It also asks the RTL, outside reset, to take only READY slots, to
  keep the slot that it fills in FILLING and to release only a BUSY slot.
  With a depth of 6 the base case passes and the induction does not close
  (``make mutant-relations``, commit 2427c6d, 54 seconds in the model
  checker): its counterexample takes a record while the final pass's tags
  are still in flight, so the next slot is released. A condition that ties a
  record to the end of its passes is still to be written. On commit
  f3381ad the same run ends alike, after 39 seconds.
* The ingest relation now also asks that no record is valid and
  ``residuals`` is short of ``iterations`` while the final pass issues or
  its slot is released, that tags run only for the active SSB, that the
  active SSB's slot is BUSY until its release (or READY in the cycle of
  ``slot_take``), and that ``final_pass`` agrees with ``step`` and
  ``final_step``. The base case passes and the induction still does not
  close (``make mutant-relations``, commit 3e7b2fd, 65 seconds). Its
  counterexample starts with lane 0 holding two valid last tags at
  once, an iteration count of 0 and a ``final_step`` of 1, none of which
  the block can reach. Conditions on the lanes' tag pipelines, on the gain
  pipeline and on the slots' iteration counts are still to be written.
* The lane 0 mutant passes on ``ssba_lane`` with ``LANE=0`` and every input
  free (``make mutant-relations``, commit f3381ad, 155 seconds in the
  model checker). Lane 0 is the only instance with ``LANE=0``, so the block
  is equal too. The relation keeps ``seg_start``, ``right`` and ``product``
  apart, with ``seg_start`` agreeing where ``valid`` is set, ``right`` where
  ``valid[7]`` is set, and ``product`` wherever a slope or residual sum
  takes it. The same relation without shared multipliers was still in the
  solver in both the base case and the induction step at 600 seconds
  (commit 2427c6d).
* A relation may now say ``share multipliers``. Every multiplier cell of
  both designs is then paired by its source location and must have the same
  widths and signedness as its partner. The mutant's cell gives the golden
  product when both cells see the same operands, and its own product
  otherwise. This is sound because two such cells with equal operands give
  equal products, so no value in the miter changes. Only the solver's work
  does, since it no longer has to show two copies of a multiplier alike bit
  by bit. A mutant that adds, removes or moves a multiplier stops the run
  with an error.
* No relation is written yet for the reference generator's ``pss_word``,
  lane 1's ``last`` or the sequencer's ``power_busy``. Each reaches further:
  the stages A4 to A9 of both lanes, every register behind lane 1's clock
  gate, and every register behind the sequencer's clock gate in the 36
  cycles after reset.
* The ``power_busy`` mutant does not bring every register back into step.
  Its 36 extra steps leave ``power_count`` at 36 instead of 0 and change
  ``record_power``, ``multiplicand`` and ``multiplier``, and these stay
  apart until the next power computation loads all four. The argument that
  every register agrees a bounded number of cycles after reset, so that both
  designs then run alike, is therefore not open to this mutant, and a
  relation must let the four differ while ``power_busy`` is clear and no
  record can be taken. On ``ssba_seq`` alone such a relation does not hold,
  because a free slot may carry an iteration count of 0, which makes
  ``final_step`` 0 and lets a record be ready a few cycles after reset while
  the mutant is still busy. Free residual sums at the unit's inputs raise
  ``residuals`` just as early. The ingest stores only counts of 1 to 4, so
  the relation has to cover the whole block, with conditions on the slots'
  counts and on the sums that the lanes can still deliver.
* As a first step we searched the whole block for an output of the
  ``power_busy`` mutant that differs in the 44 cycles from the start of a
  4-cycle reset. Multipliers were shared, and only ``power_busy``,
  ``power_count``, ``record_power``, ``multiplicand``, ``multiplier`` and
  the CORDIC's ``round`` and ``done`` were kept apart (the miter script with
  ``--bmc 44`` on the script of commit 60d8e04). The search was still on
  its first cycle at the 600-second time-out, so it gives no result.
* Lane 1's ``last`` mutant skips the edges of lane 1's clock gate that
  golden ``sum_valid`` alone enables. On such an edge no addend is set, so
  the accumulators keep their value, but every other register behind the
  gate (the tag pipeline, the phase, the products, ``z`` and ``m``) misses
  that shift while ``valid`` is clear. Lane 1's ``z`` goes to the
  search and its ``m`` is lane 0's slope partner, so a relation needs each
  stage of both lanes to agree where its valid bit is set, on the whole
  block.
* A proof of the ingest mutant on ``ssba_ingest`` alone ends with a
  difference, because the module's inputs may take a slot that is still
  filling, which the sequencer never does. A proof of the search mutant on
  ``ssba_search`` alone ends without an answer after 300 and 600 seconds. A
  proof with another engine (the open model checker's PDR on the search
  module, from zeros) reached frame 25 without an answer in 15 minutes.
* Lines 123 to 125 of ``rtl/ssba_refgen.sv`` (N_ID1 of 336 or more) stay
  uncovered: no cell ID up to 1007 reaches them. The CORDIC's branches for a
  negative x after normalization are also not reached.
