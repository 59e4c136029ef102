Release run release-2.1.1
=========================

Release 2.1.1 changes the record-number bench, CI and the documents, and no
RTL, script of the layout or constraint. The release run shows that the
three configurations still rebuild to release 2.1's layouts and still sign
off with the stricter bench.

We ran ``make signoff SIGNOFF_ARGS="--release -j 8"`` on commit 39fe9f7 in
a new worktree of the project's checkout, with no untracked files and
``build/`` a new, empty link under ``/var/cache``. make built release-1 from
synthesis to GDS at four threads, signed off ``ssba`` and ran its own
checks, built the ECO on that database, signed it off and ran its own
checks, then built the grade from synthesis to GDS and did the same. The
run ended with status 0 after 154 minutes (9,246 s).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ssba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       9 of 9 items passed, 516 s
   SIGNOFF PASS ssba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 447 s
   SIGNOFF PASS ssba_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   record-cases-selftest: restart_at_one_after_odd_count: caught by test=reset_pass
   record-cases-selftest: count_on_take_while_last_beat_waits: caught by test=full
   record-cases-selftest: report_port_reset_from_pin: caught by test=reset_record

``lock``, ``goals`` and ``record`` were judged for all three and ``frozen``
for the ECO and the grade. The bench ran the stricter ``reset_pass``,
``full`` and ``reset_record`` on both patched copies, on the RTL and, in
``gatesim``, on the synthesized and final netlists (24 of 24 items for
each).

=============  ======================  ==========================
layout         final DEF sha256        as
=============  ======================  ==========================
``ssba``       32680c0c...             release-1
``ssba_eco1``  37490438...             eco1-1
``ssba_fast``  520ecf9a...             fast-2
=============  ======================  ==========================

Each of the 83, 88 and 88 figures of the three sign-off reports equals
release-2.1's, but for ``rtl_simulation_s`` (1.14 to 1.20 s, 1.18 to
1.53 s and 1.12 to 1.81 s), which the longer cases raise and which is not
recorded. The own checks passed on all three in the same make.

Then ``make handoff handoff-selftest model-accuracy`` ran in the same
build. Each configuration's 9 views read back (``views: pass, 9 views read
back``), and the selftest caught every broken view. The netlists, LEFs,
Liberty models, SPEF and SDC are byte for byte those of release-2.1's
build (``ssba_fast``) and of the working build of release 2.1 (``ssba`` and
``ssba_eco1``, whose views release-2.1's build did not keep), and the GDS files differ only in the date stamps of their library
and structure records. The comparison of each model with the block's own
port timing (``model-accuracy``) ran for all three, and the make ended with
status 0 after 1,537 s.

Not run in this run: ``make eco-equiv`` and ``make fast-equiv`` on the
final netlists (their netlists are release-2.1's, which they proved), the
mutant proofs and relations, and further DRC draws.
