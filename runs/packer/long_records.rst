.. =============================================================================
.. long_records.rst    Long records with a host that stops granting
.. =============================================================================

=====================================
Long Records: Run Record
=====================================

1 Runs
======

The packer was run alone in a cycle-level Verilator 5.046 testbench of
``event_packer``, which is kept outside the repository. It holds the four
banks of the store as plain arrays, a MAC per port that reads a MEP eight
cycles after its offer and reports it sent after 30 cycles plus 5 per word,
and a host per port that grants ``s + buffers`` after each MEP ``s``,
repeats its grant every 50 us and rebuilds the records across the parts of
long records. Every record is compared bit for bit with the one built from
the event, every MEP header is checked (sequence number, length, record
count, first event ID, flags 4 and 5), and every event must arrive exactly
once. ``STARVE_TIME`` is 40 us and ``AGE_LIMIT`` 20 us. The bench was built
on commit 3150583 (before) and on this change (after). With one expected
word altered it reports the record and fails.

The cases are given in the following table. A long event has four planes
and no link word, and the small events have one to four planes of 3 to 42
bytes, some with link words.

.. table:: Probe cases

   ==============  ======================================================================
   Case            Content
   ==============  ======================================================================
   dead            ``MEP_SIZE`` 1, two buffers per host, ``HOST_ENABLE`` 0x4, a
                   4,481-word event at 30 us, host 2 sends its first grant only,
                   ``HOST_ENABLE`` 0xF at 120 us, 40 small events from 125 us, 700 us
   dead 4,030      the same with a 4,030-word event
   dead, size 0    the same with ``MEP_SIZE`` 0
   phy             as dead, host 2 grants normally until its PHY link drops at 60 us
   disable         as dead, host 2 grants normally, ``HOST_ENABLE`` 0 from 60 to
                   120 us
   largest         ``MEP_SIZE`` 0 and 1, ten small events, the 4,481-word event at
                   5 us, a one-hit event at 7 us, 50 small events at 20 us
   truncated       one plane of 290 bytes with link 6 truncated, then 20 small
                   events
   mix             2,000 events every 0.5 us, every 97th a long record of 900 to
                   4,481 words, grant delays of 0.5, 3, 5.5 and 8 us
   sweep           ``HOST_ENABLE`` 0x4, four buffers, one long event at 30 us (4,481
                   words with ``MEP_SIZE`` 1, 3,000 to 4,499 with ``MEP_SIZE`` 0),
                   ``HOST_ENABLE`` 0xB a set number of cycles later, 0xF at 200 us,
                   1,602 offsets from 100 to 8,955 cycles
   ==============  ======================================================================

The packer alone was placed and routed with the command of the packer and
store record, on seeds 1 to 3, two at a time.

2 Cause and Fix
===============

A long record keeps its host, and its words are written into that host's
bank as room appears. With 1,472-byte MEPs the 4,481-word record fills the
bank (4,094 words) and the staging ring before its last word is written, and
only the parts that the host takes free room. In the dead case host 2 took
two parts and granted nothing more, so the builder waited for bank 2 forever
with every later record behind it, and the starvation of host 2 changed
nothing. The 4,030-word event and the 8,000-byte MEPs did not stop the packer
on commit 3150583, because the whole record was written before the host
stopped. The record limit of 4,095 words was already removed by that commit,
and so was the missing truncated bit.

The builder now registers whether its host is usable, as the dispatcher
reports it. When the host is skipped for starvation, disabled or loses its
PHY link before the last word is written, the builder marks the record
abandoned and counts it in ``LONG_DISCARDED``. From then on it reads the rest
of the record from the ring without writing it, and once the ring holds no
more of it, it pushes the words already in the bank as the last part with
flag 4 set and returns to the round robin. A record whose words are all
written is pushed as before, whatever its host does. A part other than the
last is now pushed once a word of the next part is issued, so an abandoned
record never leaves an empty part.

3 Results
=========

The probe runs before and after the change are compared in the following
table. "Later events" counts the small events sent after the long one that
arrived at hosts 0, 1 and 3.

