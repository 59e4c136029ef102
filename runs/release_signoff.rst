Release run
===========

release-1 is the whole sign-off of release 1.0 under the release bars. It
ran on commit d040581 (the RTL of commit 23db365, the flow of route-5, and
the specification's lock with the die-area goal), in the project's own
checkout, so that ``lock`` was judged, with no untracked files and
``build/`` a new, empty link to a folder under ``/var/cache``::

   make signoff SIGNOFF_ARGS="--release -j 8"

``make`` rebuilt every stage from synthesis to GDS at the pinned
``THREADS`` of 4 (``Makefile``), then ran ``signoff run signoff/ssba.toml
--release -j 8`` without ``--record``, so that ``record`` held the rebuilt
figures to route-5's ``runs/signoff.csv``, then the project's own checks.
Synthesis and layout took about 7 minutes, sign-off 1,895 s, and ``make``
ended with status 0.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 548 s
   PASS  drc          3 of 3 items passed, 1621 s
           note: the deck ran on 60 of the die's 300 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1747 s
   PASS  rtl          7 of 7 items passed, 1895 s
           note: not a full proof: 1194 of 24829 compare points rest on 20000 random cycles
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_ssb_cycles=1647 synth_cells=62823 die_area_um2=27438 core_area_um2=17595
     cell_area_um2=9476.3 wire_length_um=3.5762e+05 power_mw=56.329 period_ns=0.941
     setup_slack_ns=0.02249 hold_slack_ns=0.008281 timed_endpoints=33528 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS ssba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   goals/bench_ssb_cycles   1647 (at most 2000)
   goals/die_area_um2       27438 (at most 27500)
   setup/func/SS    0.02249 ns   g_lane[1].u_lane.right[0][1] to g_lane[1].u_lane.product[0][37]
   hold/func/FF     0.008281 ns  g_lane[1].u_lane.z_i[0] to g_lane[1].u_lane.z_i[10]/SI
   hold/func/SS     0.026981 ns  g_lane[1].u_lane.left[1][2] to g_lane[1].u_lane.left[1][6]/SI
   slew/func/SS     0 pins over; worst u_ingest._1371_/Y 0.2773 ns (at most 0.32)
   drop/VDD 0.86329 %, drop/VSS 0.79743 % (at most 1.5)
   total 56.33 mW on the run test=workload, mode func, corner TT
   port_skew/func/SS/clk 4.9 ps (at most 47.05), 0 of 368 port registers over
   mutants all 27 of 30 caught (1 others proved equivalent); control 17 of 20 (1 set aside)
   lines 99.674 %, branches 98.845 %

The lines are excerpts of the run's output and of its ``report.json``, in
the order of the run; every other check passed, and the five not applicable
are those of route-5 less ``record``, which a ``--record`` run does not
judge.

Against route-5
---------------

Every figure that ``record`` holds came out equal to route-5's to the
printed digit, well inside the 2% that ``record`` allows:

=====================  ============  ============
figure                 route-5       release-1
=====================  ============  ============
bench_ssb_cycles       1,647         1,647
synth_cells            62,823        62,823
die_area_um2           27,437.8      27,438
core_area_um2          17,595.1      17,595
cell_area_um2          9,476.26      9,476.3
wire_length_um         357,620       357,620
power_mw               56.3292       56.329
setup_slack_ns         0.02249       0.02249
hold_slack_ns          0.008281      0.008281
timed_endpoints        33,528        33,528
exceptions             2             2
excepted_endpoints     0             0
=====================  ============  ============

The project's own checks in the same ``make`` gave route-5's figures too:
scan shift through all eight chains (1,006 or 1,007 flops each, 257 bits
each, 0 errors), the four-state reset on the RTL and the final netlist, the
Vt mix 72.79% RVT, 20.45% LVT, 6.75% SLVT, insertion 190.3 to 212.5 ps
(skew 22.3 ps) over 8,062 clock pins, the floorplan (54.17%, aspect
1.404), and the clock wiring (trunks 98% and leaf nets 57% on M5 to M7).
Every self-test caught its bad input. The leakage stage's report gives
TT 25 C standard-cell leakage of 94.5 uW before and 65.1 uW after the ECO
(31.1%), 11,787 cells moved, as on route-5.

The layout repeats. The final DEF's sha256 is 32680c0c4624c9b6...
(``report.json``, ``inputs``; route-5's was not written down). The GDS's
checksum (0a64fc880a08aab3...) differs from route-5's (791fac3e...)
because the GDS header holds the time it was written, which is a property
of the writer and not of the layout. The layout picture of release-1
(``make build/ssba/final/ssba.png``, reduced to 640 pixels and 256 colours)
is pixel for pixel the committed ``runs/ssba_route.png`` of route-5.

After the run, ``make handoff handoff-selftest model-accuracy`` and ``make
equiv EQUIVALENCE_NETLIST=build/ssba/5_3_leakage.v`` ran on release-1's
database. All nine views read back (``views: pass, 9 views read back``),
the self-test caught its three broken views, the model comparison gave
route-5's table to the printed digit ("Integration notes"), and the final
netlist was proved equivalent to the RTL (verdict in the tools folder's log
excerpts).

Mutant survivors
----------------

The run drew the same mutants as route-5. Besides ``pass_age``, which the
bench's schedule check now catches, six survive, each listed with its
reason in ``runs/mutants.rst``: the reference generator's ``pss_word``
stuck at 1, ingest's FILLING state, bit 0 of the search's
``score_hypothesis`` reset, lane 0's reset of ``seg_start``, the reset of
lane 1's ``last``, and the sequencer's ``power_busy`` set by reset. The
bars (85% and 70%) are met at 90% and 85%.

What the run leaves open
------------------------

* DRC ran on 60 of the 300 windows; further draws on the released GDS are
  in ``runs/drc_draws.rst``.
* The SRAM is a black box in DRC and LVS, with a typical-only timing view;
  paths that touch it, power and IR drop are estimates.
* The ``rtl`` check rests 1,194 of 24,829 compare points on 64 random runs
  of 20,000 cycles.
* The six mutant survivors had no test or proof at the release. Two, the
  search's ``score_hypothesis`` reset and lane 0's ``seg_start`` without
  reset, have since been proved equal to the RTL by induction
  (``runs/mutants.rst``).
* Hold at FF (+8.3 ps) is the thinnest margin.
