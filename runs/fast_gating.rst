SRAM clock gating of the 1.2 GHz grade
======================================

Run fast-2 is the first layout of release 2.1's ``ssba_fast``: release 1.0's
RTL with the record-number patch and then the SRAM clock-gate patch
(``eco/sram_clock_gate_rtl.patch``, a copy under ``build/ssba_fast/src``),
synthesized at 833 ps and laid out with release 2.0's scripts. The only
change to the flow is in the tree stage, where each SRAM buffer now takes
its input from the net that the SRAM pin was on and the bank's gate is
moved beside it. ``make fast-final fast-classes`` ran the flow at the
pinned 4 threads in 16 minutes on the scripts of commit 53878a1. Commit
72a45dd changed the placement stage's density report only, and the grade's
placement run again with it wrote the same database. Release 2.0's figures
are from run fast-1 and its release run release-2 (commit 4c18684).
Where release 2.0's power goes is in ``runs/fast_power.rst``.

Clock gates and the tree
------------------------

Synthesis kept the eight gates as ``u_store.g_bank[n].u_clock_gate.u_icg``
(ICGx1), and the tree stage logged each bank's SRAM clock through its own
gate::

   cts: SRAM clock of bank 0 through u_store.g_bank\[0\].u_clock_gate.u_icg
   ...
   cts: SRAM clock of bank 7 through u_store.g_bank\[7\].u_clock_gate.u_icg

The gate's output drives the BUFx12f at the foot of the channel, and the
tree builder added one more BUFx12f on the channel net, as it did in
release 2.0. ``fast/check_sram_clock.py`` traces every SRAM clock pin on
the final DEF back through its repeaters to ``u_store.g_bank[n]``'s own
gate, that gate's clock to ``clk``, its test enable to ``scan_en`` and
its enable to the same driver as the SRAM's ``ce_in``. It passes on
fast-2's layout. On release 2.0's final layout it fails for every bank
(``SRAM clock comes from port clk through 6 buffers, not a gate``), and its
self-test catches a buffer tied past its gate, two banks' clocks swapped,
a missing NETS section and an unreadable connection.

SRAM clock pins at the tree stage, at SS on the flow's estimate
(``build/ssba_fast/reports/classes_cts_sram_clock.tsv``):

===============  ===================  ===================
figure           fast-1               fast-2
===============  ===================  ===================
arrival          205.7 to 216.0 ps    216.8 to 225.1 ps
slew             83.5 to 85.0 ps      82.4 to 85.2 ps
===============  ===================  ===================

The SRAM pins arrive about 10 ps later than in release 2.0, less than the
plan's 23 ps, since the tree balances the gate's clock pin. The slew is
unchanged, because the buffer still drives the channel.

Worst paths by class
--------------------

Worst setup slack at SS in ps (``make fast-classes``). "placed" has ideal
clocks, "tree" the propagated tree and "final" the extracted parasitics
after the leakage recovery, which spends slack down to its 15 ps floor.
The fast-1 column comes from the same class script on release-2's
databases.

======================  ======  ======  ======  ======  ======  ======
class                   placed          tree            final
----------------------  --------------  --------------  --------------
\                       fast-1  fast-2  fast-1  fast-2  fast-1  fast-2
======================  ======  ======  ======  ======  ======  ======
SRAM gate enables       none    +251.5  none    +180.2  none    +148.7
SRAM reads to A2        +264.5  +253.2  +232.6  +219.3  +193.7  +187.2
SRAM inputs             +164.1  +171.8  +118.1  +137.5  +22.8   +72.2
lane 0                  +43.1   +42.2   +31.3   +32.1   +15.0   +15.0
lane 1                  +48.8   +44.6   +31.3   +45.4   +15.1   +15.0
search                  +53.3   +62.0   +35.3   +52.5   +15.4   +15.3
sequencer and CORDIC    +58.0   +53.9   +29.5   +37.2   +15.0   +15.4
report                  +118.7  +33.7   +100.6  +25.0   +30.6   +23.4
``re_*`` in             +106.1  +103.5  +51.0   +68.3   +27.6   +17.4
``res_tready`` in       +69.1   +86.7   +43.6   +56.8   +15.4   +19.5
======================  ======  ======  ======  ======  ======  ======