.. table:: Probe runs

   ================  ==================================  ==================================
   Case              Before (3150583)                    After
   ================  ==================================  ==================================
   dead              0 of 40 later events, 37 never      40 of 40, record abandoned,
                     taken by the packer, fails          ``LONG_DISCARDED`` 1
   phy               0 of 40, fails                      40 of 40, ``LONG_DISCARDED`` 1
   disable           40 of 40, record sent after         40 of 40, host 2 drops the
                     ``HOST_ENABLE`` returns             unfinished record (2,213 of 4,481
                                                         words), ``LONG_DISCARDED`` 1
   dead 4,030        40 of 40, record waits in bank 2    the same, ``LONG_DISCARDED`` 0
   dead, size 0      40 of 40, record waits in bank 2    the same, ``LONG_DISCARDED`` 0
   largest, 0        62 of 62, 4,481 words in 5 parts    the same
   largest, 1        62 of 62, 4,481 words in 25 parts   the same
   truncated         21 of 21, see below                 the same
   mix, 0 and 1      2,000 of 2,000, seed 1              2,000 of 2,000, seeds 1 and 2
   sweep             not run                             1,602 of 1,602 pass
   ================  ==================================  ==================================

In the sweep, 1,041 runs abandoned the record. The words kept ranged from 1
(the header alone) to 4,095, with 4 runs at exactly a whole number of
181-word parts. In every one host 2 received the last part with flag 4,
dropped the record at its next MEP, and ``LONG_DISCARDED`` was 1. The other
561 runs disabled host 2 before the record was found long or after its last
word was written, and the record arrived whole.

The truncated case gives a record of 39 words with the header and link
word below, received bit for bit::

   header     0x009D100000000064   length 39, bit 48 set, plane 0
   link word  0x0000000000000040   link 6 truncated

4 Timing and Area
=================

The three seeds meet the target. The worst path of seeds 1 and 3 is the one
of the earlier record, from the staging ring output into the store write
register. That of seed 2 runs from ``total`` through the last-part test and
``part_push`` into the enable of ``bank_pointer``::

   Info: Max frequency for clock 'clk_core': 115.58 MHz (PASS at 107.00 MHz)
   Info:      setup  0.00  8.65 Source build.bank_pointer_TRELLIS_FF_Q_9.CE
   Info: 1.94 ns logic, 6.71 ns routing

The figures before the change come from the packer and store record. They
are compared in the following table.

.. table:: Packer out of context

   ====================  ==============  ========  ========  ========
   Figure                Before          Seed 1    Seed 2    Seed 3
   ====================  ==============  ========  ========  ========
   fmax (MHz)            117.47-120.58   119.18    115.58    120.35
   LUTs                  2,984           3,029     3,029     3,029
   TRELLIS_COMB placed   3,334           3,383     3,383     3,383
   TRELLIS_FF            2,915           2,933     2,933     2,933
   DP16KD                6               6         6         6
   ====================  ==============  ========  ========  ========

The change adds 45 LUTs, so the packer is 529 over its budget of 2,500.
Synthesized alone, ``packer_build`` grows from 884 to 885 LUTs, and the
16-bit counter takes 16 of the 18 new flip-flops. The rest of the growth
appears only in the flattened packer.

5 Top-Level and Unit Runs
=========================

The top-level testbench was not extended here. Its CI scenarios were run
with the testbench built from commit 3150583 (``Vhub_top --jobs 2
--zero-init``) and with ``make tb-ci`` on this change. The unit testbenches
were run on this change with ``scripts/run_units.py --jobs 2``, which
``make unit`` calls. The results are listed below.

.. table:: Regression runs

   ===========================  ===================================================
   Run                          Result
   ===========================  ===================================================
   CI scenarios, before         56 checks pass, 4 fail in the listed misses
                                (domain_resets, timing_loss)
   ``make tb-ci``, after        the same, 991 of 13,828 events missing in
                                domain_resets as before, clean passes from
                                random initial values
   unit testbenches, after      13,594,326 checks pass, 21 fail in the listed
                                misses (event_aligner, timing_input)
   ===========================  ===================================================

6 Not Covered
=============

The top-level cases of a host that dies inside a long record and of the
largest event were not run, because the testbench cannot yet write
``HOST_ENABLE`` or ``STARVE_TIME`` or stop one host's grants. The probe
testbench is not in the repository, models the MAC and host only at the
level of offers, reports and grants, and was not run with a core reset or a
resynchronization inside a long record.

Two weaknesses remain. A part is pushed only while its host's MEP queue has
room, so a host whose queue holds about 123 short MEPs and that stops
granting still stops the packer, abandoned record or not. A host that
becomes unusable in the cycles between the opening of its MEP and the first
word of a long record gets a MEP holding only the record's header. With
``STARVE_TIME`` at its reset value of 100 ms, the other hosts wait that long
for a dead host's long record, and the front ends back up behind the
packer meanwhile.
