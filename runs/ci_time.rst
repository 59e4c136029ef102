CI time
=======

CI took 21 minutes at release 2.1, over its aim of 20. Every step ran one
after the other, and two of them, the early sign-off of each configuration,
took about four minutes each. Release 2.1.1 also adds the grade's bench
group, the equivalence of its placed netlist and release 1.0's placed-design
checks on the grade, and the record-number cases' selftest, so CI had to do
more in less time.

We changed three things:

* ``make ci`` runs its steps side by side in one make with six jobs
  (``CI_JOBS``). Layout stages keep four threads, the sign-off runs get two
  or four cores (``-j``), and the patched copies, netlists and placed DEFs
  are built once for every step that reads them.
* Every recipe line runs through ``scripts/ci_shell.sh`` under CI, which
  notes its target, start, end and exit status in ``build/ci_times.txt``,
  and ``make ci`` ends with the table of those times
  (``scripts/ci_times.py``). The table fails when a CI step did not run or
  a line can't be read.
* The section cases of the release floorplan check's selftest run on a copy
  of the placed DEF shortened to 400 components and 400 nets, which is all
  they need. The reader also skips the unescaping of names without a
  backslash. The selftest took 100 s before and 71 s in CI after, with
  other steps beside it.

Both runs were ``.ci/run`` on a clean clone with an empty ``HOME``, alone on
the machine (15 cores). Run ci-before is commit cf68357 (release 2.1's
documents), timed from a log that stamps each line as it arrives, so a step
starts at its first line and ends at its last. Run ci-after is commit
b62ff14, timed from ``build/ci_times.txt``. Commit 39fe9f7 later restored
one SSB at N = 4 in ``test=reset_pass`` (about 1,300 more simulated cycles
in one bench run), which was not timed again alone.

.. list-table::
   :header-rows: 1

   * - step
     - ci-before (s)
     - ci-after (s)
   * - model checks (``model-test``)
     - 36
     - 48
   * - ``ssba`` lock, design, bench, coverage, mutants
     - 255
     - 537
   * - ``ssba`` synthesis
     - 23
     - 28
   * - ``ssba`` floorplan, scan swap, grid, placement
     - 43
     - 62
   * - ``ssba`` placed-design check
     - 5
     - 3
   * - ``ssba`` equivalence of the placed netlist
     - 58
     - 86
   * - ``ssba`` early sign-off
     - 220
     - 383
   * - ``ssba`` floorplan check and selftest
     - 100
     - 71
   * - ECO copy and its cases
     - 7
     - 11
   * - ECO model checks
     - 33
     - 53
   * - ``ssba_eco1`` lock, design, bench
     - 28
     - 50
   * - record wrap and its selftest
     - 3
     - 1
   * - record-number cases' selftest
     - not in CI
     - 5
   * - ``ssba_fast`` lock, design (bench from ci-after on)
     - 10
     - 52
   * - ``ssba_fast`` synthesis
     - 25
     - 30
   * - ``ssba_fast`` floorplan, scan swap, grid, placement
     - 58
     - 71
   * - ``ssba_fast`` placed-design check
     - not in CI
     - 4
   * - ``ssba_fast`` equivalence of the placed netlist
     - not in CI
     - 83
   * - ``ssba_fast`` early sign-off
     - 248
     - 363
   * - ``ssba_fast`` placed floorplan check and selftest
     - 125
     - 156
   * - whole ``.ci/run``
     - 1,280
     - 539

The steps take longer side by side than alone, because by our count of
their threads about twenty share fifteen cores for the first five minutes, but the whole run
falls from 21 min 20 s to 9 min. What holds it now is the mutants group of
``ssba`` (537 s at four cores, 222 s alone in ci-before) and the two early
sign-offs (363 and 383 s), which start only after placement. The
table's lines from ci-after:

.. code-block:: text

   ci times: bench-signoff              0.0    537.0    537.0 0
   ci times: early                    110.0    492.6    382.6 0
   ci times: fast-early               129.9    493.2    363.3 0
   ci times: wall 537.0 s from the first recipe to the last

Every check of release 2.1's CI is still in, and the new ones passed in
ci-after: the grade's bench (15 of 15 items, 12 runs), its placed-design
checks, and the equivalence of its placed netlist with the doubly patched
RTL (EQUIVALENT, exit 0). A trial of the same make beside other jobs (one
before the record-number cases) took 551 s.

Not done: the floorplan check of the grade (``fast/check_floorplan.py``)
still runs its eight cases on the full placed DEF, because each of them
(outline, pins, SRAMs, chains and density windows) needs the whole layout.
The ``ci-flow`` and ``fast-ci-flow`` recipes are alike line for line and
were left as two targets.

Release 3.0
-----------

Release 3.0 adds the derivative's legs beside the others: its bench group
on the triply patched RTL with its SRAM model (``compact-bench-signoff``),
synthesis at 941 ps through placement with the placed-design checks
(``compact-ci-flow``), the equivalence of its placed netlist
(``compact-placed-equiv``), its early sign-off (``compact-early``) and its
placed floorplan checks with their selftests
(``compact-placed-floorplan-check``). ``CI_JOBS`` stays at six.

Run ci-3.0 was ``.ci/run`` on a clean clone of commit 0509e81 with an
empty ``HOME``, alone on the machine (15 cores), timed from
``build/ci_times.txt``. It passed in 323 s (``real`` of the whole
``.ci/run``). The machine is not the one of ci-after, which was shut down
before this session, so the two runs are not compared step for step.

.. list-table::
   :header-rows: 1

   * - step (run ci-3.0)
     - start (s)
     - took (s)
   * - ``ssba`` lock, design, bench, coverage, mutants
     - 0
     - 319
   * - ``ssba`` early sign-off
     - 54
     - 171
   * - ``ssba_fast`` early sign-off
     - 60
     - 166
   * - ``ssba_compact`` lock, design, bench
     - 24
     - 21
   * - ``ssba_compact`` synthesis
     - 27
     - 13
   * - ``ssba_compact`` floorplan, scan swap, grid, placement
     - 39
     - 25
   * - ``ssba_compact`` placed-design check
     - 91
     - 2
   * - ``ssba_compact`` early sign-off
     - 93
     - 164
   * - ``ssba_compact`` placed floorplan checks and selftests
     - 101
     - 85
   * - ``ssba_compact`` equivalence of the placed netlist
     - 172
     - 40
   * - whole ``.ci/run``
     - 0
     - 323

The mutants group of ``ssba`` still holds the run (319 s of the 319 s
from the first recipe to the last); the derivative's legs end by 257 s.
