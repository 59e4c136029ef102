Mutants
=======

``signoff run signoff/ssba.toml --only design,bench,mutants`` on commit
b09b0ed (RTL of commit 1856e16): 28 of 30 mutants caught over all modules
(26 needed) and 18 of 20 in control logic (14 needed).

Before the ``search`` run was added, two search-correlator mutants survived
(``ssba_search.sv`` lines 116 and 119: a wrong sign or one bit of one
hypothesis's term). The cases then separated the hypotheses so widely that
the index stayed right. The ``search`` case holds SSBs whose two best
hypotheses tie exactly or differ by 0.2 to 1.8%, at full level and 48 dB
down, so an error in any correlator bit flips the reported index. Both are
now caught.

Four survivors change no port, by the following reasoning from the RTL. No
test was written for them, and they are listed here as survivors:

* ``ssba_seq.sv`` line 231, bit 3 of ``pass_age`` inverted. The counter
  only gates the loading of per-pass constants after 15 cycles, and every
  other load condition becomes true at least 55 cycles after a pass starts,
  since the gain, CORDIC and search latencies do not depend on the data.
* ``ssba_ingest.sv`` line 189, no FILLING state on a configuration beat.
  Only ``slot_open`` (which treats FREE and FILLING alike) and ``slot_ready``
  (which looks for READY) read the slot state.
* ``ssba_seq.sv`` line 441, ``power_busy`` set by reset. This adds 36 busy
  cycles after a reset, and no record can be due within the 241 beats that a
  new SSB takes to arrive.
* ``ssba_lane.sv`` line 106, lane 1's ``last`` held at zero. Lane 1's
  ``z_last`` and ``sum_valid`` drive nothing outside the lane (the search and
  the sequencer take lane 0's), and the only edge that the lane's clock gate
  then skips adds zero to an accumulator whose sum was already taken.

The whole sign-off run on route-1 drew another control mutant that
survived, judged by the same kind of reasoning and listed here with no test
written for it:

* ``ssba_lane.sv`` line 106, lane 0's ``rst`` stuck at 0 for ``seg_start``.
  ``seg_start`` then keeps its bits through reset, but it shifts in step with
  ``valid``, which reset clears. A stale bit therefore only ever sits beside
  a cleared valid bit, and its one effect, zeroing the partner operand of a
  slope product, falls on a product that nothing accumulates.
