.. =============================================================================
.. dispatch_faults.rst    Credit, throttle and starvation faults of the packer
.. =============================================================================

==========================================
Packer Dispatcher Faults: Run Record
==========================================

1 Runs
======

Three faults of the dispatcher were mended: the credit state was cleared by
the core reset, throttle was computed from free words that no MEP could use,
and the starvation timer ignored a new ``STARVE_TIME`` and never ran at 0.
Each change was checked with the following runs, all on the tree of the
commit that carries this record unless a row names the commit before.

.. table:: Runs of this record

   ====================================  ==========================================================
   Run                                   Command
   ====================================  ==========================================================
   dispatcher testbench                  ``verilator --binary --timing`` of a testbench of
                                         ``packer_dispatch`` and ``packer_credit``, kept outside
                                         the repository, against the RTL before (commit 3150583)
                                         and after the change
   top-level CI scenarios                ``make BUILD=<dir> tb-ci TB_JOBS=2``, before and after
   core reset case                       ``Vhub_top --jobs 1 --zero-init <case>``, before and after
   unit testbenches                      ``make unit``
   out of context                        ``OOC_SEED=<n> scripts/ooc_timing.sh event_packer 107``
                                         with the six packer files, seeds 1 to 3 side by side
   dispatcher area                       Yosys ``synth_ecp5 -nowidelut`` of ``packer_dispatch``
                                         alone, LUT4 plus two per CCU2C
   ====================================  ==========================================================

The dispatcher testbench ticks every 80 cycles as the packer does, feeds
grants and pushes, takes every offer and drives the bank free space directly.
Its 30 checks cover the starvation time (first skip, period, a write of
``STARVE_TIME`` while hosts are skipped, ``STARVE_TIME`` 0), the numbering
across a core reset and fifteen throttle points at both MEP sizes.

2 Credit State at a Core Reset
==============================

2.1 Cause and Fix
-----------------

``packer_credit`` cleared ``next_seq``, the grant, the epoch and the accepted
flag on ``rst_core_n``. The hub then numbered MEPs from 0 again, while every
host kept its place in the old numbering. A host past 48 MEPs had its grants
ignored as more than 64 ahead, and one below 48 took the new MEPs for late
copies. The credit state now has no reset, and only configuration clears
it. The MEPs lost with the store in a core reset keep their numbers, so the
next MEP to a host is newer than any it has seen. The grant pipeline, the
grant counters and the starvation counts are still reset.

2.2 Result
----------

The top-level case below was written for this record and kept outside the
repository. It has ``load 0.30``, ``seed 23``, ``traffic 600``,
``age_limit 1``, the beam off at 300 us, ``tolerate 800`` and ``domain_reset
core`` at 350 us, an event-ID reset at 356 us and the beam on again at 357
us. Each host had consumed 37 or 38 MEPs when the core was reset. The
results are given in the following table.

.. table:: Core reset case

   ====================  ======================================  =====================
   Check                 Before                                  After
   ====================  ======================================  =====================
   MEP headers           4 errors                                pass
   records bit-exact     7,224 of 7,224                          7,224 of 7,224
   every event once      7,228 expected, 0 missing               7,228 expected,
                                                                 0 missing
   ====================  ======================================  =====================

Before the change, the first MEP to each host after the reset was reported
as ``MEP: sequence 0, expected 38`` (host 0) and ``sequence 0, expected 37``
(hosts 1 to 3). The testbench host does not drop late copies, so the events
still arrived. The case does not reach the 48 MEPs at which grants are
ignored as far ahead.

3 Throttle
==========

3.1 Cause and Fix
-----------------

Throttle was raised below 4,096 free words summed over the usable banks and
released above 6,144. One bank holds 4,096 words, so with a single usable
bank throttle never fell. The free words were also counted in pieces: four
banks with just under 1,024 words free held the whole reserve while the
builder could open a MEP in none of them.

The dispatcher now counts the room of each usable bank as the words of the
whole MEPs that can still open in it. The builder opens a MEP in a bank
with at least the capacity rounded up to 64 words free, so the dispatcher
takes the capacity off the bank's free words while that opening size
remains, one MEP per cycle. The count is exact for the builder's rule and
never exceeds the space in which MEPs can open. Throttle is raised when the
room summed over the usable banks falls below 4,096 words, released when it
reaches 6,144 words or when every usable bank is empty, and raised with no
usable bank. The dispatcher takes ``capacity`` from ``event_packer``, which
gained one port connection for it.

3.2 Room Figures
----------------

The room of a bank moves in steps of one capacity, so throttle changes at
whole MEPs. The figures of both MEP sizes are given in the following table.

.. table:: Room of the usable banks in store words

   ==================================  ==============  ==============
   Figure                              8,000 bytes     1,472 bytes
   ==================================  ==============  ==============
   capacity                            997             181
   opening size                        1,024           192
   room of one empty bank              3,988 (4 MEPs)  3,982 (22 MEPs)
   largest room that raises throttle   3,988 (4 MEPs)  3,982 (22 MEPs)
   least room that releases throttle   6,979 (7 MEPs)  6,154 (34 MEPs)
   cycles of one scan of four banks    at most 20      at most 92
   ==================================  ==============  ==============

A bank takes one cycle per MEP of room and one more, and the published sum
is at most two scans old, that is 40 cycles (184 with the small MEP). The
builder writes at most one word per cycle, so the sum lags the store by at
most 40 (184) words.

3.3 Result
----------

The dispatcher testbench gave the results in the following table for the
throttle points, with the free words of banks 3 to 0 shown where they
differ.

