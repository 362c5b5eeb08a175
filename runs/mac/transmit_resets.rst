.. =============================================================================
.. transmit_resets.rst    MEP transmission across clk_eth resets
.. =============================================================================

========================================
MAC Transmit Path: clk_eth Resets
========================================

1 Design
========

A MEP offered to a port is read from its store bank by ``eth_tx_read`` in
``clk_core`` and written whole into the 1,024-word transmit buffer, header
words last. The reader then releases it to ``clk_eth`` through the commit
crossing, which carries the buffer pointer after the MEP. ``eth_tx_frame``
sends the words from its read pointer up to that end and counts the frame
in ``sent_count`` after its FCS. The count crosses back in Gray code and
gives one ``sent_valid`` per MEP, and ``hub_core`` replays the offered
length to the packer, which frees the MEP in its bank.

The state that keeps MEPs across a clk_eth reset is given in the following
table. None of it is cleared by ``rst_eth_n``.

.. table:: State kept through a clk_eth reset

   ============================  ========  ===============================================
   State                         Clock     Role
   ============================  ========  ===============================================
   transmit buffer contents      written   whole MEPs with their original headers
                                 in        (sequence number, epoch, flags)
                                 clk_core
   reader ``base``, commit       clk_core  the MEP released but not yet taken, offered
   pending and wait                        again when the crossing reports it refused
   offered lengths               clk_core  ``sent_lengths`` queue in ``hub_core``
   frame state after IDLE        clk_eth   a frame on the wire is finished and counted
   read pointer, ``sent_count``  clk_eth   source halves of the two Gray crossings
   host address, ``host_known``  clk_eth   cleared only by configuration
   ============================  ========  ===============================================

A MEP taken by ``eth_tx_frame`` starts its frame in the same cycle, so a MEP
is either on the wire, finished and counted, or still held by the reader in
``clk_core``. A reset therefore leaves nothing to send again except the
commit that the crossing refused, and that one is offered again in order.

While a port has learned no host address, a MEP is sent to
ff:ff:ff:ff:ff:ff, 255.255.255.255, UDP port 50000. Only header-only MEPs
can be offered then, because every credit passes the port's grant path,
which sets ``host_known`` before the grant reaches the packer.

2 Runs
======

The top-level scenarios below were run on commit 3150583 (before) and on
the tree of commit ef8b238 (after), from the zero configuration values
(``--zero-init``). The cases other than ``tb_domain_resets`` were written
for this record only and kept outside the repository. The two cases with
hosts that grant nothing before a header-only MEP ran on a bench changed
the same way outside the repository: each host sends no grant and no grant
refresh before its first header-only MEP, accepts a header-only MEP sent to
the broadcast addresses, STARVE_TIME is written to 10 us, and the bench
waits up to 12 ms for every host to see a header-only MEP before the
traffic starts.

.. table:: Scenarios

   =====================  ===========================================================
   Case                   Content
   =====================  ===========================================================
   domain_resets          ``tests/cases/tb_domain_resets.txt``
   domain_resets, no      the same without the clk_ctrl reset
   ctrl
   eth_resets             four clk_eth resets in mid-traffic, load 0.5, seed 21,
                          8,000-byte MEPs
   eth_resets_small       four clk_eth resets in mid-traffic, load 0.8, seed 22,
                          1,472-byte MEPs
   silent_power           hosts silent from power-up, load 0.5, seed 23
   silent_eth             hosts silent from power-up, one clk_eth reset in
                          mid-traffic, load 0.5, seed 24
   =====================  ===========================================================

A stand-alone Icarus bench of ``eth_tx_frame`` offers one commit of five
words, lets the frame go, and offers the same commit again.

3 Results
=========

The results before and after are given in the following table.

.. table:: Results

   =====================  ==============================================  ==============================================
   Case                   3150583                                         ef8b238
   =====================  ==============================================  ==============================================
   domain_resets          991 of 13,828 events missing, 2 MEP headers     unchanged
                          and 4 frames wrong
   domain_resets, no      every event once, 2 register responses not      unchanged
   ctrl                   awaited
   eth_resets             13,679 of 13,679 events, 2 register responses   unchanged
                          not awaited
   eth_resets_small       14,457 of 14,457 events, all checks pass        unchanged
   silent_power           no MEP on any port in 12 ms, 411 of 411         header-only MEP to broadcast on every port,
                          events missing                                  411 of 411 events, all checks pass
   silent_eth             no MEP on any port in 12 ms, 3,134 of 3,134     3,651 of 3,651 events, all checks pass
                          events missing
   repeated commit        second frame of 16,438 bytes, two sends         one frame of 94 bytes, one send counted
   (Icarus)               counted
   =====================  ==============================================  ==============================================

On commit 71111ea ``make tb-ci TB_JOBS=2`` ran 13 scenarios with 56 checks
passed and 4 failed checks, all in the listed misses of ``domain_resets`` (3)
and ``timing_loss`` (1), and the clean scenario from random initial values
passed. ``make unit`` passed 13,594,326 checks, with 21 failed checks in the
two listed misses of the aligner and timing input testbenches.

On the silent benches the first header-only MEP left 10,760 us after the
bench started waiting, that is about 25 ms after power-up. The starvation
timer in the packer runs a quarter of the reset value of STARVE_TIME
(25 ms) before it takes the written 10 us.

4 Cause and Fix
===============

Header-only MEPs were started only while ``host_known`` was set, and
``host_known`` was cleared by the first clk_eth reset after configuration.
A host that follows specification 7.4 grants only after a header-only MEP,
so after power-up no port sent anything. ``host_known`` is now cleared
only by configuration, and a MEP without a learned address goes to the
broadcast addresses.

The commit crossing can deliver a commit and report it lost when clk_eth
enters reset as it answers, and the reader then offers the same end
pointer again. ``eth_tx_frame`` took it as a new MEP of zero words, which
wraps to 2,048 words, and counted one send too many, which frees a MEP
that is still waiting. A commit that ends at the read pointer is now
acknowledged without a frame.

The loss listed for ``tb_domain_resets`` does not come from the clk_eth
reset. A trace of the transmit path in that scenario shows the MEPs on the
wire at the clk_eth reset (sequence 1 on port 0, sequence 0 on port 3)
finished and counted, and nothing else held. The two lost MEPs (sequence 7
on port 0, sequence 6 on port 3) were on the wire when the clk_ctrl reset
pulled ``phy_reset_n`` low, which the bench takes as a PHY reset that cuts
the frame. Without the clk_ctrl reset every event arrives. The register
responses that are not awaited come after a host request timed out at
40 us behind an 8,000-byte MEP frame (about 64 us) and was sent again.

5 Open
======

* ``tb_domain_resets`` still fails, for the two causes above, and stays a
  listed miss with its reason corrected.
* The race of the commit crossing was reproduced only by offering the
  repeated commit in the stand-alone bench; the top-level runs never hit
  it.
* A clk_eth reset while ``clk_eth`` is stopped was not run.
* The out-of-context timing of ``eth_port`` was run on seed 1 only:
  ``clk_eth`` 172.15 MHz (target 167), ``clk_core`` 146.03 MHz (107),
  ``clk_rx`` 242.90 MHz (167), 2,114 LUTs, against 171.97 MHz, 143.02 MHz,
  270.78 MHz and 2,082 LUTs on commit 3150583.
