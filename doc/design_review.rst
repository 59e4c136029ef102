Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below has the
failing case that was shown, the fix now in the specification, and the test
or run that covers it. A second round of cases (S1 and S2) was read against
the plan and the requirements after the first. The change to two lanes after
trial synthesis brought findings T1 to T3 of the plan's review, and U1 was
found by the bench on the two-lane RTL.

Bench runs are named by their plusargs (``test=...``) and model checks by
their test function in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The DMRS search ran before any timing correction. Near 140 ns of
       timing offset (1/240 of a symbol at 30 kHz) the true hypothesis's
       coherent sum cancels: cell 101, index 3 scored 18.2 against 24.5 for
       index 5, and 96 to 100% of indices were wrong from 400 to 667 ns.
     - serious
     - Iteration 1 fits PSS and SSS alone, and the search uses its
       corrections.
     - model ``test_r1_index_found_up_to_cp``; bench ``test=offsets``
   * - R2
     - One pooled slope sum mixed 126 pairs at spacing 1 with 72 at
       spacing 4 and gave 2.09 times the slope, so each iteration
       overcorrected and the error grew.
     - serious
     - Separate S1 and S4 sums, vectored apart and combined with fixed
       weights (specification, "Timing and frequency").
     - model ``test_r2_error_falls_every_iteration``
   * - R3
     - Squares rounded to 18 bits: a residual of 40 LSB squares to 1,600,
       which rounds to 0, so any EVM below about 9% at -24 dBFS read 0.
     - serious
     - Only first-level products are rounded. Squares and cross products
       enter the 48-bit sums at full width (below 2^43.6).
     - model ``test_r3_low_level_evm``; bench ``test=lowlevel``
   * - R4
     - One phase step per lane per pass: lane 0 derotated DMRS j as if at
       k = 184 + 2j, 66 degrees off at 33 ns of timing offset.
     - serious
     - Each RE's phase is tau k + nu l from the k and l that travel with its
       read address.
     - bench ``test=offsets``, bit-exact in every segment
   * - R5
     - PSS ingest gives two words a beat for one single-port bank: 64 words
       in 32 cycles, and half of PSS and SSS lost at full input rate.
     - serious
     - ``re_tready`` falls on alternate beats over the PSS and SSS spans,
       from the beat count, still a register output.
     - bench ``test=workload`` (full rate, bit-exact, pattern checked)
   * - R6
     - Per-pass constants loaded while the last words of the previous pass
       were still in the lanes: back-to-back passes took the wrong phase.
     - serious
     - A pass tag travels with every word, and each lane holds two copies of
       the constants selected by it.
     - bench ``test=workload``, every record bit-exact
   * - R7
     - A reset mid-pass closed the lane's clock gate before the valid and
       last tags were cleared, so the next search added stale products.
     - serious
     - Every clock gate's enable is ORed with its reset leaf, and the
       minimum reset length covers the tree and the gate.
     - bench ``test=reset_pass``; four-state reset simulation
   * - R8
     - With ``scan_en`` held at 1 in the flow's constraints, no edge passes
       the ICGs, so shift paths behind gates got no hold repair.
     - serious
     - The flow's constraints leave ``scan_en`` free; only sign-off's
       modes set it.
     - sign-off hold in mode ``shift`` at FF after routing: +8.7 ps
       (route-1), +8.3 ps (route-2)
   * - R9
     - SRAMs on both the north and south edges left a 43 um band for the
       lanes: 152 to 173% density after scan and growth.
     - serious
     - One SRAM row on the north edge, in four pairs facing channels, and a
       logic band of about 85 um.
     - placement: densest 10 um window 62.8% (place-3); global route ended
       with 1 track of overflow and detailed routing with no violation
       (route-1, and route-2 with the denser grid)
   * - R10
     - The lane was budgeted at 8,000 cells, while its operators count up
       to 12,700, so the block grows to about 69,000 cells.
     - serious
     - Trial synthesis counts every unit before the outline is fixed.
     - trial synthesis cell table in ``runs/``
   * - R11
     - An LVT tree of about 300 ps plus the ICG level leaves 4 ps under the
       350 ps cap, and an RVT tree after the leakage ECO reads about 426 ps.
     - serious
     - SLVT clock buffers and gates, set after the tree; the ECO leaves the
       clock network alone, and insertion is measured after it.
     - insertion script after the tree: 213.8 ps (route-1); after the
       leakage ECO 205.9 ps, skew 14.3 ps, with no clock cell changed
       (route-2, ``runs/leakage_eco.rst``)
   * - R12
     - The block took all of the 3% IR drop, while the chip's grid adds 1.3
       to 2.7%.
     - serious
     - The block's limit is 1.5%, and the rest is left to the chip. The
       grid was made denser where the drop sat (``runs/ir_grid.rst``).
     - sign-off ``ir``: 1.96% on VDD (route-1); 0.83% on VDD and 0.76% on
       VSS (route-2, whole run)
   * - R13
     - A 1,024-entry quarter-wave table cannot hold cos 0, so the mirrored
       index gave a (0, 0) phasor at phase 0, the commonest phase.
     - minor
     - Half-step table, sin((i + 1/2) pi/2048) times 32767.
     - model ``test_r13_phasor_edges``; bench ``test=lowlevel``
   * - R14
     - Iteration count 0 left the previous SSB's sums in the record, and 5
       to 7 overran the budget or hung a 2-bit counter.
     - minor
     - 0 is taken as 1 and 5 to 7 as 4.
     - bench ``test=config``
   * - R15
     - With ``res_tready`` low for long, the next SSB's capture overwrote
       finished sums before their record left.
     - minor
     - The next SSB's passes start only once the report unit has taken the
       record.
     - bench ``test=full``
   * - R16
     - On reset mid-transfer, ``re_tready`` stayed high for the reset tree's
       depth and dropped beats, and ``res_tvalid`` fell after two beats.
     - minor
     - ``re_tready`` and ``res_tvalid`` are reset straight from the port
       register; the interface states what is lost.
     - bench ``test=reset_ingest``, ``test=reset_record``
   * - R17
     - The platform's fakeram model ORs each write into the old word and
       starts unknown, so a reused slot read the OR of two SSBs.
     - minor
     - The project's own SRAM model in every simulation and in sign-off.
     - bench ``test=workload`` (16 SSBs, four uses of each slot)
   * - R18
     - Lowest-free slot choice let a later SSB be measured before an
       earlier one.
     - minor
     - Round-robin slots, records in arrival order.
     - bench ``test=workload`` and ``test=full`` check the order
   * - R19
     - The odd bank's order put symbol-3 DMRS 6 words after symbol-1 DMRS,
       so shared addresses paired subcarriers 48 apart.
     - minor
     - Odd bank: SSS, symbol-3 DMRS, upper symbol-2 DMRS.
     - model ``test_r19_cross_pairs_share_subcarrier``
   * - R20
     - One gain for all REs assumes equal PSS, SSS and DMRS energy; a 3 dB
       PSS boost (3GPP TS 38.213, Section 4.1) reads about 17% EVM on an
       ideal signal.
     - minor
     - None: listed as a limitation in the specification.
     - listed limitation
   * - R21
     - Mirrored in x (MX) leaves both macros' pins on their west edges, so a
       pair cannot face a channel.
     - minor
     - Pairs are R0 and MY.
     - floorplan check in CI (``scripts/check_floorplan.py``)
   * - S1
     - Slope pairs only inside words: at 10% true EVM and no timing error
       the slope noise (0.0028 rad a subcarrier) derotated over 54
       subcarriers rms adds 0.15 rad, and the record shows about 18% EVM.
     - serious
     - Pairs across word boundaries within a segment join the slope sums
       (two more complex products in lanes 0 and 2 of the four-lane
       design; at two lanes lane 0 takes its partner from lane 1 two cycles
       back), so the inner noise terms cancel along each segment.
     - model ``test_s1_evm_not_inflated_by_slope_noise``; bench runs
       bit-exact
   * - S2
     - Words 94 to 99 pair the lower and upper DMRS of symbol 2, 192
       subcarriers apart in one symbol. A timing error of 0.008 rad a
       subcarrier then gives a false frequency correction of about 140 Hz at
       N = 2.
     - serious
     - Words 94 to 99 are left out of the cross-symbol sum and kept in the
       others.
     - model ``test_s2_cross_sum_ignores_symbol2``; bench runs bit-exact
   * - T1
     - An estimate of 62,000 cells at two lanes removed lanes 0 and 1, the
       ones with the cross-symbol products (17,400 cells each). At two
       lanes both lanes need the cross path, so lanes 2 and 3 (13,700 and
       13,500) go. Lane regions sized from the small lane would be 27%
       short.
     - minor
     - Both lanes carry the cross products; the planned size follows the
       two-lane synthesis (62,823 cells); lane area is taken from the
       larger lane.
     - two-lane table in ``runs/trial_synthesis.rst``; placement check,
       every 10 um window at 65% or less
   * - T2
     - A generator that interleaves its even and odd streams in read order
       reloads the PSS and SSS registers on the even read of word 63, a
       cycle before odd word 63, so SSS n = 126 takes the bits of n = 0; the
       same at DMRS word 99. Correlation, gain and records then miss the
       model.
     - minor
     - The generator keeps its four-RE step (an even and odd word pair),
       serves the even half on the even read and the odd half on the odd
       read, and steps or reloads only after the odd read.
     - bench ``test=workload`` and ``test=offsets`` bit-exact; model
       ``test_t2_cases_differ_after_early_reload`` (the cases hold SSBs
       whose SSS and DMRS values differ across words 63 and 99); the bench
       fails an RTL copy with either early reload
       (``runs/t2_early_reload.rst``)
   * - T3
     - Keeping ``LANES`` = 4 beside 2 makes the store, generator, sequencer
       and lanes carry two read orders, and no bench, coverage or mutant run
       sees the four-lane branches.
     - minor
     - The RTL supports two lanes only; the four-lane read order is noted
       in the specification for a derivative.
     - elaboration check in ``rtl/ssba.sv`` (stops at ``LANES`` other than
       2)
   * - U1
     - The search counted each Q-term carry as ``3'(~bit)``, which widens
       the bit before inverting it and adds 6 or 7. At four lanes the excess
       of 24 vanished modulo 8; at two lanes every Q correlation gained 4 a
       cycle (288 over a search pass), and exact ties between hypotheses
       broke the wrong way (``test=search``, records 11 and 13).
     - serious
     - The carry is a zero-extended bit.
     - bench ``test=search`` bit-exact

