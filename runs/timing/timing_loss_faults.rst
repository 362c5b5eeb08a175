.. =============================================================================
.. timing_loss_faults.rst    Records after a timing loss and late realignment
.. =============================================================================

===============================================
Timing Loss: Records of Late-Realigning Links
===============================================

1 Cause
=======

After a timing loss each link realigns at the first comma it receives after
the link reset, and a busy front end sends a comma only when its queue is
empty (specification, Section 12.2). In the three timing scenarios of the
top-level testbench (seed 19, 80% load, event-ID reset 70 us after the clock
returns) the link reset ends 60.5 us (stopped) or 60.8 us (slowed) after the first
event-ID reset of the run. Traces of ``link_trained`` and of the front-end queues gave the
times below.

.. table:: Late realignment in the timing scenarios

   ==================  ====  =================  ==============  =================
   Scenario            Link  Busy run of the    Realigned       Event-ID reset
                             front end
   ==================  ====  =================  ==============  =================
   timing_stop_high    2     58.8 to 102.4 us   102.6 us        99.95 us
   timing_stop_low     2     58.8 to 102.4 us   102.6 us        99.95 us
   timing_slow         6     58.7 to 120.4 us   121.0 us        100.3 us
   ==================  ====  =================  ==============  =================

The slowed clock is not the cause. Its 20 us at 30 ns carry 667 crossings,
where a stopped clock carries none, so the same traffic falls earlier in time.
Link 6 receives 1,605 characters in the 1,830 crossings from crossing 2,216
(0.88 characters per crossing against 0.8 sent), its queue reaches 227
characters, and that busy run began about 2 us before the link reset ended. Times are
taken from clk_core cycles after the first event-ID reset and from crossing
numbers, so the busy runs are good to about 1 us.
The front-end model sends its characters and commas as the specification
describes, and its queue and clock follow the slowed ``clk_link`` correctly.

Two faults followed from the late realignment.

* Hub. The aligner saw a link usable again once it had realigned, and closed
  the events before that time without a flag when the walk reached them. A
  fragment sent before the aligning comma is lost in the link receiver, so
  event 2:68 of the stop scenarios left out the three hits of link 2 with no
  flag.
* Testbench. The checker required every record of the new epoch to be exact.
  In timing_slow the hub flagged link 6 missing in 261 records while it was
  untrained, as Section 8.5 requires, and six events with fragments only on
  link 6 had no record, as Section 5.1 gives. The bench counted both as
  errors and so hid four records (2:683, 2:698, 2:768 and 2:778) that were
  short by the same hub fault.

2 Mend
======

Each link stage of the aligner keeps the hub time at which its usable state
rose while the time was running. Until the link's first claim after that, it
is flagged missing in every event before that time for which it offers no
fragment. A rise while the time stands still (data not accepted, for example
before the event-ID reset that follows the loss) sets no flag.

The front-end model reports, per link, the first comma sent once the link
reset has surely ended (PLL_T lock plus the lock hold plus 2 us), as an event
ID 12 crossings ahead of the front end (the eight-crossing relay, the cable
and the synchronizers). The checker accepts a record flagging a link missing
only when it equals the expected record without that link's fragment and the
event lies between the loss and that bound. An event may be absent only when
all its fragments were on such links.

3 Results
=========

The scenarios were run with ``build/tb/obj/Vhub_top --zero-init`` on the tree
before the mend (commit a02689e), with the new checker on the previous
aligner, and on the mended tree (commit 45c6aa2).

.. table:: Timing scenarios before and after the mend

   ==================  ===============================  ===============================  =========================
   Scenario            Before                           New checker, previous aligner    Mended
   ==================  ===============================  ===============================  =========================
   timing_stop_high    1 record short, no flag          1 record short, no flag          5 of 5 checks pass
   timing_stop_low     1 record short, no flag          not run                          5 of 5 checks pass
   timing_slow         261 flagged records and 6        4 records short, no flag         5 of 5 checks pass
                       absent events counted as errors
   ==================  ===============================  ===============================  =========================

The mended run reports these lines:

.. code-block:: text

   timing_stop_high: 38 records flag a link missing before its first comma
     after the link reset, 0 events had fragments only on such links
   timing_slow: 334 records flag a link missing before its first comma after
     the link reset, 6 events had fragments only on such links

The aligner unit testbench has a new check (missing_rise) that an event
before the rise of a link without a claim since flags that link. It fails
161 times on the previous aligner and passes on the mended one, with the 20
listed failures of the work check unchanged (860,173 checks pass).

The aligner was timed out of context with ``scripts/ooc_timing.sh
event_aligner 107``, seed 1 only.

.. table:: Aligner out of context, seed 1

   ========  ==========  ====  ====
   Version   Fmax (MHz)  LUTs  FFs
   ========  ==========  ====  ====
   previous  125.22      2491  1088
   mended    112.16      3214  1563
   ========  ==========  ====  ====

4 Open
======

The mend adds 723 LUTs to a design already over its LUT budget, and seeds 2
and 3 were not run. A link that realigns after the event-ID reset is flagged
in every event before its realignment for which it has no fragment, even
where its front end had no hits, because the hub cannot tell the two apart.
The bound of the checker rests on the bench's own PLL_T lock time and a
margin of 2 us, not on the link reset itself. The scenarios use one seed.
