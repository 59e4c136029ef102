SSB beam analyzer interface
===========================

``ssba`` takes the FFT engine's resource elements on a 128-bit AXI4-Stream
(prefix ``re_``) and sends one 256-bit record per SSB on a 64-bit AXI4-Stream
(prefix ``res_``) to the result DMA. Everything is synchronous to ``clk``. A
transfer happens on a rising edge where TVALID and TREADY are both high.

Ports
-----

=============  ====  =====  ====================================================
port           dir   width  function
=============  ====  =====  ====================================================
clk            in    1      the only clock, 941 ps
rst_n          in    1      synchronous reset, active low
re_tvalid      in    1      RE stream beat valid
re_tready      out   1      RE stream ready, straight from a register
re_tdata       in    128    four REs; RE n in bits [32n+31:32n], I in the low
                            16 bits and Q in the high 16 bits, Q1.15
re_tuser       in    1      1 marks a configuration beat
re_tlast       in    1      last beat of an SSB (ignored on a configuration beat)
res_tvalid     out   1      record beat valid, straight from a register
res_tready     in    1      record beat ready
res_tdata      out   64     record beat, straight from a register
res_tlast      out   1      fourth beat of a record, straight from a register
scan_en        in    1      scan shift enable; 0 in functional operation
scan_in        in    8      scan chain inputs
scan_out       out   8      scan chain outputs (0 until the chains are stitched)
=============  ====  =====  ====================================================

Input delays are 380 ps on the RE stream inputs and 470 ps on ``res_tready``.
Output delays are 420 ps on ``re_tready`` and 470 ps on the result stream.
Both streams keep to AXI4-Stream: once TVALID is high it stays high, with the
same data, until the transfer.

RE stream
---------

An SSB is one configuration beat (``re_tuser`` = 1) followed by a packet of
240 data beats (``re_tuser`` = 0), the last with ``re_tlast`` = 1. The data
beats carry four OFDM symbols of 240 subcarriers, symbol-major and subcarrier
ascending: beat b holds subcarriers 4(b mod 60) to 4(b mod 60) + 3 of symbol
floor(b/60), RE n of the beat at subcarrier 4(b mod 60) + n.

Configuration beat fields (other bits are ignored):

=========  =====================  =========================================
bits       field                  use
=========  =====================  =========================================
[9:0]      cell ID N_ID           0 to 1007; sequences and DMRS positions
[18:16]    iteration count N      0 is taken as 1, 5 to 7 as 4
[29:24]    burst position         copied into the record
=========  =====================  =========================================

``re_tready`` is low:

* from edge 2 of a reset (see "Reset") until the second clock edge after
  the first edge that samples ``rst_n`` high;
* in the cycle after each accepted data beat of beats 14 to 45 and 134 to 165
  (the PSS and SSS spans, which write two words a beat into one bank);
* while no slot is free and the ingest is waiting for a configuration beat.

At any other time ``re_tready`` is high. A free slot is taken in round-robin
order (0, 1, 2, 3, 0, ...), so records leave in arrival order.

Record
------

Each record is four 64-bit beats, beat 0 first; ``res_tlast`` marks beat 3.

======  =========  ======================================================
beat    bits       field
======  =========  ======================================================
0       [47:0]     EVM numerator E, sum of \|e\|^2 (48 bits, LSB 2^-32)
0       [57:48]    cell ID
0       [63:58]    burst position
1       [47:0]     EVM denominator P, sum of \|q\|^2 (48 bits, LSB 2^-32)
1       [50:48]    DMRS index found by the search
1       [53:51]    iterations run (1 to 4)
1       [57:54]    SSBs dropped since the previous record (saturates at 15)
1       [63:58]    0
2       [35:0]     power, \|g\|^2 (36 bits, LSB 2^-32)
2       [63:36]    0
3       [23:0]     timing correction tau, radians per subcarrier times
                   2^24 / 2 pi, two's complement
3       [47:24]    frequency correction nu, radians per symbol times
                   2^24 / 2 pi, two's complement
3       [63:48]    record number (release 1.1; release 1.0 sent 0)
======  =========  ======================================================

The EVM is sqrt(E/P). tau and nu are the phase slopes that the block
removes: REs whose phase rises by 2 pi dt df per subcarrier and by 2 pi f T_s
per symbol give tau = 2^24 dt df and nu = 2^24 f T_s, with df the subcarrier
spacing and T_s the symbol period including the cyclic prefix. At N = 1 the
EVM is measured before any correction (tau = nu = 0 in the residual pass),
so it includes the timing and frequency error. nu is measured for
\|nu\| < 2^22 (a quarter turn per symbol); a larger frequency offset aliases
by half a turn per symbol.

The record number is 0 in the first record after reset and one more in each
later record, wrapping from 65,535 to 0. It advances on the transfer of a
record's last beat (``res_tvalid``, ``res_tready`` and ``res_tlast`` high),
so it counts records sent, and an SSB dropped at ingest takes no number.
Back-pressure and reset are in the table below.

