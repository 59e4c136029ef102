Static IR drop: the grid
========================

Before: route-1
---------------

Sign-off's ``ir`` check on route-1 (``signoff run signoff/ssba.toml --only``
with the failed groups, after the stitch fix) read::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.9583 % (at most 1.5), 13.7 mV at u_store.g_bank[4].u_sram.u_ram (126.458, 136.848)
            fail drop/VSS: 1.8517 % (at most 1.5), 13 mV at u_store.g_bank[4].u_sram.u_ram (126.458, 136.464)
            note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 10 pin shapes on M9

Diagnosis
---------

From that run's current and voltage files (``ir/VDD.current.csv``,
``ir/VDD.voltage.csv``):

* Each SRAM draws 4.2 mW (3.0 mW from its Liberty view at the workload's
  activity, plus the 1.2 mW that the specification adds), about 6 mA. The
  largest wire currents (2 to 3.8 mA) ran in the M8 straps next to the M9
  straps and down single M7 straps at x = 73, 95, 181 and 203 um, which
  then fed the SRAM through the core's M6 straps (0.288 um wide, 10.8 um
  apart). Each SRAM was fed through about four thin M6 runs of up to 10 um
  from the nearest M7 strap.
* The worst standard cell was also over the limit: 10.6 mV (1.51%) at a lane
  clock buffer at (106.8, 24.0). With 18 nm M1 and M2 rails, the drop of the
  cells sits mostly on the rails and their single-cut via stacks up to the
  M5 straps, which stood 10.8 um apart.

Grid experiments
----------------

Each grid was built on route-1's routed database in place of its own grid,
with the instance powers of sign-off's route-1 power report, by the method
of ``scripts/ir_estimate.tcl`` (``make ir-estimate IR_GRID=...``; the
experiments ran an earlier form of the same script). The estimate feeds
points along each M9 strap and reads about 0.3 points worse than sign-off
on route-1 (2.26% against 1.96%).

=====  ==========================================================  ==========  ==========
grid   change from route-1's grid                                  VDD         VSS
=====  ==========================================================  ==========  ==========
E      none (the grid rebuilt as it was)                           2.26%       2.28%
A      M8 and M9 straps 10.8 um apart (were 21.6)                  1.54%       1.40%
B      M6 (4.32 um) and M7 (5.4 um) straps over each SRAM          1.82%       1.95%
C      A and B                                                     1.54%       1.42%
D      C, and M7 straps 10.8 um apart (were 21.6)                  1.27%       1.08%
G      D, and M6 straps 0.576 um wide                              1.19%       1.00%
F      D, and M5 straps 5.4 um apart (were 10.8)                   0.66%       0.61%
H      C, and M5 straps 5.4 um apart                               0.91%       0.81%
=====  ==========================================================  ==========  ==========

B alone moved the worst point off the SRAMs (their own drop fell to about
1.3 mV) onto the cells, and only the M5 pitch moved the cells much: the
rails are the cells' bottleneck. H was taken: it meets the limit with room,
adds M8 and M9 straps where no signal routes, and leaves M6 and M7 over the
logic as they were. The M5 straps take about 7% of M5's tracks, against 4%
before.

After: route-2
--------------

The flow of the commit that brought grid H (``flow/settings.tcl``,
``flow/pdn_grid.tcl``) was run from the floorplan on the frozen RTL. The
router again ended with 0 violations, and the flow's extracted setup slack
at SS was +19.4 ps (route-1: +24.7 ps in the same report). Sign-off's
``ir`` check on that layout (``--only ir``) read::

    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row ssba:ir: remove the row
            note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9
    drop/VDD: 0.83629 % (at most 1.5), 5.85 mV at clkbuf_leaf_28_g_lane_1__u_lane__01584_ (111.618, 21.87)
    drop/VSS: 0.76686 % (at most 1.5), 5.37 mV at clkbuf_3_3__f_g_lane_3__u_lane__01302_ (126.738, 74.52)

The pending row was then removed. ``make ir-estimate`` on the same database
read 0.91% and 0.78%.
