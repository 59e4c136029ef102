Flow
====

``ssba`` is built by make from its own checkout and the installed tools.
Synthesis writes a flat netlist, and each layout stage then reads the
previous stage's database and writes its own. A stage runs again only when
the checksum over its inputs, scripts and settings changes (a stamp file
beside its output), so a file that is touched but not changed rebuilds
nothing. The layout stages run at four threads (``THREADS`` in the
Makefile), and every release run since release 1.1 has rebuilt the earlier
final DEFs to the same checksums. Build results go to ``build/``, which is
never committed.

The tools page in ``tools/`` ("Tools") says which tool runs each step. The
layout scripts keep to OpenROAD's commands, KLayout streams the GDS and
OpenROAD's GUI draws the pictures offscreen. The platform is read from
``$FLOW_HOME/platforms/asap7`` (``PLATFORM_DIR``).

Configurations
--------------

The main branch builds four configurations, each in a build folder of its
own.

================  =======  ===============================================  ========================
configuration     release  RTL                                              build folder
================  =======  ===============================================  ========================
``ssba``          1.0      ``rtl/``                                         ``build/ssba/``
``ssba_eco1``     1.1      ``rtl/`` with ``eco/record_number_rtl.patch``    ``build/ssba_eco1/``
``ssba_fast``     2.1      as ``ssba_eco1``, then                           ``build/ssba_fast/``
                           ``eco/sram_clock_gate_rtl.patch``
``ssba_compact``  3.0      as ``ssba_fast``, then                           ``build/ssba_compact/``
                           ``compact/sram128_rtl.patch``
================  =======  ===============================================  ========================

Release 1.0's RTL, bench, model and cases stay as they were frozen, and
the two script changes of release 2.1 leave its layout as it was, so make
still rebuilds release-1's database. make applies the
ECO's RTL and test patches to a copy in ``build/ssba_eco1/src/`` and
generates that copy's cases there with its own model. The ECO's synthesis
is the reference for sign-off's ``equiv`` check and is never placed.
Instead, three layout sessions change release-1's routed database
(``build/ssba/5_3_leakage.odb``).

The grade patches that copy once more in ``build/ssba_fast/src/``,
synthesizes it at 833 ps and lays it out in release 1.0's die, core, SRAM
row and pins. Its own floorplan script (``fast/floorplan.tcl``) comes
first, and release 1.0's stage scripts follow with the grade's settings
(``fast/settings.tcl``) and constraints (``constraints/ssba_fast*.sdc``).

The derivative with 128-word SRAMs patches the grade's copy once more in
``build/ssba_compact/src/`` (the SRAM wrapper takes ``fakeram7_128x64``
with address bits [6:0]), synthesizes it at 941 ps with that macro's LEF
and Liberty, and lays it out anew. It runs release 1.0's stage scripts
throughout, the floorplan script included, which sizes the core from the
derivative's own netlist at 54% and 1.4:1. The flow's settings read
``compact/settings.tcl`` last when ``SETTINGS`` names it, and that file
changes only the macro, its LEF and Liberty, and the default constraints
(``constraints/ssba_compact*.sdc``). Without ``SETTINGS`` nothing changes,
and release-1, eco1-1 and fast-2 rebuild to their final DEFs.
Sign-off writes its results to ``build/signoff/<configuration>/``.

Stages
------

The stages of ``ssba`` and their outputs in ``build/ssba/``:

==========================  ===============  ===========================  ==========================================
stage                       target           output                       scripts
==========================  ===============  ===========================  ==========================================
synthesis                   ``synth``        ``1_synth.v``                ``tools/synth.tcl``
floorplan, scan flops in    ``floorplan``    ``2_floorplan.odb``          ``flow/floorplan.tcl``, ``scan_swap.tcl``
power grid                  ``pdn``          ``3_pdn.odb``                ``flow/pdn.tcl``, ``pdn_grid.tcl``
placement and scan stitch   ``place``        ``4_place.odb``              ``flow/place.tcl``, ``scan_stitch.tcl``
clock tree and repair       ``cts``          ``5_1_cts.odb``              ``flow/cts.tcl``
routing                     ``route``        ``5_route.odb``              ``flow/route_*.tcl``
leakage recovery            ``leakage``      ``5_3_leakage.odb``          ``flow/leakage_eco.tcl``
GDS                         ``gds``          ``final/ssba.gds``           ``flow/gds.py``
final views                 ``final``        ``final/ssba.*``             ``flow/picture.tcl``
abstract and models         ``abstract``     ``final/ssba.lef``,          ``flow/abstract.tcl``
                                             ``final/ssba_*.lib``
