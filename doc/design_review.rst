==============================
Hub Design Review Findings
==============================

1 Scope
=======

The plan of the hub was reviewed against its requirements before design work
began, in two rounds. Each finding below was shown by a concrete case. The
table gives the case, its severity, the fix that the specification carries,
and the test or run that covers it with its state at the commit named in the
README. A state of "passes" names the run that passed, "fails" means that the
covering run exists and fails, and "open" means that it does not exist yet.

2 First Round
=============

The first round covered ordinary operation (O), limits, errors and mode
changes (L) and budgets (B).

.. table:: First-round findings

   ====  =========================================  ========  ============================================  ============================================  ==========
   Ref   Failing case                               Severity  Fix                                           Covering test or run                          State
   ====  =========================================  ========  ============================================  ============================================  ==========
   O1    After 40,000 quiet crossings a 16-bit ID   high      IDs extended to the hub's full count at       top-level case with gaps of 0.8, 1.7 and      passes
         looks earlier than the last one and is               header parse around T - L (Section 8.2)       40 ms and an event across a 2^16 boundary
         dropped as late
   O2    A credit count sampled mid-change across   medium    grants cross as a held word with a            credit updates on every phase of the          passes
         clock domains reads 256 phantom credits              four-phase handshake                          crossing in the top-level test
   O3    Two codes per cycle give 2.6 to 3.7 bits   high      up to four codes per cycle from a five-bit    decoder worst-case patterns for 1 ms,         passes
         per cycle, below the 3.2 of a full link              window head (Section 3.3)                     out-of-context timing at 107 MHz
   O4    A calibration event looks like a beam      medium    source bit from the timing command of the     calibration commands among beam traffic       passes
         event                                                crossing (Section 5.2)
   O5    Picking the smallest next ID across links  medium    one-ID-per-cycle walk against every link's    one link lagging behind large fragments       passes
         emits an event before a lagging link's               published header (Section 8.5)                while others run ahead
         earlier fragment arrives
   L1    A write-side FIFO reset replays 1.5 laps   high      read side owns the FIFO reset and clears      timing loss with every FIFO non-empty         fails
         of stale fragments                                   both pointers while the write side is held
   L2    A queued old fragment after an event-ID    high      epoch in every header, two epoch contexts,    event-ID reset with fragments queued on       passes
         reset closes 20,000 events for its link              window check, reset crosses as a handshake    every link
   L3    Credits sent into a downed PHY are lost    high      grant is a sequence number, no sending        Murphi credit model, PHY drop and lost MEP    passes
         for good                                             while the link is down, header-only MEPs      in the top-level test
   L4    A toggle handshake replays or loses a      medium    four-phase handshake aware of the target's    each domain reset alone with an access in     fails
         register write when one domain is reset              reset, error response into a reset domain     the first cycle after it
   L5    The idle rule closes an event before a     medium    L measured per link at the hub, idle needs    cables of different lengths up to the         passes
         lagging link's header can arrive                     a comma after the last EOF                    longest allowed, no late drops
   B1    Same case as O3                            high      as O3                                         as O3                                         passes
   B2    A one-hit-per-cycle plane lane falls       high      two hits per cycle on the lanes and in the    1 ms full load on reference and dense         fails
         behind 3x3 clusters at full load                     encoder                                       traffic
   B3    A cluster label on every hit raises the    high      cluster list of step and count codes          model ratio on reference and                  passes
         output ratio to 1.38                                 (Section 4)                                   high-multiplicity traffic
   B4    Held MEPs left out of the store budget     medium    ratio budget 1.05, held MEPs counted          model store peak for 1 ms of full load        passes
         push a 1 ms burst past the high mark                                                               from 80% steady state
   B5    Closing open events one at a time after    medium    every event up to the current count closed    timing loss during a long fragment            fails
         a timing loss takes 4 us                             in one cycle (Section 8.6)
   ====  =========================================  ========  ============================================  ============================================  ==========

