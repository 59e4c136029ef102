Trial synthesis and the lane count
==================================

Synthesis of the full RTL at SS with all three Vt open, registers kept under
their RTL names and every unit kept as a module (``make synth``, table from
``build/ssba/synth/cells_by_unit.txt``). The slack column is the synthesis
tool's own estimate with ideal clocks and fan-out wires, before any repair.

Run synth-1 (commit 0e5ad9c):

=============  ======  ========  ======  ==========
unit           cells   um2       flops   slack (ps)
=============  ======  ========  ======  ==========
ingest         1,519   216.0     391     +112
store          741     104.4     131     +314
refgen         5,054   756.9     1,106   -104
lane 0         17,423  2,269.1   1,563   -115
lane 1         17,169  2,241.9   1,519   -127
lane 2         13,690  1,761.5   1,279   -165
lane 3         13,497  1,740.7   1,237   -146
search         12,255  1,745.8   1,545   -125
seq (CORDIC)   15,316  1,964.1   2,005   -133
report         969     142.2     275     +26
reset, top     66      7.7       11
total          97,699  12,950.3  11,062
=============  ======  ========  ======  ==========

Run after commit 1856e16 (read registers in the lanes, one CORDIC
micro-rotation a cycle, 48-bit search sums): 96,434 cells, 12,834 um2, 11,071
flops, and the tool's estimate misses the clock by 51 ps instead of 121.

Lanes 0 and 1 carry the cross products and are about 3,700 cells larger than
lanes 2 and 3. Each lane holds two phasor lookups of about 1,900 cells, twelve
multipliers of 600 to 800 cells and eight 48-bit accumulators.

Decision at four lanes
----------------------

This decision was taken against the goal of 1,000 cycles per SSB that then
held, and is replaced by the two-lane decision below.

``LANES`` stays at 4. At two lanes the block would come to about 62,000
cells, nearer the planned 50,000, but a pass would take twice the cycles and
an SSB about 1,700 cycles, beyond the specification's goal of 1,000 cycles
per SSB (``bench_ssb_cycles``), which holds at four lanes. The lane count
that meets the goal gives about 97,000 cells, so the planned size is
corrected to about 100,000 cells rather than the design cut. The
specification's limits already plan 100,000 cells.

The search unit (12,300 cells against 4,000 planned) and the sequencer with
the CORDIC (13,400 to 15,300 against 5,000) were also budgeted low: the
search holds sixteen 48-bit correlators with their adders, and the
sequencer sums eight 48-bit accumulators from four lanes and forms the gain.

Two lanes
---------

The specification's goal now scales with the lane count (at most 2,000
cycles per SSB at two lanes), and two lanes come nearest the planned 50,000
cells. Both remaining lanes carry the cross products, so the two that go are
the smaller lanes 2 and 3 of the four-lane table. Run synth-2 (``make synth``
on commit 23db365, two-lane RTL, same script and libraries), table from
``build/ssba/synth/cells_by_unit.txt``:

=============  ======  ========  =====  ==========
unit           cells   um2       flops  slack (ps)
=============  ======  ========  =====  ==========
ingest         1,511   216.4     391    +130
store          368     46.0      3      +336
refgen         4,862   738.9     1,072  -55
lane 0         17,720  2,309.8   1,667  -74
lane 1         17,636  2,289.4   1,587  -84
search         9,553   1,361.6   1,437  -118
seq (CORDIC)   10,174  1,362.5   1,614  -64
report         971     142.2     275    +57
reset, top     28      3.7       8
total          62,823  8,470.4   8,054
=============  ======  ========  =====  ==========

The slack column is the per-unit estimate before the tool's own repair; its
whole-design estimate after repair meets the clock by 0.3 ps
(``build/ssba/synth/estimate.txt``).

Against the four-lane table of run synth-1 above: lanes 2 and 3 (27,187
cells) are gone; the search unit is 2,700 cells smaller, as each correlator
now adds two lane terms a cycle instead of four; the sequencer is 5,100 cells
smaller, as it adds two lanes' sums once instead of two pairs and keeps no
registered copy of the correlation sum; the store is 373 cells smaller with
one read mux. Each lane grew by 300 to 470 cells for its two-cycle slope
partner and one-cycle cross partner registers. Part of these differences
predates the two-lane change (commit 1856e16 also changed the lanes, the
search and the CORDIC).
The block comes to 62,823 cells, so the planned size is corrected to about
63,000 cells; the plan's estimate was about 67,000.

The largest lane (lane 0, 17,720 cells, 2,310 um2) sets the lane area. The
floorplan has no per-unit regions: the placer spreads each unit freely, and
the placement check holds every 10 um window at 65% or less
(``runs/placement.rst``).
