.. =============================================================================
.. unflagged_hits.rst    Records short of hits with no flag set
.. =============================================================================

=====================================
Unflagged Short Records: Run Record
=====================================

1 Runs
======

The top-level scenario ``tb_store_discard`` sends one event of about 4,058
words (fourteen links of 1,024 isolated hits and one of 500) and then dense
traffic at 5 % load, one burst every 714 crossings. On commit 0448545 its
records from event 1:3018 on arrived short of hits with no flag set, for
example plane 0 with 81 of 90 hits and incomplete, missing and dropped all
zero.

The path was traced with a Verilator build of the top-level testbench to
which a file of ``bind`` monitors was added outside the repository, built
with ``make tb-build BUILD=... TB_EXTRA=...``. The monitors print, in
``clk_core`` cycles, every header, end and claim of each fragment buffer
with its hit count, every ring-full change, release and port start, every
drop cause reported by the decoders, every error marker taken from a link
FIFO, and every event and work item of the aligner. A second build added a
print to the checker, also kept outside the repository, that names the links
whose hits are missing from each wrong record and the links its flags name.

2 Cause
=======

No hit is lost in the fragment buffers, the lanes or the encoders. Every
fragment that the buffers took was read by both ports with its full hit
count, and no error marker was taken from a link FIFO after training, so no
FIFO overflowed. The hits were lost in the decoders as window drops (cause
4), 48 in all, on links 2 (1), 3 (4), 6 (7), 7 (9), 10 (13) and 11 (14).

The 1,024-hit fragment fills the hit store of its link until its region has
been labelled. On link 10 it was claimed at cycle 1,149,563 and released at
1,174,075, so the fragments of the following events waited in the link FIFO
for 306 us, longer than the completion window of 4,096 crossings (102 us).
In the same time the aligner was held at event 1:2304 from cycle 1,157,016
to 1,183,905, because the lane work queues of planes 0 to 3 were full. The
monitor lines below, with the hierarchy prefix cut, show link 10 on the old
decoder::

   MON 1174075 links[10].buffer.mon RELEASE fwd=1024 bwd=1024
   MON 1174104 links[10].decoder.dmon DROP cause=4
   ...        (13 drops in 370 cycles)
   MON 1174514 links[10].buffer.mon HEAD 0100002d42
   MON 1183905 EVENT 0100000bca planes=f incomplete=0000 dropped=0000

A window drop was decided before publication, so the aligner never saw the
fragment. When the walk reached 1:3018 the next published header of link 10
was 1:11586, which is later, so the link closed the event as if it had had no
fragment for it (specification, Section 8.5, first closing rule). The event
had been open when the window passed it, which under the same section
should have closed it incomplete with link 10 flagged, but the walk reaches
an event only after the events before it.

3 Fix
=====

The decoder now publishes a header whose extension lies behind the window,
skips its payload and ends the fragment dropped with cause 4. Window is
ranked first among the causes of such a fragment, as in the cause order. The
aligner then claims the fragment with the event and flags the link as
dropped when the event is still open, and takes it as a fragment for a
closed event when it is not. Only a header whose extension falls before the
start of its epoch is still dropped before publication, because it names no
event of that epoch. The fragment uses one descriptor of the buffer's
backlog and no hit store.

The ``link_decoder`` testbench now expects every window drop of the model
whose extension is not before the start of its epoch to be published and
to end dropped with cause 4. A directed case queues six fragments of nine
hits behind a 1,024-hit fragment, holds ``hit_ready`` low for 2,000 cycles
as a full fragment buffer does, and then moves the crossing count on by
2,200, so that the window passes the first two. It requires seven published
fragments, two of them dropped.

The testbench was run on the decoder of commit 0448545 and failed 1,419
checks, the directed case among them::

   FAIL: batch 10007: behind the window after a stall, clean fragment 0x020002F644 not published
   FAIL: batch 10007: behind the window after a stall, clean fragment 0x020002F838 not published
   FAIL: stall across the window: 5 fragments published, 0 of them dropped, expected 7 and 2
   3916039 passed, 1419 failed

4 Results
=========

