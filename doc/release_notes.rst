Release notes
=============

Release 3.0
-----------

Release 3.0 is commit 64d8a6a, and the commits after it add documents.
It adds ``ssba_compact``, a derivative for a chip that places two
analyzers and wants the smallest block. It is release 2.1's function at
941 ps, release 1.0's RTL with the record-number patch, the SRAM clock-gate
patch and ``compact/sram128_rtl.patch``, which puts the kit's
``fakeram7_128x64`` behind ``ssba_sram`` with address bits [6:0]. The store
uses 100 words of each bank, and the new macro holds them in half the
height with the same Liberty arcs, energy and leakage (specification,
"Derivative with 128-word SRAMs (release 3.0)"). The configurations of
releases 1.0 to 2.1 are unchanged.

* Outline. Laid out anew at release 1.0's 54% starting utilization and
  1.4:1 from its own synthesized netlist (62,928 cells, 8,488 um2 of
  standard cells): die 176.040 x 127.440 um, 22,434.5 um2 against the goal
  of 22,900 um2 and release 1.0's 27,438 um2. The SRAM row is flush with
  the north edge in four facing pairs with 8 um channels, which a global
  route on the trial placement left without overflow; the densest placed
  10 um window is 61.9% (run compact-trial). The ports, budgets, pin sides
  and order are release 1.0's, at new positions, so it is not a drop-in
  (integration notes, "Release 3.0").
* Results (run compact-1): SIGNOFF PASS with ``lock`` and ``goals`` judged;
  setup +15.3 ps at SS, hold +9.8 ps at FF, 1,647 cycles per SSB, workload
  power 35.4 mW at TT against the goal of 40.0 mW and static IR drop 0.86%
  (both estimates), insertion at most 203.6 ps, SLVT 6.5% and RVT 73.5%,
  standard-cell leakage at TT 25 C 88.2 uW before and 61.6 uW after the
  recovery.
* SRAM model. ``compact/fakeram7_128x64_model.sv`` writes plainly,
  registers its read data and reports every enabled access at word 100 or
  above (review C1). The locked bench passes on it unchanged, on the RTL
  and both netlists; ``make compact-model-selftest`` catches a faulty copy
  that reads word 100 (``tests/cases/compact/read_word_100.patch``).
* Flow. The derivative runs release 1.0's stage scripts with its own
  settings, read last by the flow's settings when ``SETTINGS`` names
  ``compact/settings.tcl``, and the synthesis script names the SRAM's LEF
  by ``SYNTH_MACRO``. Without them nothing changes: release-1, eco1-1 and
  fast-2 rebuild to their final DEFs.
* Checks. ``make compact-own-checks`` runs release 1.0's own checks with
  the derivative's model, Liberty view and settings, the floorplan check
  against its own outline, the window check on the placed DEF and the SRAM
  clock check with the new macro. ``make signoff`` and ``make handoff``
  now cover all four configurations, and CI runs the derivative's bench
  group, flow through placement, placed equivalence, early sign-off and
  placed floorplan checks; ``.ci/run`` took 323 s (run ci-3.0).

The release run release-3.0 (``make signoff SIGNOFF_ARGS="--release -j
8"`` on commit 64d8a6a from an empty ``build/``) gave SIGNOFF PASS for
``ssba`` (29 checks), ``ssba_eco1`` (30), ``ssba_fast`` (30) and
``ssba_compact`` (29) with ``lock``, ``goals`` and ``record`` judged for
all four and ``frozen`` for the ECO and the grade, and the own checks
passed on all four (112 minutes). The final DEFs equal release-1's,
eco1-1's, fast-2's and compact-1's (32680c0c..., 37490438..., 520ecf9a...,
cb88e8b6...), and ``make handoff handoff-selftest model-accuracy`` then
passed for all four. Run record "Release run release-3.0".

Release 2.1.1
-------------

