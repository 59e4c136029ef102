Record-number ECO
=================

Run eco1-1 is the record-number ECO of release 1.1 on release-1's final
database (``build/ssba/5_3_leakage.odb``, final DEF sha256 32680c0c...),
on commit 196bea4: ``make eco-final``, then ``signoff run
signoff/ssba_eco1.toml --record -j 8``, ``make eco-own-checks``, ``make
eco-report``, ``make eco-equiv`` and ``make eco-handoff
eco-handoff-selftest eco-model-accuracy``, all at the pinned 4 threads.
The patched copy (``build/ssba_eco1/src``) took both patches in ``eco/``
and its cases were generated there. The three layout sessions took under
half a minute each.

Sign-off ended in **SIGNOFF PASS** with 29 checks passed, ``lock``,
``goals`` and ``frozen`` among them, and wrote the 13 figures of
``ssba_eco1`` to ``runs/signoff.csv``. The release run release-1.1 is
below.

Netlist change
--------------

The edit script finds release-1's objects by name and connection, checks
the shape of what it finds (one input buffer on ``res_tready``, an
inverter behind the report unit's reset leaf, an AO32 at the D pin of
each of ``res_tdata[63:48]``) and stops otherwise. Only ``res_tdata[63:48]``
change their D nets and ``u_report.res_tdata[54]`` its SI net. New cells by
kind, from ``build/ssba_eco1/final/ssba.def``:

=========================  =====  ==================================================
cell                       count  use
=========================  =====  ==================================================
SDFHx1_ASAP7_75t_R            16  ``u_report.record_number[15:0]``, scan flops
XOR2x1_ASAP7_75t_R            16  bit keeps or toggles
NOR2x1_ASAP7_75t_R            32  toggle enables (15), reset into D (16), last beat
OR2x2_ASAP7_75t_R             15  "a lower bit is zero" chain (14), advance
INVx1 / INVx3 (RVT)           17  number to the beat-3 gate (16), count enable
AO21x1_ASAP7_75t_SL           16  number ORed behind the released cone of each bit
NAND2x2, NOR3x1, AND2x2        3  count enable, beat 3 with full, beat-3 load
BUFx4f_ASAP7_75t_R             3  both ends of the count enable, beat-3 load
BUFx2_ASAP7_75t_R              1  the reset for the 16 next-state gates
BUFx6f_ASAP7_75t_R             1  ``scan_en`` for the new flops
BUFx8_ASAP7_75t_SL             1  the new clock leaf
total                        121
=========================  =====  ==================================================

The new cells took the sites of 134 fill and decap cells next to the
``res_tdata[63:48]`` flops (50 of them DECAPx10), and 110 fill cells
filled the rest of those gaps. The flops of bit 51 lie 100 um east of the
other fifteen, so its counter bit stays with the group and only its
inverter and AO21 stand beside ``res_tdata[51]``.

Scan: the flops join chain 2 between ``res_tdata[55]`` and
``res_tdata[54]``, and ``u_report.res_tdata[54]/SI`` is reconnected from
``res_tdata[55]``'s QN to ``record_number[15]``'s. Chain 2 grows from
1,007 to 1,023 flops and still inverts. ``scan_en`` comes from the
parent net ``scan_en_1_13`` through the new buffer. Clock: the new leaf
``clknet_leaf_eco1_record_number`` hangs on ``clknet_4_13__f_clk``, the
parent of ``clknet_leaf_79_clk``, which clocks 7 of the 16 bits.

Route and frozen check
----------------------

The route session loads no timing views. It removes the wires of the
147 nets that the edit lists (121 new, 26 of release-1 that gained or lost
a pin) and routes them incrementally on M2 to M7, the clock leaf on M5 to
M7 with the clock spacing rule. The detailed router went from 21
violations to 0 in three iterations, and the wiring check found 0 faults. It
moved 16 neighbouring nets, so 163 nets differ from release-1. Sign-off's
``frozen`` figures against the ECO's goals:

=================  ======  ===========
figure             eco1-1  goal
=================  ======  ===========
cells_added           121  exactly 121
cells_removed           0  0
cells_resized           0  0
cells_moved             0  0
nets_rerouted         163  at most 176
=================  ======  ===========

Ports, placement, pins, pin order and outline show 0 changes, and so do
M8, M9, V7 and V8. The check does not count fill and decap cells.

Timing before and after
-----------------------

