Integration notes
=================

``ssba`` is a flat hard macro in ASAP7 with one clock, ``clk``, at 941 ps.
The chip holds two copies, one per receive path. Each copy takes the FFT
engine's resource elements on its west edge and sends its records to the
result DMA from its east edge. Ports and their behaviour are specified in
"SSB beam analyzer interface", and the design in "SSB beam analyzer
specification".

The figures below are those of release-1, the release run of release 1.0
on commit d040581 (RTL of commit 23db365, flow of commit 78e7a5b, two
derotation lanes), unless a section names another run. release-1 rebuilt
the layout of route-5 from the sources, and every figure here came out
equal to route-5's. ``make handoff handoff-selftest model-accuracy`` ran on
release-1's database, and their logs are ``build/ssba/logs/handoff.log``,
``build/ssba/logs/handoff_selftest.log`` and
``build/ssba/logs/model_accuracy.log``. ``make handoff`` and ``make
model-accuracy`` print tables that can be pasted here when the layout
changes.

Release 1.1
-----------

Release 1.1 adds the record number in beat 3 bits [63:48] of each record
("SSB beam analyzer interface", "Record") by an ECO on release-1's layout.
Its views have the same names and lie in ``build/ssba_eco1/handoff/``
(``make handoff`` builds both sets). The ports, pins, outline, supply pins,
clock tree above the report unit's leaves and modes are those of release
1.0, so the sections below hold for release 1.1 with these changes, from
run eco1-1 (``runs/eco1.rst``):

* ``res_tready`` also feeds the record counter. Its models ask 221.1 ps of
  setup at SS and 86.4 ps at FF (182.2 and 65.8 ps in release 1.0), and
  give 46.0 and 51.0 ps of hold (61.3 and 58.0 ps). The 470 ps input delay
  of the specification still holds with 21.7 ps of slack at SS (sign-off
  ``slack``).
* Every other port's model figure moved by at most 1.0 ps, and the clock
  insertion by at most 0.1 ps (``make eco-model-accuracy``).
* Chain 2 holds 1,023 flops, and the block 8,070 scan flops (``make
  eco-own-checks``).
* Power on the workload is 56.4 mW at TT (estimate), and the IR drop is
  unchanged (sign-off ``power`` and ``ir``).

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 is the 1.2 GHz grade ``ssba_fast`` of release 1.1's design, for
a chip whose FFT engine, result DMA and both analyzer copies run at
1.2 GHz (833 ps). It drops into release 1.0's place on the chip: the die,
the pin positions, layers and order, the supply straps and the module name
``ssba`` are those of release 1.0, and sign-off's ``frozen`` check holds
the outline, ports, pins and pin order to release-1's final DEF. Its
ports behave as in release 1.1, cycle for cycle. The views have the same
names and lie in ``build/ssba_fast/handoff/`` (``make handoff`` builds all
three sets). The figures below are from run fast-1 (``runs/fast.rst``)
unless a line names the release run.

The chip must change its clock to 833 ps and the block's port budgets.
Each budget D of release 1.0 holds a part F = 90 ps that does not shrink
with the period: the neighbour's clock-to-output at SS (about 50 ps), the
skew between two balanced trees of up to 350 ps under 5% OCV (about
30 ps) and the top-level wire between adjacent blocks (about 10 ps). The
rest scales with the period, D' = F + (D - F) x 833/941:

================================================  ======  ========  ========
ports                                             dir     941 ps    833 ps
================================================  ======  ========  ========
``re_tvalid``, ``re_tdata``, ``re_tuser``,        in      380 ps    347 ps
``re_tlast``
``re_tready``                                     out     420 ps    382 ps
``res_tready``                                    in      470 ps    426 ps
``res_tvalid``, ``res_tdata``, ``res_tlast``      out     470 ps    426 ps
``rst_n``, ``scan_en``, ``scan_in``               in      470 ps    426 ps
``scan_out``                                      out     470 ps    426 ps
================================================  ======  ========  ========

A chip whose neighbour, trees or wires differ puts its own F into the same
rule, in its copy of ``constraints/ssba_fast_chip.sdc``. Shift stays at
5.0 ns with 40% each way. Other changes against release 1.1:

* The models ask 170.7 ps of setup at ``res_tready`` at SS (221.1 ps in
  release 1.1) and give ``res_*`` a clock to output of 481.4 ps from the
  ``clk`` pin, insertion included (``make fast-model-accuracy``).