Release 2.1.1 is commit 39fe9f7, and the commits after it add documents.
It changes no RTL, no layout and no view: the final DEFs of ``ssba``, ``ssba_eco1`` and ``ssba_fast`` and their
hand-off views are release 2.1's. It closes the three thin cases of the
record number that release 1.1 left open, puts the grade's own bench and
equivalence into CI, brings CI back under 20 minutes and shortens the
README.

* Bench. ``test=reset_pass`` now checks record numbers 0 to 2 on both sides
  of two more resets (every line of release 2.1's case stands in it), ``test=full`` holds a last beat for 6,000 cycles with
  the number at 6, and ``test=reset_record`` puts ``rst_n`` on the edge that
  takes a last beat and one edge before and after it. They are in
  ``eco/record_number_test.patch``, so they run on the ECO's and the
  grade's copies, and release 1.0's bench is as it was. Sign-off allows
  twelve runs, so the three runs became stricter and no run was added.
  Three faulty copies of the patched RTL that release 2.1's cases pass are
  each caught by their case (``make record-cases-selftest``). Run record
  "Bench cases for the record number". This closes the three thin cases
  listed open in release 1.1.
* Reset at the result stream. The specification ("Record number") and the
  interface ("Reset") now state the rule exactly: a last beat taken by the
  second edge of a reset completes its record with its own number, and the
  first record after every reset carries 0. The RTL is unchanged.
* CI. The grade's bench group on the doubly patched RTL, the equivalence of
  its placed netlist with that RTL and release 1.0's placed-design checks on
  the grade join CI, with the record-number cases' selftest. The steps run
  side by side in one make, and ``make ci`` ends with a table of every
  step's time. ``.ci/run`` took 539 s alone on the machine (run ci-after),
  against 1,280 s at release 2.1 (run ci-before). Run record "CI time".
* Documents. The README holds one table of targets against results, and the
  release history and release 2.0's figures moved here. The make targets
  and CI are on the new flow page.

The release run release-2.1.1 (``make signoff SIGNOFF_ARGS="--release -j
8"`` on commit 39fe9f7 from an empty ``build/``) gave SIGNOFF PASS for
``ssba`` (29 checks), ``ssba_eco1`` (30) and ``ssba_fast`` (30) with
``lock``, ``goals`` and ``record`` judged for all three and ``frozen`` for
the last two, and the own checks passed on all three (154 minutes). The
final DEFs equal release-2.1's (32680c0c..., 37490438..., 520ecf9a...), and
every figure of the three reports equals release-2.1's but for the bench's
simulation time. Run record "Release run release-2.1.1".

Release 2.1
-----------

Release 2.1 is commit a0b309c, and the commits after it add documents. It
stops the SRAM clocks of the 1.2 GHz grade ``ssba_fast`` in the cycles that
a bank is neither read nor written.
One clock gate per bank, enabled by the bank's own enable and opened by
``scan_en`` in shift, sits in front of each SRAM (``eco/sram_clock_gate_rtl.patch``
after the record-number patch; specification, "SRAM clock gating (release
2.1)"). The ports, pins, outline, budgets and every port's cycle behaviour
are release 2.0's, and release 1.1's bench passes unedited. The workload
power at TT is 41.4 mW against release 2.0's 64.5 mW and the goal of at
most 48.0 mW, an estimate on the SRAM's view (run fast-2,
``runs/fast_gating.rst``; where release 2.0's power went is in
``runs/fast_power.rst``). The chip takes new timing models and power
figures (integration notes, "Release 2.1: SRAM clock gating of the
grade").

The tree stage now ties each SRAM buffer to the net that the SRAM pin was
on, so that the order is gate, buffer, SRAM, and moves the bank's gate
beside its buffer at the foot of the channel. On release 1.0's netlist that
net is the root net, and release-1 and eco1-1 rebuild to their final DEFs
(32680c0c..., 37490438...). A new own check (``make
fast-sram-clock-check``) traces each SRAM clock pin on the final layout to
its own bank's gate and fails on release 2.0's layout. The enable paths
kept +148.7 ps and the SRAM reads +187.2 ps at SS on the final layout, so
the plan's fallback, a multicycle or a false path was not needed.

The floorplan checks were mended. A missing or cut-short DEF section and a
parse error are now named failures, the chain-cut self-test bites on
routed layouts, and the placed-density windows subtract blockages and
cover the strip under the SRAM row and the east edge (231 windows instead
of 171). Release-1's and the grade's placed layouts stay under 65% on all
of them.

The release run release-2.1 ended in **SIGNOFF PASS** for ``ssba``,
``ssba_eco1`` and ``ssba_fast`` under ``--release``, nothing open. ``make
signoff SIGNOFF_ARGS="--release -j 8"`` on commit a0b309c, from an empty
``build/`` in a worktree of the project's checkout, rebuilt release-1 and
the ECO (final DEFs equal to release-1's and eco1-1's) and signed them off
with 29 and 30 checks, then built the grade from the doubly patched RTL to
GDS (final DEF equal to fast-2's) and signed it off with 30 checks,
``lock``, ``goals``, ``frozen`` and ``record`` among them. The grade's
setup is +20.6 ps at SS and +189.9 ps at FF, hold +10.3 ps at FF and
+27.1 ps at SS, 1,647 cycles per SSB, 41.4 mW at TT (estimate), IR drop
0.95% on VDD and 0.89% on VSS, and 11.0% SLVT and 66.1% RVT. The own
checks passed on all three in the same ``make`` (147 minutes), and
``make fast-equiv`` proved the grade's netlist equal to the doubly patched
RTL. ``signoff/pending`` is empty. ``make fast-handoff
fast-handoff-selftest fast-model-accuracy`` then read back the grade's 9
views from the release run's build (run record "SRAM clock gating of the
1.2 GHz grade").

Release 2.0 stays buildable from commit 4c18684, and its figures stand
below with its runs fast-1 and release-2.

Open in release 2.1
~~~~~~~~~~~~~~~~~~~

* The power saving rests on the SRAM's abstract view, which charges 1.345 pJ
  on every clock edge whatever ``ce_in`` is and nothing to a stopped bank.
  A real SRAM may already save part of it internally when disabled.
* The grade's final layout has three 10 um windows over 65% at the west
  pins (68.1% at most). The limit is judged after placement (63.2%).
* Leakage at TT 25 C is 93.6 uW for the standard cells (release 2.0:
  88.5 uW), from the repair's Vt choice on the new netlist.
* Three DRC draws on the grade's GDS covered 130 of the die's 300 windows
  and found no violation. The other 170 were never drawn.
* ``.ci/run`` takes about 24 minutes on a clean clone (commit 2d40970),
  against 19 minutes in release 2.0, because the floorplan self-tests grew
  from 4 to 11 cases.
* The open items of releases 1.0 to 2.0 below stand. The mutant draw on the
  doubly patched RTL has the same six survivors, none in the store or its
  gates, and ``rtl`` rests 1,192 compare points on random cycles.

Release 2.0
-----------

Release 2.0 is commit 4c18684. It adds ``ssba_fast``, a 1.2 GHz grade
(833 ps) of release 1.1's design for a derivative chip whose FFT engine,
result DMA and both analyzer copies run at 1.2 GHz. The grade behaves as
release 1.1 cycle for cycle: the same ports, record, pipeline, pass
schedule (1,647 cycles per SSB at N = 4), SRAMs, modes, clock gates and
eight scan chains. It drops into release 1.0's place on the chip, with the
same die, core, pin positions, pin layers and pin order. The chip runs its
clock at 833 ps and gives the block the budgets of the specification's
section "1.2 GHz speed grade": 347 ps on the ``re_*`` inputs, 382 ps on
``re_tready`` and 426 ps on every other port, each keeping a fixed 90 ps
of release 1.0's budget and scaling the rest with the period. The
integration notes give the figures that change for the chip.

Releases 1.0 and 1.1 stand as they were. Their RTL, bench, model, cases,
patches and flow scripts are unchanged, and ``make`` rebuilds both. The
grade takes release 1.1's RTL from the record-number patch, synthesizes it
at 833 ps and lays it out in its own build folder (``build/ssba_fast``)
with its own floorplan script in release 1.0's outline, behind which
release 1.0's stage scripts run unchanged with the grade's constraints.
No RTL change, multicycle or false path was needed: synthesis and the
flow's repair across the three Vt met every class of path at placement
(run fast-1, ``runs/fast.rst``).

The release run release-2 ended in **SIGNOFF PASS** for ``ssba``,
``ssba_eco1`` and ``ssba_fast`` under ``--release``, nothing open. ``make
signoff SIGNOFF_ARGS="--release -j 8"`` on commit 4c18684, from an empty
``build/`` in a worktree of the project's checkout, rebuilt release-1 and
the ECO (final DEFs equal to release-1's and eco1-1's) and signed them off
with 29 and 30 checks, then built the grade from synthesis to GDS (final
DEF equal to fast-1's) and signed it off with 30 checks, ``lock``,
``goals``, ``frozen`` and ``record`` among them. ``frozen`` held its
ports, pins, pin order and outline to release-1's. The project's own checks
passed on all three in the same ``make``, which ended with status 0 after
129 minutes, and ``make fast-equiv`` proved the grade's netlist equal to the
patched RTL. ``signoff/pending`` is empty.

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The grade's figures at release 2.0 are those of run fast-1
(run record "1.2 GHz grade"), whose final DEF the release run release-2 rebuilt
unchanged. Slack is in the ``func`` mode on the extracted parasitics with
5% OCV, and figures marked (estimate) rest on the SRAM's typical-only view.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - ``ssba_fast``, release 2.0 (fast-1)
     - check
   * - setup slack at 833 ps, SS and FF
     - at least 0
     - +21.1 ps, +184.1 ps
     - sign-off ``slack``
   * - hold slack at FF and SS
     - at least 0
     - +9.1 ps, +27.4 ps
     - sign-off ``slack``
   * - throughput at two lanes and four iterations
     - at most 2,000 cycles per SSB
     - 1,647 cycles
     - sign-off ``bench``, ``goals``
   * - records bit-exact against the model
     - every bench run
     - every run passes, with the record number checked in every record
     - sign-off ``bench``
   * - line and branch coverage
     - at least 90% each
     - 99.7%, 98.9%
     - sign-off ``coverage``
   * - mutants caught
     - 85% of all, 70% of control
     - 90%, 85%
     - sign-off ``mutants``
   * - cells after synthesis
     - about 63,000 planned
     - 66,552 at 833 ps
     - sign-off ``size``
   * - starting utilization
     - reported, in release 1.0's core
     - 55.53%
     - floorplan check
   * - die area, outline and pins
     - release-1's, and a die of at most 27,500 um2
     - 27,438 um2, with the outline, pins and pin order unchanged
     - sign-off ``frozen``, ``goals``
   * - Vt mix
     - SLVT at most 32%, RVT at least 35%
     - 10.2% SLVT, 66.5% RVT
     - ``make vt-mix``
   * - insertion delay at SS, and skew
     - at most 350 ps, skew target 40 ps
     - 192.6 ps at most, skew 16.5 ps over 8,078 pins
     - ``make insertion``
   * - port registers from the mean clock arrival
     - within 30 ps
     - 8.4 ps
     - sign-off ``clocks``
   * - equivalence of netlist and RTL
     - proved
     - Final netlist equal to the grade's synthesis and, by ``make
       fast-equiv``, to the patched RTL. ``rtl`` rests 1,165 compare points
       on random runs.
     - sign-off ``equiv``, ``rtl``
   * - DRC and LVS
     - no class of error beyond a stock block's
     - 0 DRC violations, LVS pass, 0 router violations
     - sign-off ``drc``, ``lvs``, ``routing``
   * - static IR drop per rail
     - 1.5%, with 1.36 mW per SRAM
     - 1.02% VDD, 0.89% VSS (estimate)
     - sign-off ``ir``
   * - power on the workload at TT
     - recorded
     - 64.5 mW (estimate)
     - sign-off ``power``
   * - standard-cell leakage at TT 25 C, before and after the leakage
       recovery
     - recorded
     - 137.6 to 88.5 uW
     - leakage stage report

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds the grade's views in ``build/ssba_fast/handoff/``
beside those of releases 1.0 and 1.1, with the same names and the same
read-back, from ``constraints/ssba_fast_model.sdc`` (the clock at 833 ps)
and ``constraints/ssba_fast_chip.sdc`` (the grade's budgets). On fast-1's
layout all 9 views read back, ``make handoff-selftest`` caught its three
faults, and ``make model-accuracy`` compared the models with the block's
own timing (integration notes, "Release 2.0: the 1.2 GHz grade").

Open in release 2.0
~~~~~~~~~~~~~~~~~~~

* The open items of releases 1.0 and 1.1 below stand for the grade. The
  mutant draw on the patched RTL has the same six survivors, and the bench
  is release 1.1's.
* The grade's final layout has three 10 um windows over 65% at the west
  pins (70.3% at most). The limit is judged after placement's scan and
  repair, where the densest window is 61.5%; release-1's final layout
  reads 66.6% in the same column, and both route cleanly.
* Leakage at TT 25 C is 88.5 uW for the standard cells against release
  1.1's 65.3 uW, and the workload power 64.5 mW against 56.4 mW
  (estimates), because a third of the cells stay LVT or SLVT at 833 ps.
* Nine DRC draws on the grade's GDS covered 206 of the die's 300 windows
  and found no violation. Of the 94 never drawn, 84 lie over the SRAM row
  (``runs/fast.rst``).

Release 1.1
-----------

Release 1.1 of ``ssba`` is commit 196bea4: release 1.0 with the
record-number ECO. Beat 3 bits [63:48] of every record, zero in release 1.0,
carry a 16-bit record number, 0 in the first record after reset and one more
in each later record, wrapping from 65,535 to 0, so that the host can find
a record that was lost or repeated between the block and memory. No port,
pin, clock or mode changes. The rule is given in the specification, "Record
number", and in "SSB beam analyzer interface", "Record".

Release 1.0's RTL, bench, model, cases and flow scripts stay as they were,
and ``make`` still rebuilds release-1's database. The RTL change and the
test change are patches in ``eco/``, applied by make to a copy under
``build/ssba_eco1/src``, whose cases are generated there. Three layout
scripts in ``eco/`` take release-1's final database, add 121 cells (16
scan flops, their counter and the beat-3 gates, and a clock leaf of their
own on the parent of the report unit's leaf) into fill and decap gaps,
join the flops to the chain that passes the report registers, reroute the
changed nets on M2 to M7 (the clock leaf on M5 to M7 with its rule) and
repair the new cells alone. ``runs/eco1.rst`` gives the change cell by
cell, with the figures before and after.

The release run release-1.1 ended in **SIGNOFF PASS** for ``ssba`` and for
``ssba_eco1`` under ``--release``, nothing open. ``make signoff
SIGNOFF_ARGS="--release -j 8"`` on commit 196bea4, from an empty
``build/`` in a worktree of the project's checkout, rebuilt release-1
(final DEF equal to release-1's) and signed it off with 29 checks, then
built the ECO (final DEF equal to eco1-1's) and signed it off with 30
checks, ``lock``, ``goals``, ``frozen`` and ``record`` among them. Setup is
+21.7 ps at SS and +227.3 ps at FF, hold +8.3 ps at FF and +27.0 ps at SS,
1,647 cycles per SSB, 56.4 mW at TT (estimate). No release-1 cell moved,
was removed or was resized, 121 cells were added and 163 nets rerouted. The
project's own checks passed on both netlists in the same ``make``.
``signoff/pending`` is empty.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds release 1.1's views in ``build/ssba_eco1/handoff/``
beside release 1.0's, with the same names and the same read-back. On
eco1-1's layout all 9 views read back, ``make handoff-selftest`` caught its
three faults, and ``make model-accuracy`` gave the table of "Integration
notes" within 0.5 ps but for ``res_tready``, whose models now ask 221.1 ps
of setup at SS (182.2 ps in release 1.0) and 86.4 ps at FF (65.8 ps), and
give 46.0 ps and 51.0 ps of hold (61.3 and 58.0 ps), because it also feeds
the new counter. The hand-off parasitics read +15.3 ps of setup at SS where
sign-off read +21.7 ps (eco1-1, ``make handoff`` and sign-off ``slack``).

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

* Release 1.0's open items below stand for release 1.1 too. The mutant
  draw on the patched RTL has the same six survivors.
* The record number's wrap from 65,535 to 0 is simulated on the RTL alone
  (``make record-wrap``). The netlists rest on sign-off's ``equiv`` and
  ``rtl`` and on ``make eco-equiv`` for it.
* Three bench cases are thin: ``test=reset_pass`` only sees number 0, no run
  holds ``res_tready`` low on a last beat for long, and no run puts a reset
  on the edge of a last beat's transfer (``runs/eco1.rst``).
* Chain 2 holds 1,023 flops, 16 more than the longest chain of release 1.0.
  The floorplan check allows exactly those 16.
* The ECO's GDS had sign-off's one DRC draw of 60 windows. Release 1.0's
  further draws were not repeated on it.

Release 1.0
-----------

Release 1.0 of ``ssba`` is commit d040581: the two-lane SSB
beam analyzer, a flat hard macro of 195.426 x 140.400 um in ASAP7 at
941 ps. The release run release-1 rebuilt it from that commit's sources and
signed it off. Its design is the RTL of commit 23db365 (the second freeze)
with the flow of commit 78e7a5b, the layout of route-5, and the commit adds
the specification's lock with the die-area goal. Later commits add
documents, run records and proofs, and leave the RTL, the bench, the
constraints, the flow and the sign-off configuration as they were.

Views
~~~~~

``make handoff`` builds the views into ``build/ssba/handoff/`` and reads
each back. "Integration notes" describes them and how the chip uses them.

* ``ssba.gds``, the routed layout merged with the kit's cell layouts
* ``ssba.lef``, the abstract
* ``ssba_slow.lib``, ``ssba_typ.lib`` and ``ssba_fast.lib``, timing models at
  SS, TT and FF
* ``ssba.v``, the final netlist, proved equal to the synthesized netlist
* ``ssba_max.spef`` and ``ssba_min.spef``, parasitics for the slow and fast
  corners
* ``ssba.sdc``, the block's constraints in modes ``func`` and ``shift``

On release-1's layout every view read back without a warning, and its pins
matched the netlist's 218 ports (``make handoff``, 9 views). ``make
handoff-selftest`` caught each of its three broken views, and ``make
model-accuracy`` gave the figures of "Integration notes", "Timing model
accuracy".

Sign-off
~~~~~~~~

The release run ended in **SIGNOFF PASS** under ``--release``: 29 checks
passed and none open, ``lock``, ``goals`` and ``record`` among them. ``make
signoff SIGNOFF_ARGS="--release -j 8"`` ran in the project's own checkout
on commit d040581, with no untracked files and an empty ``build/``, and
rebuilt every stage from synthesis to GDS at 4 threads. ``record`` held the
rebuilt figures to route-5's ``runs/signoff.csv``, and every one came out
equal to it: setup +22.5 ps at SS and +248.1 ps at FF, hold +8.3 ps at FF
and +27.0 ps at SS, 1,647 cycles per SSB (goal 2,000), a die of 27,438 um2
(goal 27,500), 56.3 mW. The project's own checks (scan shift, four-state
reset, Vt mix, insertion delay, the floorplan check and their self-tests)
passed in the same ``make``. Excerpts are in ``runs/release_signoff.rst``.

Pending
~~~~~~~

``signoff/pending`` is empty. These items stay open:

* Mutants: 27 of 30 and 17 of 20 are caught, above the bars of 85% and 70%.
  Six survivors change no port in any of the twelve bench runs, and the
  equivalence checker's proofs of them ended without an answer. Two are
  proved equal to the RTL by induction under a relation (``make
  mutant-relations``): bit 0 of the search's ``score_hypothesis`` reset
  value, which shifts out while ``score_valid`` is clear, and lane 0's
  ``seg_start`` without reset, whose stale bits only zero the partner of a
  product that nothing accumulates. Four stay survivors without a test or a
  proof (``runs/mutants.rst``):

  - the reference generator's ``pss_word`` stuck at 1, which changes only
    cycles with no word, where the lanes accumulate valid words alone;
  - ingest without its FILLING state on a configuration beat, since the
    sequencer takes READY slots only;
  - the inverted reset of lane 1's ``last``, whose outputs nothing outside
    the lane reads;
  - the sequencer's ``power_busy`` set by reset, 36 busy cycles before any
    record can be due.

* DRC: each sign-off run checks 60 of the die's 300 windows. The release
  run's draw and 25 further draws on the released GDS checked 229 of the
  300 windows, each without a violation (``runs/drc_draws.rst``). The other
  71 were never drawn: 69 lie over the SRAM row, where sign-off's draw
  seldom falls, and two on the south edge. Further seeds had stopped
  reaching new windows.
* Sign-off's ``rtl`` check proved 6,860 of 8,054 registers' next states and
  rests the rest on 64 random runs of 20,000 cycles. Its ``equiv`` check
  proved the final netlist equal to the synthesized netlist, and ``make
  equiv`` proved it equivalent to the RTL with scan enable held low
  (release-1, verdict in ``tools/log_excerpts.rst``).

Known limitations
~~~~~~~~~~~~~~~~~

* The SRAM ``fakeram_256x64`` has no layout in the kit. It is an empty cell
  in the GDS and a black box in DRC and LVS, where its LEF pins stand for
  it, and its timing view is typical only, so paths through it, the power
  (56.3 mW at TT on the workload) and the IR drop (0.86% on VDD, 0.80% on
  VSS) are estimates (release-1, sign-off ``power`` and ``ir``).
* The kit has one extraction rule set, so the maximum and minimum
  parasitics are equal, and the RC spread is left to the chip's derates.
* Hold at FF, +8.3 ps (release-1, sign-off ``slack``), is the thinnest
  margin.
* The timing models are written by the router's timer. OpenSTA reads the
  RE stream's inputs up to 11.8 ps less setup and 17.1 ps less hold at SS
  than the models give (release-1, ``make model-accuracy``), which is on
  the safe side.
* The hand-off parasitics read about 7 ps more pessimistic on the worst
  setup path than sign-off's own extraction (+15.3 against +22.5 ps,
  release-1, ``make handoff`` and sign-off ``slack``).
* OpenSTA does not use the models' clock tree path groups, so the chip's
  tree must be given the insertion delay from "Integration notes".
* Sign-off's routing check holds clock nets to the LEF's spacing, not to
  their double-spacing rule. Leaf clock nets lie 57% on M5 to M7.
* A boosted PSS raises the reported EVM, since one gain serves all REs (see
  the specification, "Reference sequences").