Record-number ECO
-----------------

The record-number ECO of release 1.1 was reviewed in the same way by one
reviewer with no part in its plan, who had the requirements, the plan, the
released specification and the report unit. The ECO was worked through
operation, resets and scan, and through the timing, clock and frozen-check
budgets. With the counter on the ungated clock the numbering held under
back-pressure, waiting records, dropped SSBs and a reset mid-record. Each
finding below has its fix in the ECO's patches and scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With the counter behind the record gate, which gives an edge only at
       reset or a record take, a plain workload takes record 0 and sends its
       last beat five cycles later, while the next take is about 1,600
       cycles away. The counter sees no edge and record 1 carries 0. Runs
       with back-pressure, where a take meets the transfer, pass.
     - serious
     - The counter is on the ungated clock ``clk``, and the gated option is
       dropped.
     - the bench's own record-number check in every record of every run,
       ``test=workload`` with ``res_tready`` high among them, run by
       sign-off ``bench`` on ``ssba_eco1``; the patched bench fails
       ``test=workload`` on an RTL copy with the counter behind the record
       gate
   * - E2
     - Sixteen new sinks on the report unit's leaf add 50 to 80% to its load
       (estimate) and delay every frozen sink on it by about 10 to 20 ps at
       SS and 5 to 10 ps at FF. A hold path into that leaf at +8.3 ps goes
       negative, the ``res_`` port registers launch late and leave the
       30 ps window, and the frozen cells cannot be repaired.
     - serious
     - A new SLVT leaf buffer in a filler gap drives the new flops, with its
       input on the parent net of the report unit's leaf. The clock wires
       are routed on M5 to M7 with the clock rule, in a session that loads
       no timing views.
     - sign-off ``slack`` at SS and FF on ``ssba_eco1``; hold, port-register
       window and insertion of the leaves next to the ECO, before and after,
       in ``runs/eco1.rst`` (``make eco-report``)
   * - E3
     - A wrap over 65,536 records takes about 25 million cycles at N = 1 in
       every bench run. A force on the RTL counter matches nothing in the
       netlists, whose flops carry other names, so a netlist run expects
       65,530 and fails at its first record.
     - serious
     - The wrap is tested on the RTL alone from a forced start near 65,535,
       with the reason written in the bench. Netlist runs check an ordinary
       record sequence, and equivalence carries the wrap to the netlists.
     - ``tb/ssba_record_wrap_tb.sv`` on the patched RTL
       (``make record-wrap``), shown by ``make record-wrap-selftest`` to
       fail a saturating counter; sign-off ``equiv`` and ``rtl`` on
       ``ssba_eco1``
   * - E4
     - Joining the 16 flops to a chain reconnects the scan input of the
       flop that follows them (or the ``scan_out`` driver), a frozen cell
       outside the changed cone. The shortest chain can run at the far west
       end, so the scan nets would cross about 150 um of the lane band.
     - minor
     - The flops join the chain that passes the report registers. The edit
       script names the reconnected pin and the scan, ``scan_en`` and clock
       nets, and the bound on rerouted nets counts them.
     - own scan shift through every chain of the ECO netlist
       (``make eco-own-checks``); the edit log names the reconnected scan
       pin; sign-off ``frozen`` figures against the ECO's goals
       (``nets_rerouted``)
   * - E5
     - A reroute on M1 to M7 leaves the floorplan's signal layers (M2 to
       M7, which the CI floorplan check holds the router to) and puts ECO
       wires among the M1 rails and pins.
     - minor
     - Signals reroute on M2 to M7 and the new clock wires on M5 to M7 with
       the clock rule.
     - floorplan check on the ECO's layout (``make eco-own-checks``);
       sign-off ``routing`` on ``ssba_eco1``

