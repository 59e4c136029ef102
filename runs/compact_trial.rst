Trial placement of the derivative with 128-word SRAMs
=====================================================

Run compact-trial is the first synthesis and placement of ``ssba_compact``
(release 3.0) on commit 8ca1c42, and it fixed the floorplan. The RTL is the
triply patched copy under ``build/ssba_compact/src`` (record number, SRAM
clock gates, ``fakeram7_128x64`` with address bits [6:0]). ``make
compact-place compact-trial`` ran at the pinned 4 threads in about
5 minutes, with release 1.0's stage scripts and the derivative's settings.

Synthesis
---------

Synthesis at 941 ps, against release 1.1's (run eco1-1's build) and the
grade's:

===================  ================  ===============  ================
figure               ``ssba_eco1``     ``ssba_fast``    ``ssba_compact``
===================  ================  ===============  ================
cells                63,349            66,230           62,928
registers            8,070             8,070            8,070
standard cells       8,517 um2         8,767 um2        8,488 um2
SRAM (Liberty area)  5,504 um2         5,504 um2        2,752 um2
worst slack (est.)   -137.4 ps         -141.4 ps        -68.5 ps
===================  ================  ===============  ================

The derivative carries eight clock gates that release 1.1 does not, and
still has 421 cells and 29 um2 of standard cells fewer, at the plan's
8,520 um2. Synthesis counts the SRAMs at their Liberty area, the floorplan
below at their LEF outline (2,889 um2). The slack is synthesis's own
estimate before any repair, the grade's at its 833 ps. The derivative's
SRAM paths are the same arcs at 941 ps, so the smaller figure comes from
the estimate's wires, which it draws from the smaller outline.

Outline
-------

The floorplan stage sizes the core from the netlist as in release 1.0:

.. code-block:: text

   floorplan: cells 8488.2 um2, macros 2889.2 um2
   floorplan: core 171.720 x 123.120 um, aspect 1.395, utilization 53.81 %
   floorplan: die 176.040 x 127.440 um

The die area is 22,434.5 um2, against the goal of 22,900 um2. The width is
exact in sites and the height is rounded to whole groups of eight rows, so
utilization and aspect both land a little under 54% and 1.4, inside the
floorplan check's 1% and 0.02.

SRAM row and channels
---------------------

The row is flush with the north core edge at y = 103.680 um, four pairs
with bank 2s mirrored (MY) and bank 2s+1 unrotated, slot 0 westmost. With
8 um asked, the channel is 8.046 um (whole sites), so the row is 165.94 um
long in a 171.72 um core, and the gaps between pairs are 1.44 um.

The route stage's global route on the placed database (``make
compact-trial``, ``build/ssba_compact/logs/trial_route.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              507905        155425           30.60%             0 /  0 /  0
   M5              544768         70530           12.95%             0 /  0 /  0
   Total          2930895        613556           20.93%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (118.6, 88.9) (120.8, 91.2) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.

There is no overflow on any layer, so none in or at the foot of any
channel, and the tightest area lies in the logic band 12 um below the row.
The channels stay at release 1.0's 8 um. A narrower channel would not
shrink the outline, which the 54% sets, and it would move the pairs apart
for nothing.

.. image:: ssba_compact_congestion.png

The picture is the open tool's estimated congestion (RUDY) on the placed
DEF (``compact/congestion.tcl``, scaled to 500 pixels). It counts the
SRAMs' own pins and blockages, so the macros show as full, and the foot of
the two inner channels of slots 0 and 2 is the warmest part of the band.

Density and timing
------------------

The placement stage reports the densest 10 um window after scan and repair:

.. code-block:: text

   place: densest 10 um window 61.9 % at (0.000 80.000) um, 0 of 228 windows over 65 %

The derivative's floorplan check (``make compact-placed-floorplan-check``,
rerun on the same placed DEF) leaves filler, decap and tap cells out and
reads 60.5% in the same window, with all 228 windows at most 65%.

Review finding C2 scaled release 1.0's 63.1% to about 64.9%. The trial
gives 61.9%, so neither the regions nor the placer's target density
changed before the outline was fixed.

Placed timing at SS with the scan swap, the eight chains stitched (1,008
or 1,009 flops each), the SRAM gates, 5% OCV and 28 ps uncertainty, ideal
clocks: worst setup slack +40.8 ps, TNS 0. The worst path runs in lane 0's
phasor, as in release 1.0.

Not run here: hold and detailed routing, which follow in run compact-1.
