Layout and sign-off of the derivative with 128-word SRAMs
=========================================================

Run compact-1 is the first full layout of ``ssba_compact`` (release 3.0)
and its sign-off. ``make compact-final`` ran synthesis to GDS at the pinned
4 threads in about 10 minutes, in an empty build folder, on the scripts of
commit 2534ea9 (the stage scripts, settings and constraints of 8ca1c42),
with release 1.0's stage scripts and the derivative's settings
(``compact/settings.tcl``). ``signoff run signoff/ssba_compact.toml -j 8
--record`` then judged it on commit eed53be in 21 minutes, and ``make
compact-own-checks compact-report compact-handoff compact-handoff-selftest
compact-model-accuracy`` ran the project's checks on the same build. The
flow's, the checks' and sign-off's inputs are the same through commit
1d3dab9. The floorplan is that of run compact-trial
(``runs/compact_trial.rst``).

.. image:: ssba_compact_route.png
   :width: 500
   :alt: Routed layout of ssba_compact, eight 128-word SRAMs along the north edge

The picture is the final layout (``build/ssba_compact/final/ssba.png``,
scaled to 500 pixels). Final DEF sha256 ``cb88e8b6b5e0306a...``, GDS
``cfc3a5bef4801d31...``.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS ssba_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_ssb_cycles=1647 synth_cells=62920 die_area_um2=22435 core_area_um2=17062 cell_area_um2=9501.8
     wire_length_um=3.4485e+05 power_mw=35.427 period_ns=0.941 setup_slack_ns=0.015339 hold_slack_ns=0.00976
     timed_endpoints=33608 exceptions=2 excepted_endpoints=0
   PASS  goals        3 of 3 items passed, 0 s
      pass bench_ssb_cycles | 1647 (at most 2000)
      pass die_area_um2 | 22435 (at most 22900)
      pass power_mw | 35.427 (at most 40)

``lock`` and ``goals`` were judged. ``record`` wrote the derivative's 13
figures to ``runs/signoff.csv`` for the first time, so it had nothing to
compare; the release run compares with them. ``frozen`` does not apply
(laid out anew), the kit has no antenna rules, and nothing is listed for
``rebuilt``, ``levels`` or ``faults``.

=========================================  ============================
figure (sign-off, run compact-1)           value
=========================================  ============================
setup slack, ``func``, SS / TT / FF        +15.3 / +153.4 / +227.1 ps
hold slack, both modes, SS / TT / FF       +25.4 / +16.0 / +9.8 ps
setup slack, ``shift`` at 5.0 ns, SS       +2,466 ps
output paths at SS (setup / hold)          +77.6 / +119.4 ps
worst slew / limit                         283 ps / 320 ps (SS)
clock skew, port registers from the mean   22.4 ps, 9.6 ps (384 registers)
clock slew at TT                           29.7 ps
power on the workload at TT                35.43 mW (SRAMs 13.41 mW,
                                           clock 3.41 mW, leakage
                                           1.10 mW), estimate
static IR drop, VDD / VSS                  0.86% / 0.77%, estimate
cell area, wire length                     9,501.8 um2, 344,848 um
routing                                    0 router violations, 0 nets
                                           above M7, 0 opens, 0 shorts
DRC                                        0 violations in 47 of 234
                                           windows
coverage (lines, branches)                 99.7%, 98.9%
mutants (all, control)                     90% (27 of 30), 85% (17 of 20)
``rtl`` equivalence                        1,176 of 24,877 compare points
                                           rest on 20,000 random cycles
=========================================  ============================

