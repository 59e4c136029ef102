First pass to GDS and sign-off
==============================

Run route-1: the RTL of commit c739c38 through synthesis, floorplan, scan
swap, grid, placement with scan stitch and repair, clock tree, repair after
the tree, global and detailed routing, fill and GDS (``make final``), then
``signoff run signoff/ssba.toml`` on it.

Flow figures
------------

======================================  ====================================
figure                                  route-1
======================================  ====================================
insertion delay at SS, flops            195.8 to 213.8 ps (limit 350)
insertion delay at SS, SRAM clock pins  195.9 to 205.2 ps
skew at SS (own script)                 18.1 ps (target 40)
hold buffers after the tree             898
setup and hold after the tree           +19.5 ps, +10.0 ps (flow, SS)
global route overflow                   1 track on 1 gcell edge at the end
detailed route violations               0
======================================  ====================================

Sign-off, first whole run
-------------------------

::

   PASS  lock, size, design, placement, grid, lvs, bench, coverage, macros
   PASS  electrical   13 of 13
   PASS  slack        36 of 36   setup_slack_ns=0.031775 hold_slack_ns=0.008675
   PASS  corners, routing, exceptions, constrained, clocks, sdc, goals
   PASS  drc          3 of 3     drc_violations=0 drc_stock_markers=28973
   PASS  mutants      2 of 2
   FAIL  parasitics   740 of 115305 loaded nets have no or partial parasitics:
                      scan_en_0_0, scan_en_0_1, ...
   ERROR gatesim, equiv, rtl, structure, crossings, power, ir:
         final.v:391673: Cannot add cell `\\scan_en_0_0' because a signal with
         the same name was already created
   FAIL  record       runs/signoff.csv has no row for ssba

Slack by mode and corner (ns): func SS setup +0.032 and hold +0.024, TT
+0.175 and +0.016, FF +0.238 and +0.009; shift setup +2.48 to +2.73 with the
same hold. The clock check read 188 ps of latency at SS, 21 ps of skew and
12 ps of port skew.

Diagnosis and fix
-----------------

The scan stitch named each scan enable buffer and its output net alike
(``scan_en_0_0``). The written netlist then declares a wire and a cell of
one name, which the netlist reader refuses, so every check that reads the
final netlist stopped, and the extractor mixed the two names up on the 740
buffer output nets. The buffers are now named ``buffer_scan_en_...`` and the
nets keep their names. After the fix the layout was rebuilt and the eight
failed checks rerun (``--only``, 38 minutes): rtl, structure, crossings,
equiv, gatesim, parasitics and power pass, and ``ir`` fails::

   FAIL  ir   drop/VDD: 1.9583 % (at most 1.5), 13.7 mV at u_store.g_bank[4].u_sram.u_ram
              drop/VSS: 1.8517 % (at most 1.5), 13 mV at u_store.g_bank[4].u_sram.u_ram

The power of the workload is 67.5 mW. The worst drop sits at an SRAM, whose
M4 supply pins reach the M8/M9 mesh through too few connections; denser
straps over the SRAM row are the next fix. The other twenty checks were not
rerun on the rebuilt layout, which differs from the first only in the names
of the scan enable buffers (timing, insertion and router counts were
identical). The full run's mutant check reported five survivors on this RTL;
``runs/mutants.rst`` reasons about four of them.

An earlier attempt failed ``electrical`` on 86 ports with no buffer between
the pin and the logic; input and output buffers are now placed at the ports.

Not run: the leakage-recovery ECO and the TT leakage before and after, and a
whole sign-off in one run on the rebuilt layout (the checks were rerun one
group at a time).