* Insertion from the rising edge at ``clk`` with no derate is 142.1 to
  167.9 ps at SS and 93.2 to 115.1 ps at FF (block, OpenSTA), against
  145.5 to 176.4 and 92.5 to 118.0 ps for release 1.0. With the block's
  own constraints at SS every clock pin lies between 176.1 and 192.6 ps
  (``make fast-own-checks``), and the port registers within 8.4 ps of
  the mean arrival (sign-off ``clocks``).
* On the hand-off views the block's constraints give +15.0 ps of setup
  and +27.6 ps of hold in ``func`` at SS, and +10.7 ps of hold in
  ``shift`` at FF.
* Power on the workload is 64.5 mW at TT (estimate, 37.8 mW of it the
  SRAMs' stated 1.36 mW each), and the static IR drop 1.02% on VDD and
  0.89% on VSS over the M9 straps, with the grid unchanged.
* Leakage at TT 25 C is 88.5 uW for the standard cells (65.3 uW in release
  1.1), since 33% of the cells stay LVT or SLVT.

Release 2.1: SRAM clock gating of the grade
-------------------------------------------

Release 2.1 replaces release 2.0's ``ssba_fast`` in the same place. The
ports, pin positions, layers and order, the outline, the supply straps,
the budgets of release 2.0 and every port's cycle behaviour are unchanged,
and sign-off's ``frozen`` check holds them to release-1's final DEF as
before. Inside, each SRAM bank's clock runs only in the cycles that the
bank is read or written (specification, "SRAM clock gating (release
2.1)"). What the chip sees change is power and the timing views, which must
be taken again from ``build/ssba_fast/handoff/``. The figures are from run
fast-2 (``runs/fast_gating.rst``).

* Power on the workload is 41.4 mW at TT (release 2.0: 64.5 mW), an
  estimate that rests on the SRAM's view. The SRAMs' part is 15.1 mW
  (37.8 mW). The static IR drop is 0.95% on VDD and 0.89% on VSS.
* In shift every bank is clocked as in release 2.0, so the chip's test
  power during scan is release 2.0's.
* The models ask 161.1 ps of setup at ``res_tready`` at SS (170.7 ps in
  release 2.0) and give ``res_*`` a clock to output of 465.1 ps from the
  ``clk`` pin (481.4 ps).
* Insertion from the rising edge at ``clk`` with no derate is 145.0 to
  173.2 ps at SS and 93.1 to 119.7 ps at FF (block, OpenSTA), against
  142.1 to 167.9 and 93.2 to 115.1 ps in release 2.0. The chip's balance
  of the two analyzer copies against the FFT engine moves by about 5 ps.
* On the hand-off views the block's constraints give +15.5 ps of setup
  and +27.6 ps of hold in ``func`` at SS, and +12.1 ps of hold in
  ``shift`` at FF.

Release 3.0: the derivative with 128-word SRAMs
------------------------------------------------

Release 3.0 is ``ssba_compact``, for a chip that places two analyzers and
wants the smallest block. Its ports, their names, directions, budgets and
cycle behaviour, the modes, the module name ``ssba``, the pin sides and the
pin order are those of release 2.1's ``ssba_fast`` at release 1.0's clock
of 941 ps, with release 1.0's port budgets (380 ps ``re_*`` in, 420 ps
``re_tready`` out, 470 ps elsewhere; shift at 5.0 ns). The outline and the
pin positions are new, so the block is not a drop-in for release 1.0 and
the chip takes a new abstract, new timing views and a new supply strap
pattern. The views lie in ``build/ssba_compact/handoff/`` (``make
handoff`` builds all four sets) and have the same names. The figures are
from run compact-1 (``runs/compact_signoff.rst``).

