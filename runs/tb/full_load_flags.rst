.. =============================================================================
.. full_load_flags.rst    Unflagged short records at full load
.. =============================================================================

========================================
Unflagged Short Records at Full Load
========================================

1 Runs
======

The long case ``tb_full_load`` (reference traffic at full load for 1 ms) was
run with ``Vhub_top --long --zero-init --timeout 20000`` on commit 8e5d38d,
whose RTL is that of commit 820c05e. It gave 267 of 17,127 events missing and
1,377 of 16,860 records differing, as in the run record Top-Level Testbench,
Runs at Load, Section 4. Among them, event 1:31105 arrived with plane 1 empty
where the model expects 5 hits, and with incomplete, missing and dropped all
zero.

The path was traced with a Verilator build of the top-level testbench to
which a file of ``bind`` monitors was added outside the repository, built with
``make tb-build BUILD=... TB_EXTRA=...``. The monitors print every error marker
taken from a link FIFO, every drop cause of the decoders, every fragment end
with its hit count, every claim and every event of the aligner. A second
build, also kept outside the repository, lists every differing record instead
of the first eight. A script counts the records short of hits in which a short
plane has none of its four links flagged incomplete, missing or dropped.

2 Cause
=======

The hits are lost in the link FIFOs. From crossing 34,399 (about 860 us) the
decoders stall behind full fragment buffers, because the plane lanes fall
behind (review findings A1 and A3), and the FIFOs of twelve links overflow.
The monitor counted 879 error markers after the first event-ID reset. The
lines below, with the hierarchy prefix cut, show link 4, the only link of
plane 1 that published no fragment of 1:31105::

   MON 1213082 T=34487 ERRMARK link=4
   MON 1213088 T=34490 ERRMARK link=4
   MON 1213093 T=34492 ERRMARK link=4
   MON 1213114 T=34503 FRAG link=4 id=31071 hits=0 dropped=1 cause=6
   MON 1213120 T=34506 DROPCAUSE link=4 cause=1
   MON 1218543 T=37217 EVENT id=31105 planes=d inc=0000 miss=0000 drop=0000

The markers fell inside the fragment of 1:31071, which was dropped with
cause 6 and flagged. The next header of link 4 was dropped with cause 1
before publication, and the next header that link 4 published was later than
1:31200. A fragment dropped before its header is published, or lost whole
with the characters a marker stands for, is never seen by the aligner. The
link's next published header then closes the event under the first rule of
the specification, Section 8.5, so 1:31105, 1:31128 and 1:31131 were built
without plane 1 and without a flag. The specification, Section 2.3, states
that a lost character turns into cause 6 or cause 1, but a cause-1 drop
flags nothing, and the characters behind one marker can include whole
fragments.

For the events 1:30950 to 1:31200 the decoders published 281 fragments, and
the aligner claimed every one of them with the same hit count and drop flag,
none of them late. Each of the seven short planes in that range had either a
published fragment that was dropped and flagged, or no published fragment at
all. The hits were therefore lost before publication.

3 Fix
=====

The decoder reports a loss a cycle after it takes an error marker between
fragments, where the marker can stand for a lost SOF or for whole fragments,
or drops a header that cannot be read (cause 1), while the link is trained.
A marker clears the decoder's record of a comma, so the link is not idle
until a comma follows the marker.

The fragment buffer tracks the loss in claims. ``next_lost`` rises once
every fragment taken before the loss has been claimed and falls with the
claim of the first header taken after it, and a second loss before then
moves only the end. The link is not idle while a loss is open, because the
idle rule could otherwise close the events of the lost fragments. The
aligner flags such a link dropped in every event for which it offers no
fragment, which covers every event between the two headers.

A marker inside a published fragment is not reported. The link receiver
writes K30.7 both for a code error and for a character lost to a full FIFO.
A first version that reported every marker passed ``tb_full_load`` with no
unflagged short record, but failed ``tb_bad_characters``, where 73 records
carried the dropped flag of a link that had no fragment for them, on the
events between a fragment corrupted in place and the next header of its
link.

The ``link_decoder`` testbench rejects a loss without a marker or a cause-1
drop, a cause-1 drop without a loss, a loss for a marker inside a published
fragment, and a lone marker between fragments that is not reported exactly
once or leaves the link idle before a comma follows it. With the loss report
tied low it failed 970 checks::

   FAIL: cycle 10709: lost 0, expected 1 (marker taken, header cause 1 not reported)
   FAIL: lone marker: 0 losses reported, expected 1
   FAIL: no loss was reported
   3845096 passed, 970 failed

The ``plane_path`` testbench drives a loss into each buffer at random, one
in 3,000 cycles, and follows it in headers taken and claims made. It
requires ``next_lost`` high exactly from the claim of the last header taken
before the first open loss to the claim of the first header taken after the
latest one, and the link never idle while a loss is open. With
``next_lost`` tied low it failed 9,202,295 cycle checks, and with the old
idle term 2,486,107::

   FAIL: region 0 next_lost 0, expected 1 after 77 headers and 77 claims
   FAIL: region 0 idle with a loss open

The ``event_aligner`` testbench adds a phase after the timing-loss phase in
which link 9 is silent and reports a loss for 2,000 crossings, and requires
its dropped flag in every event taken from three cycles after the loss is
raised until it falls. With the aligner's old dropped flags it failed 288
``event_dropped`` checks and its coverage check::

   FAIL event_dropped: event 0300001061 dropped 0000, expected 0200, lost link 0200
   failed event_dropped          288