1.2 GHz speed grade
-------------------

The plan of the 1.2 GHz grade (release 2.0) was reviewed by one reviewer
with no part in it, who had the requirements, the plan and the grade's
limits. The grade was worked through the data path at 833 ps, hold, scan,
reset, and the port, insertion, Vt, IR, area and throughput budgets, and
the limits were checked against the plan item by item. Each finding's fix
is in the specification's section "1.2 GHz speed grade" and the grade's
files.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Budgets scaled whole by 833/941 (380 to 336 ps) shrink parts that
       do not shrink with the period: the neighbour's clock-to-output, the
       skew between two 350 ps trees under OCV and the top-level wire. With
       the FFT engine closing its share by the same rule, RE data reach the
       pin at 347 ps against 336 ps signed off, and the chip path fails
       although both blocks pass.
     - serious
     - Each budget keeps F = 90 ps and scales the rest:
       D' = F + (D - F) x 833/941, giving 347, 382 and 426 ps. The
       integration notes state F.
     - sign-off ``sdc`` and ``slack`` of ``ssba_fast`` against the locked
       budgets (run fast-1); port groups against their budgets in
       ``runs/fast.rst``; ``constraints/ssba_fast_chip.sdc`` and the
       integration notes
   * - G2
     - Release 1.0's floorplan targets (54% starting utilization) with the
       die frozen: the synthesis at 833 ps has 4% more cell area and
       starts at 55.5% in release 1.0's core, so release 1.0's floorplan
       check fails, and a die derived from 54% breaks the drop-in outline.
     - serious
     - The grade's floorplan takes release 1.0's die and core as given and
       reports utilization. Every placement window stays at most 65% after
       scan and repair.
     - ``fast/check_floorplan.py`` on the placed layout in CI (``make
       fast-placed-floorplan-check``) and on the final layout (``make
       fast-own-checks``);
       sign-off ``frozen`` (outline, pins, pin order) of ``ssba_fast``
   * - G3
     - The plan spoke of two spare lane stages, and the grade of all ten
       in use; the decision against an RTL change rests on which holds.
     - minor
     - The built lane uses A0 to A9 (the specification's pipeline table).
     - none needed; no RTL change was made
   * - G4
     - The grade quoted release 1.0's +19 ps and worst paths, but its RTL
       is release 1.1's, whose counter loads the ``res_tready`` path.
     - minor
     - The starting point is release 1.1's +21.7 ps and its
       ``res_tready`` path.
     - the grade's worst paths by class at placement, tree, route and
       after the leakage recovery (run fast-1, ``runs/fast.rst``)
   * - G5
     - ``cells = 100000`` with the size check's ratio of 1.5 passes a
       netlist of up to 150,000 cells.
     - minor
     - None: the ceiling guards against gross growth and is not a size
       target. The grade's count is reported against release 1.1's.
     - sign-off ``size`` and design figures; 66,552 cells after synthesis
       against 63,341 (run fast-1)
   * - G6
     - "The same scan chains" cannot hold once placement is free, since
       placement balances the chains.
     - minor
     - The chains are stitched again from the new placement: eight, on
       the same ports.
     - own scan shift through every chain of the grade's netlist and the
       grade's floorplan check on its chains (``make fast-own-checks``)
   * - G7
     - 13% more current at 1.2 GHz and a lower Vt may exceed the block's
       1.5% IR share.
     - minor
     - Estimated at 0.86% x 1.13, about 1.0%, before the Vt change. The
       grid stays unless the measured drop says otherwise.
     - sign-off ``ir`` of ``ssba_fast``: 1.02% on VDD and 0.89% on VSS
       (run fast-1), with the grid unchanged

SRAM clock gating of the 1.2 GHz grade
--------------------------------------

The plan of release 2.1 (one clock gate per SRAM bank of ``ssba_fast``)
was reviewed by one reviewer with no part in it, who read the requirements,
the plan, the released store, SRAM and clock-gate RTL, the grade's
constraints and tree stage, and the kit's SRAM and gate views. The change
was worked through reads and writes, reset, back-pressure, shift and
capture, and the power, enable, hold, insertion and IR budgets. The cycle
behaviour was found unchanged, because a disabled SRAM holds its read data
and the bank mux reads a bank only in the cycle after its read. Each
finding's fix is in the specification's section "SRAM clock gating
(release 2.1)" and the grade's files.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The tree stage disconnects each SRAM clock pin and ties the new
       BUFx12f's input to the root clock net. On the patched netlist the
       gate would then drive nothing and every SRAM would still see every
       edge. The bench, gate-level runs and equivalence would all pass,
       since ``ce_in`` carries the same enable, and only power would stay
       at about 64.5 mW.
     - serious
     - The buffer takes its input from the net that the SRAM pin was on.
       The order is gate, buffer, SRAM. In release 1.0 that net is the
       root net, so release-1 rebuilds unchanged.
     - ``fast/check_sram_clock.py`` on the final layout (``make
       fast-own-checks``), which fails on release 2.0's layout and on a
       copy with a buffer tied past its gate; sign-off ``power`` and
       ``goals`` of ``ssba_fast`` (run fast-2); release-1 and eco1-1
       final DEF sha256 32680c0c and 37490438 after the change
   * - P2
     - A gate on the row's south side driving the SRAM clock pin at the
       north end of the empty 42 um channel (about 31 fF) gives an ICGx1
       about 148 ps delay and 316 ps slew at SS, beyond the SRAM's 227 ps
       transition limit and the clock slew limit.
     - serious
     - The gate drives only the buffer at the foot of the channel and is
       placed beside it. The buffer drives the channel as in release 2.0.
     - SRAM pin arrival and slew at the tree stage
       (``build/ssba_fast/reports/classes_cts_sram_clock.tsv``, run
       fast-2); sign-off ``clocks`` and ``electrical`` of ``ssba_fast``
   * - P3
     - The enable budget was stated against ``ce_in``'s 50 ps setup. The
       budget is the gate's own enable setup from the gate's clock pin,
       and the SRAM pin now follows that point by the gate and the
       buffer, which the SRAM paths pay for.
     - minor
     - Budget stated from the gate's clock pin. SRAM pin arrival recorded
       at the tree stage. Decode from earlier registers kept as the
       fallback, not needed.
     - the ``sram_gate_enable`` and ``sram_read`` classes of the worst-path
       report at placement, after the tree and final (``make
       fast-classes``, run fast-2, ``runs/fast_gating.rst``)
   * - P4
     - The plan's 15 to 25% duty contradicted its own one-bank-in-eight
       reads.
     - minor
     - From the schedule, 1,528 read and 200 write bank-cycles in
       8 x 1,647 (13.1%), saving about 22.4 mW. The 48 mW goal stands.
     - the record of release 2.0's power (``runs/fast_power.rst``), which
       counts the enables in the workload run; sign-off ``power`` of
       ``ssba_fast`` (run fast-2)

Derivative with 128-word SRAMs
------------------------------

The plan of release 3.0 (``ssba_compact``, eight ``fakeram7_128x64`` in an
outline at 54% starting utilization) was reviewed by one reviewer with no
part in it, who read the requirements, the plan, the released store, SRAM
wrapper, sequencer and ingest RTL, the patches, the floorplan scripts and
run records, the kit's views of both SRAMs and the derivative's limits. The
row against the core, the outline and die area within the floorplan
check's tolerances, the channel and edge-pin routing, the power and IR
estimates, the SRAM read and gate-enable paths at 941 ps, insertion, the
address range in ingest and the sequencer, reset and shift were found
sound. Each finding's fix is in the specification's section "Derivative
with 128-word SRAMs (release 3.0)" and the derivative's files.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The store passes the wrapper ``{1'b0, bank_address}``, so an
       assertion that bit 7 is 0 checks a constant and passes a sequencer
       fault that reads words 100 to 127. Synthesis flattens the wrapper,
       so netlist runs would not carry such an assertion either.
     - minor
     - The project's model of ``fakeram7_128x64`` reports every enabled
       access at word 100 or above, and every RTL and netlist run loads
       it.
     - sign-off ``bench`` and ``gatesim`` of ``ssba_compact`` (run
       compact-1); ``make compact-model-selftest``, in which the faulty
       copy ``tests/cases/compact/read_word_100.patch`` passes the bench
       with the check off and fails with it on
   * - C2
     - The area open to standard cells falls from about 17,600 to 17,100
       um2, so release 1.0's densest placed window (63.1%) scales to about
       64.9% against the 65% limit. An estimate, not shown to fail.
     - minor
     - The densest window is read from the trial placement that sets the
       channel width. Regions or target density change before the outline
       is fixed if it is over 65%.
     - trial placement: 61.9% (run compact-trial,
       ``runs/compact_trial.rst``); ``make
       compact-placed-floorplan-check`` in CI, which fails on a window over
       65% and whose selftest crowds three windows and adds a blockage
       (60.5%, runs compact-1 and ci-3.0 on the same placed DEF)
