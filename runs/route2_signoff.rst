Whole sign-off run on route-2
=============================

Run route-2: the RTL of commit c739c38 with the flow of commit e0ff20f
(grid of ``runs/ir_grid.rst``, leakage ECO of ``runs/leakage_eco.rst``),
built by ``make final abstract``, then ``make signoff SIGNOFF_ARGS="--record
-j 6"`` on the tree of commit 8e30c63 (the record and these notes came
after). The sign-off command took 55 minutes. Its figures were recorded in
``runs/signoff.csv`` at commit f2b527c; route-3's record has replaced them.

Verdict
-------

::

   SIGNOFF PASS ssba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_ssb_cycles=888 synth_cells=96434 die_area_um2=35648 core_area_um2=24387
     cell_area_um2=14335 wire_length_um=5.7678e+05 power_mw=67.834 period_ns=0.941
     setup_slack_ns=0.020436 hold_slack_ns=0.008277 timed_endpoints=45592 exceptions=2
     excepted_endpoints=0

``record`` is N/A in this run because it wrote the figures rather than
compared them. A second whole run, ``make signoff`` without options, on
the layout rebuilt from commit 8f539d7 (whose routed and final DEF and
netlist equal this run's, byte for byte) compared them::

   PASS  record       15 of 15 items passed
   SIGNOFF PASS ssba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures, and the own checks after it passed too (``make
signoff`` exit 0).

Excerpts
--------

::

   PASS  slack        36 of 36 items passed
     setup/func/SS   0.020436 ns  g_lane[0].u_lane.product[3][2] to g_lane[0].u_lane.accumulator[5][31]
     hold/func/SS    0.026941 ns  g_lane[0].u_lane.kind[6] to g_lane[0].u_lane.pass[4]/SI
     setup/func/TT   0.15691 ns   res_tready to u_report.res_tdata[53]
     hold/func/TT    0.01525 ns   g_lane[1].u_lane.fit to g_lane[1].u_lane.residual/SI
     setup/func/FF   0.2228 ns    res_tready to u_report.res_tdata[50]
     hold/func/FF    0.008277 ns  u_search.term_i[6][19] to g_lane[0].u_lane.z_delay_q[5][17]/SI
     setup/shift/SS  2.4622 ns    re_tlast to u_ingest.slot_cell_id[4]
     hold/shift/FF   0.008277 ns  (the same path as in func)
     note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed
     drop/VDD: 0.83057 % (at most 1.5), 5.81 mV at clkbuf_leaf_28_g_lane_1__u_lane__01584_ (111.618, 21.87)
     drop/VSS: 0.76286 % (at most 1.5), 5.34 mV at clkbuf_3_3__f_g_lane_3__u_lane__01302_ (126.738, 74.52)
     note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9
   PASS  power        3 of 3 items passed
     total: 67.83 mW on the run test=workload, mode func, corner TT
   PASS  clocks       10 of 10 items passed
     port_skew/func/SS/clk: 0.0071495 ns (at most 0.04705); slew/func/TT: 21.716 ps (at most 60)
   PASS  drc          3 of 3 items passed
     note: the deck ran on 74 of the die's 368 windows; --seed draws others
     note: 44182 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed: 0 of 115761 signal nets open, 0 violations, 0 shorts
   PASS  lvs          7 of 7 items passed
     note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          7 of 7 items passed
     note: not a full proof: 2152 of 33880 compare points rest on 20000 random cycles
   PASS  equiv        6 of 6 items passed: 11071 of 11071 registers' next states proved equal to the synthesised netlist
   PASS  mutants      2 of 2 items passed: 28 of 30 caught, 17 of 20 in control (1 set aside)
   PASS  coverage     3 of 3 items passed: 99.674 % lines, 98.834 % branches

What the run does not settle
----------------------------

* The SRAM is a black box in DRC and LVS (the platform has no layout for
  it), and its timing view is typical only: paths into and out of it are
  estimates with the doubled derate of the constraints.
* DRC ran on 74 of the 368 windows of 10 um that sign-off draws. The 44,182
  markers that it does not judge lie in 14 rules that stock blocks break
  too; route-1 had 28,973 in 13 of them. The rise is in the via rules
  V7.M8.AUX.2 (4,533 to 11,113), V4.M5.AUX.2 (4,843 to 9,881) and
  V2.M3.AUX.2 (2,468 to 4,954), where the grid now has twice the M8 and M5
  straps, and 4 markers of LIG.LISD.S.7 appear; the windows differ between
  the runs.
* A second draw of DRC windows on the same GDS (``signoff run
  signoff/ssba.toml --only drc --seed 2``) passed too: 74 windows, 44,269
  unjudged markers in 15 stock rules. Six more draws (``--seed`` 3 to 8,
  each ``--only drc -j 4`` with its own ``--out``) passed too. Over the
  eight draws, 244 of the 368 windows were checked (counted by the centre of
  each window's clip on the 23 by 16 grid); the other 124 are unchecked.
* The ``rtl`` check proves 8,919 of 11,071 registers' next states and
  rests 2,152 compare points (lane cross products) on 20,000 random cycles.
  The project's own equivalence check on the final netlist, ``make equiv
  EQUIVALENCE_NETLIST=build/ssba/5_3_leakage.v``, proved it equivalent to
  the RTL in 1 min 44 s, with scan enable held low and the scan outputs off
  both designs (verdict line in ``tools/log_excerpts.rst``); that proof is
  the project's, not sign-off's.
* Hold at FF is +8.3 ps on a scan-in path, the thinnest margin of the run.
* Clock wiring by layer on the final DEF (``make clock-layers``, run after
  the sign-off runs on the same DEF)::

     clock_layers: trunk nets 89, 5513 um: M2 7 um (0%), M3 3 um (0%), M4 19 um (0%), M5 395 um (7%), M6 2881 um (52%), M7 2207 um (40%)
     clock_layers: leaf nets 424, 13481 um: M2 1563 um (12%), M3 4259 um (32%), M4 4103 um (30%), M5 2132 um (16%), M6 755 um (6%), M7 669 um (5%)

  The trunks keep to M5 to M7, but the leaf nets, which the router's clock
  layer range leaves out, lie 74% on M2 to M4: the plan's clock nets on M5
  to M7 are not met for the leaves. No sign-off check reads the layers of
  clock wires; skew (14.3 ps) and the clock slew limit are met as routed.

Own checks
----------

``make signoff`` then ran the project's own checks, and the scan shift
stopped before simulating: ``scripts/scan_chains.py`` did not follow a
chain through the port buffer that the clock-tree stage puts in front of
each ``scan_out`` port, and so reported every chain broken after its last
flop (``FAIL: chain 5 has 0 scan inputs on net net8833 after 1384 flops``).
It had only ever read the placed netlist, which has no port buffers. The
script now takes a port's own net as the end of its chain; the checks were
then run again (see ``runs/runs.rst``, row route-2).