3 Second Round
==============

The second round worked cases through the plan and the first fixes.

.. table:: Second-round findings

   ====  =========================================  ========  ============================================  ============================================  ==========
   Ref   Failing case                               Severity  Fix                                           Covering test or run                          State
   ====  =========================================  ========  ============================================  ============================================  ==========
   S1    Between back-to-back fragments the FIFO    high      front ends send commas only when their        back-to-back fragments of adjacent            passes
         is empty and the decoder idle, so the                queue is empty, and a link is idle only       crossings at full load
         next event closes before its fragment                after a comma follows its last EOF
   S2    A calibration event of 500 hits per link   high      at most 1,024 hits per fragment with a        calibration burst of 500 hits on every        open
         overflows the encoder buffer and no MEP              truncated bit, encoder works per region,      link
         holds its record                                     records continue across MEPs of one host
   S3    With one host down the banks fill at 96    high      throttle marks from the free space of         one port down at 80% load, then three         open
         KB and throttle never rises, and after               usable banks only (Section 9.3)               hosts failing with full banks
         three hosts fail it never falls
   S4    A bit error in the only flagged fragment   high      3-bit epoch in every header instead of a      bit error in the first fragment after an      open
         after an event-ID reset silences a link              one-time flag                                 event-ID reset
   S5    A corrupted event ID published before the  high      header CRC-8, header published only after     ID corrupted into the window by a valid       passes
         CRC check skips the walk past good                   it passes                                     character
         fragments
   S6    An event-ID reset in traffic discards      high      old-epoch fragments built under their old     event-ID reset at 80% load with fragments     passes
         every fragment still in flight                       IDs until every link has passed the reset     in flight, no loss
   ====  =========================================  ========  ============================================  ============================================  ==========

4 Third Round: Labelling in the Plane Lane
==========================================

The first whole-design pack needed 95,700 LUT slots of the device's 83,640,
most of them in the sixteen region labellers of the fragment buffers. The
plan was changed so that each fragment buffer only stores hits and each
plane lane labels its whole plane from one forward stream (Section 13.3 of
the specification), and the changed plan was reviewed again against the
requirements with queue models of links, buffers and lanes. The model
reproduced the specification's mean fragment of 12.96 characters (12.90) and
busiest-plane rates of 0.200 and 0.271 hits per cycle (0.199 and 0.272).

.. table:: Third-round findings

   ====  =========================================  ========  ============================================  ============================================  ==========
   Ref   Failing case                               Severity  Fix                                           Covering test or run                          State
   ====  =========================================  ========  ============================================  ============================================  ==========
   A1    The stress profiles spaced to 80% link     high      none in this version; the requirement of      model figures of the review only              open
         load need 1.0 (dense) and 1.13 (high                 loss-free operation is met on the reference
         multiplicity) hits per cycle per plane,              traffic, and the stress profiles are listed
         above the lane's one hit per cycle                   as a known limit
   A2    One event at a time in the lane with       high      read ports that run ahead on the next         plane_path testbench port gaps; 10 ms at      open
         about 6 cycles of start latency and                  claimed fragment, so the start latency of     80% and 1 ms at full load (make tb-long)
         release overflows the link FIFOs after               one event hides behind the previous one
         5 ms at 80% and 1 ms at full load
   A3    Sixteen fragments of 1,024 isolated hits   medium    none; the event is built correctly, and the   plane_path testbench 4 x 1,024-hit planes     open
         take 8,194 lane cycles, about the whole              following events can close incomplete when
         completion window, with the buffers full             the load after it is above about 40%
   A4    Eight descriptors hold about 20 hits, so   medium    at least 128 fragments per buffer, held in    buffer testbench with 140 fragments held;     open
         link latency differences land in the link            a second block RAM                            1 ms at full load (make tb-long)
         FIFO, which overflows after 1 ms of full
         load from idle
   A5    A timing loss inside a fragment leaves it  medium    link_trained falls at the link reset, so the  top-level scenario timing_loss                fails
         undone, which stalls every record until              decoder cuts the open fragment (cause 7)
         the timing clock returns
   A6    Block RAM use rises above the 144 of the   medium    none; the count is listed in the known        make pack                                     open
         requirements (164 or more)                           issues with its arithmetic
   A7    The change alone leaves the design         high      link receiver with one trainer per plane,     make pack                                     fails
         between 77,700 and 82,500 LUT slots                  narrower decoder and register slaves, and
                                                              the per-unit table in the README
   A8    Union-find without compression follows     low       bounded lookup per hit in the labeller        plane_path testbench staircases               passes
         1,482 links on a staircase of 899 hits
   A9    The lane could start on a fragment that    none      not a fault: the aligner claims a fragment    event_aligner testbench                       not a fault
         later fails its payload CRC                          only once it is done (Section 13.3)
   ====  =========================================  ========  ============================================  ============================================  ==========

