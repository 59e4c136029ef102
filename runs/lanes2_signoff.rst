Two lanes: layout and whole sign-off runs
=========================================

Both runs are of the two-lane RTL (commit 23db365, the design review's
findings T1 to T3), laid out by ``make final abstract`` from synthesis on
(run synth-2, 62,823 cells), and signed off by ``make signoff
SIGNOFF_ARGS="--record -j 8"`` in the project's own checkout, so ``lock``
was judged.

* route-4: the flow of commit 8920087 (the leakage ECO also puts back the
  drivers of a failing path's side inputs).
* route-5: the flow of commit 78e7a5b (design-rule repair on the global
  routes). Its record is ``runs/signoff.csv``.

Outline
-------

The floorplan script derived the outline from the netlist at 54% and 1.4:1:
core 191.106 x 136.080 um (aspect 1.404, utilization 54.17%), die 195.426 x
140.400 um (27,438 um2), against 223.02 x 159.84 um at four lanes. The SRAM
row stands at y = 96.24 um and leaves the logic a band of about 94 um. The
densest 10 um window after placement is 63.1%, and no window is over 65%.
The final global route's congestion report shows no overflow on any
layer; the guides session before the repair ended with two tracks over, on
M4 and M6.

route-4: one slew miss
----------------------

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_ingest._1355_/Y 0.3241 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_ingest._1355_/Y 0.3241 ns (at most 0.32)
   SIGNOFF FAIL ssba (not signed off): 27 passed; failed: electrical

The pin drives a net of about 20 loads in ingest. A flow session on the
route-4 database (``report_check_types -max_slew`` at SS, a scratch session)
showed the same pin at 326.6 ps on the routed database before the leakage
ECO, so the ECO had not caused it. The route stage repaired timing only, and
placement's design-rule repair had passed the net on estimated wires.

Fix: the route stage runs ``repair_design`` on the global routes, 5% under
the slew and capacitance limits, before its timing repair
(``flow/route_repair.tcl``). It resized 31 cells and added 10 buffers on 11
nets. The stages before routing were unchanged.

route-5: SIGNOFF PASS
---------------------

::

   SIGNOFF PASS ssba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_ssb_cycles=1647 synth_cells=62823 die_area_um2=27438 core_area_um2=17595
     cell_area_um2=9476 wire_length_um=3.5762e+05 power_mw=56.329 period_ns=0.941
     setup_slack_ns=0.02249 hold_slack_ns=0.008281 timed_endpoints=33528 exceptions=2
     excepted_endpoints=0

   setup/func/SS   0.02249 ns   g_lane[1].u_lane.right[0][1] to g_lane[1].u_lane.product[0][37]
   hold/func/SS    0.026981 ns  g_lane[1].u_lane.left[1][2] to g_lane[1].u_lane.left[1][6]/SI
   hold/func/FF    0.008281 ns
   slew/func/SS    0 pins over; worst u_ingest._1371_/Y 0.2773 ns (at most 0.32)
   drop/VDD 0.86329 %, drop/VSS 0.79743 % (at most 1.5)
   total 56.33 mW on the run test=workload, mode func, corner TT
   port_skew/func/SS 4.9 ps (at most 47.05), 0 of 368 port registers over

The project's own checks passed in the same ``make signoff``: scan shift
through all eight chains (1,006 or 1,007 flops each), the four-state reset
on the RTL and the final netlist, the Vt mix, insertion delay and the
floorplan check, each with its self-test caught.

===================================  =============  =============  =============
figure                               route-3        route-4        route-5
                                     (4 lanes)      (2 lanes)      (2 lanes)
===================================  =============  =============  =============
verdict                              PASS           FAIL (slew)    PASS
die (um)                             223.0 x 159.8  195.4 x 140.4  195.4 x 140.4
cells at sign-off, buffers aside     96,211         62,721         62,721
cell area (um2)                      14,285         9,472          9,476
setup at SS (sign-off)               +14.3 ps       +18.0 ps       +22.5 ps
setup at FF (sign-off)                              +242.7 ps      +248.1 ps
hold at FF / SS (sign-off)           +8.0 / +27.5   +8.3 / +27.1   +8.3 / +27.0
worst slew at SS                                    324.1 ps       277.3 ps
insertion max, skew (own, SS)        212.8, 21.0    212.4, 22.0    212.5, 22.3
power, workload at TT                68.0 mW        56.3 mW        56.3 mW
IR drop VDD / VSS                    0.85 / 0.75%   0.86 / 0.80%   0.86 / 0.80%
TT std-cell leakage, before ECO      147.6 uW       94.4 uW        94.5 uW
TT std-cell leakage, after ECO       102.6 uW       64.9 uW        65.1 uW
Vt mix RVT / LVT / SLVT              70.2/22.1/7.7  72.7/20.5/6.8  72.8/20.5/6.8
leaf clock length on M5 to M7        69%            57%            57%
mutants, all / control               28/30, 17/20   26/30, 17/20   26/30, 17/20
coverage lines / branches            99.7 / 98.8%   99.7 / 98.8%   99.7 / 98.8%
===================================  =============  =============  =============

Leakage is at TT 25 C from the leakage stage's report
(``build/ssba/reports/leakage_eco.rpt``). Power at the workload falls from
68.0 to 56.3 mW, but an SSB now takes 1,647 cycles instead of 888, so the
energy per SSB rises; the workload run took 1,541 nJ on route-5.

What the run leaves open
------------------------

* The SRAM is a black box in DRC and LVS, with a typical-only timing view;
  paths that touch it, power and IR drop are estimates.
* DRC ran on 60 of the die's 300 windows in the whole run; more draws are
  in ``runs/drc_draws.rst``.
* The ``rtl`` check proved 6,860 of 8,054 registers' next states and rests
  the rest on 64 random runs of 20,000 cycles.
* Mutants: seven survivors in the run (``runs/mutants.rst``).
* Routing is checked against LEF spacing, not the clock nets' double-spacing
  rule. The leaf clock nets lie 57% on M5 to M7 (69% at four lanes), the
  rest being the stubs on M2 and M3 that reach the pins and M4.
* The hold margin at FF (+8.3 ps) is still the thinnest.
