.. =============================================================================
.. ci_scenarios.rst    Top-level testbench, CI scenarios
.. =============================================================================

==================================
Top-Level Testbench, CI Scenarios
==================================

1 Run
=====

``make tb-ci`` built hub_top with Verilator 5.046 and ran the thirteen CI
scenarios of ``tests/cases/tb_*.txt`` from the configuration values of the
device (``--zero-init``), two at a time, after one training run. Each
scenario compares every event record bit for bit with the reference model,
checks every MEP header and frame, and checks that every expected event
arrived once. The clean scenario was also run from random initial values.

2 Results
=========

The results per scenario are listed below. The two bad cases plant a wrong
record and a missing event, and pass when the checks reject them.

.. table:: CI scenarios

   ==============  ===========  ======  =========================================
   Scenario        Simulated    Result  Events
   ==============  ===========  ======  =========================================
   clean           126.5 us     passes  479 of 479, bit exact
   stalls          110.5 us     passes  536 of 536
   bad_characters  133.5 us     passes  497 of 497, corrupted fragments flagged
   crc_errors      120.5 us     passes  465 of 465
   calibration     143.5 us     passes  627 of 627, source bit checked
   id_reset        160.5 us     passes  802 of 802 across the reset
   phy_drop        150.5 us     passes  1,238 expected, 69 lost on the wire
   gaps            5,738.5 us   passes  8 of 8 across gaps and a 2^16 boundary
   bad_record      90.5 us      passes  planted wrong record rejected
   bad_event       417.5 us     passes  planted missing event rejected
   domain_resets   1,534.5 us   fails   4,191 of 13,392 missing
   lagging_link    467.5 us     fails   386 of 1,005 missing
   timing_loss     595.2 us     fails   one record short of a fragment
   clean, random   126.5 us     passes  479 of 479 from random initial values
   ==============  ===========  ======  =========================================

3 Causes of the Failures
========================

After an eth reset the MEPs being sent are cut and lost with their store
space, and a ctrl reset restarts the clock supervisor in its loss state, so
the events after it close incomplete. Behind a lagging link, the fragment
buffer labels about 0.15 hits per cycle, so two 600-hit fragments hold the
walk past the completion window. After a timing loss, a link that lost its
character alignment at the link reset is reported trained until it
realigns, so one fragment sent meanwhile is lost without a flag.

Before this run, two faults were found and fixed through this testbench: the
aligner's single descriptor register held the walk at load until a 16-deep
descriptor queue was added, and a core reset cleared every link's training.

4 Run on the New Plane Path
===========================

``make tb-ci`` on commit 0489ba8 (clean clone, ``.ci/run``), after the plane
lane took over cluster labelling and the link receivers were grouped per
plane, gave the results below. Training now takes 14.3 ms of simulated
time, because each plane trains its links one after another.

.. table:: CI scenarios on commit 0489ba8

   ==============  ======  =============================================
   Scenario        Result  Events
   ==============  ======  =============================================
   clean           passes  bit exact, also from random initial values
   stalls          passes
   bad_characters  passes
   crc_errors      passes
   calibration     passes
   id_reset        passes
   phy_drop        passes  69 lost on the wire by the scenario
   gaps            passes
   bad_record      passes  planted wrong record rejected
   bad_event       passes  planted missing event rejected
   lagging_link    passes  1,005 of 1,005
   domain_resets   fails   991 of 13,828 missing after the clk_eth reset
   timing_loss     fails   one record short of a fragment sent before its
                           link realigned
   ==============  ======  =============================================

lagging_link passes because the fragment buffer no longer labels clusters
and a fragment is done as soon as its hits are in. The control reset no
longer restarts the supervisor, which removed most of the domain_resets
losses; the rest follow the clk_eth reset. The timing_loss fragment was
traced to a link whose front end sent no comma for 42 us after the link
reset, so the link realigned after the event-ID reset.

5 Listed Misses by Check
========================

A listed miss used to excuse every failed check of its scenario. In commit
79e40f3 the scenario ``domain_resets`` was split into one scenario per
domain reset and ``timing_loss`` into one per kind of loss, and each line of
``tests/known_misses.tsv`` now names its scenario and its check. The nine new
scenarios were run with the testbench built from commit 3150583, whose RTL
and bench models are those of 79e40f3, with ``--zero-init --jobs 6``, in 1
minute 42 seconds. The results are below.