5 Runs Behind the States
========================

The states above come from the runs listed below, all on the commit named in
the README. The top-level scenarios start from the device's configuration
values.

.. table:: Covering runs

   ======  ==================================================================
   Ref     Run and result
   ======  ==================================================================
   O1      top-level scenario gaps: passes (the 40 ms gap is run as 2.32 ms,
           which leaves the 16-bit ID where 40 ms would)
   O2      every top-level scenario checks the credited MEP sequence numbers
           of each host: clean, stalls and phy_drop pass
   O3, B1  link_decoder testbench, 4.000 bits per cycle on the worst-case
           patterns; decoder out of context 121 to 125 MHz
   O4      top-level scenario calibration: passes
   O5      event_aligner testbench lagging-link case passes; top-level
           scenario lagging_link passes
   L1      link_rx testbench flush cases pass; top-level scenario
           timing_loss fails on one unflagged record
   L2, S6  top-level scenario id_reset: passes
   L3      Murphi credit model passes; top-level scenario phy_drop passes
   L4      control_unit testbench passes the access in the first cycle
           after each domain's reset; top-level scenario domain_resets fails
   L5      top-level scenarios run cables of 0.5 to 20 m; clean and
           lagging_link pass
   B2      1 ms full-load and 10 ms 80% runs (make tb-long) lose events
   B3, B4  reference model budgets, seed 1: ratio 0.871, store peak 36.2 KB
   B5      event_aligner testbench timing-loss case passes but for 20
           listed checks; top-level scenario timing_loss fails
   S1      link_decoder testbench idle checks pass; top-level scenario clean
           at 80% load passes
   S2      the truncated bit is not carried to the record yet
   S3      no test yet for throttle with a port down
   S4      no top-level test yet of a bit error in the first fragment after
           an event-ID reset; link_decoder testbench passes the epoch cases
   S5      link_decoder testbench header-CRC cases pass, no header is
           published before its CRC
   A2      plane lane 7.4 to 7.7 cycles per event on reference traffic
           (budget 9.3); the buffer ports run ahead, the lane does not yet
           start them before a release, and the long runs at load were
           not repeated on the new plane path
   A3      plane_path testbench passes planes of 4 x 1,024 hits; the effect
           on the following events was not run
   A4      fragment buffer testbench holds 140 fragments; the long runs at
           load were not repeated
   A5      link_quad testbench: link_trained falls 3 to 4 cycles after the
           link reset; top-level scenario timing_loss fails for the
           realignment after the link reset (README known issues)
   A6      make pack: 168 DP16KD
   A7      make pack: 69,685 LUT slots, which fit the device, and 61,718
           LUTs against the 52,800 of the requirements
   A8      plane_path testbench staircases and nested U shapes pass; at
           most three label reads per lookup on 100 adversarial events
   ======  ==================================================================