==========================  ===============  ===========================  ==========================================

Every layout stage reads ``flow/settings.tcl`` and the flow's constraints
(``constraints/ssba.sdc``), and every stage writes its log to
``build/ssba/logs/``.

* The floorplan stage swaps every flop for a scan flop right after the
  floorplan, before the grid and placement see them.
* Placement stitches the eight chains by location and reports the densest
  10 um window against the 65% limit after scan and repair.
* The clock tree uses SLVT clock cells and is repaired at both corners.
* Routing runs in four sessions: guides, repair, wires and timing. The two
  that load no timing views route every clock net, leaves included, on M5
  to M7 (specification, "Clock, reset and test").
* The leakage recovery swaps Vt toward RVT on the routed database and adds
  no wires.
* ``final`` puts the DEF, GDS, netlist, the router's extracted parasitics
  and the picture into ``build/ssba/final/`` and measures the insertion
  delay.

The ECO has its own targets. ``eco-source`` makes the patched copy and its
cases, and ``eco-synth`` synthesizes it. ``eco-edit``
(``6_1_edit.odb``) changes the netlist and places the new cells into fill
gaps, ``eco-route`` (``6_2_route.odb``) routes the changed nets in a
session without timing views, ``eco-timing`` (``6_3_timing.odb``) extracts
and repairs the ECO's own cells, and ``eco-final`` writes the final views.
Its scripts are in ``eco/``.

The grade's targets are ``fast-source`` (the doubly patched copy),
``fast-synth``, ``fast-floorplan``, ``fast-pdn``, ``fast-place``,
``fast-cts``, ``fast-route``, ``fast-leakage`` and ``fast-final``, with the
same outputs in ``build/ssba_fast/``. ``fast-classes`` reports the worst
setup slack by class of path at placement, after the tree and on the final
layout, with the SRAM gate-enable and read classes and the SRAM clock pins'
arrival and slew.

The derivative's targets are ``compact-source``, ``compact-synth``,
``compact-floorplan`` to ``compact-leakage`` and ``compact-final``, with
the same outputs in ``build/ssba_compact/``. ``compact-trial`` runs the
route stage's global route on the placed database and draws the estimated
congestion (``compact/congestion.tcl``), which set the channel width.
``compact-classes`` is the grade's class report, run from a copy in the
build folder that names the derivative's SRAM.

Continuous integration
----------------------

``.ci/run`` installs pytest and NumPy where they are missing and runs
``make ci``. For each configuration that is:

* ``ssba``: the model's checks (``model-test``), sign-off's lock, design,
  bench, coverage and mutants groups (``bench-signoff``), synthesis through
  placement with the placed-design checks (``ci-flow``), the equivalence
  of the placed netlist with the RTL (``equiv``), the early sign-off on
  the placed DEF (``early``) and the floorplan and scan check with its
  self-test (``floorplan-check``).
* ``ssba_eco1``: the patched copy's model checks (``eco-model-test``),
  sign-off's lock, design and bench groups (``eco-bench-signoff``), the
  wrap bench with its self-test, and the record-number cases' self-test.
  Its layout is an ECO on release-1's routed database, which CI does not
  build.
* ``ssba_fast``: sign-off's lock, design and bench groups on the doubly
  patched copy (``fast-bench-signoff``), the grade's synthesis at 833 ps
  through placement with release 1.0's placed-design checks
  (``fast-ci-flow``), the equivalence of its placed netlist with the
  doubly patched RTL (``fast-placed-equiv``), the early sign-off on its
  placed DEF (``fast-early``) and the grade's placed floorplan check with
  its self-test (``fast-placed-floorplan-check``).
