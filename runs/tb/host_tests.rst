.. =============================================================================
.. host_tests.rst    Top-level testbench, host and credit cases
.. =============================================================================

====================================
Top-Level Testbench, Host and Credit
====================================

1 Run
=====

The five ``tb_host_*`` cases were run on the RTL of commit 4f45e98 with the
testbench of commit b993932, built by ``make tb-build`` and started as
``Vhub_top --jobs 2 --zero-init`` on the case files. The hosts of those
cases follow every credit rule of the specification, Section 7.4 (``host_rules
strict``): they grant only after a MEP they consume and on a header-only MEP,
never repeat a grant on their own, drop late copies and MEPs of an older
epoch, and wait for a header-only MEP after a restart.

Before commit b993932 every host granted ``window - 1`` as soon as its ARP
request was answered, early in training, so the trained state from which
every scenario is forked already held a grant for each host (288 credit
messages per host by the end of the clean scenario). The hosts now send no
grant during training and grant at the start of each scenario, unless the
case sets ``host_start header_only``. The power-up case therefore starts
from a hub that has never received a grant since configuration, 14.3 ms
after power-up, and the case fails if any host has sent a credit message
before it starts.

2 Cases
=======

Each case, the rule it tests and the check that decides it are given below.
The design decisions quoted are those the specification is being updated
with.

.. table:: Host and credit cases

   ======================  ==================================  ==========================================
   Case                    Rule                                Checks that decide it
   ======================  ==================================  ==========================================
   ``host_power_up``       specification 7.3, 7.4 and 11.1,    a header-only MEP on every port within
                           decisions D11 and D14               50 us of STARVE_TIME = 10, frames to the
                                                               broadcast addresses only before the first
                                                               MEP to the host, every event exactly once
   ``host_eth_reset``      specification 9.1 and 12.2,         every event exactly once with nothing
                           decisions D11 and D19               tolerated, late copies equal to the MEP
                                                               consumed, every port carries MEPs to the end
   ``host_core_reset``     specification 7.1, 7.4 and 12.2,    more than 60 MEPs consumed per host and
                           decision D12                        the store empty at the reset, every event
                                                               after it exactly once
   ``host_starve_zero``    registers 4.3, specification 7.3,   a header-only MEP to the restarted host
                           decision D14                        within 1,300 us, every event once or lost
                                                               with a dropped MEP of the old epoch
   ``host_starve_write``   registers 4.3, specification 7.3,   from the hold of host 2, a header-only MEP
                           decision D14                        within 200 us and five in all, 20 us apart
   ======================  ==================================  ==========================================

The reference profile gives no link load below about 0.37 (``mu`` reaches
its floor), so the cases that the fault reports ran at 5 to 10 % load run
at 0.38 to 0.60 here.

3 Results on the Unmended RTL
=============================

The results are listed below.

.. table:: Results on commit 4f45e98

   ======================  ======  ===========  ===========================================
   Case                    Result  Simulated    Failing checks
   ======================  ======  ===========  ===========================================
   ``host_power_up``       fails   527.6 us     host credit rules, every event exactly once
   ``host_eth_reset``      passes  385.6 us     none
   ``host_core_reset``     fails   1,417.6 us   every event exactly once, every port
                                                carries MEPs to the end
   ``host_starve_zero``    fails   2,007.6 us   host credit rules, every event exactly
                                                once, every port carries MEPs to the end
   ``host_starve_write``   fails   552.6 us     host credit rules
   ======================  ======  ===========  ===========================================

In the power-up case no port sent any frame but the ARP replies and
register responses, so no host ever granted:

::

  FAIL every event exactly once: 1679 expected, 1679 missing, ...
  FAIL host credit rules: 4 errors
      port 0: no header-only MEP from 1.9 us to 51.9 us
      ...
      port 0: 0 MEPs, 0 header-only, 0 credits sent, 0 lost, 0 frames lost at the PHY

After the core reset every host had consumed 65 MEPs, the store was empty,
and no MEP reached any host in the 300 us of traffic that followed:

::

  FAIL every event exactly once: 11360 expected, 4114 missing, ...
      event 2:3 never arrived
  FAIL every port carries MEPs to the end: 4 errors
      port 0 received no MEP in the last quarter of the traffic

With STARVE_TIME 0, host 1 dropped the four MEPs of its old epoch that were
already credited, then got no header-only MEP, granted nothing and left its
bank full:

::

  FAIL every event exactly once: 19216 expected, 1943 missing, 349 lost on the wire by the scenario, ...
  FAIL host credit rules: 1 errors
      port 1: no header-only MEP from 30.0 us to 1330.0 us
      note: port 1: 0 header-only MEPs (0 broadcast), first at none, 0 late copies and 4 MEPs
      of an older epoch dropped, restarted at 30.0 us