.. table:: Split scenarios, RTL of commit 3150583

   ================  ==============================  ===============================================
   Scenario          Failed checks                   Seen
   ================  ==============================  ===============================================
   reset_bx          none
   reset_link        none
   reset_core        none
   reset_eth         Ethernet, IPv4 and UDP          a register response on port 0 that the control
                                                     host no longer awaits
   reset_rx0         Ethernet, IPv4 and UDP          the same
   reset_ctrl        every event exactly once, MEP   971 of 5,915 events missing, FCS errors on
                     headers, Ethernet               ports 0 and 3
   timing_stop_high  records bit-exact               one record short of a fragment, as before
   timing_stop_low   records bit-exact               the same
   timing_slow       records bit-exact, every event  261 records flag link 6 missing after the
                     exactly once                    event-ID reset, six events never arrive
   ================  ==============================  ===============================================

The clk_eth reset lost no record in this run, unlike the combined scenario,
where it cut the MEPs in transmission. The clk_ctrl, port 0 receive and
slowed-clock failures were hidden by the scenario-wide listing before. The
registers document states that ``phy_reset_n`` is low during a clk_ctrl
reset, which would explain the cut frames; this was not confirmed.

``scripts/tb_verdict.py`` was run on this output with planted lists. With
the ``reset_eth`` line removed it reported ``FAILED reset_eth, Ethernet,
IPv4 and UDP`` and exited 1. With a line added for the passing check ``MEP
headers`` of ``reset_bx`` it reported ``passes now, remove its listed miss``
and exited 1. With the ``timing_slow`` line moved from ``every event exactly
once`` to ``MEP headers`` it failed on both. A line without its reason
exited 2.

6 Host Cases on Earlier RTL
===========================

The host cases of ``runs/tb/host_tests.rst`` were also run with the
testbench of commit 081cb62 on the RTL of commit 0489ba8, before the MAC
kept its host address across a clk_eth reset, with ``--zero-init``.

.. table:: Host cases, RTL of commit 0489ba8

   ==================  ======  ==============================================
   Scenario            Result  Seen
   ==================  ======  ==============================================
   host_power_up       fails   1,679 of 1,679 events missing, no header-only
                               MEP on any port
   host_eth_reset      fails   2,074 of 4,772 events missing after the
                               clk_eth reset, no MEP on any port to the end
   reset_eth           passes
   ==================  ======  ==============================================

On the RTL of commit 3150583, which keeps the host address across a
clk_eth reset after the first, host_eth_reset already passes, and on the
merged RTL of commit 081cb62 all three pass.

7 New Cases on the RTL Before the Mends
=======================================

The cases added for the credit, throttle, starvation, long-record, status
and clk_ctrl-reset faults were run with the testbench of commit 411095d on
the RTL of commit 3150583, the tree before those mends, with
``--zero-init``. Every one fails, as listed below. On the RTL of commit
411095d each of them passes (the whole CI set of that commit is given in
Section 8).

.. table:: New cases, RTL of commit 3150583

   ==================  ===================================================
   Scenario            Failed checks and what they showed
   ==================  ===================================================
   host_core_reset     2,874 of 10,120 events missing after the clk_core
                       reset, ports silent to the end
   host_starve_zero    1,943 events missing, no header-only MEP to the
                       restarted host, credit rules
   host_starve_write   credit rules (no header-only MEP within the new
                       starvation time)
   store_one_bank      ``throttle_p`` level, register access (throttle
                       and bank-free reads)
   store_status        register access (six counters and the idle bit)
   store_discard       55 of 56 events missing behind the stopped host,
                       register access
   store_max_8000      records bit-exact, MEP headers, register access
   store_max_1472      records bit-exact, MEP headers, register access
   reset_ctrl          638 events missing, MEP headers, Ethernet (frames
                       cut by the PHY reset)
   ==================  ===================================================

8 CI Set on Commit a7bf67f
==========================

The 31 CI scenarios of commit a7bf67f were run with ``--zero-init --jobs
12`` after 14,294 us of simulated training (93.7 s). Every scenario passed,
177 checks in all, and ``tests/known_misses.tsv`` lists no miss. The two
bad cases rejected their planted faults. The longest scenario was gaps
(5,739 us simulated).