The worst enable path runs from ingest's ``write_bank[0]`` through the
decode to bank 7's gate. The enable paths and the SRAM reads kept over
145 ps at every stage, so the fallback of the plan (decode from earlier
registers) was not needed, and no multicycle or false path was made. The
SRAM reads lost 6.5 ps at the end against release 2.0, about the later
SRAM clock. The plan quoted +29.8 ps for the read path, which is the lane
class at route in fast-1 and not the read path.

Sign-off
--------

``signoff run signoff/ssba_fast.toml -j 8`` on fast-2's layout ran for 40
minutes and passed every check but ``record``, which failed on the two
figures that the change moves against release 2.0's rows::

   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       13 of 15 items passed, 0 s
           fail power_mw: 41.435, recorded as 64.487 (within 1.29)
           fail wire_length_um: 3.6715e+05, recorded as 3.7524e+05 (within 7.5e+03)

``lock``, ``goals`` (with the new power goal) and ``frozen`` were judged
and passed. The run with ``--record`` followed on the same layout.

==============================  ==============  ==============
figure                          fast-1          fast-2
==============================  ==============  ==============
power on the workload, TT       64.49 mW        41.43 mW
clock                           4.29 mW         4.20 mW
sequential                      9.25 mW         9.25 mW
combinational                   13.13 mW        12.93 mW
macro (SRAMs)                   37.82 mW        15.06 mW
leakage (inside the above)      1.13 mW         1.14 mW
IR drop VDD, VSS                1.02%, 0.89%    0.95%, 0.89%
setup ``func`` SS, FF           +21.1, +184.1   +20.6, +189.9
hold ``func`` SS, FF            +27.4, +9.1     +27.1, +10.3
setup ``shift`` SS, FF          +2,543, +2,748  +2,535, +2,745
hold ``shift`` SS, FF           +27.4, +9.1     +27.1, +10.3
clock pins, skew (``clocks``)   8,078, 16.6 ps  8,078, 18.0 ps
port registers from the mean    8.4 ps          5.8 ps
clock slew at TT                31.1 ps         30.9 ps
synthesized cells               66,552          66,222
placed cells                    71,063          70,450
cell area                       9,867 um2       9,795 um2
wire length                     375,243 um      367,146 um
mutants, all and control        90%, 85%        90%, 85%
==============================  ==============  ==============