4 Results
=========

The following table compares ``tb_full_load`` on both sides of the change. A
short record is one with at least one plane short of the expected hits. An
unflagged plane is a short plane none of whose links is flagged.

.. table:: tb_full_load before and after

   ===========================================  ============  ============  ============
   Figure                                       8e5d38d       0b8590d       2d34f05
   ===========================================  ============  ============  ============
   events missing, of 17,127                    267           270           270
   records differing                            1,377 of      3,506 of      3,506 of
                                                16,860        16,857        16,857
   short records                                1,360         1,476         1,476
   short records with an unflagged plane        505           0             4
   records differing with no short plane        17            2,030         2,030
   ``tb_bad_characters``                        pass          73 records    pass
                                                              differ
   ===========================================  ============  ============  ============

Commit 0b8590d reported every marker and 2d34f05 is the fix as committed.
The case still fails its bit-exact and every-event checks, because the FIFOs
still overflow. The records that differ with no short plane carry a dropped
flag on a link that lost nothing for that event. The flag covers every event
between the last header before a loss and the first one after it, because
the IDs of the lost fragments are unknown. The set of short records moved
(161 new, 45 gone) because the walk and the overflows take other cycles once
the link is held out of the idle rule. The total of missing events is about
the same.

The four records that remain short with an unflagged plane were traced with
the monitors on commit 2d34f05, with the decoder state added to each marker
line (state 7 is the payload). Each lost fragment lay behind a marker inside
the payload of a published fragment, which was dropped with cause 6, and the
link's next published header was later than the lost event. The following
table lists them.

.. table:: Remaining unflagged planes, commit 2d34f05

   =========  =====  =====  =======================  ========================
   Event      Plane  Link   Marker in the payload    Next published header
   =========  =====  =====  =======================  ========================
   1:36057    3      15     1:36044, T = 39,537      1:36078
   1:39226    0      0      1:39205, T = 41,608      1:39231
   1:39958    3      12     1:39938, T = 42,632      later than 1:40000
   1:39964    3      12     same                     same
   =========  =====  =====  =======================  ========================

For example, link 15 before 1:36057::

   MON T=39537 MARKER link=15 state=7
   MON 1223194 T=39543 FRAG link=15 id=36044 hits=0 dropped=1 cause=6
   MON 1223364 T=39628 FRAG link=15 id=36078 hits=0 dropped=1 cause=6

The fix does not report a marker inside a published fragment, for the
reason given in Section 3.

5 Timing and Area
=================

Each changed unit was placed out of context with ``scripts/ooc_timing.sh
UNIT 107 OUTDIR FILES`` on seed 1, before (commit 8e5d38d) and after (commit
2d34f05). The results are given in the following table.

.. table:: Out-of-context results, seed 1

   ===================  ==========  ==========  ======  ======  ======  ======
   Unit                 fmax        fmax        LUTs    LUTs    FFs     FFs
                        before      after       before  after   before  after
   ===================  ==========  ==========  ======  ======  ======  ======
   ``link_decoder``     120.09 MHz  115.35 MHz  1,017   1,030   473     474
   ``fragment_buffer``  135.30 MHz  130.01 MHz  293     348     270     295
   ``event_aligner``    113.78 MHz  113.83 MHz  3,214   3,256   1,563   1,595
   ===================  ==========  ==========  ======  ======  ======  ======

LUTs are LUT4 plus two per CCU2C as the script counts them. The buffer keeps
its two DP16KD. Every unit meets 107 MHz. With sixteen decoders and buffers
and one aligner, the change adds about 1,130 LUTs and 450 flip-flops to a
design that is already above its LUT budget. Seeds 2 and 3 and a
whole-design placement were not run.

6 Regression Runs
=================

The runs on this change are listed below.

.. table:: Regression runs

   ======================================  ===========================================
   Run                                     Result
   ======================================  ===========================================
   ``make lint``                           clean
   unit testbenches, ``--jobs 2``          13,760,459 checks pass, 23 fail in the
                                           listed misses (event_aligner 22,
                                           timing_input 1)
   ``make reset-check``                    18,396 passed, 0 failed
   ``make tb-ci TB_JOBS=2``, after         177 passed, 0 failed, and ``tb_clean``
                                           from random initial values 5 passed
   CI scenarios, before, run by hand       177 passed, 0 failed
   ======================================  ===========================================

The listed miss of ``event_aligner`` (a fragment cut by a timing loss and
released as late) rose from 20 to 22 failed checks. The new phase follows
the timing-loss phase, so the cut fragments are matched later, and every
failure still matches the listed pattern.

7 Open
======

A marker inside a published fragment can stand for whole fragments lost to
a full FIFO, and such a loss is still unflagged (four records in this run,
Section 4).
Telling it from a code error needs an overflow marker of its own from the
link receiver. The fix also flags links that lost nothing, on every event
between the headers around a loss, where the specification, Section 5.1,
defines the dropped field as the links whose fragment for the event was
dropped. An event whose only fragments were lost has no record and no flag.

The count of unflagged planes is taken per plane from the checker's text, so
a short plane in which one link is flagged and another lost hits without a
flag is not counted. The script that counts them is kept outside the
repository. It found 505 such records on commit 8e5d38d and none on commit
0b8590d.

The cause of the losses, the rate of the plane lanes, is unchanged, and the
case still loses 270 events at full load. The 10 ms runs at 80% load and of
the dense profile were not repeated on this change.
