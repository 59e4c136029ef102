Workload power of the 1.2 GHz grade
===================================

We split release 2.0's workload power for ``ssba_fast`` (833 ps) into its
groups and the SRAMs' part, and measured how often each SRAM bank is
enabled, to size the saving of one clock gate per bank in release 2.1 (the
plan's SRAM clock gating of the 1.2 GHz grade). Every figure comes from run
release-2 (commit 4c18684), whose grade layout is fast-1's (final DEF
sha256 6dc95b9d...), and its sign-off folder ``build/signoff/ssba_fast/``,
unless a line names another source. Nothing in that folder was run again.
We added one RTL simulation and a check of the SRAM's view on one
instance, both described below.

Power by group
--------------

The power check took the activity of ``test=workload`` on the final netlist
(16 SSBs, 29,071 cycles, 24,215.9 ns) at TT. From ``report.json``, check
``power``::

   64.49 mW on the run test=workload,cases=cases, mode func, corner TT
   the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

==============  ========  =====
group           mW        share
==============  ========  =====
clock           4.29      6.7%
sequential      9.25      14.3%
combinational   13.13     20.4%
macro           37.82     58.6%
total           64.49
leakage         1.13
==============  ========  =====

The four groups add up to the total. Leakage is counted inside them rather
than beside them: 1.03 mW of it is the SRAMs' and 0.10 mW the standard
cells' (sums of ``power/instances.tsv``). By kind the total is 41.12 mW
internal, 11.36 mW switching, 1.13 mW leakage and 10.88 mW stated SRAM
power.

The SRAMs' part
---------------

Sign-off's ``power/macro0.lib`` is the platform's
``lib/NLDM/fakeram_256x64.lib`` with only the read arc's timing type
changed. It charges 1.345 pJ on each edge of ``clk`` at either slew, with no
``when`` condition on ``ce_in``, 0.013 pJ a transition on the other inputs
and 128.9 uW of leakage. The activity on every SRAM clock pin
(``activity/activity.tcl``) is every edge of the clock::

   set "::so::activity(u_store.g_bank\[0\].u_sram.u_ram.clk)" {2.40094e+09 0.500595}

Each bank therefore costs 1.345 pJ x 2.40094e9 /s = 3.229 mW (2.69 pJ a
cycle), 25.83 mW for the eight.

==========================================  ===============  ======
SRAM power                                  one bank, mW     eight
==========================================  ===============  ======
clock, 1.345 pJ x 2.40094e9 /s              3.2293           25.834
``ce_in`` and ``we_in``, 0.013 pJ each      0.0036           0.029
switching on the ``rd_out`` nets            0.003 to 0.007   0.044
leakage in the view                         0.1289           1.031
stated power, ``macro_mw``                  1.36             10.88
total                                       4.73             37.818
==========================================  ===============  ======

The first four rows are the SRAM rows of ``power/instances.tsv`` (internal
3.23286 mW a bank). The stated power is ``macro_mw.fakeram_256x64 = 1.36``
in ``[power]`` of ``signoff/ssba_fast.limits.toml`` at 4c18684, and
26.938 + 8 x 1.36 = 37.818 mW, the report's macro figure. The plan puts the
rest beside clock and stated power, about 1.1 mW, down as pin energy. It is
mostly the view's leakage (1.03 mW), and pin and net power are only
0.07 mW. Gating changes neither. Note that the check charges nothing to
``addr_in`` and ``wd_in``, although the view gives them 0.013 pJ. A check of
``macro0.lib`` on one instance in OpenSTA charged ``ce_in`` and ``we_in``
alone. At the workload's toggle rates the two buses would add about
0.67 mW.

Bank enables
------------

We measured the enables in two ways, and they agree to the cycle.