Slack in ps. The SRAMs' part fell by 22.76 mW, as the power record
predicted from the enables (11.89% of the run's cycles). The eight gates
and their wiring cost too little to show among the other groups, which
moved by less than 0.2 mW each. The figure rests on the SRAM's view,
which charges no clock energy to a stopped bank, so it is an estimate.

Port groups against their budgets, worst setup slack at SS on the flow's
extracted timing of the final database (``classes_final.tsv``):

=======================  ===========  ===========  ===========
ports                    budget       fast-1       fast-2
=======================  ===========  ===========  ===========
``re_*`` in              347 ps       +27.6 ps     +17.4 ps
``re_tready`` out        382 ps       +220.3 ps    +191.7 ps
``res_tready`` in        426 ps       +15.4 ps     +19.5 ps
``res_*`` out            426 ps       +22.5 ps     +39.8 ps
``rst_n`` in             426 ps       +187.4 ps    +197.2 ps
scan inputs              426 ps       +20.9 ps     +20.9 ps
scan outputs             426 ps       +151.3 ps    +76.7 ps
=======================  ===========  ===========  ===========

The mutant draw on the doubly patched RTL left the same six survivors as
release 2.0 (three of all mutants, three of control). The draw set aside
9 and 91 mutants by rule, each changing only a RAM's idle pins, unused
reads, word order or scan mode, and redrew them. No survivor lies in the
store or its gates. The draw reached the gates: bank 0's gated clock
stuck at 0 at the SRAM pin was caught by ``test=reset_ingest``, and bank
4's test enable stuck at 0 was set aside as a scan-mode change
(``mutants/mutants.csv`` of the ``--record`` run, numbers 11 and 9).

Own checks and leakage
----------------------

``make fast-own-checks fast-report`` on fast-2's final netlist and layout
passed:

* scan shift through all eight chains, and its self-test;
* the four-state reset simulation on the doubly patched RTL and the final
  netlist with ``res_tready`` low and high, and its self-test;
* Vt mix 10.99% SLVT and 66.08% RVT (fast-1: 10.15% and 66.54%);
* insertion at SS 188.0 to 206.5 ps over all 8,078 clock pins, skew
  18.5 ps, the SRAM pins at 190.3 to 203.8 ps (fast-1: 176.1 to 192.6 ps,
  skew 16.5 ps);
* the floorplan check against release-1 on the placed layout, densest
  10 um window 63.2% of 231 (fast-1: 61.5% of the 171 windows then
  measured); on the final layout three windows read over 65% (reported),
  the worst 68.1% at the west pins;
* the clock wiring report, with 98% of the trunk nets' length and 56% of
  the 285 leaf nets' length on M5 to M7 (fast-1: 99% and 62% of 259);
* the SRAM clock check above.

Leakage at TT 25 C of the standard cells, from the leakage recovery's
report: 149.8 uW before and 93.6 uW after (fast-1: 137.6 and 88.5 uW).
The recovery moved 12,885 cells to RVT and 4,033 SLVT cells to LVT. The
grade's equivalence check (``make fast-equiv``) proved the final netlist
equal to the doubly patched RTL.

DRC draws
---------

Besides sign-off's default draw, two more draws ran on fast-2's GDS, each
as ``signoff run signoff/ssba_fast.toml --only drc --seed N -j 4 --out
DIR``. All three passed with no violation beyond the stock rules.
``scripts/drc_windows.py --die 195.426 140.4 --grid 20 15`` on their
folders counts the windows covered::

   drc_windows: /var/cache/ssba-eco/signoff/ssba_fast/drc: 60 clips, 60 windows placed, 60 not in an earlier folder
   drc_windows: /var/cache/fast21-drc-seed9/drc: 60 clips, 60 windows placed, 40 not in an earlier folder
   drc_windows: /var/cache/fast21-drc-seed10/drc: 60 clips, 60 windows placed, 30 not in an earlier folder
   drc_windows: 130 of 300 windows covered, 0 clips not placed

Not checked
-----------

* The power figure is an estimate on the SRAM's view. No silicon or
  SRAM-level power model stands behind the saving.
* The final layout's window density is reported, not judged, as in
  release 2.0.
* 170 of the die's 300 DRC windows were never drawn on fast-2's GDS.

Release run release-2.1
-----------------------

``make signoff SIGNOFF_ARGS="--release -j 8"`` ran on commit a0b309c in a
new worktree of the project's checkout with an empty ``build/`` (a link to
a fresh folder under ``/var/cache``). It rebuilt release-1, the ECO and the
grade, and ended with status 0 after 147 min 8 s. The final DEFs equal
those of release-1 (sha256 32680c0c...), eco1-1 (37490438...) and fast-2
(520ecf9a...). The verdicts, from the run's log::

   SIGNOFF PASS ssba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssba_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

and for ``ssba_fast``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 412 s
   PASS  power        3 of 3 items passed, 1391 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=41.435 period_ns=0.833 setup_slack_ns=0.02056 hold_slack_ns=0.010306 ...

The own checks of all three configurations passed in the same ``make``,
with ``check_sram_clock: PASS`` for the grade. ``.ci/run`` on a clean clone
of a0b309c passed in 23 min 19 s with an empty ``HOME``, beside the
release run.

``make fast-handoff fast-handoff-selftest fast-model-accuracy`` then ran on
the release run's build: 9 views read back (``views: pass, 9 views read
back``), the three faults of the self-test were caught, and the model
comparison gave the same table as on fast-2 (setup at ``res_tready`` at SS
161.1 ps in the model, ``res_*`` clock to output 465.1 ps).