* Outline: 176.040 x 127.440 um (abstract ``SIZE 176.04 BY 127.44``,
  22,434.5 um2, against release 1.0's 195.426 x 140.400 um), origin at the
  lower left corner, the eight SRAMs in one row along the north edge, no
  pins on that edge.
* Pins: west 133 (``rst_n`` at 4.140 um, the stream above it up to
  ``re_tvalid`` at 97.680 um, M4 and M6 alternating, 0.652 to 2.016 um
  apart); east 67 (``res_tdata[0]`` at 6.156 um up to ``res_tvalid`` at
  97.692 um, M4 and M6 alternating); south 18 on M5 from 7.548 to
  168.492 um, ``clk`` at 87.996 um and ``scan_en`` at 92.028 um. The order
  along each edge is release 1.0's.
* Supply: 16 VDD straps (centres 10.360 to 172.360 um) and 16 VSS straps
  (7.560 to 169.560 um) on M9, 1.6 um wide, at 10.8 um, north to south
  over the core. The abstract obstructs M1 to M9 over the outline.
* Power on the workload is 35.4 mW at TT (estimate; 13.4 mW the SRAMs),
  about 51 mA at 0.7 V. The static IR drop is 0.86% on VDD and 0.77% on
  VSS with ideal supplies on the M9 pins, against the block's 1.5%.
* Insertion from the rising edge at ``clk`` with no derate is 142.8 to
  175.8 ps at SS and 93.0 to 122.0 ps at FF (block, OpenSTA), against
  release 1.0's 145.5 to 176.4 and 92.5 to 118.0 ps. With the block's own
  constraints at SS every clock pin lies between 180.2 and 203.6 ps
  (``make compact-own-checks``), and the port registers within 9.6 ps of
  the mean arrival (sign-off ``clocks``).
* The models ask 233.7 ps of setup at ``res_tready`` at SS (release 1.0:
  182.8 ps) and give ``res_*`` a clock to output of 512.7 ps (523.6 ps)
  and ``re_tready`` 363.0 ps (346.9 ps), insertion included (``make
  compact-model-accuracy``). The 470 ps input delay on ``res_tready``
  holds with 15.3 ps of slack at SS, the block's worst setup path.
* On the hand-off views the block's constraints give +12.3 ps of setup and
  +24.3 ps of hold in ``func`` at SS, and +12.6 ps of hold in ``shift`` at
  FF.
* Scan: eight chains of 1,008 (chains 0 and 4, not inverting) or 1,009
  flops (inverting), 8,070 scan flops. Every SRAM clock gate passes the
  clock while ``scan_en`` is high, as in release 2.1.
* Each SRAM is a ``fakeram7_128x64``, an empty cell in the GDS like the
  256-word macro, with the same typical-only timing view, so the notes in
  "What the views leave out" hold with its name.

Views
-----

``make handoff`` writes every view into ``build/ssba/handoff/`` and reads
each back once with the open tool that loads it at the chip.

===================  ==========================================  ======================
file                 content                                     read back by
===================  ==========================================  ======================
``ssba.gds``         routed layout merged with the kit's cell    KLayout
                     layouts, filler and decap cells included
``ssba.lef``         abstract: outline, pins, obstructions       OpenROAD
``ssba_slow.lib``    timing model at SS, 0.63 V, 100 C           OpenSTA
``ssba_typ.lib``     timing model at TT, 0.70 V, 25 C            OpenSTA
``ssba_fast.lib``    timing model at FF, 0.77 V, 0 C             OpenSTA
``ssba.v``           final netlist, proved equal to the RTL      OpenSTA
                     (release-1, ``make equiv``) and to the
                     synthesized netlist (sign-off ``equiv``)
``ssba_max.spef``    parasitics for the slow corner              OpenSTA, with SS cells
``ssba_min.spef``    parasitics for the fast corner              OpenSTA, with FF cells
``ssba.sdc``         the block's constraints, modes ``func``     OpenSTA, ``func`` at SS
                     and ``shift``                               and ``shift`` at FF
===================  ==========================================  ======================

The read-back holds the pins of the abstract, the three models and the GDS
labels to the netlist's 218 ports, by name and direction. It fails on any
warning, except that the timer reads the kit's 22 filler, decap and tap
masters as empty boxes. Each GDS label lies on its abstract pin's layer,
inside its pin shape. ``make handoff-selftest`` renames an abstract pin,
turns a model pin round and names a missing port in the constraints, and
each fault is caught.

Outline and pins
----------------

The outline is a rectangle of 195.426 x 140.400 um with its origin at the
lower left corner (abstract ``SIZE 195.426 BY 140.4``, class ``BLOCK``). The
GDS top cell ``ssba`` spans exactly that box. There are no pins on the north
edge, where the eight SRAMs stand in a row.

Pins are 24 nm wide on the die edge. Positions are the pin centres along
the edge, in um from the south (west and east edges) or the west (south
edge).

=====  ====  ===============  ==================================  =====================================
edge   pins  layers           order                               position and pitch
=====  ====  ===============  ==================================  =====================================
west   133   M4 67, M6 66     ``rst_n``, ``re_tdata[0:127]``,     ``rst_n`` at 4.140, the stream above
                              ``re_tlast``, ``re_tready``,        it up to 90.256 (``re_tvalid``),
                              ``re_tuser``, ``re_tvalid``         layers alternating, 0.596 to 2.016
                                                                  apart, 1.248 to 2.016 on one layer
east   67    M4 34, M6 33     ``res_tdata[0:63]``,                6.156 to 90.252 (``res_tvalid``),
                              ``res_tlast``, ``res_tready``,      layers alternating, 1.220 to 1.324
                              ``res_tvalid``                      apart, 2.496 to 2.592 on one layer
south  18    M5               ``scan_in[0]``, ``scan_out[0]`` to  8.124 to 187.308; ``clk`` at 97.692,
                              ``scan_in[3]``, ``scan_out[3]``,    ``scan_en`` at 101.724
                              ``clk``, ``scan_en``, then chains
                              4 to 7 alike
=====  ====  ===============  ==================================  =====================================

Source: release-1, ``make handoff``.

Placement at the chip
---------------------

Each receive path gets its own copy. Only the orientations ``N`` (R0) and
``FS`` (mirrored about the x axis) keep the RE stream on the west edge and
the results on the east. ``FS`` moves ``clk`` and the scan pins to the
north edge and the SRAM row to the south, and reverses the order of the
west and east pins. The M9 supply straps run north to south, so their x
positions are the same in both orientations. The chip may route nothing
over the block on M1 to M7. The abstract obstructs M1 to M9 over the whole
outline, because the block's own grid occupies M8 and M9.

Clock
-----

``clk`` enters at the middle of the south edge on M5. The tree is built
from SLVT buffers and reaches every flop and the clock pin of every SRAM.
Insertion delay is counted from the rising edge at ``clk`` to the register
clock pins, with no derate and an ideal edge at the pin:

======  =========  ==========  ========================
corner  earliest   latest      latest less earliest
======  =========  ==========  ========================
SS      145.5 ps   176.4 ps    30.9 ps
FF      92.5 ps    118.0 ps    25.5 ps
======  =========  ==========  ========================

Source: release-1, ``make model-accuracy`` (block, OpenSTA). The earliest
figure is an early arrival and the latest a late one, so their difference
is wider than the skew between pins. The timing models give the same
insertion in their ``min_clock_tree_path`` and ``max_clock_tree_path``
groups, to within 0.1 ps. OpenSTA does not use these groups in its clock
reports (it shows no latency at the block's ``clk`` pin), so the chip's
clock tree must be given these figures to balance the block with the FFT
engine and the result DMA.

With the block's own constraints at SS (5% OCV, the specification's driver
on ``clk``), every clock pin lies between 190.3 and 212.5 ps, mean 200.3 ps,
a skew of 22.3 ps against the 40 ps target, and the specification's limit
of 350 ps holds (release-1, ``make insertion``). The registers on port paths
lie within 4.9 ps of the mean arrival (release-1, sign-off ``clocks``,
``port_skew/func/SS/clk``).

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The chip must
synchronise it to the block's clock and hold it low for at least 4 cycles.
It has the shared input budget of 470 ps. ``re_tready`` and ``res_tvalid``
are cleared at edge 2 of a reset (edge 1 is the first edge that samples
``rst_n`` low), so each stream can still transfer a beat at edges 1 and 2;
the interface document, section "Reset", gives what becomes of that beat,
each edge and the time between resets. A reset drops the SSB being
ingested, any SSB being measured and every filled slot, and it cuts off a
record half sent. The result DMA must therefore be reset with the block.
The SRAM contents are not cleared, and they are rewritten before they are
read.

Port budgets and timing views
-----------------------------

The specification's budgets count from the mean clock arrival at the
block's registers, and assume a ``BUFx4_ASAP7_75t_R`` driving every input
and a load of 10 fF on every output.

================================================  ======  ===============  ===========
ports                                             dir     budget, func     budget, shift
================================================  ======  ===============  ===========
``re_tvalid``, ``re_tdata``, ``re_tuser``,        in      380 ps           2,000 ps
``re_tlast``
``re_tready``                                     out     420 ps           2,000 ps
``res_tready``                                    in      470 ps           2,000 ps
``res_tvalid``, ``res_tdata``, ``res_tlast``      out     470 ps           2,000 ps
``rst_n``, ``scan_en``, ``scan_in``               in      470 ps           2,000 ps
``scan_out``                                      out     470 ps           2,000 ps
================================================  ======  ===============  ===========

``ssba.sdc`` holds these budgets for timing the block alone from the
netlist and parasitics. It is ``constraints/ssba_chip.sdc`` with the
reference register written in by ``flow/chip_sdc.tcl``: the register clock
pin that sign-off's port budgets count from on this layout, so the file
needs no sign-off helper. It reads in mode ``func`` unless ``ssba_mode`` is
set to ``shift`` first. It carries the variation of the specification: 5%
OCV on cells and nets, 10% on the SRAM's arcs (its view is typical only),
and clock uncertainty of 28 ps for setup and 8 ps for hold.

The Liberty models hold none of this. They were written from the clock
alone, with no budget, driver, load or derate, so their arcs count from the
block's ``clk`` pin, insertion included, and are tables of slew and load.
The chip applies its own budgets, drivers and derates to them. On the
hand-off views, the block's constraints give:

=====================================  ==========  ==========
check                                  setup       hold
=====================================  ==========  ==========
``func``, SS, ``ssba_max.spef``        +15.33 ps   +27.37 ps
``shift``, FF, ``ssba_min.spef``       +4509.16    +12.99 ps
=====================================  ==========  ==========

Source: release-1, ``make handoff``. Sign-off read +22.5 ps of setup at SS
and +8.3 ps of hold at FF on the same layout (release-1,
``runs/release_signoff.rst``) with its own extraction. The hand-off
parasitics are the router's extraction, which the flow also reads about
7 ps worse on the worst path (+15.0 ps after the leakage ECO, release-1,
``build/ssba/logs/5_3_leakage.log``).

The kit has one extraction rule set, correlated at its nominal corner, so
``ssba_max.spef`` and ``ssba_min.spef`` are extracted from the same rules in
sessions of their own and hold the same parasitics. Sign-off treats ASAP7
alike. The RC spread is left to the chip's derates.

Timing model accuracy
---------------------

Each port group's arcs in the SS and FF models were compared with the
block's own timing at the same ports, on the final netlist with the
parasitics of the same corner. Both sides were timed under the same
conditions: an ideal clock edge at ``clk``, the specification's driver on
every other input, 10 fF on every output, zero port delays and no derate or
uncertainty, so that a slack reads as the port's requirement. The block
was timed by OpenSTA and by the router's timer, and the models, each in a
wrapper of its own, by OpenSTA. Each figure is the worst of the group. The
pessimism is the model's figure less the block's, per port, signed so that a
positive value is on the safe side, and the range covers every port of the
group. On the ``clk`` rows it is the plain difference.

======  =============  ======================  =======  ======  =====  =============  ============
corner  ports          figure                  OpenSTA  router  model  pessimism      pessimism
                                                                       vs OpenSTA     vs router
======  =============  ======================  =======  ======  =====  =============  ============
SS      ``re_*`` in    setup                   295.4    295.8   296.0  0.0 to 11.8    0.0 to 0.3
SS      ``re_*`` in    hold                    71.7     72.4    72.4   -0.3 to 17.1   -0.3 to -0.0
SS      res_tready     setup                   182.2    182.4   182.8  0.6            0.4
SS      res_tready     hold                    61.3     61.3    61.0   -0.3           -0.3
SS      rst_n          setup                   0.6      0.5     0.6    0.0            0.0
SS      rst_n          hold                    40.9     40.9    40.9   0.0            -0.0
SS      re_tready      clock to output, late   346.5    346.6   346.9  0.4            0.4
SS      re_tready      clock to output, early  321.3    321.3   321.3  -0.0           0.0
SS      ``res_*`` out  clock to output, late   522.9    523.0   523.6  0.4 to 0.8     0.4 to 0.7
SS      ``res_*`` out  clock to output, early  313.0    313.1   313.1  -0.3 to 0.2    -0.0 to 0.3
SS      clk            insertion, latest       176.4    176.5   176.5  0.1            0.0
SS      clk            insertion, earliest     145.5    145.5   145.5  0.0            0.0
FF      ``re_*`` in    setup                   141.5    141.7   141.9  0.0 to 6.0     0.0 to 0.2
FF      ``re_*`` in    hold                    65.7     66.0    66.0   -0.2 to 9.1    -0.2 to -0.0
FF      res_tready     setup                   65.8     68.0    68.3   2.5            0.2
FF      res_tready     hold                    58.0     58.1    57.8   -0.2           -0.2
FF      rst_n          setup                   -28.3    -28.3   -28.2  0.0            0.0
FF      rst_n          hold                    55.1     55.2    55.1   0.0            -0.0
FF      re_tready      clock to output, late   194.0    194.0   194.3  0.3            0.2
FF      re_tready      clock to output, early  184.5    184.5   184.5  -0.0           -0.0
FF      ``res_*`` out  clock to output, late   274.2    274.2   274.6  0.2 to 0.5     0.2 to 0.4
FF      ``res_*`` out  clock to output, early  180.1    180.1   180.1  -0.1 to 0.2    -0.0 to 0.2
FF      clk            insertion, latest       118.0    118.0   118.0  0.0            0.0
FF      clk            insertion, earliest     92.5     92.6    92.6   0.1            0.0
======  =============  ======================  =======  ======  =====  =============  ============

All figures in ps. Source: release-1, ``make model-accuracy``.

Every model arc lies within 0.7 ps of the router's timer, which wrote the
models, and no arc is more than 0.3 ps optimistic against either timer.
Against OpenSTA the RE stream's inputs read up to 11.8 ps more setup and
17.1 ps more hold at SS (6.0 and 9.1 ps at FF), and ``res_tready`` reads
2.5 ps more setup at FF. These are differences between the two timers, not
errors of the model. The per-port logs of the same run
(``build/ssba/accuracy/``) place every RE stream difference above 2 ps on
the bits of ``re_tdata`` that carry the configuration fields (bits 0 to 9,
16 to 18 and 24 to 29), and at FF also on ``re_tlast``. The largest are
``re_tdata[5]`` in setup and ``re_tdata[17]`` in hold. No path report was
made on release-1, so the gates behind them are not named here. Every one
of these differences is on the safe side, so the models are kept as written. At the
chip, the setup and hold margins of the RE stream read up to 17 ps worse on
the models than flat timing in OpenSTA would show.

Power
-----

The supply pins are the M9 straps, 1.6 um wide and running north to south
over the full height of the core:

=====  ======  ==================================  =======
net    straps  centres                             pitch
=====  ======  ==================================  =======
VDD    17      10.360 to 183.160 um                10.8 um
VSS    18      7.560 to 191.160 um                 10.8 um
=====  ======  ==================================  =======

Source: release-1, ``make handoff``. The chip joins them with M9 straps at the
same x positions, or through V9 from the layer above, on the 10.8 um pitch
of each net.

Static IR drop is shared between the levels, because their drops add. Of the
3% per rail that the requirements allow, the block takes 1.5% and the chip's
grid the other 1.5%, measured to the block's M9 pins. The block's own drop,
with ideal supplies on its M9 pins, is 0.86% on VDD and 0.80% on VSS, with
each SRAM at its Liberty power plus 1.2 mW (release-1, sign-off ``ir``). The
block draws 56.3 mW at TT on the bench's sustained workload (release-1,
sign-off ``power``), about 80 mA at 0.7 V. Both figures rest on the SRAM's
typical-only view and are estimates.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 and 4
hold 1,006 flops each and do not invert, and chains 1 to 3 and 5 to 7 hold
1,007 flops each and invert, 8,054 scan flops in all (release-1, ``make
scan-sim`` on the final netlist, which shifted every chain without error). ``scan_en`` must be held
low in functional operation. The chains shift at 200 MHz (5.0 ns) with
``scan_en`` high, and capture uses the functional timing. Every clock gate
passes the clock while ``scan_en`` is high.

What the views leave out
------------------------

* The SRAM ``fakeram_256x64`` has no layout in the kit. It is an empty cell
  in the GDS and a black box in DRC and LVS.
* The SRAM's timing view is typical only. Its arcs carry a 10% derate in the
  block's constraints, and every figure that rests on it (paths through the
  SRAM, power, IR drop) is an estimate.
* ``ssba_max.spef`` and ``ssba_min.spef`` come from one rule set and are
  equal.
* The timing models carry no derate, budget, driver or load, and their clock
  tree path groups are not used by OpenSTA.
* The abstract has no antenna figures for the pins.
* The netlist holds filler, decap and tap cells, which have no timing view,
  and 237 unused outputs (adder carries and the like) whose nets have no
  parasitics because they have no load.
