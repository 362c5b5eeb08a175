.. =============================================================================
.. queue_late_eye.rst    Stopped queue, late count and eye scan faults
.. =============================================================================

==================================================
Stopped Queue, Late Count and Eye Scan Faults
==================================================

1 Runs
======

Each fault below has a top-level scenario that was run on commit 37a3f0e,
before the mend, and again on the branch with the mend merged (commit
f1d09c0 carries all three mends and scenarios). Every run used
``build/tb/obj/Vhub_top --jobs 1 CASE`` on the Verilator build of
``make tb-build``. The unit testbenches that instantiate the changed units
were run with ``scripts/run_units.py`` on commit ed304fb.

2 Long Record Behind a Full MEP Queue
=====================================

A long record keeps its host, and each part was pushed into the host's MEP
queue only while the queue had room. When the host was skipped for
starvation after the whole record was written, nothing was abandoned, and
the remaining parts waited for queue room that only the host's grants free,
so the packer stopped for every host. A part that is ready while its host is
lost and finds the queue full is now given up with every later part. The
bank's write pointer goes back to the end of the last part queued, the
words beyond it are returned to the bank, the rest of the record is read
from the ring and dropped, and the record is counted once in
``LONG_DISCARDED`` (specification, Section 6.2).

``tb_store_stopped_queue`` fills host 2's queue with 120 one-record MEPs, writes
a 2,241-word record whole into bank 2 and lets host 2 be skipped at a
starvation time of 1,500 us. Before the mend it failed::

   FAIL every event exactly once: 151 expected, 30 missing, ...
   FAIL delivery time: 21 events from event 1:64004 on, 21 errors
   FAIL register access: 1 errors
       step: read 0x18A8 gave status 0 data 0x00000000, expected data 0x0001

After the mend it passed 8 of 8 checks, with 34 of 34 records bit for bit
and the slowest of the 21 checked events delivered 14.0 us after its
crossing. In a probe run, not part of the case, BANK_FREE of bank 2 rose
from 1,623 to 2,235 words at the skip (612 words, three parts of 181 words
and a last part of 69).

3 Window Drops in LATE
======================

The aligner counted every late claim in ``LATE``, also that of a published
window drop, which the register map counts only in ``DROPS`` cause 4. The
fragment buffer now keeps a window-drop flag in the spare upper half of its
second descriptor word and offers it as ``next_window`` (specification,
Section 13.3), and the aligner leaves such claims out of ``LATE`` and
``OUT_OF_STEP``.

``tb_late_window`` sends two window drops 9,000 crossings behind the hub's
count on link 9 and one late fragment 1,000 crossings behind on link 2. The
results are listed in the following table.

.. table:: Counter changes in tb_late_window

   ===========================  ========  ============  ===========
   Counter                      Expected  Before mend   After mend
   ===========================  ========  ============  ===========
   ``LATE``                     1         3             1
   ``OUT_OF_STEP``              0         0             0
   ``DROPS`` cause 4, link 9    2         2             2
   ``DROPS`` cause 4, link 2    0         0             0
   ===========================  ========  ============  ===========

A window drop for an event that is still open is not exercised by the case.

4 Eye Scan During the Link Reset
================================

The trainer of each plane was released by the first core reset after
configuration and scanned its first link while the link domain was still
held in reset, so every tap of that time was judged bad. The trainer now
takes the plane's synchronized link-reset state, starts a scan only while
the link domain is out of reset, and abandons a scan or lock in progress
when the domain is reset, starting the same link again from its first tap.

``tb_eye_centre`` powers up and trains its own device with no cable drift,
with the bit boundaries of links 0, 4, 8 and 12 at taps 105, 90, 115 and 80.
Before the mend it failed on exactly those links::

   FAIL eye centres: largest offset 34.0 taps on link 12, tolerance 1.0, 4 errors
     link 0 at tap 62, 21.0 taps from the centre; ... centre 41.0; bad taps 100-110

After the mend the four links were placed at taps 41, 26, 51 and 16, the
centres of their windows, and the largest offset of the sixteen links was
0.5 taps. The unit testbenches of the plane receiver (30,771 checks) and the
link receiver (88,551) gave the same counts as before the mend.

5 Not Checked
=============

No host resumes after a given-up record in the testbench, because the
reference model's MEP parser refuses a MEP that does not continue an
unfinished record. The flag 4 of the last queued part and the returned bank
words are not read by the case. The eye check uses the trainer's own wrap of
128 taps, so it cannot see that a bit cell spans about 125 taps at the
assumed tap step.
