1.2 GHz grade
=============

Run fast-1 is the first layout of ``ssba_fast``: release 1.1's RTL (the
record-number patch applied to a copy under ``build/ssba_eco1/src``)
synthesized at 833 ps and laid out in release 1.0's die and core with
release 1.0's stage scripts behind the grade's own floorplan script
(``fast/floorplan.tcl``). ``make fast-final`` ran the flow at the pinned
4 threads in 12 minutes, on the scripts and constraints of commit 3985c3d.
The same layout was then signed off twice, once plainly and once with
``--record``, and it is the layout that the release run rebuilds.

Trial at placement
------------------

The trial is the placement stage of fast-1: scan flops swapped in,
chains stitched, clock gates in, 5% OCV and 28 ps of setup uncertainty at
SS, with ideal clocks. Synthesis at 833 ps gave 66,552 standard cells
(8,824 um2) against 63,341 (8,517 um2) for release 1.1's RTL at 941 ps,
and the fixed core starts at 55.53% utilization (release 1.0: 54.17%).
Synthesis's own estimate, on wires by fan-out, was -220.5 ps on the lanes'
phasor paths (``phase`` to ``phasor_s``), and placement's repair, which
chose among all three Vt at SS, left every class met. Worst setup slack by
class (``make fast-classes``, ``build/ssba_fast/reports/classes_*.tsv``):

======================  =========  =========  ==========  =============
class                   placed     tree       routed      final
======================  =========  =========  ==========  =============
lane 0                  +43.1      +31.3      +29.8       +15.0
lane 1                  +48.8      +31.3      +34.6       +15.1
search                  +53.3      +35.3      +48.1       +15.4
sequencer and CORDIC    +58.0      +29.5      +38.4       +15.0
reference generator     +70.0      +70.0      +79.4       +15.3
``res_tready`` in       +69.1      +43.6      +65.0       +15.4
``res_*`` out           +78.5      +48.6      +88.5       +22.5
``re_*`` in             +106.1     +51.0      +45.1       +27.6
scan inputs             +89.6      +25.6      +48.5       +20.9
SRAM inputs             +164.1     +118.1     +117.0      +22.8
======================  =========  =========  ==========  =============

Slack in ps at SS. "placed" is ``4_place.odb`` with ideal clocks and
estimated wires, "tree" ``5_1_cts.odb`` after the tree and its repair,
"routed" ``5_route.odb`` with its extracted parasitics and "final"
``5_3_leakage.odb`` after the leakage recovery, which spends slack down to
its 15 ps floor. Every other class (``re_tready``, ``rst_n``, scan outputs,
ingest, report, reset) kept more than 30 ps at every stage.

The plan expected the ``res_tready`` path about 64 ps short and the lanes
about 90 ps short at 833 ps. Those figures scale release 1.1's final
layout, whose slack the leakage recovery had already spent down to 15 to
22 ps. At placement the grade's repair changed the Vt of 35,118 cells and
reached +43.1 ps, so no class needed a fix of its own, and none of the
three attempts that the plan allows for a failing path was used. No RTL
change, multicycle or false path was made.

Placement's windows are at most 61.5% (the 10 um windows of
``flow/place.tcl``, tap cells counted), under the 65% limit after scan and
repair. The chains were stitched again from the new placement: 1,008 or
1,009 flops in each of the eight.

Tree, route and leakage recovery
--------------------------------

* Tree: insertion 158.6 to 216.0 ps at SS on the flow's estimate, 319
  tree buffers and 574 hold buffers in the tree stage's repair; setup
  +29.5 ps, hold +10.0 ps after repair.
* Global route: 0 overflow on every layer; after the route stage's repair
  +26.1 ps setup at SS and +10.2 ps hold.
* Detailed route: 0 router violations. Extracted, +29.8 ps setup at SS and
  +9.3 ps hold at FF.