``res_tvalid``, ``res_tdata`` and ``res_tlast`` come from registers. A beat
is held until ``res_tready`` takes it. ``res_tready`` may stay low for any
time: the next SSB's passes start only once the report unit has taken the
previous record into its buffer, finished results wait in the sequencer, and
``re_tready`` falls once all four slots hold data. A slot is freed after its
last read, so six SSBs are taken before ``re_tready`` falls, or seven when
the stall is on a record's last beat, which has already left the buffer.

Conflicts and their outcomes
----------------------------

=====================================  ==================================================
case                                   outcome
=====================================  ==================================================
no slot free                           ``re_tready`` stays low before the configuration
                                       beat until a slot is freed; nothing is lost
ingest of one slot against passes      never meet: a slot's banks belong to it alone; a
over another                           slot is freed after its last read and can then be
                                       filled
configuration beat during an SSB's     the partial SSB is dropped (its slot is refilled),
data                                   the drop count rises, and the new configuration
                                       starts a new SSB
``re_tlast`` before beat 240 (short)   the SSB is dropped, its slot refilled by the next
                                       SSB, and the drop count rises
no ``re_tlast`` on beat 240 (long)     the SSB is dropped, the drop count rises, and data
                                       beats up to and including the next ``re_tlast``
                                       are discarded
data beat without a configuration      discarded up to and including ``re_tlast``; the
                                       drop count rises once per packet
configuration beat without data        the next configuration beat replaces it (the drop
(another configuration follows)        count rises)
iteration count 0, or 5 to 7           taken as 1, or as 4; the record reports it
``res_tready`` low for long            records wait in order: a record's last beat in
                                       the output register, one record in the report
                                       buffer, one in the sequencer and four SSBs in
                                       the slots; then ``re_tready`` falls
record waiting under back-pressure     it keeps its record number, which advances only
                                       when its last beat is taken; the next record
                                       carries one more
reset mid-SSB                          the SSB is lost; every slot is free after reset
reset mid-record                       the record is cut off and lost; ``res_tvalid``
                                       falls at edge 2 of the reset (see "Reset")
last beat's transfer meets a reset     a last beat taken at edge 2 of the reset or
                                       earlier completes its record, which keeps its
                                       number, and the first record after reset
                                       carries 0 (see "Reset")
first cycle after reset                ``re_tready`` is set by the second edge after
                                       ``rst_n`` is sampled high; a beat offered then
                                       is taken normally
=====================================  ==================================================

The drop count of a record counts the SSBs dropped between the previous
record's SSB and this one, in ingest order. Data without a configuration
counts once, at its first beat. A configuration beat ends any discard and
starts a new SSB without a further drop. Drops after the last complete SSB
are carried to the next record.

Reset
-----

``rst_n`` must be held low for at least 4 cycles. The derivation is in the
specification, section "Clock, reset and test". A reset clears every slot,
the ingest, the passes and the report, the drop count and the record
number. It does not clear the SRAM contents, which are rewritten before they
are read.

The edges of a reset are counted from edge 1, the first rising edge that
samples ``rst_n`` low. ``rst_n`` may fall again at any edge after a release;
each low period of at least 4 cycles is a full reset, with edges 1 and 2 as
below.

At the RE stream, ``re_tready`` works normally at edge 1 and is cleared at
edge 2. A beat on the stream is therefore taken at edge 1 or edge 2 if
``re_tready`` is high there, and it is lost with the SSB it belongs to.

At the result stream the block behaves as follows:

* The output register works normally at edge 1 and is cleared at edge 2.
  A beat on the stream is therefore taken at edge 1 or edge 2 if
  ``res_tready`` is high there.
* ``res_tvalid`` is low from edge 2 until the first record after the reset.
* The record number is cleared at edge 3 and the following edges of the
  reset, after the last edge that can take a beat.

A record whose last beat is taken at edge 2 or earlier is therefore whole,
and a record whose last beat is not taken by edge 2 is cut off. For the last
record before the reset, record n (n counts the records sent since the
previous reset, from 0):

=======================================  ====================  ===============
last beat of record n taken at           record n              first record
                                                               after reset
=======================================  ====================  ===============
an edge before edge 1                    whole, number n       number 0
edge 1 (``rst_n`` sampled low there)     whole, number n       number 0
edge 2                                   whole, number n       number 0
not taken by edge 2                      cut off, not counted  number 0
=======================================  ====================  ===============

No transfer can meet the clear itself, so the first record after every reset
carries 0 whatever the timing of the last beat.

SRAM clocking in the 1.2 GHz grade
----------------------------------

From release 2.1 the grade ``ssba_fast`` stops each SRAM bank's clock in
the cycles that the bank is neither read nor written. Nothing changes at the
pins: ports, pin positions, the cycle behaviour of every port and the
record are release 2.0's. What the chip sees change is power and the
timing views.

* In functional operation a bank is clocked only when enabled (about 12%
  of the cycles on the workload), and the workload power at TT is at most
  48.0 mW, an estimate.
* During shift (``scan_en`` high) every bank is clocked, as in release 2.0,
  and the SRAM contents after a shift are undefined.
* From the third edge of a reset until the first write, no bank is
  clocked. Reset does not clear the contents.

Registers
---------

The block has no host-visible registers. The configuration beat is its only
control input.
