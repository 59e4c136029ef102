Route-3: leaf clock nets on M5 to M7, and its whole sign-off run
================================================================

Run route-3: the RTL of commit c739c38 with the flow of commit c509656,
built by ``make final abstract`` from the clock-tree database of route-2
(the stages before routing are unchanged), then ``make signoff
SIGNOFF_ARGS="--record -j 8"`` on that commit. Its figures are in
``runs/signoff.csv``.

Cause
-----

``make clock-layers`` on route-2 showed the 424 leaf clock nets 74% on M2
to M4, against the plan's clock nets on M5 to M7. The router gives its clock
layer range only to clock nets that reach no register or macro clock pin,
and it tells those pins from the timing views. A global route in a session
without timing views put the leaf guides on M5 to M7 (pin-access boxes
aside).

Fix
---

The route stage runs in four sessions: a global route without timing views
writes guides (``flow/route_guides.tcl``); the repair reads them with the
timing views (``flow/route_repair.tcl``); a second session without timing
views makes the final global route, antennas, fill and detailed route
(``flow/route_wires.tcl``); the last extracts and reports
(``flow/route_timing.tcl``). A rebuild of the stage gave the same DEF and
netlist, byte for byte.

Before and after
----------------

==============================  ===================  ===================
figure                          route-2              route-3
==============================  ===================  ===================
leaf clock length on M5 to M7   26%                  69% (M2, M3: stubs)
setup at SS (sign-off)          +20.4 ps             +14.3 ps
hold at FF (sign-off)           +8.3 ps              +8.0 ps
insertion max, skew (own)       205.9 ps, 14.3 ps    212.8 ps, 21.0 ps
TT std-cell leakage, final      93.5 uW              102.6 uW
Vt mix RVT / LVT / SLVT         72.9 / 20.8 / 6.3%   70.2 / 22.1 / 7.7%
power, workload at TT           67.8 mW              68.0 mW
IR drop VDD / VSS               0.83 / 0.76%         0.85 / 0.75%
flow setup at SS, routed        +19.4 ps             +8.0 ps
==============================  ===================  ===================

The leaves reach their pins by via stacks from M5, and the delay rose by
about 7 ps at the latest sink; the repair on the new guides ran with less
slack and sized more cells (22,880 against none), which the leakage ECO
then partly took back with a floor of 8 ps, the routed WNS.

Verdict
-------

::

   SIGNOFF PASS ssba: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_ssb_cycles=888 synth_cells=96434 die_area_um2=35648 core_area_um2=24387
     cell_area_um2=14285 wire_length_um=5.7029e+05 power_mw=68.038 period_ns=0.941
     setup_slack_ns=0.014251 hold_slack_ns=0.008029 timed_endpoints=45592 exceptions=2
     excepted_endpoints=0

``lock`` was not applicable because the run was made in a second checkout,
beside which the specification's lock folder does not lie; ``signoff
lock`` passes in the project's own checkout. ``record`` is N/A because this
run wrote the record.

Excerpts
--------

::

   PASS  slack        36 of 36 items passed
     setup/func/SS   0.014251 ns  g_lane[2].u_lane.slope4 to g_lane[2].u_lane.accumulator[4][31]
     hold/func/SS    0.027515 ns  g_lane[1].u_lane.cross_left_i[1] to g_lane[1].u_lane.cross_left_i[4]/SI
     hold/func/FF    0.008029 ns  g_lane[3].u_lane.nu[29] to u_search.select[2]/SI
     setup/shift/SS  2.4609 ns    re_tuser to u_ingest.re_tready
   PASS  ir           drop/VDD 0.853 %, drop/VSS 0.75471 % (at most 1.5)
   PASS  power        total: 68.04 mW on the run test=workload, mode func, corner TT
   PASS  clocks       port_skew/func/SS/clk 0.0077571 ns (at most 0.04705); slew/func/TT 27.697 ps (at most 60)
   PASS  drc          note: the deck ran on 74 of the die's 368 windows; 39353 stock markers in 13 rules
   PASS  routing      0 of 115107 signal nets open, 0 violations, 0 shorts
   PASS  lvs          0 of 115109 nets open, 0 shorts
   PASS  rtl          8924 of 11071 registers proved; 2147 of 33880 compare points on random cycles
   PASS  equiv        11071 of 11071 registers' next states proved equal to the synthesised netlist
   PASS  mutants      28 of 30 caught, 17 of 20 in control (1 set aside); survivors 2, 3, 98, 106, 108
   PASS  coverage     99.674 % lines, 98.834 % branches

Own checks (the same ``make signoff``): scan shift and its three self-test
faults caught, four-state reset on RTL and netlist with its faults caught,
Vt mix PASS, insertion pass (212.8 ps) with its self-test caught, and the
clock wiring report::

   clock_layers: trunk nets 89, 5444 um: M2 9 um (0%), M3 5 um (0%), M4 146 um (3%), M5 1427 um (26%), M6 2695 um (50%), M7 1162 um (21%)
   clock_layers: leaf nets 424, 12988 um: M2 1644 um (13%), M3 2164 um (17%), M4 367 um (3%), M5 3602 um (28%), M6 4102 um (32%), M7 1109 um (9%)

The final netlist was proved equivalent to the RTL by ``make equiv
EQUIVALENCE_NETLIST=build/ssba/5_3_leakage.v`` (verdict line in
``tools/log_excerpts.rst``).

What the run does not settle
----------------------------

* The SRAM is a black box in DRC and LVS and its timing view is typical
  only, as on route-2.
* DRC ran on 74 of 368 windows, drawn by the default seed; no other draw was
  made on route-3's GDS (route-2 had eight draws, ``runs/route2_signoff.rst``).
* Sign-off's routing check holds clock nets to the LEF's spacing, not to
  their double-spacing rule.
* Hold at FF is +8.0 ps, the thinnest margin; setup margin fell by 6 ps
  against route-2, the price of the leaf clock layers.
* The five mutant survivors of ``runs/mutants.rst`` stand, without tests.