* ``ssba_compact``: sign-off's lock, design and bench groups on the triply
  patched copy with the derivative's SRAM model
  (``compact-bench-signoff``), its synthesis at 941 ps through placement
  with release 1.0's placed-design checks (``compact-ci-flow``), the
  equivalence of its placed netlist with the triply patched RTL
  (``compact-placed-equiv``), the early sign-off on its placed DEF
  (``compact-early``) and its placed floorplan checks with their
  self-tests (``compact-placed-floorplan-check``).

Coverage and mutants of the three patched copies, and every check of a
routed layout, run in ``make signoff`` only.

The steps run side by side in one make (``CI_JOBS``, six jobs, with the
layout stages at four threads and each sign-off run at two or four cores),
so that the copies, netlists and DEFs that several steps read are built
once. Every recipe runs through ``scripts/ci_shell.sh``, which notes its
target, start and end in ``build/ci_times.txt``, and ``make ci`` ends with
the table of those times (``scripts/ci_times.py``). The table fails when a
step did not run or a line can't be read.

``ci-flow`` fails when a log shows a constraint that matches nothing, or
when the placed design fails its checks (macro placement, legal placement,
supply pins on a net, clocked registers and timed endpoints).

Sign-off
--------

``make signoff`` runs the sign-off command on ``ssba``'s final layout and
then its own checks, and does the same for the ECO (``eco-signoff``), for
the grade (``fast-signoff``) and for the derivative
(``compact-signoff``). It builds whatever is missing first and
fails if any part fails. ``SIGNOFF_ARGS`` passes options such as
``--release``, ``--record`` or ``-j`` to all four. A release run is
``make signoff SIGNOFF_ARGS="--release -j 8"`` from a clean checkout with
an empty ``build/``, so that ``lock`` is judged. ``make early`` and ``make
fast-early`` run the early sign-off on a placed DEF.

Own checks
----------

The sign-off command does not cover these, so the project checks them
itself. Each check but the clock wiring report has a self-test, which runs
the check on a broken input and passes only when the check fails there.

=======================================  ============================================  ==========================
check                                    ``ssba`` targets                              script
=======================================  ============================================  ==========================
scan shift through every chain           ``scan-sim``, ``scan-sim-selftest``           ``tb/ssba_scan_tb.sv``
four-state reset, no control output      ``reset-sim``, ``reset-sim-netlist``,         ``tb/ssba_reset_tb.sv``
unknown                                  ``reset-sim-selftest``
Vt mix on the final DEF                  ``vt-mix``, ``vt-mix-selftest``               ``scripts/vt_mix.py``
insertion delay at SS                    ``insertion``, ``insertion-selftest``         ``scripts/insertion.tcl``
floorplan and scan targets               ``floorplan-check``                           ``scripts/check_floorplan.py``
clock wiring by layer (a report)         ``clock-layers``                              ``scripts/clock_layers.py``
=======================================  ============================================  ==========================

``make own-checks`` runs them all. The floorplan check holds the placed
design to the utilization and aspect, the SRAM row and its channels, the
pin sides and layers, the routing layers and the eight balanced chains. The
scan simulation takes the chains' lengths from ``scripts/scan_chains.py``.

