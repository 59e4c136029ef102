Placement at 941 ps
===================

The floorplan holds the eight SRAMs in one row at the north edge, in MY/R0
pairs facing 8 um channels, and leaves the logic a band of about 118 um
below them. The core is 218.7 x 155.5 um (aspect 1.406) at 54.25% starting
utilization (12,834 um2 of cells and 5,618 um2 of SRAM). Timing is at SS with
scan flops, clock gates, 5% OCV and 28 ps of uncertainty, on ideal clocks.

place-1 (commit 0e5ad9c)
------------------------

Placement without timing repair reached -50.0 ps WNS and -1,718 ps TNS. The
worst paths were two families::

   Startpoint: u_store.read_even[54]   Endpoint: g_lane[1].u_lane.product_qc[23]   -50.01
   Startpoint: u_seq.u_cordic.work_x[0] Endpoint: u_seq.u_cordic.work_x[30]       -49.66

The store's read register sat near the SRAM row while its loads, the lanes'
first multipliers, sat in the middle of the band, so one cycle carried the
wire and a 16x16 multiply. The CORDIC chained two micro-rotations a cycle,
each a variable shift and a 34-bit add.

Fix (commit 1856e16): the read registers moved into the lanes beside the
multipliers, with the same latency, and the CORDIC takes one micro-rotation
a cycle (23 cycles a vectoring, which the residual pass hides; the workload
went from 883 to 888 cycles per SSB).

place-2 (commit 1856e16)
------------------------

Both families were gone. WNS was -51.4 ps and TNS fell to -860 ps, now on the
lanes' second-level multipliers and accumulators::

   Startpoint: g_lane[0].u_lane.right[3][17]  Endpoint: g_lane[0].u_lane.product[3][31]     -51.42
   Startpoint: g_lane[0].u_lane.product[1][34] Endpoint: g_lane[0].u_lane.accumulator[4][46] -47.19

The placer also left four 10 um windows above 65% (densest 67.5%) at a
target density of 0.60.

These are local paths of a 19x19 multiply and a three-input 48-bit add, which
sizing and Vt choice mend without more pipeline stages (the lane already
uses nine of its ten cycles). Fix (commit 2ccf40f): slew and setup repair
after detailed placement, and a target density of 0.57.

place-3 (commit 2ccf40f)
------------------------

=========================  =======  =======  =======
figure                     place-1  place-2  place-3
=========================  =======  =======  =======
WNS (ps)                   -50.0    -51.4    +31.7
TNS (ps)                   -1,718   -860     0
densest 10 um window       64.7%    67.5%    62.8%
windows over 65%           0        4        0
placer overflow            0.100    0.099    0.099
standard cells             --       --       101,145
=========================  =======  =======  =======

Repair resized most cells by Vt and size and added 703 buffers. The placed
mix is 55.6% RVT, 35.4% LVT and 9.0% SLVT. The early sign-off run on the
placed DEF passed lock, placement (taps), sdc, constrained and exceptions,
and the equivalence check proved the placed, stitched netlist equal to the
RTL with ``scan_en`` held low::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed

The equivalence check's verdict line is kept in ``tools/log_excerpts.rst``.

Not run: global routing (routing overflow), the clock tree, hold and the
fast corner.
