.. =============================================================================
.. largest_event.rst    Largest event through the plane path
.. =============================================================================

===============================
Largest Event: Run Record
===============================

1 Runs
======

The largest event of the record layout (sixteen fragments of 1,024 hits,
4,481 words, Pixel Readout Hub Specification, Section 5.1) was followed
through the hub in the top-level scenarios ``tb_store_max_8000`` and
``tb_store_max_1472``. Each fragment has four isolated hits in every column
of its region, at rows 127 or 125 plus a multiple of 128. The path was traced
with a Verilator build of the top-level testbench to which a file of
``bind`` monitors was added outside the repository. The monitors print, in
``clk_core`` cycles, every decoder header and end, every work item, start,
release and end of the plane lanes, every last word of the tree encoders and
every descriptor taken by the packer. Copies of both cases with a drain of
1,500 us instead of 400 us were run the same way. The tree before the change
is commit d2681f1, and the change is the next commit.

The ``plane_path`` testbench now includes the same plane twice (group
"largest region trees") and prints its cycle count at full rate. The
existing plane of 4 x 1,024 isolated hits leaves every other column empty, so
it never made the labeller read a run from its run table.

2 Cause
=======

Nothing in the path stops on the largest event. With the longer drain the
4,481-word record arrives bit for bit, in 5 parts at 8,000-byte MEPs and in
25 parts at 1,472-byte MEPs, and the scenario ends at 952.6 us. The scenarios
end 695 us after it. The time goes into three stages that follow each other:

* the fragments take about 62 us to arrive (2,056 characters at 32 Mchar/s);
* plane lane 0 takes 21,252 cycles, because the labeller passes a column of
  four runs in about 16.5 cycles, and the other lanes stall behind their
  encoders once two regions are coded;
* each further plane takes 7,373 cycles after the one before, since the
  packer takes plane records in order and the cluster list of 4,096 entries
  passes the lane and the encoder at one entry per cycle.

The packer writes the record header, which holds the length, only once the
whole record is staged, and pushes the first part after that. The 290 us of
the five parts on the wire therefore start about 605 us after the crossing.

The labeller reads the third and later runs of the previous column from its
run table, four cycles per run, and issued each read only once the second
run had been passed. In a column of four isolated hits two runs were read
this way, and each hit waited for them.

Every fragment buffer holds 1,024 hits, the specification's minimum. A
1,024-hit fragment fills it until the lane releases the fragment, which
happens only after its region and every region below it have been labelled.
The one-hit fragment of event 1:284 on link 0 waited behind it. The aligner
closed the event incomplete 787 cycles before link 0 was released, so the
record carried link 0 as incomplete and no plane, which the hosts' parser
rejects ("record: no planes and no dropped fragment").

3 Fix
=====

The labeller now reads runs ahead of the second run. Up to two reads are
held between the run table and a queue of two runs, and a run that lands
while the second run is free moves into it at once. A column change still
waits for reads in flight and empties the queue, and the read issued in the
cycle of the change is dropped as before.

4 Results
=========

The following table compares the runs on both sides of the change. Top-level
cycles count from the start of the lanes on event 1:204.

.. table:: Largest event before and after

   ===========================================  =================  =================
   Figure                                       Before (d2681f1)   After
   ===========================================  =================  =================
   plane_path, two largest-tree planes          39,370 cycles      28,121 cycles
   plane_path, all 1,376 planes at full rate    429,309 cycles     356,013 cycles
   top level, link 0 released                   4,203              2,806
   top level, plane 0 lane done                 21,252             15,626
   top level, planes 1 to 3, each after the     7,373              7,373
   one before
   top level, last plane record taken           43,381             37,755
   event 1:284 (one hit, link 0)                closed incomplete  complete, bit for
                                                without a plane    bit
   ``tb_store_max_8000``, 1:204 in 700 us       not arrived        not arrived
   ``tb_store_max_1472``, 1:204 in 700 us       not arrived        not arrived,
                                                                   12 of 25 parts
   1,500 us drain, 8,000-byte MEPs, end of      952.6 us, 1:284    881.6 us, both
   scenario once every event has arrived        refused            bit for bit
   ===========================================  =================  =================

Both max scenarios also fail the read of ``LONG_RECORDS``, which is not
wired yet.

5 Timing and Area
=================

The lane was placed out of context with
``scripts/ooc_timing.sh plane_lane 107 OUTDIR rtl/lane/plane_lane.sv
rtl/lane/plane_labeller.sv rtl/lane/lane_ram.sv`` and the seed in the first
column. Seed 3 was not run. The results are given in the following table.

.. table:: Out-of-context results of plane_lane

   ============  ==========  =====  =====  ======  ========
   Version       fmax        LUTs   FFs    DP16KD  DPR16X4
   ============  ==========  =====  =====  ======  ========
   d2681f1, 1    111.62 MHz  2,382  1,394  6       38
   after, 1      113.08 MHz  2,467  1,456  6       38
   after, 2      112.47 MHz  2,467  1,456  6       38
   ============  ==========  =====  =====  ======  ========

The queue adds 85 LUTs and 62 flip-flops, so the lane is 967 LUTs over its
share of 1,500.

6 Regression Runs
=================

The runs on this change are listed below.

.. table:: Regression runs

   ===============================  =============================================
   Run                              Result
   ===============================  =============================================
   ``make lint``                    clean
   unit testbenches, ``--jobs 1``   13,984,069 checks pass, 21 fail in the
                                    listed misses (event_aligner, timing_input)
   ``make reset-check``             6,760 passed, 0 failed
   ``make tb-ci``, after            157 passed, 11 failed outside the listed
                                    misses
   CI scenarios, before             154 passed, 13 failed outside the listed
                                    misses (monitor build)
   ===============================  =============================================

The scenarios that fail outside the listed misses, before and after, are
bad_record and bad_event (the verdict counts their expected failures as
failed), host_power_up, store_status (read of 0x18A4), store_max_8000,
store_max_1472 and store_discard. The change moved three checks to passing:
records bit-exact and MEP headers of store_max_1472, and every event exactly
once of store_discard. In store_discard 8 of 24 records are equal to the
model after the change, against 1 of 20 before. The other scenarios are
unchanged.

A queue that shifted no entry on a pop was planted in the labeller. The
``plane_path`` testbench failed 125 checks, in the straddling clusters and
staircases. The largest-tree group itself passed on that fault, because its
columns never hold two runs in the queue.

7 Open
======

The largest event still does not reach its host within the 695 us of either
scenario. Removing the labeller cost entirely would still leave the 3 x 7,373
cycles of the later planes and the 290 us on the wire after the whole record
is staged. Two changes outside the lane are needed for that: parts of a long
record sent before its last word is staged, with the header written first
or its length known in advance, and a plane record tail faster than one
cluster entry per cycle, or encoders that keep working while the packer takes
an earlier plane.

Each fragment buffer can still hold only one largest fragment, which it keeps
until its region is labelled. With this change region 3 of a plane is
released 11,254 cycles (141 us) after the lane starts, so any later
fragment on such a link within the completion window is closed incomplete.
In store_discard the events after the 4,058-word record are closed incomplete
on links 1 to 3, 5 to 7, 9 to 11 and 13, which is this cause together with
the lane rate of review finding A3.

Records of store_discard from event 1:3018 on lack hits with no flag set
(plane 0 has 81 of 90 hits after the change, 63 of 90 before). The cause was
not found in this run. A record that is closed incomplete with no plane and
no dropped fragment is written by the aligner and refused by the hosts'
parser. Whether such a record is valid is not stated by the specification.