Sign-off (``slack``, extracted, 5% OCV), release-1 against eco1-1:

=====================  ===========  ===========  =============================
item                   release-1    eco1-1       worst path of eco1-1
=====================  ===========  ===========  =============================
setup, func, SS        +22.5 ps     +21.7 ps     ``res_tready`` to
                                                 ``res_tdata[54]`` D
setup, func, FF        +248.1 ps    +227.3 ps    the same
hold, func, FF         +8.3 ps      +8.3 ps      a lane's scan path, unchanged
hold, func, SS         +27.0 ps     +27.0 ps     the same
port registers, SS     4.9 ps       4.9 ps       of 384 (was 368), limit 47 ps
=====================  ===========  ===========  =============================

The flow's own timer (``make eco-report``, each layout with its own
extraction) at the endpoints that the ECO changes:

=========================================  ==========  ==========  ==========  ==========
endpoint and check                         SS before   SS after    FF before   FF after
=========================================  ==========  ==========  ==========  ==========
``res_tdata[63:48]`` D, setup              +56.5       +15.5       +244.7      +222.9
``res_tdata[63:48]`` D, hold               +94.5       +109.0      +41.7       +45.2
``res_tdata[54]`` SI, setup                +769.9      +763.0      +844.1      +843.3
``res_tdata[54]`` SI, hold                 +58.6       +77.3       +18.4       +28.4
``record_number`` D and SI, setup          (new)       +23.7       (new)       +245.7
``record_number`` D and SI, hold           (new)       +74.2       (new)       +25.7
whole design, setup                        +15.0       +15.0       +218.8      +218.8
whole design, hold                         +27.4       +27.4       +8.7        +8.6
=========================================  ==========  ==========  ==========  ==========

All in ps. The ``res_tdata[63:48]`` paths now run from ``res_tready``
through the released load enable and the new AO21, and the enable's
buffered nets were among the 16 that the router moved, so they lost 41 ps
at SS and stay above release-1's worst path in this timer (+15.0 ps). The
threshold repair of the timing stage had nothing to do.

Clock arrival (late, ps) at the leaves on ``clknet_4_13__f_clk``, from the
same runs:

==================================  =====  =============  =============
leaf                                sinks  SS before      SS after
==================================  =====  =============  =============
``clknet_leaf_77_clk``                 23  200.7 - 201.2  201.8 - 202.3
``clknet_leaf_78_clk``                 16  199.8 - 201.2  200.9 - 202.2
``clknet_leaf_79_clk``                 21  199.8 - 201.2  200.9 - 202.3
``clknet_leaf_80_clk``                 22  199.9 - 201.3  201.0 - 202.4
``clknet_leaf_81_clk``                 22  200.1 - 201.1  201.1 - 202.1
``clknet_leaf_eco1_record_number``     16  (new)          201.2 - 202.4
==================================  =====  =============  =============

At FF the same leaves moved from 125.0 - 126.8 ps to 125.7 - 127.4 ps, and
the new leaf reads 126.2 - 127.4 ps. The parent's extra buffer input delays
its leaves by about 1 ps, and no existing leaf gained a sink. The port
registers (352 before, 368 with the counter, by this script's count of
registers that a data port reaches) keep a window of 3.3 ps at SS and 5.3 ps
at FF about their mean.

Insertion at SS (``make insertion`` on each): release-1 8,062 clock pins
from 190.3 to 212.5 ps, skew 22.3 ps; eco1-1 8,078 pins from 190.4 to
212.5 ps, skew 22.2 ps, within the 350 ps limit.

Leakage and Vt
--------------