* Leakage recovery: 12,287 cells to RVT and 3,657 SLVT cells to LVT. The
  standard cells' leakage at TT 25 C fell from 137.6 to 88.5 uW (35.6%
  less), against 65.27 uW for release 1.1 (run eco1-1). Setup at SS went
  from +29.8 to +15.0 ps on the flow's timer, hold stayed at +9.3 ps.

The final layout has 71,063 cells besides taps, fill and decap (release
1.1: 67,177), 66.54% RVT, 23.32% LVT and 10.15% SLVT (``make vt-mix``);
release 1.1 has 72.82% RVT and 6.76% SLVT.

Sign-off
--------

``signoff run signoff/ssba_fast.toml -j 8`` on fast-1's layout ran for 34
minutes and passed every check but ``record``, which failed because
``runs/signoff.csv`` had no row for ``ssba_fast`` yet. ``lock``, ``goals``
and ``frozen`` were judged and passed. The run with ``--record`` followed
on the same layout and wrote the configuration's rows.

============================  ==============  ==============
check                         SS              FF
============================  ==============  ==============
setup, ``func``               +21.1 ps        +184.1 ps
hold, ``func``                +27.4 ps        +9.1 ps
setup, ``shift``              +2,543.0 ps     +2,747.6 ps
hold, ``shift``               +27.4 ps        +9.1 ps
============================  ==============  ==============

* The worst setup path at SS runs in the search unit
  (``u_search.bits[21]`` to ``term_q[5][19]``); the worst output path ends
  at ``res_tdata[63]`` with +38.4 ps; the worst hold path at FF ends on a
  scan input in the search unit (``correlation_i[3][5]/SI``).
* ``frozen``: ports, pins, pin order and outline equal release-1's final
  DEF (``build/ssba/final/ssba.def``).
* ``clocks``: 8,078 clock pins, skew 16.6 ps, the 384 port registers within
  8.4 ps of the mean arrival (window 41.65 ps at 833 ps), clock slew
  31.1 ps.
* ``power``: 64.5 mW on ``test=workload`` at TT (estimate, 37.8 mW of it
  the SRAMs' stated power), against 56.4 mW for release 1.1.
* ``ir``: 1.02% on VDD and 0.89% on VSS, against 1.5% (release 1.1: 0.86%
  and 0.80%).
* ``drc``: 0 violations in sign-off's draw of 60 of the die's 300 windows;
  29,451 markers lie in 15 rules that stock blocks break too. Eight more
  draws follow below.
* ``equiv`` held the final netlist to the grade's synthesis and ``rtl`` to
  the patched RTL, with 1,165 of 24,877 compare points on random cycles.
* ``mutants``: 90% of all and 85% of control mutants caught, the same
  survivors as release 1.1.

Port groups against their budgets, worst setup slack at SS on the flow's
extracted timing of the final database (``classes_final.tsv``):

=======================  ===========  ===========
ports                    budget       slack
=======================  ===========  ===========
``re_*`` in              347 ps       +27.6 ps
``re_tready`` out        382 ps       +220.3 ps
``res_tready`` in        426 ps       +15.4 ps
``res_*`` out            426 ps       +22.5 ps
``rst_n`` in             426 ps       +187.4 ps
scan inputs              426 ps       +20.9 ps
scan outputs             426 ps       +151.3 ps
=======================  ===========  ===========

Own checks
----------

``make fast-own-checks`` on fast-1's final netlist and layout:

* scan shift through all eight chains, and its self-test (two chains
  crossed, one cut, a length one flop too long) catching each fault;
* the four-state reset simulation on the patched RTL and the final netlist
  with ``res_tready`` low and high, and its self-test;
* Vt mix 10.15% SLVT and 66.54% RVT, with its self-test at the limits;
* insertion at SS 176.1 to 192.6 ps over all 8,078 clock pins, skew
  16.5 ps, under 350 ps, with its self-test;
* the clock wiring report, with 99% of the trunk nets' length and 62% of
  the 259 leaf nets' length on M5 to M7;
* the grade's floorplan check (``fast/check_floorplan.py``): die, core,
  the eight SRAMs and the 218 signal pins equal release-1's, the row
  order, channels and chains as in release 1.0's check, utilization and
  aspect reported, and every placed window at most 65%. Its self-test
  shows a grown die, a moved pin, a moved SRAM, a crowded window and a cut
  chain each failing.

The final layout has three 10 um windows over 65% at the west pins (70.3%
at most), where the tree stage's port buffers and hold buffers join the
``re_*`` port registers. Release-1's final layout reads 66.6% in the same
column. Both routed with no overflow and no violation. The window column
at the die edge holds only 7.84 um of rows, which raises its figure. The
check judges the limit after placement's scan and repair and reports the
final figure.

Release run release-2
---------------------

``make signoff SIGNOFF_ARGS="--release -j 8"`` ran on commit 4c18684 in a
new worktree of the project's checkout with an empty ``build/`` (a link to
a fresh folder under ``/var/cache``). It rebuilt release-1, the ECO and the
grade, and ended with status 0 after 129 min 27 s. The final DEFs equal
those of release-1 (sha256 32680c0c...), eco1-1 (37490438...) and fast-1
(6dc95b9d...). The verdicts, from the run's log::

   SIGNOFF PASS ssba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssba_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