* Sign-off's activity. ``activity.tcl`` holds the same line for every bank,
  for example::

     set "::so::activity(u_store.g_bank\[0\].u_sram.u_ram.ce_in)" {2.6462e+08 0.118883}
     set "::so::activity(u_store.g_bank\[0\].u_sram.u_ram.we_in)" {1.22234e+07 0.0137596}

  Over 29,070.7 cycles these duties give 3,456.0 enabled and 400.0 written
  cycles a bank. ``we_in`` is the bank's write term, which also drives
  ``ce_in`` (``ssba_store.sv``), so 3,056 cycles are reads.
* Our own count. The locked bench's ``+test=workload`` ran on release 2.0's
  RTL (``build/ssba_eco1/src``, every file's sha256 equal to sign-off's
  inputs) in the simulator, with ``+period_ns=0.833``. A probe module in a
  separate file was bound into ``ssba`` and sampled each bank's ``enable``
  and ``write`` at every rising edge of ``clk``. No RTL or bench file was
  changed, and the clock-gate cell got a behavioural latch model. The
  bench ended as sign-off's did::

     workload: 16 records checked in the last of 1 segments, 29071 cycles
     FIGURE ssb_cycles 1647.0
     BENCH PASS

=========  =======  =====  =====  ===============
bank       enabled  read   write  share of 29,071
=========  =======  =====  =====  ===============
0 to 7     3,456    3,056  400    11.89%
=========  =======  =====  =====  ===============

Every bank has the same counts, because the 16 SSBs pass through the four
slots four times each, and each SSB writes 100 words into each bank of its
slot and reads 764 from each. An SSB therefore takes 1,528 read and 200
write bank-cycles. The reads were also counted in the bench's own
throughput window (third record to last, 13 SSBs of 1,647.0 cycles),
19,864 = 13 x 1,528. Writes are taken from the whole run, 3,200 = 16 x 200,
because ingest fills free slots ahead of the passes, so that window holds
only 2,000.

Against the plan
----------------

The plan's counts (review finding P4) are confirmed exactly: 1,728 bank-cycles in
8 x 1,647, 13.1%. The power check, however, averages over the whole run.
That run also holds the first SSB's ingest before its passes and the
bench's 2,400 quiet cycles after the last record (no bank is enabled after
cycle 26,652), 2,719 cycles outside the 16 SSB periods. Over the check's
window the share is 11.89%, so the same gates save a little more in the
signed-off figure. The gated SRAM clock is the share times 25.834 mW, and
the total falls by the rest.

========================  ======  =========  ======  ======  ======  ======
basis                     share   gated      saving  SRAMs   total   to 48
                                  clock, mW
========================  ======  =========  ======  ======  ======  ======
release 2.0, no gates     100%    25.83      0       37.82   64.49   -16.49
plan                      13.1%   3.38       22.45   15.37   42.04   5.96
measured, per SSB         13.11%  3.39       22.45   15.37   42.04   5.96
measured, sign-off run    11.89%  3.07       22.76   15.06   41.72   6.28
========================  ======  =========  ======  ======  ======  ======

Figures in mW. We expect about 41.7 mW from the power check after one
clock gate per bank, before the gates' own power and their enable logic,
against the goal of at most 48.0 mW. The only correction to the plan is
the name of its 1.1 mW remainder, which is leakage.

Not checked
-----------

* No gated netlist exists yet, so the release 2.1 figures are arithmetic
  on release 2.0's and not a power check.
* The gates, their enable nets and any change to the tree were not
  estimated.
* Everything rests on the platform's abstract SRAM view (a flat 1.345 pJ
  an edge) and the stated 1.36 mW. A real SRAM disabled by ``ce_in`` may
  already save part of its clock energy, so the saving is an estimate.
* The activity comes from a run without cell delays, so glitch power is
  left out, as the report notes.
* Only ``test=workload`` at TT was looked at. ``workload_bp`` and the other
  tests were not counted.
* Why the power check leaves the address and data buses uncharged was not
  traced further.
* Leakage was split only between the SRAMs and the standard cells, not
  among the clock, sequential and combinational groups.
