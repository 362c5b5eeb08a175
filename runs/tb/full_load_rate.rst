.. =============================================================================
.. full_load_rate.rst    Event rate at full load and one-hit events
.. =============================================================================

===================================
Event Rate at Full Load
===================================

1 Runs
======

Two top-level scenarios decide this record. ``tb_full_load`` sends the
reference profile at mu 0.1393 (full load) for 1 ms with ``STARVE_TIME`` 10
us, and ``tb_one_hit_rate`` sends one-hit events at 35 million a second for
300 us, one hit on link ``c mod 16`` in every crossing ``c`` with ``c mod 16``
below 14. Both were run with ``build/tb/obj/Vhub_top --long --jobs 1 CASE``
on commit e7d4480 (before), on d61f817 (record queues only) and on 8d77cde
or its merge d4b39b0 (record queues and last-beat marks), whose RTL is the
same. The figures per 100 us below come from counters added to a scratch
copy of ``hub_core`` and printed every 8,000 ``clk_core`` cycles; the
counters are not part of the repository.

2 Cause
=======

The packer's record stage takes an event's plane records one plane after
another. A tree encoder whose output word is not taken holds its whole read
pipeline, so while the stage waited for the next word of the plane in hand
the other three encoders stood still, and the four encoders worked in turn.
Each encoder now writes into a queue of its own (512 words of block RAM in
``packer_record_queue``), whose ready depends only on its count, and the
stage reads the queues in event and plane order (specification, Section
13.5).

With the queues the encoders never waited (``rec_valid`` high with
``rec_ready`` low in no cycle) and no queue held more than 9 words, but the
stage still waited for the plane in hand in about 3,150 cycles per 100 us.
The plane lanes had fallen behind. A lane's forward feeder took no beat of a
fragment until the backward port had delivered its first beat, which carries
the fragment's last hit, and the backward feeder waited in the same way for
the forward port, so every fragment cost the other port's read latency
before labelling could start (about 2,250 cycles per 100 us per lane). Both
read ports of the fragment buffer now mark the last beat of each fragment
(``forward_last``, ``read_last``, specification, Section 13.3), and the lane
ends fragments by the mark.

3 Results
=========

The results on both sides of each change are listed in the following table.

.. table:: Full load and one-hit events

   ================================  ===============  ===============  ================
   Figure                            e7d4480          d61f817          8d77cde
   ================================  ===============  ===============  ================
   ``tb_full_load``, records         3,832 differ,    1,303 differ,    17,123 of 17,123
                                     316 missing      22 missing       bit for bit
   ``tb_full_load``, first loss      about 750 us     about 919 us     none
   ``tb_one_hit_rate``, worst delay  203.0 us (FAIL,  117.6 us         113.8 us
                                     bound 141 us)
   ``tb_one_hit_rate``, mean delay,  90.3 / 165.2 us  77.5 / 98.6 us   78.6 / 99.3 us
   first / second half
   events taken per 100 us at full   not measured     1,461 to 1,523   1,524 to 1,621
   load, steady state
   ================================  ===============  ===============  ================

The delay bound of ``tb_one_hit_rate`` is derived in its case file. Its
records need 4.48 Gb/s, more than the four ports carry, so the mean delay
still grows after the mend, by the port backlog. The same full-load case with
seeds 25, 26 and 27 (mu solved for load 1.00) also passed bit for bit on
8d77cde, and ``make tb-long`` on d4b39b0 passed the 10 ms run at 80% load
with all 160,185 records bit for bit.

The largest event (sixteen fragments of 1,024 hits, ``tb_store_max_8000``
with a 1,500 us drain and a delivery check added in a scratch copy) reached
its host 838.8 us after its crossing on e7d4480 and 761.8 us on d4b39b0,
because the encoders of the four planes now work side by side.

4 Still Open
============

The hub does not yet keep up with full load for long. On 8d77cde the same
case run for 3 ms lost its first events at about 1,480 us (1,521 missing),
and 1 ms at 110% load from about 560 us (1,179 missing). The counters show
the plane lane's output as the limit: each lane passes about 800 plane events
per 100 us, and waits for the cluster list of the event in hand in about
3,300 cycles per 100 us, in about 3,000 of them with later events already
queued behind it. The list comes from the labeller's walk, which starts only
once the event's last hit has been labelled.

Three changes aimed at that wait were measured and not taken: the ports
started up to two fragments ahead, so that the next fragment streams as soon
as the current one ends (events per 100 us up 2 to 3%, but 3,426 missing at
3 ms and 1,935 at 110%); the same with eight work items per lane instead of
four (3,833 and 2,633 missing); and a descriptor queue of 64 events instead
of 16 on top (the same figures). A fourth change shortened the walk by two
cycles, with the first bitmap read issued in the cycle after the event's last
bitmap word is written and the mask loaded straight from the aux RAM when the
word queue is empty. It passed the plane_path testbench, both rate cases bit
for bit and 115.37 and 116.69 MHz out of context, and the lanes passed about
2% more events, but the overload copies lost more whole events (3,444 at 3
ms, 1,947 at 110%), mostly closed incomplete, so it was not taken either. The dense profile at 80% load still cuts records (5,744 of 8,889 short
over 10 ms on d4b39b0, 8,733 on e7d4480).

5 Out of Context
================

The changed units were timed alone with ``scripts/ooc_timing.sh UNIT 107``
on the RTL of commit 8d77cde, a third above the 80 MHz of ``clk_core``.

.. table:: Changed units out of context, target 107 MHz

   ===============  =====  ==========  =====  ======
   Unit             Seed   Fmax        LUTs   DP16KD
   ===============  =====  ==========  =====  ======
   event_packer     1      113.08 MHz  3,784  14
   event_packer     2      111.25 MHz  3,784  14
   event_packer     3      111.96 MHz  3,784  14
   plane_lane       1      108.33 MHz  2,246  6
   plane_lane       2      110.68 MHz  2,246  6
   fragment_buffer  1      126.79 MHz  365    2
   ===============  =====  ==========  =====  ======

The packer grew by 713 LUTs with its four record queues, and the plane lane
lost 221 with the address captures and comparisons that the marks replace.
