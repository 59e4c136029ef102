Release notes
=============

This release candidate of ``ssba`` is the layout of route-5: the RTL of
commit 23db365 with the flow of commit 78e7a5b, two derotation lanes, on a
die of 195.426 x 140.400 um.

Views
-----

``make handoff`` builds the views into ``build/ssba/handoff/`` and reads
each back. "Integration notes" describes them and how the chip uses them.

* ``ssba.gds``, the routed layout merged with the kit's cell layouts
* ``ssba.lef``, the abstract
* ``ssba_slow.lib``, ``ssba_typ.lib`` and ``ssba_fast.lib``, timing models at
  SS, TT and FF
* ``ssba.v``, the final netlist, proved equal to the synthesized netlist
* ``ssba_max.spef`` and ``ssba_min.spef``, parasitics for the slow and fast
  corners
* ``ssba.sdc``, the block's constraints in modes ``func`` and ``shift``

On route-5 every view read back without a warning, and its pins matched the
netlist's 218 ports (``make handoff`` with the scripts of commit 51d8bf4).

Sign-off
--------

The whole sign-off run on route-5 ended in **SIGNOFF PASS**, with 28 checks
passed and none open, setup +22.5 ps at SS and hold +8.3 ps at FF (+27.0 ps
at SS). It ran in the project's own checkout, so ``lock`` was judged. The
project's own checks (scan shift, four-state reset, Vt mix, insertion delay,
the floorplan check and their self-tests) passed in the same ``make
signoff``. The run and its excerpts are in ``runs/lanes2_signoff.rst``, and
its figures in ``runs/signoff.csv``.

Pending
-------

``signoff/pending`` is empty. These items stay open:

* The run wrote its figures to ``runs/signoff.csv`` and compared none, so
  no second whole sign-off run has yet been held to the record of route-5.
* DRC ran on 60 of the die's 300 windows in the whole run; with seven more
  draws on the same GDS, at least 187 of the 300 windows were checked
  (``runs/drc_draws.rst``), and the other 112 or 113 were not.
* Sign-off's ``rtl`` check proved 6,860 of 8,054 registers' next states and
  rests the rest on 64 random runs of 20,000 cycles. Its ``equiv`` check
  proved the final netlist equal to the synthesized netlist, and ``make
  equiv`` proved it equivalent to the RTL with scan enable held low (route-5,
  verdict in ``tools/log_excerpts.rst``).
* Seven mutants survive in the whole run (``runs/mutants.rst``): the
  reference generator's ``pss_word`` stuck at 1, bit 3 of the sequencer's
  ``pass_age``, ingest's FILLING state, the reset constant of the search's
  ``score_hypothesis``, lane 0's reset for its ``seg_start`` and for lane
  1's ``last``, and the reset value of the sequencer's ``power_busy``.

Known limitations
-----------------

* The SRAM ``fakeram_256x64`` has no layout in the kit. It is an empty cell
  in the GDS and a black box in DRC and LVS, and its timing view is typical
  only, so paths through it, the power (56.3 mW at TT on the workload) and
  the IR drop (0.86% on VDD, 0.80% on VSS) are estimates (route-5, sign-off
  ``power`` and ``ir``).
* The kit has one extraction rule set, so the maximum and minimum
  parasitics are equal, and the RC spread is left to the chip's derates.
* The timing models are written by the router's timer. OpenSTA reads the
  RE stream's inputs up to 11.8 ps less setup and 17.1 ps less hold at SS
  than the models give (route-5, ``make model-accuracy``), which is on the
  safe side.
* The hand-off parasitics read about 7 ps more pessimistic on the worst
  setup path than sign-off's own extraction (+15.3 against +22.5 ps on
  route-5, ``make handoff`` and sign-off ``slack``).
* OpenSTA does not use the models' clock tree path groups, so the chip's
  tree must be given the insertion delay from "Integration notes".
* Hold at FF (+8.3 ps on route-5, sign-off ``slack``) is the thinnest
  margin.
* Sign-off's routing check holds clock nets to the LEF's spacing, not to
  their double-spacing rule.
* A boosted PSS raises the reported EVM, since one gain serves all REs (see
  the specification, "Reference sequences").