The setup slack at SS is taken by ``res_tready`` into the report unit's
data registers, and the FF hold slack by a scan path in lane 0 (``kind[6]``
to ``kind[7]``'s scan input).

No violation was left after the flow, so no fix stage on the routed
database was needed. The leakage recovery is the one ECO on the routed
database, and it spends setup slack down to its 15 ps floor.

Worst paths by class
--------------------

Worst setup slack at SS in ps (``make compact-classes``): "placed" with
ideal clocks, "tree" with the propagated tree, "final" on the extracted
parasitics after the leakage recovery. The class script is the grade's,
copied into the build folder with the 128-word macro's name and the path
of the settings; make stops when the copy differs in other than those two
lines, which it did on a trial copy of the grade's script with one more
line naming the 256-word macro (``3 lines changed, 2 expected``).

=======================  ========  ========  ========
class                    placed    tree      final
=======================  ========  ========  ========
``re_*`` inputs          +152.1    +105.5    +29.6
``re_tready`` out        +285.9    +261.9    +251.2
``res_tready`` in        +124.6    +102.2    +18.0
``res_*`` outputs        +128.4    +95.3     +43.7
``rst_n`` in             +385.0    +275.5    +212.4
scan inputs              +132.2    +111.1    +15.7
scan outputs             +189.5    +181.9    +167.0
``u_store``              +198.9    +182.8    +135.9
lane 0                   +40.8     +35.5     +15.2
lane 1                   +42.3     +28.7     +15.1
``u_ingest``             +213.6    +207.4    +107.5
``u_refgen``             +70.8     +72.4     +19.8
``u_report``             +235.0    +211.5    +229.3
``u_reset``              +439.4    +416.9    +509.3
``u_search``             +56.9     +58.0     +15.3
``u_seq``                +47.9     +41.0     +15.9
SRAM gate enables        +259.1    +221.7    +187.3
SRAM reads               +431.2    +403.9    +393.1
=======================  ========  ========  ========

The SRAM classes keep more than 130 ps at every stage, and the 128-word
macro's arcs are the 256-word one's.

Clock tree and SRAM gates
-------------------------

The tree stage logged each bank's SRAM clock through its own gate
(``cts: SRAM clock of bank n through u_store.g_bank\[n\].u_clock_gate.u_icg``
for n = 0 to 7), with latency 281.0 to 303.4 ps and skew 22.5 ps on the
flow's estimate. ``compact/check_sram_clock.py`` (``make
compact-sram-clock-check``) traces each SRAM clock pin of the final DEF
through two repeaters to its own bank's gate and passes; its self-test
catches a buffer past the gate, two banks' clocks swapped, a missing NETS
section and an unreadable connection. At the tree stage the SRAM pins
arrive at 212.0 to 216.4 ps with 49.1 to 52.0 ps of slew
(``build/ssba_compact/reports/classes_cts_sram_clock.tsv``).

Own checks
----------

``make compact-own-checks compact-report`` passed:

* scan shift through all eight chains of the final netlist (1,008 or
  1,009 flops, 8,070 in all, 257 bits each, 0 errors), with the SRAM
  model's range check off; the selftest catches two chains crossed, a cut
  chain and a wrong length;
* reset on the triply patched RTL and on the final netlist, with
  ``res_tready`` low and high, and its selftest;
* Vt mix on the final DEF: RVT 73.46%, LVT 20.06%, SLVT 6.47% of 67,318
  cells, and its selftest;
* insertion at SS: 180.2 to 203.6 ps at 8,070 flops, 195.8 to 201.0 ps at
  the eight SRAMs, under 350 ps; the selftest with a 100 ps limit fails as
  it must;
* floorplan: release 1.0's check with the derivative's settings (core
  171.720 x 123.120 um, 53.81%, aspect 1.395, eight SRAMs in one row at
  the north edge, 218 pins, eight chains) on the placed and final DEFs,
  and the window check (densest placed window 60.5%, at most 65%; final
  DEF 75.9% at (0, 80) um, reported, where the tree's port and hold
  buffers stand by the west pins), each with its selftest;
* each SRAM clock through its own bank's gate, as above;
* ``make compact-model-selftest``;
* clock wire by layer: trunk 3,389 um (M5 30%, M6 52%, M7 17%), leaf
  7,714 um;
* leakage at TT 25 C of the standard cells: 88.2 uW before the recovery,
  61.6 uW after (30.2% less), 9,635 cells to RVT and 1,726 SLVT to LVT;
  with the SRAMs' typical view 1.119 mW before and 1.093 mW after.

Hand-off views
--------------

``make compact-handoff`` wrote the views into
``build/ssba_compact/handoff/`` and read each back: 218 pins in the
abstract (``SIZE 176.04 BY 127.44``), the three models and the GDS labels,
``func`` at SS +12.30 ps setup and +24.33 ps hold, ``shift`` at FF
+12.62 ps hold on the chip's constraints. ``make compact-handoff-selftest``
caught all three broken views. ``make compact-model-accuracy``: the models
give ``res_tready`` 233.7 ps of setup at SS and ``res_*`` a clock to
output of 512.7 ps, and insertion is 142.8 to 175.8 ps at SS and 93.0 to
122.0 ps at FF; every model figure is within 0.7 ps of the router's timer.

Mutants
-------

The draw left the six survivors of every earlier draw, at the same lines:
``ssba_refgen.sv`` 180 (``pss_word`` stuck at 1), ``ssba_ingest.sv`` 189,
``ssba_search.sv`` 57, ``ssba_lane.sv`` 103 twice and ``ssba_seq.sv`` 433
(run record "Mutants"). The SRAM patch touches none of them. The draw
proved one mutant equivalent, set aside mutants 10 (all) and 91 (control)
by its rule, each changing only a RAM's idle pins, unused reads, word order
or scan mode, and redrew them.

Not run or not judged
---------------------

* DRC ran on 47 of the die's 234 windows, the command's own draw; the rest
  were not drawn.
* The SRAM is a black box in DRC and LVS, and its timing, power and IR
  figures rest on its typical-only view.
* ``rtl`` rests 1,176 compare points on random cycles, not on a proof.