The following table compares ``tb_store_discard`` on both sides of the
change. A short link is a link with at least one expected hit missing from
the record.

.. table:: tb_store_discard before and after

   =============================================  =================  =================
   Figure                                         Before (0448545)   After (9a4f193)
   =============================================  =================  =================
   window drops (cause 4)                         48, unpublished    48, published
                                                                     and claimed
   records equal to the model                     8 of 24            8 of 24
   short records                                  16                 16
   short records with every short link flagged    3                  16
   short records with no flag at all              13                 0
   record of 1:3018                               81, 45, 54 of 90   same hits,
                                                  hits, no flag      dropped 0xCC8
   =============================================  =================  =================

The 13 records that lost hits without a flag were those of events 1:3018 to
1:11586. The records of 1:876, 1:1590 and 1:2304 were already closed
incomplete on every short link. The scenario still fails its bit-exact
check, because its expected records carry no flags. That expectation cannot
hold under the specification, Sections 8.2 and 8.5, for any event whose
fragment reaches the decoder after ``T - L - W`` has passed it, which is the
case here for the events from 1:876 to 1:11586 on the links behind a
1,024-hit fragment. The checker still rejects a short record that carries
no flag, because it compares every record bit for bit.

5 Timing and Area
=================

The decoder was placed out of context with ``scripts/ooc_timing.sh
link_decoder 107 OUTDIR rtl/decoder/link_decoder.sv
rtl/decoder/decoder_walk.sv rtl/decoder/decoder_lanes.sv`` on seed 1. The
results are given in the following table.

.. table:: Out-of-context results of link_decoder, seed 1

   ========  ==========  =====  ===  ===============
   Version   fmax        LUTs   FFs  Placed (COMB)
   ========  ==========  =====  ===  ===============
   0448545   119.63 MHz  1,003  472  1,073
   9a4f193   120.09 MHz  1,017  473  1,087
   ========  ==========  =====  ===  ===============

LUTs are LUT4 plus two per CCU2C as the script counts them. The change adds
14 LUTs and one flip-flop and meets 107 MHz. Seeds 2 and 3 were not run.

6 Regression Runs
=================

The runs on this change are listed below.

.. table:: Regression runs

   ====================================  ==============================================
   Run                                   Result
   ====================================  ==============================================
   ``make lint``                         clean
   unit testbenches, ``--jobs 2``        13,745,743 checks pass, 21 fail in the
                                         listed misses (event_aligner, timing_input)
   ``make reset-check``                  6,760 passed, 0 failed
   ``tb_clean`` from random initial      5 passed, 0 failed, verdict clean
   values, run by hand
   ``make tb-ci TB_JOBS=2``, after       161 passed, 9 failed outside the listed
                                         misses
   CI scenarios, before                  161 passed, 9 failed outside the listed
                                         misses (checker print build)
   ====================================  ==============================================

The checks that fail outside the listed misses are the same on both sides:
bad_record and bad_event (the verdict counts their expected failures as
failed), store_discard (records bit-exact and the reads of
``LONG_DISCARDED``, ``LONG_RECORDS`` and ``STARVED``), store_max_8000 and
store_max_1472 (every event exactly once and the read of ``LONG_RECORDS``)
and store_status (read of 0x18A4). The change moved no CI check. The run
from random initial values that ``make tb-ci`` makes after the verdict was
not reached by the target, because the verdict stops it, so it was run by
hand with the same command and verdict.

7 Open
======

A fragment behind the window that the aligner takes for a closed event is
counted in ``LATE`` as well as in ``DROPS`` under cause 4, where the
registers, Section 4.2, count window drops only in ``DROPS``. The counters
were not read in these runs.

The largest event still holds each fragment buffer for about 300 us in this
scenario, so the events that follow it are flagged on up to ten links. The
buffers hold one largest fragment each (1,024 hits, two DP16KD), and a
larger hit store would cost block RAM that the design does not have.

A fragment that reaches its decoder more than about 65,536 crossings
(1.6 ms) after its crossing is extended one 16-bit wrap too late under the
rule of the specification, Section 8.2, and can be taken as a fragment of a
later event. The change does not alter this, and no run reached it.