Leakage at TT, 25 C (``make eco-report``, the flow's timer): standard cells
65.12 uW before and 65.27 uW after (+0.15 uW), and 1,096.32 against
1,096.47 uW with the SRAMs' typical view (estimate). The Vt mix of the ECO's
DEF is 72.82% RVT, 20.42% LVT and 6.76% SLVT of 67,177 cells (``make
vt-mix``).

Own checks
----------

``make eco-own-checks`` on the ECO's netlist and DEF passed: scan shift
through all eight chains (1,006, 1,007, 1,023, 1,007, 1,006, 1,007, 1,007
and 1,007 flops, 257 bits each, 0 errors), the four-state reset on the
patched RTL and on the ECO netlist with ``res_tready`` low and high, the
Vt mix, insertion, the floorplan check with the 16 added flops allowed on
one chain, the wrap bench (65,533 to 1) and every selftest. The clock
wiring report puts 98% of the trunk nets' length and 57% of the 318 leaf
nets' length on M5 to M7, as in release-1. ``make
eco-equiv`` proved the ECO's netlist equivalent to the patched RTL
(``tools/log_excerpts.rst``), and the ECO's views read back (9 views) with
the three faults of the selftest caught.

What failed on the way
----------------------

* The first routed timing missed setup by 168 ps at ``record_number[0]``:
  a NAND2x1 drove the count enable across 100 um to 16 loads. A buffer at
  each end of that net and of the beat-3 load fixed it.
* With an RVT AO21 behind the released cone, ``res_tdata[54]`` D read
  +0.3 ps in the flow's timer. The SLVT AO21 gives +15.5 ps.
* Sign-off's netlist reader stopped on a new cell and a new net of the
  same name, so the new nets carry ``record_number_`` names.
* A first ``[frozen]`` table froze M2 to M7 and their vias. It failed on
  all 163 rerouted nets, because those layers are the ones the ECO must
  route on, and its ``except`` for fill cells failed as matching nothing,
  because the check does not count them. The table now freezes the grid
  layers, and the goal on ``nets_rerouted`` bounds M2 to M7.
* A first ``make eco-own-checks`` passed the patched RTL to the release's
  targets as ``RTL`` and so started to synthesize release-1 again from it.
  The run was stopped, release-1's build was restored from its copy, and
  the reset simulation now takes its RTL as ``RESET_RTL``.

Not covered
-----------

* Numbers other than 0 around the resets of ``test=reset_pass``, a long
  hold on a last beat and a reset on a last beat's transfer are now covered
  by the cases in the run record "Bench cases for the record number".
* The wrap from 65,535 to 0 is simulated on the RTL only. The netlists
  rest on ``equiv``, ``rtl`` and ``make eco-equiv`` for it.
* The floorplan check's own chain-cut selftest does not apply to a routed
  DEF, on release-1's as on the ECO's, because a hold buffer sits on
  ``scan_in[0]``. The scan shift selftest catches a cut chain there.
  Release 2.1 moved the cut inside chain 0, and the selftest now bites on
  routed layouts too.

Release run release-1.1
-----------------------

``make signoff SIGNOFF_ARGS="--release -j 8"`` on commit 196bea4, in a new
worktree of the project's checkout with no untracked files and ``build/`` a
new, empty link under ``/var/cache``. ``make`` rebuilt release-1 from
synthesis to GDS at 4 threads, signed off ``ssba``, ran the own checks,
built the ECO on the rebuilt database, signed off ``ssba_eco1`` and ran the
ECO's own checks and ``make eco-report``. It ended with status 0 after
86 min 51 s::

   SIGNOFF PASS ssba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       9 of 9 items passed, 396 s
   PASS  mutants      2 of 2 items passed, 2052 s
   PASS  rtl          7 of 7 items passed, 2375 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_ssb_cycles=1647 synth_cells=63341 die_area_um2=27438 core_area_um2=17595
     cell_area_um2=9492.3 wire_length_um=3.5865e+05 power_mw=56.362 period_ns=0.941
     setup_slack_ns=0.021724 hold_slack_ns=0.008274 timed_endpoints=33592 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS ssba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   setup/func/SS   0.021724 ns  res_tready to u_report.res_tdata[54]$_DFFE_PP_/D
   hold/func/FF    0.008274 ns  g_lane[1].u_lane.z_i[0] to g_lane[1].u_lane.z_i[10]/SI
   port_skew/func/SS/clk 4.9 ps (at most 47.05), 0 of 384 port registers over
   drop/VDD 0.86329 %, drop/VSS 0.79743 % (at most 1.5)
   total 56.36 mW on the run test=workload, mode func, corner TT
   mutants all 27 of 30 caught (1 others proved equivalent); control 17 of 20 (1 set aside)
   lines 99.676 %, branches 98.853 %
   goals/nets_rerouted 163 (at most 176), cells_added 121, moved, removed and resized 0

The rebuilt release-1 DEF has release-1's sha256 (32680c0c...) and the
ECO's DEF eco1-1's (37490438...), so every figure of both sign-offs came out
as recorded: ``ssba``'s against route-5's rows of ``runs/signoff.csv`` and
``ssba_eco1``'s against eco1-1's. The mutant draw on the patched RTL left
the six survivors of release 1.0, and no mutant landed in the counter.
