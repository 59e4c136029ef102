Runs
====

One row per run that decided something. Slack is setup at SS with 5% OCV
and 28 ps uncertainty, on ideal clocks until the clock tree exists. Overflow
is the placer's final overflow until a global route has been run. Area is the
standard-cell area of the netlist at that stage (the eight SRAMs add 5,618
um2, and 2,889 um2 in ``ssba_compact``). Hold, routing overflow and DRC need the clock tree and the router.
Runs up to route-3 are of the four-lane RTL and stay as history; synth-2
and later are of the two-lane RTL.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - 0e5ad9c
     - synthesis
     - -164.5 (estimate)
     - -105,041
     - not run
     - not run
     - not run
     - 12,950
     - ``trial_synthesis.rst``
   * - place-1
     - 0e5ad9c
     - detailed placement
     - -50.0
     - -1,718
     - not run
     - 0.100
     - not run
     - 12,950
     - ``placement.rst``
   * - place-2
     - 1856e16
     - detailed placement
     - -51.4
     - -860
     - not run
     - 0.099
     - not run
     - 12,834
     - ``placement.rst``
   * - place-3
     - 2ccf40f
     - detailed placement with repair
     - +31.7
     - 0
     - not run
     - 0.099
     - not run
     - 14,029
     - ``placement.rst``
   * - route-1
     - c739c38 (RTL), flow of 5f4ed3b
     - routed, filled, GDS, sign-off
     - +31.8 (sign-off, SS)
     - 0
     - +8.7 ps (FF)
     - 1 track after global route
     - 0 router, 0 DRC
     - 14,323
     - ``route_signoff.rst``
   * - route-2
     - c739c38 (RTL), flow of e0ff20f
     - denser grid, routed, leakage ECO, GDS, whole sign-off (SIGNOFF PASS)
       and own checks
     - +20.4 (sign-off, SS)
     - 0
     - +8.3 ps (FF)
     - 1 track after global route
     - 0 router, 0 DRC
     - 14,335
     - ``ir_grid.rst``, ``leakage_eco.rst``, ``route2_signoff.rst``,
       ``signoff.csv``
   * - route-3
     - c739c38 (RTL), flow of c509656
     - leaf clock nets on M5 to M7, routed, leakage ECO, GDS, whole sign-off
       (SIGNOFF PASS) and own checks
     - +14.3 (sign-off, SS)
     - 0
     - +8.0 ps (FF)
     - 0 after global route
     - 0 router, 0 DRC
     - 14,285
     - ``route3_signoff.rst``, ``leakage_eco.rst``, ``signoff.csv``
   * - synth-2
     - 23db365
     - synthesis, two lanes (62,823 cells)
     - +0.3 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 8,470
     - ``trial_synthesis.rst``
   * - route-4
     - 23db365 (RTL), flow of 8920087
     - two lanes, routed, leakage ECO, GDS, whole sign-off (FAIL: one slew
       pin) and own checks
     - +18.0 (sign-off, SS)
     - 0
     - +8.3 ps (FF)
     - 0 after the final global route
     - 0 router, 0 DRC
     - 9,472
     - ``lanes2_signoff.rst``
   * - route-5
     - 23db365 (RTL), flow of 78e7a5b
     - design-rule repair on global routes, whole sign-off (SIGNOFF PASS,
       lock judged) and own checks
     - +22.5 (sign-off, SS)
     - 0
     - +8.3 ps (FF)
     - 0 after the final global route
     - 0 router, 0 DRC
     - 9,476
     - ``lanes2_signoff.rst``, ``leakage_eco.rst``, ``signoff.csv``
   * - release-1
     - d040581 (RTL of 23db365, flow of 78e7a5b)
     - release run from an empty build: synthesis to GDS, whole sign-off
       under ``--release`` (SIGNOFF PASS, lock, goals and record judged) and
       own checks; every recorded figure equal to route-5's
     - +22.5 (sign-off, SS)
     - 0
     - +8.3 ps (FF)
     - 0 after the final global route
     - 0 router, 0 DRC
     - 9,476
     - ``release_signoff.rst``, ``drc_draws.rst``
   * - eco1-1
     - 196bea4 (release-1's layout with the ECO's patches and scripts)
     - record-number ECO on release-1's routed database: 121 cells in fill
       gaps, 163 nets rerouted, whole sign-off of ``ssba_eco1`` with
       ``--record`` (SIGNOFF PASS, lock, goals and frozen judged) and own
       checks
     - +21.7 (sign-off, SS)
     - 0
     - +8.3 ps (FF)
     - not reported (incremental global route of the ECO's nets)
     - 0 router, 0 DRC
     - 9,492
     - ``eco1.rst``, ``signoff.csv``
   * - release-1.1
     - 196bea4
     - release run from an empty build: release-1 rebuilt and the ECO built
       on it, whole sign-off of ``ssba`` and ``ssba_eco1`` under
       ``--release`` (both SIGNOFF PASS, lock, goals, frozen and record
       judged) and own checks on both
     - +21.7 (sign-off, SS, ``ssba_eco1``)
     - 0
     - +8.3 ps (FF)
     - as release-1 and eco1-1
     - 0 router, 0 DRC
     - 9,492
     - ``eco1.rst``
   * - fast-1
     - 3985c3d (the 1.2 GHz grade ``ssba_fast``)
     - release 1.1's RTL synthesized at 833 ps and laid out in release
       1.0's die and core; placement trial at +43.1 ps with every class
       met; whole sign-off of ``ssba_fast`` (every check but ``record``
       passed, lock, goals and frozen judged), then ``--record``
       (SIGNOFF PASS), own checks
     - +21.1 (sign-off, SS, 833 ps)
     - 0
     - +9.1 ps (FF)
     - 0 after the final global route
     - 0 router, 0 DRC
     - 9,867
     - ``fast.rst``, ``signoff.csv``
   * - release-2
     - 4c18684
     - release run from an empty build: release-1 rebuilt, the ECO built on
       it and the grade built from synthesis at 833 ps to GDS; whole
       sign-off of ``ssba``, ``ssba_eco1`` and ``ssba_fast`` under
       ``--release`` (all SIGNOFF PASS, lock, goals and record judged,
       frozen for the last two) and own checks on all three
     - +21.1 (sign-off, SS, ``ssba_fast`` at 833 ps)
     - 0
     - +9.1 ps (FF, ``ssba_fast``)
     - as release-1, eco1-1 and fast-1
     - 0 router, 0 DRC
     - 9,867 (``ssba_fast``)
     - ``fast.rst``
   * - fast-2
     - 53878a1 (release 2.1 of ``ssba_fast``)
     - the doubly patched RTL (record number, then one clock gate per SRAM
       bank) synthesized at 833 ps and laid out with each SRAM buffer behind
       its bank's gate; enable and SRAM-read classes met at every stage;
       whole sign-off (every check but ``record`` passed, lock, goals with
       the power goal and frozen judged), then ``--record`` (SIGNOFF PASS),
       own checks
     - +20.6 (sign-off, SS, 833 ps)
     - 0
     - +10.3 ps (FF)
     - 0 after the final global route
     - 0 router, 0 DRC
     - 9,795
     - ``fast_gating.rst``, ``fast_power.rst``, ``signoff.csv``
   * - release-2.1
     - a0b309c
     - release run from an empty build: release-1 rebuilt, the ECO built on
       it and release 2.1's grade built from the doubly patched RTL to GDS;
       whole sign-off of ``ssba``, ``ssba_eco1`` and ``ssba_fast`` under
       ``--release`` (all SIGNOFF PASS, lock, goals and record judged,
       frozen for the last two) and own checks on all three
     - +20.6 (sign-off, SS, ``ssba_fast`` at 833 ps)
     - 0
     - +10.3 ps (FF, ``ssba_fast``)
     - as release-1, eco1-1 and fast-2
     - 0 router, 0 DRC
     - 9,795 (``ssba_fast``)
     - ``fast_gating.rst``
   * - bench-rn
     - e172b40
     - sign-off lock, design, bench, coverage, mutants of ``ssba_eco1`` and ``ssba_fast``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``bench_record_number.rst``
   * - bench-rn-2
     - 39fe9f7
     - as bench-rn, with ``reset_pass``'s N = 4 SSB restored
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``bench_record_number.rst``
   * - ci-before
     - cf68357
     - CI, through placement
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - not judged
     - ``ci_time.rst``
   * - ci-after
     - b62ff14
     - CI, through placement
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - not judged
     - ``ci_time.rst``
   * - release-2.1.1
     - 39fe9f7
     - sign-off of all three, ``--release``
     - +22.5 (``ssba``), +21.7 (``ssba_eco1``), +20.6 (``ssba_fast``)
     - 0
     - +8.3 ps (FF, ``ssba``), +10.3 ps (FF, ``ssba_fast``)
     - as release-2.1
     - 0 router, 0 DRC
     - 9,476, 9,492, 9,795
     - ``release_2_1_1.rst``
   * - compact-trial
     - 8ca1c42
     - ``ssba_compact``: synthesis at 941 ps, placement with scan, trial
       global route
     - +40.8 (placed, ideal clocks)
     - 0
     - not run
     - 0 (global route)
     - not run
     - 8,488 (synthesis)
     - ``compact_trial.rst``
   * - compact-1
     - eed53be
     - ``ssba_compact`` to GDS, sign-off with ``--record``, own checks and
       views
     - +15.3 (sign-off, SS)
     - 0
     - +9.8 ps (FF)
     - 0
     - 0 router, 0 DRC
     - 9,502
     - ``compact_signoff.rst``
   * - ci-3.0
     - 0509e81
     - CI, through placement, with the derivative's legs
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - not judged
     - ``ci_time.rst``
   * - release-3.0
     - 64d8a6a
     - sign-off of all four, ``--release``, own checks and views
     - +22.5 (``ssba``), +21.7 (``ssba_eco1``), +20.6 (``ssba_fast``),
       +15.3 (``ssba_compact``)
     - 0
     - +8.3 ps (FF, ``ssba``), +9.8 ps (FF, ``ssba_compact``)
     - as release-1, eco1-1, fast-2 and compact-1
     - 0 router, 0 DRC
     - 9,476, 9,492, 9,795, 9,502
     - ``release_3_0.rst``