.. table:: Throttle points of the dispatcher testbench

   ==============================================  ===========  ===========
   Point                                           Before       After
   ==============================================  ===========  ===========
   one usable bank, empty                          low          low
   one usable bank, 4,000 free                     high         high
   one usable bank, empty again                    high (fail)  low
   no usable bank                                  high         high
   four banks of 2,020 free, room 3,988            low (fail)   high
   four banks of 2,021 free, room 7,976            low          low
   1,023/2,021/2,021/2,021, room 5,982             low          low
   1,023/1,023/2,021/2,021, room 3,988             low (fail)   high
   1,024/1,023/2,021/2,021, room 4,985             low (fail)   high
   1,024/1,024/2,021/3,018, room 6,979             low          low
   small MEP, four banks of 1,000, room 3,620      high         high
   small MEP, four banks of 1,640, room 6,516      low          low
   small MEP, four banks of 1,277, room 4,344      low          low
   small MEP, four banks of 1,276, room 4,344      low          low
   small MEP, four banks of 1,096, room 3,620      low (fail)   high
   ==============================================  ===========  ===========

No CI scenario raised throttle except domain_resets, where it rose three
times at the resets, for 21.1 us in all before and 21.5 us after.

4 Starvation Time
=================

4.1 Cause and Fix
-----------------

One down-counter divided the starvation time into quarters and was loaded
from ``STARVE_TIME`` only when it reached zero. A written value therefore
waited for the running quarter of the old one (25 ms at the reset value of
100,000 us), and at 0 no quarter ever passed, so no header-only MEP was
raised and a restarted host never granted again.

Each host now counts the ticks it spends without credit, and the count is
compared with the current ``STARVE_TIME``. The host is skipped when the
count reaches ``STARVE_TIME`` and is sent a header-only MEP then and every
``STARVE_TIME`` after. With ``STARVE_TIME`` 0 no host is skipped, a skipped
host is released, and a host without credit is sent a header-only MEP every
1,024 us. The four counts circulate through one incrementer and one
comparator, so a tick is counted at most four cycles after it comes. The
first tick after the credit ran out counts as one, so a host is skipped
between ``STARVE_TIME`` - 1 and ``STARVE_TIME`` microseconds after that.

4.2 Result
----------

The starvation checks of the dispatcher testbench are listed in the
following table, with the tick numbers at which header-only MEPs were sent.

.. table:: Starvation checks of the dispatcher testbench

   ==============================================  ==================  =================
   Check                                           Before              After
   ==============================================  ==================  =================
   STARVE_TIME 20, header-only MEPs in 70 ticks    fail                20, 40, 60
   STARVE_TIME written to 20 at tick 370           fail, none          370, 390, 410
   STARVE_TIME 0, header-only MEPs in 2,100 ticks  fail, none          1,439 and 2,463
   STARVE_TIME 0 releases a skipped host           fail                pass
   ==============================================  ==================  =================

In all, the testbench passed 30 of 30 checks after the change, and 16
before it, with 11 failed and 3 not reached.

5 Timing and Area
=================

The packer meets 107 MHz on all three seeds. The worst path is the one of
the packer store run record (Section 3.1), from the staging ring through the
header multiplexer into the store write register. The run of seed 1 reports
these lines::

   Info: Max frequency for clock 'clk_core': 120.08 MHz (PASS at 107.00 MHz)
   Info:   clk-to-q  5.83  5.83 Source ring.block.memory.0.1.DOB15
   Info:      setup  0.00  8.33 Source build.write_data_TRELLIS_FF_Q_31.DI

The figures before the change come from the packer store run record. The
runs are compared in the following table.

.. table:: Packer out of context

   ====================  ==============  ========  ========  ========
   Figure                Before, seed 1  Seed 1    Seed 2    Seed 3
   ====================  ==============  ========  ========  ========
   fmax (MHz)            119.32          120.08    120.63    120.02
   LUTs                  2,984           3,045     3,045     3,045
   TRELLIS_COMB placed   3,334           3,407     3,407     3,407
   TRELLIS_FF            2,915           3,006     3,006     3,006
   DP16KD                6               6         6         6
   ====================  ==============  ========  ========  ========

The packer grew by 61 LUTs and is 545 over its budget of 2,500. The
dispatcher alone grew from 1,295 to 1,362 LUTs. A first form with one
incrementer and one comparator per host took 1,443, and the circulating
counts saved 81 of them.

6 Regression and Not Checked
============================

The CI scenarios gave 62 passed and 4 failed checks both before and after
the change, the four in the listed misses of domain_resets and timing_loss,
and the clean scenario from random initial values passed. ``make unit``
passed 13,594,326 checks, with 21 failed checks in the listed misses of
event_aligner and timing_input. No unit testbench holds the packer.

The following were not checked:

* The top-level cases of the three faults (one usable bank, the reserve
  when throttle rises, ``STARVE_TIME`` 0 with a restarted host, a write of
  ``STARVE_TIME``) are not in this record, apart from the core reset case of
  Section 2.2.
* The Murphi credit model starts from the configuration state only and does
  not model a core reset in mid-run.
* When throttle rises, the room of the last scan is at most 4,095 words
  and, unless two banks passed a MEP step within one scan, at least 3,099
  words with the 8,000-byte MEP (3,915 with the small MEP), less what the
  builder wrote since. Whether the data in flight fits in that room was not
  measured.
* With one usable bank the room never reaches 4,096 words, so throttle is
  raised whenever that bank holds data.
* The opening size is derived from the capacity and matches the builder's
  bank test only for the two capacities of ``MEP_SIZE``.
