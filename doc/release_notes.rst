Release notes
=============

This release candidate of ``ssba`` is the layout of route-3: the RTL of
commit c739c38 with the flow of commit c509656, four derotation lanes, on a
die of 223.02 x 159.84 um.

Views
-----

``make handoff`` builds the views into ``build/ssba/handoff/`` and reads
each back. "Integration notes" describes them and how the chip uses them.

* ``ssba.gds``, the routed layout merged with the kit's cell layouts
* ``ssba.lef``, the abstract
* ``ssba_slow.lib``, ``ssba_typ.lib`` and ``ssba_fast.lib``, timing models at
  SS, TT and FF
* ``ssba.v``, the final netlist, proved equal to the RTL
* ``ssba_max.spef`` and ``ssba_min.spef``, parasitics for the slow and fast
  corners
* ``ssba.sdc``, the block's constraints in modes ``func`` and ``shift``

On route-3 every view read back without a warning, and its pins matched the
netlist's 218 ports (``make handoff`` with the scripts of commit 6ab7046).

Sign-off
--------

The whole sign-off run on route-3 ended in **SIGNOFF PASS**, with 27 checks
passed and none open, setup +14.3 ps at SS and hold +8.0 ps at FF. The
project's own checks (scan shift, four-state reset, Vt mix, insertion delay
and their self-tests) passed in the same ``make signoff``. The run and its
excerpts are in ``runs/route3_signoff.rst``, and its figures in
``runs/signoff.csv``.

Pending
-------

``signoff/pending`` is empty. These items stay open:

* No second whole sign-off run has compared its figures with the record of
  route-3.
* DRC ran on 74 of the die's 368 windows, in the one draw of the default
  seed.
* Sign-off's ``rtl`` check rests 2,147 of its 33,880 compare points on
  random cycles. The final netlist was proved equal to the RTL by ``make
  equiv``.
* Five mutants survive without tests (``runs/mutants.rst``).

Known limitations
-----------------

* The SRAM ``fakeram_256x64`` has no layout in the kit. It is an empty cell
  in the GDS and a black box in DRC and LVS, and its timing view is typical
  only, so paths through it, the power (68.0 mW at TT on the workload) and
  the IR drop (0.85% on VDD, 0.75% on VSS) are estimates.
* The kit has one extraction rule set, so the maximum and minimum
  parasitics are equal, and the RC spread is left to the chip's derates.
* The timing models are written by the router's timer. OpenSTA reads the
  RE stream's inputs up to 11.8 ps less setup and 14.9 ps less hold at SS
  than the models give (route-3, ``make model-accuracy``), which is on the
  safe side.
* The hand-off parasitics read about 6 ps more pessimistic on the worst
  setup path than sign-off's own extraction (+8.2 against +14.3 ps).
* OpenSTA does not use the models' clock tree path groups, so the chip's
  tree must be given the insertion delay from "Integration notes".
* Hold at FF (+8.0 ps) is the thinnest margin.
* Sign-off's routing check holds clock nets to the LEF's spacing, not to
  their double-spacing rule.
* A boosted PSS raises the reported EVM, since one gain serves all REs (see
  the specification, "Reference sequences").
