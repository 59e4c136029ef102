Early reload of the reference generator
=======================================

At two lanes the store reads even word i and odd word i in consecutive
cycles, and the reference generator steps its registers once per word pair,
after the odd word. Design review finding T2 is a generator that reloads on
the even read of word 63 or word 99 instead. The odd word then gets values
from the start states: SSS n = 0 in place of n = 126, and DMRS bits of the
upper symbol-2 stream from a reloaded x1 with the x2 registers not yet
reloaded (they follow one hypothesis a cycle). The bench must catch this
through bit-exact records in the ``workload`` and ``offsets`` runs.

The model tests ``test_t2_cases_differ_after_early_reload`` and
``test_t2_early_reload_changes_records`` check that those cases hold SSBs
whose reference, and then whose record, such a reload changes. We then put
the fault into scratch copies of the RTL to see the bench fail.

Faults
------

Two copies of commit e47306b outside the repository, each with one change in
``rtl/ssba_refgen.sv``. Both keep the register from stepping after the odd
word, so that only the odd word's values are wrong and the next pass starts
from the right state:

* PSS and SSS: ``pss_end`` on ``!odd[2]`` at word 63, and ``pss_step`` only
  below word 63.
* DMRS: ``dmrs_end`` on ``!odd[2]`` at word 99, and ``dmrs_step`` not at
  word 99.

Each copy was run with::

    signoff run signoff/ssba.toml --only design,bench --out FOLDER

Results
-------

Both end in ``SIGNOFF FAIL``. Lines from the bench logs:

.. code-block:: text

   PSS and SSS, test=workload
   ERROR test=workload time=1846.242 ns cycle=1962 segment=0: record 0 beat 0 is 000b00011ffc36c6, expected 000b000014ae3850
   ERROR test=workload time=4945.896 ns cycle=5256 segment=0: record 2 beat 0 is 08cd00011fcc84da, expected 08cd0000187ad054
   ERROR test=workload time=15794.685 ns cycle=16785 segment=0: record 9 beat 0 is 2774000117aec615, expected 27740000193dbe79

   PSS and SSS, test=offsets
   ERROR test=offsets time=3396.069 ns cycle=3609 segment=0: record 1 beat 0 is 96e000010f85f36f, expected 96e000001711e782

   DMRS, test=workload
   ERROR test=workload time=1846.242 ns cycle=1962 segment=0: record 0 beat 0 is 000b000179f9b7aa, expected 000b000014ae3850

   DMRS, test=offsets
   ERROR test=offsets time=1846.242 ns cycle=1962 segment=0: record 0 beat 0 is 927f0001adbdba7d, expected 927f000017306dd4

.. list-table::
   :header-rows: 1

   * - RTL
     - bench items passed
     - ``workload`` records that fail
     - ``offsets`` records that fail
   * - commit e47306b, unchanged
     - 15 of 15
     - none
     - none
   * - PSS and SSS reload on the even read of word 63
     - 4 of 15
     - 0, 2, 9
     - 1, 5, 10
   * - DMRS reload on the even read of word 99
     - 0 of 12
     - 0, 1, 2
     - 0, 1, 2

Every beat of a failing record differs (EVM numerator and denominator,
power, timing and frequency). A run stops after ten errors, so the lists end
at the third failing record. The failing records are exactly those that the
model predicts: SSS n = 126 differs from n = 0 only for the cells of
``workload`` records 0, 2, 9 and 14 and ``offsets`` records 1, 5, 10 and 11,
and the reloaded x1 changes the word-99 bits of every cell. The model with
the early-reload reference gives the faulty RTL's records bit for bit
(``workload`` record 0 beat 0 is ``000b00011ffc36c6`` for the SSS fault and
``000b000179f9b7aa`` for the DMRS fault).

Not checked
-----------

* A reload that comes with the step after the odd word (so the next pass
  also starts two or four steps late) was not run. It changes far more
  values than the fault above.
* A fault in the search pass alone shows in a record only when it changes
  the index, which the ``workload`` and ``offsets`` runs do not aim at.