``eco-own-checks`` runs the same checks on the ECO's netlist and layout,
with the patched RTL for the reset simulation and 16 more flops allowed on
one chain, and adds the record number's wrap bench (``record-wrap`` with
its self-test). ``fast-own-checks`` runs them on the grade with its own
floorplan check (``fast/check_floorplan.py``) against release-1's outline,
which judges the density windows on the placed layout and reports them on
the final one, and with ``fast-sram-clock-check``, which traces each SRAM
clock pin to its own bank's gate. ``compact-own-checks`` runs them on
the derivative with its SRAM model (its range check off in scan shift),
its Liberty view and settings: release 1.0's floorplan check with the
derivative's settings for its own outline, the grade's window check with
the placed DEF as its reference, ``compact/check_sram_clock.py`` (the
grade's SRAM clock check with the 128-word macro) and ``make
compact-model-selftest``. The block is flat, so flat timing across
levels does not apply.

These targets give reports or proofs outside sign-off:

* ``mutant-proofs`` asks the equivalence checker to prove each surviving
  mutant equal to the RTL, and ``mutant-relations`` proves a mutant by
  induction under a relation written beside its patch. Both fail while any
  survivor has no proof, and each has a self-test.
* ``equiv``, ``eco-equiv``, ``fast-equiv`` and ``compact-equiv`` prove a netlist equal to its
  RTL with ``scan_en`` held low and the scan outputs left out. ``equiv``
  takes the placed netlist, as in CI, unless ``EQUIVALENCE_NETLIST`` names
  another, and the others take their configuration's final netlist.
* ``ir-estimate`` is the flow's own static IR estimate for comparing grids.
  Sign-off's ``ir`` check gives the figures of record.
* ``eco-report`` gives the ECO's timing and leakage before and after, and
  ``fast-report`` and ``compact-report`` the cells and leakage recovery of
  the grade and the derivative.
* ``scripts/drc_windows.py`` counts the die windows that DRC draws covered.

Hand-off views
--------------

``make handoff`` gathers the views of all four configurations, each in
its build folder's ``handoff/``, and reads each view back with the open
tools that load it. Pins must match the netlist's ports, and any warning
fails but for the empty boxes of the kit's physical-only cells.
"Integration notes" describes how the chip uses the views.

====================================  =============================================
file                                  view
====================================  =============================================
``ssba.gds``                          routed layout merged with the kit's cell layouts
``ssba.lef``                          abstract
``ssba_slow.lib``, ``ssba_typ.lib``,  timing models at SS, TT and FF
``ssba_fast.lib``
``ssba.v``                            final netlist
``ssba_max.spef``, ``ssba_min.spef``  parasitics for the slow and fast corners
``ssba.sdc``                          constraints in modes ``func`` and ``shift``
====================================  =============================================

``make handoff-selftest`` breaks three views (an abstract pin renamed, a
model pin turned round, constraints that name a port that does not exist)
and must catch each. ``make model-accuracy`` compares each port group's
timing in the models with the block's own port timing. The ECO's and the
grade's and the derivative's views are built the same way
(``eco-handoff``, ``fast-handoff``, ``compact-handoff``), the grade's from
``constraints/ssba_fast_model.sdc`` and ``constraints/ssba_fast_chip.sdc``,
the derivative's from ``constraints/ssba_model.sdc`` and
``constraints/ssba_compact_chip.sdc`` with the 128-word macro's Liberty.

The releases' layout pictures in ``runs/`` are ``final`` pictures
reduced to 640 pixels: ``ssba_route.png`` (route-5, which release-1
reproduces pixel for pixel), ``ssba_eco1_route.png`` (release 1.1),
``ssba_fast_route.png`` (fast-1, release 2.0) and
``ssba_fast_gated_route.png`` (fast-2, release 2.1).
``ssba_compact_route.png`` (compact-1, release 3.0) and
``ssba_compact_congestion.png`` (compact-trial) are reduced to 500
pixels.

Sources
-------

* ``doc/``: the specification, the interface, the design review, the
  integration notes, the release notes and this page.
* ``model/``: the bit-exact NumPy model, its checks, and the generators of
  the constants package and of the bench's cases.
* ``rtl/``: the SystemVerilog RTL, one module per file.
* ``tb/``: the top-level testbench, the scan and reset testbenches and the
  SRAM simulation model.
* ``tests/cases/``: stimulus and expected records generated by the model,
  and the mutant patches with their relations.
* ``constraints/``: the flow's constraints, the sign-off modes ``func`` and
  ``shift``, and the constraints of the block's timing views, for ``ssba``
  for ``ssba_fast`` and for ``ssba_compact``.
* ``flow/``: the stage scripts and the flow's settings.
* ``scripts/``: the own checks, the chain tracing, the IR estimate, the
  clock wiring and DRC window reports, and the hand-off read-back and model
  comparison.
* ``eco/``: the record-number ECO (patches, layout scripts, design file and
  make include) and the SRAM clock-gate patch of the grade.
* ``fast/``: the grade's make include, settings, floorplan script,
  worst-path report, floorplan check, SRAM clock check and design file.
* ``compact/``: the derivative's RTL patch, settings, make includes, SRAM
  model, congestion picture script, SRAM clock check and design file.
* ``signoff/``: the sign-off configurations, the locked limits and the
  pending list.
* ``runs/``: the table of runs and a record of each run that decided
  something.
* ``tools/``: everything that names the synthesis, layout, simulation and
  equivalence tools.