and for ``ssba_fast``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 363 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s

The own checks of all three configurations passed in the same ``make``,
with the same figures as above for the grade. ``make fast-handoff
fast-handoff-selftest fast-model-accuracy`` then ran on the release run's
build: 9 views read back, the three faults of the self-test were caught,
and the model comparison gave the same table as on fast-1.

``.ci/run`` on a clean clone of commit 153f4a8 (the release commit with
two make fixes that CI and ``make handoff`` use) passed in 17 min 40 s
with an empty ``HOME``, beside the release run.

DRC draws
---------

Besides the default draw of the ``--record`` run, eight further draws ran
on fast-1's GDS (``build/ssba_fast/final/ssba.gds``, sha256
66e85dbed3a25a4a...), each as::

   signoff run signoff/ssba_fast.toml --only drc --seed N -j 4 --out /var/cache/fast-drc-seedN

with seeds 9 to 16, two at a time beside the release run, 18 to 22
minutes each. Every draw passed, with no violation outside the rules that
stock blocks break too.

=======  =======  =======  =============================================
seed     verdict  new      markers in stock rules, not judged
                  windows
=======  =======  =======  =============================================
default  PASS     60       29,451 in 15 rules
9        PASS     41       28,225 in 15 rules
10       PASS     29       27,329 in 15 rules
11       PASS     25       30,398 in 14 rules
12       PASS     19       28,667 in 15 rules
13       PASS     11       29,330 in 13 rules
14       PASS     11       28,734 in 14 rules
15       PASS     6        28,958 in 15 rules
16       PASS     4        29,253 in 15 rules
=======  =======  =======  =============================================

"New windows" is counted as for release 1.0 (``runs/drc_draws.rst``), with
``scripts/drc_windows.py --list --die 195.426 140.4 --grid 20 15`` on the
draws' ``drc`` folders in the table's order. Together the nine draws
covered 206 of the 300 windows, and one clip of seed 12 could not be
placed. Of the 94 windows never drawn, 84 lie over the SRAM row (rows 10
to 14), where the SRAMs are black boxes in every draw, and these ten lie
elsewhere: c16r0 c0r1 c3r1 c7r1 c10r2 c3r3 c10r5 c12r6 c6r8 c4r9.

Not checked
-----------

* 94 of the die's 300 DRC windows were not drawn on the grade's GDS (see
  above).
* Power and IR drop rest on the SRAM's stated power (1.36 mW each).
* The bench is release 1.1's, so its gaps (``runs/eco1.rst``) stay.
