Leakage recovery ECO
====================

Run route-2 (the flow of the commit that added ``flow/leakage_eco.tcl``,
RTL of commit c739c38): ``make leakage`` on the routed database, with the
router's extracted parasitics, the slow and fast views for timing and the
typical views (TT, 0.7 V, 25 C) for leakage. Figures from
``build/ssba/reports/leakage_eco.rpt`` and the stage's log.

Candidates were the 42,540 LVT and SLVT logic cells. 1,017 LVT and SLVT
flops and clock gates and 505 cells on clock nets kept their Vt, so the
clock network and its loads stay as routed.

===========  =========  =======  =========  ========
stage        threshold  swapped  put back   WNS (SS)
===========  =========  =======  =========  ========
before                                      +19.4 ps
to RVT       300 ps     31       0          +19.4 ps
to RVT       200 ps     239      0          +19.4 ps
to RVT       150 ps     1,029    0          +19.4 ps
to RVT       100 ps     5,584    0          +19.5 ps
to RVT       70 ps      6,620    32         +16.7 ps
to RVT       50 ps      4,276    892        +15.5 ps
to RVT       35 ps      3,206    4,112      +15.0 ps
SLVT to LVT  100 ps     37       0          +15.0 ps
SLVT to LVT  50 ps      584      584        +15.0 ps
SLVT to LVT  35 ps      821      7          +15.1 ps
===========  =========  =======  =========  ========

A put-back count includes cells swapped in earlier rounds of the same stage.

In the SLVT-to-LVT round at 50 ps the setup WNS fell below the 15 ps floor
on a search-unit path (``u_search.lane_sum[3][0]`` to
``u_search.term_i[0][20]``), and no cell that the round had swapped lay on
that path or loaded its nets. The script then put the whole round back and
printed the path.

The cause was found afterwards by bisection on the final database (a
scratch session, not a flow stage): moving ``u_search._14291_`` alone from
SLVT to LVT lowered that path's slack from +15.05 to +14.93 ps. The cell
drives the B1 input of ``u_search._14368_``, whose A1 input is on the path.
The timer keeps one worst slew per pin, so the slower slew arriving on B1
became the slew at the cell's output and slowed every stage after it. The
script puts back cells on a failing path and the loads of its nets, but not
the drivers of the path cells' other inputs; with those added, the round
would not have needed to go back whole. That change is not in the route-2
layout.

The stage's end check, which fails it when the setup WNS ends below the
floor or a hold miss appears, stopped two earlier forms of the script: with
the floor at the routed WNS (+19.4 ps), it ended at +19.2 ps, and with the
floor at 15 ps but no whole-round put-back, at +14.8 ps. Neither wrote a
database. The 15 ps floor allows for the flow reading about 7 ps under
sign-off on route-1 (+24.7 against +31.8 ps).

Result
------

=======================================  ===========  ==========================
figure                                   before       after
=======================================  ===========  ==========================
cells moved to RVT                                    15,949
SLVT cells moved to LVT                               851
TT 25 C leakage, standard cells          121.9 uW     93.5 uW (23.3% less)
TT 25 C leakage, with the SRAMs' view    1.153 mW     1.125 mW
setup WNS at SS (flow, extracted)        +19.4 ps     +15.1 ps
hold WNS over SS and FF (flow)           +8.6 ps      +8.6 ps
Vt mix, RVT / LVT / SLVT                 57.6 / 33.5  / 8.9%  72.9 / 20.8 / 6.3%
=======================================  ===========  ==========================

The Vt mix is ``scripts/vt_mix.py`` on ``build/ssba/5_route.def`` and on
the final DEF. The SRAMs' Liberty view is typical only and gives 1.03 mW of
the total at every corner, so the standard cells' share is the figure the
ECO moves. Insertion delay after the ECO (``make insertion``): 191.6 to
205.9 ps, skew 14.3 ps. No cell moved and no wire changed; the GDS is
streamed again from the new DEF.

Route-3
-------

The same script on route-3's routed database (``runs/route3_signoff.rst``),
from ``build/ssba/reports/leakage_eco.rpt`` and the stage's log: of 42,995
LVT and SLVT logic cells, 13,774 moved to RVT and 2,420 SLVT cells to LVT;
TT 25 C standard-cell leakage 147.6 to 102.6 uW (30.5% less); setup WNS at
SS 8.0 to 8.1 ps with the floor at 8.0 ps (the routed WNS); hold 6.7 ps
before and after. The 50 ps round to RVT put back 5,073 cells.

Two lanes (route-4 and route-5)
-------------------------------

The stage now also puts back the drivers of a failing path's side inputs,
the cause found on route-2 above (commit 8920087). On route-5
(``runs/lanes2_signoff.rst``), from ``build/ssba/reports/leakage_eco.rpt``
and the stage's log: of 26,877 LVT and SLVT logic cells (675 sequential and
403 clock cells kept), 9,728 moved to RVT and 2,059 SLVT cells to LVT.

=======================================  ==========  =======================
figure                                   before      after
=======================================  ==========  =======================
TT 25 C standard-cell leakage            94.5 uW     65.1 uW
TT 25 C leakage with the SRAMs' view     1.126 mW    1.096 mW
setup WNS at SS (flow)                   +27.8 ps    +15.0 ps
hold WNS over SS and FF (flow)           +8.9 ps     +8.7 ps
setup / hold at SS and FF (sign-off)                 +22.5 ps SS, +8.3 ps FF
=======================================  ==========  =======================

That is 31.1% less standard-cell leakage. No round had to go back whole.
The 35 ps round to RVT put back 3,422 cells. Route-4, the same flow before
the design-rule repair on global routes, gave 94.4 to 64.9 uW.
