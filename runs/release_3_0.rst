Release run release-3.0
=======================

Release 3.0 adds the derivative ``ssba_compact``. The release run shows
that all four configurations build from a clean checkout, that the three
released layouts rebuild unchanged beside the derivative, and that all four
sign off under ``--release``.

``make signoff SIGNOFF_ARGS="--release -j 8"`` ran on commit 64d8a6a in a
new worktree of the project's checkout, with no untracked files and
``build/`` a new, empty link under ``/var/cache``. make built release-1 from
synthesis to GDS at four threads, signed off ``ssba`` and ran its own
checks, then did the same for the ECO on that database, for the grade and
for the derivative, each built from synthesis. The run ended with status 0
after 112 minutes (6,698 s).

.. code-block:: text

   SIGNOFF PASS ssba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssba_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssba_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_ssb_cycles=1647 synth_cells=62920 die_area_um2=22435 core_area_um2=17062 cell_area_um2=9501.8
     wire_length_um=3.4485e+05 power_mw=35.427 period_ns=0.941 setup_slack_ns=0.015339 hold_slack_ns=0.00976
     timed_endpoints=33608 exceptions=2 excepted_endpoints=0

``lock``, ``goals`` and ``record`` (15 of 15 items) were judged for all
four, and ``frozen`` for the ECO (9 of 9) and the grade (4 of 4). The
derivative's ``record`` compared its 13 figures with those that run
compact-1 wrote.

==================  ======================  ==========================
layout              final DEF sha256        as
==================  ======================  ==========================
``ssba``            32680c0c...             release-1
``ssba_eco1``       37490438...             eco1-1
``ssba_fast``       520ecf9a...             fast-2
``ssba_compact``    cb88e8b6...             compact-1
==================  ======================  ==========================

Each of the derivative's 83 report figures equals compact-1's, but for
``rtl_simulation_s`` (0.79 s in compact-1, 0.92 s here), which is not
recorded. The earlier configurations' reports of release-2.1.1 are not on
this machine, so their figures were compared through ``record`` only. The
own checks passed on all four in the same make, the derivative's with its
model selftest (``caught, 40 accesses reported``).

DRC drew 60 of 300 windows on each of the three 195.426 x 140.400 um
layouts and 47 of 234 on the derivative's; the rest were not drawn. The
``rtl`` check rests 1,194, 1,199, 1,192 and 1,176 compare points on random
cycles.

Then ``make handoff handoff-selftest model-accuracy`` ran in the same
build. Each configuration's 9 views read back (``views: pass, 9 views read
back``, four times), and the selftest caught every broken view (twelve
``caught``). The derivative's netlist, LEF, Liberty models, SPEF and SDC
are byte for byte those of run compact-1's build, and its GDS differs only
in the date stamps of its library and structure records (the 253 BGNLIB
and BGNSTR records). The comparison of each model with the block's own
port timing ran for all four, and the make ended with status 0 after
954 s.

Not run in this run: the equivalence targets on the final netlists
(``make compact-equiv`` proved compact-1's final netlist, which this run
rebuilt byte for byte, equal to the triply patched RTL), the mutant proofs
and relations, and further DRC draws.