After STARVE_TIME = 20 was written at 10 us and host 2 stopped granting at
40 us, no header-only MEP came:

::

  FAIL host credit rules: 1 errors
      port 2: no header-only MEP from 40.0 us to 240.0 us

4 The clk_eth Reset
===================

The clk_eth reset case passes on the unmended RTL. Every record arrived
once, no frame was cut and each port sent MEPs again within the 16.4 us of
the reset. The same held in eight variants of the case run as probes and
not kept: 8,000-byte and 1,472-byte MEPs, load 0.5 to 0.8, the reset
written at 25 to 100 us, and hosts holding their grants for 110 to 140 us
before the reset so that MEPs were queued at every MAC when it came. Since
commit 3150583 a port keeps the host address across the clk_eth reset, and
the transmit read offers a commit again when its clk_eth side was in reset.

The loss listed under ``domain_resets`` does not come from the clk_eth
reset on this RTL. The domain resets case without its clk_eth reset still
loses 1,026 of 9,953 events, with two FCS errors and two MEP sequence
errors, while the case with the clk_eth reset alone loses none:

.. table:: Domain resets case split, probes on commit 4f45e98

   ===============================  ============================  ======================
   Case                             Events missing                Other failing checks
   ===============================  ============================  ======================
   all six resets (the CI case)     991 of 13,828                 MEP headers, frames
   without the clk_eth reset        1,026 of 9,953                MEP headers, frames
   clk_eth reset alone              0 of 3,343                    none
   ===============================  ============================  ======================

5 Checks Seen to Fail
=====================

The new checks and the runs in which each was seen to fail are listed
below.

.. table:: New checks and their failures

   ====================================  ==============================================
   Check                                 Seen to fail
   ====================================  ==============================================
   header-only MEP within a time         power-up, STARVE_TIME 0 and STARVE_TIME write
                                         cases on the unmended RTL
   header-only MEPs one period apart     a probe of the STARVE_TIME write case run to
                                         11.5 ms with period 40 given for STARVE_TIME 20
                                         (bad input), and the same probe with period 20
                                         on the unmended RTL (Section 6)
   MEPs consumed before a step           an earlier core reset case with 300 us of
                                         traffic, "port 0 has consumed 38 MEPs, fewer
                                         than the 61 the case needs"
   no grant before a header_only case    the power-up case with hosts that grant after
                                         ARP, as before commit b993932 (bad input): "the
                                         host sent 285 credit messages before the
                                         scenario", while every event arrived
   ====================================  ==============================================

6 Header-Only Period on the Unmended RTL
=========================================

The STARVE_TIME write case was run once to 11.5 ms as a probe, with the
beam off after 300 us and host 2 holding its grants from 40 us to 11.2 ms.
The written STARVE_TIME took effect only when the quarter of the reset value
that was running at the write ended, 10.77 ms after the start of the
traffic (25 ms after power-up). Host 2 then got 19 header-only MEPs, 24 us
apart instead of the 20 us written, and resumed at its release with every
event delivered:

::

  FAIL host credit rules: 1 errors
      port 2: header-only MEPs at 10766.4 and 10790.4 us, expected one period of 20.0 us apart
      note: port 2: 19 header-only MEPs (0 broadcast), first at 10766.4 us, ...

The probe also ran the header-only path of a strict host, whose grants on
each header-only MEP and epoch checks raised no error.

7 CI Run
========

``make tb-ci TB_JOBS=2`` on this tree ran the eighteen CI scenarios. The
thirteen earlier scenarios gave the results they gave before the hosts'
grants moved out of training: eleven pass, and ``domain_resets`` (991 of
13,828 events missing, two MEP header and four frame errors) and
``timing_loss`` (one record differing) are listed misses. Of the five host
cases, ``host_eth_reset`` passes and the other four fail as in Section 3,
so the target fails until the mends are merged, and the run from random
initial values that follows it in the target was not reached.

8 Not Checked
=============

The check of a MEP outside a strict host's window was not seen to fail. A
probe that checked against one eighth of the window did not fire either,
because the hub sends each host consecutive sequence numbers. The other
rules of a strict host (a MEP of its epoch before its first
header-only MEP, an epoch older than an earlier MEP, a late copy that
differs from the MEP consumed) and the checks on frames to the broadcast
addresses were never reached, because the unmended RTL sends no header-only
MEP before the old starvation quarter ends and resends no MEP. They have not
been seen to fail. None of the cases has been run on a mended RTL, so none
is known to pass there.
