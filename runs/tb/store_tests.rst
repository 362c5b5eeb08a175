.. =============================================================================
.. store_tests.rst    Top-level store, throttle and status scenarios
.. =============================================================================

===============================================
Top-Level Testbench, Store and Status Scenarios
===============================================

1 Run
=====

Six scenarios were added to the top-level testbench for throttle, long
records and the packer's status registers. They were built with
``make tb-build`` and run with ``make tb-ci TB_JOBS=2`` on commit 25bb44c of
this branch, whose RTL is that of commit 3150583, from the configuration
values of the device (``--zero-init``). The whole CI set took 2 minutes 23
seconds with two scenario processes.

The rules the scenarios check are listed below with the document that gives
each. Where the documents do not fix a register value in mid-traffic, the
value is not checked.

.. table:: Scenarios and rules

   ===============  ============================================  =====================================
   Scenario         Checks                                        Rule
   ===============  ============================================  =====================================
   store_one_bank   host 0 alone enabled, ten small events;       specification 9.3 and 15
                    ``throttle_p`` low at 110 and 140 us,
                    PACKER_STATE 0 and BANK_FREE(0) 4,096 once
                    bank 0 has drained
   store_reserve    hosts with one buffer stop consuming, no      specification 9.2, 9.3 and 15
                    beam while ``throttle_p`` is high, hosts
                    resume 150 us after it rises; every event
                    arrives whole, PACKER_STATE bit 0 set
                    during the pause
   store_discard    4,058-word record for host 2 (fourteen        specification 5.1, 6.2 and 7.3,
                    links of 1,024 isolated hits, one of 500),    registers 4.3
                    1,472-byte MEPs, host 2 grants two parts
                    and stops, STARVE_TIME 50 us; every other
                    event arrives whole at hosts 0, 1 and 3,
                    LONG_DISCARDED, LONG_RECORDS and STARVED(2)
                    read 1
   store_max_8000   4,481-word largest event, then a one-hit      specification 5.1 and 6.2,
                    event 2 us later; both records arrive bit     registers 4.3
                    exact, LONG_RECORDS 1, LONG_DISCARDED 0
   store_max_1472   the same with 1,472-byte MEPs                 the same
   store_status     STARVED(2) 1 after a restart without credit,  registers 4.1 and 4.3,
                    FAR_AHEAD(3) 1 after a grant 65 ahead,        specification 7.1, 7.3 and 5.1
                    EPOCH_OLD(1) 1 after a grant of epoch 0,
                    the same counters of host 0 at 0,
                    BANK_FREE(0) 4,096, LINK_STATUS(5) bits
                    2:0 set on a quiet link, TRUNCATED 1 and the
                    record of a truncated 1,024-hit fragment on
                    link 6 bit exact
   ===============  ============================================  =====================================

Throttle is expected to follow the rule that counts the room of a usable
bank in whole MEPs of the current size, raises throttle below 4,096 words
and releases it at 6,144 words or when every usable bank is empty. A long
record whose host is skipped for starvation is expected to be discarded
after its last written part and counted in LONG_DISCARDED (0x18A8). Neither
rule is in the specification or the register map of this branch yet.

2 Results on This Branch
========================

The results are listed in the following table. Five of the six scenarios
fail, as the faults they were written for are not mended on this branch.

.. table:: Results on commit 25bb44c

   ==============  ======  =====================================================
   Scenario        Result  Failing checks
   ==============  ======  =====================================================
   store_one_bank  fails   ``throttle_p`` level, register access
   store_reserve   passes  none, the fault was not reproduced (Section 3)
   store_discard   fails   records bit-exact, every event exactly once,
                           register access
   store_max_8000  fails   every event exactly once, register access
   store_max_1472  fails   records bit-exact, every event exactly once, MEP
                           headers, register access
   store_status    fails   register access
   ==============  ======  =====================================================

With one usable bank, ``throttle_p`` stayed high after the ten records had
been sent and the bank had drained:

.. code-block:: text

   FAIL register access: 2 errors
       step: read 0x1860 gave status 0 data 0x00000000, expected data 0x1000
       step: read 0x1854 gave status 0 data 0x00000001, expected data 0x0000
   FAIL throttle_p level: 2 errors
       at 110.00 us: throttle_p is high, expected low
       at 140.00 us: throttle_p is high, expected low

Behind the 4,058-word record, host 2's stop held up the packer, and the
later dense events closed incomplete with hits missing. LONG_DISCARDED does
not exist yet and the other two counters read 0:

.. code-block:: text

   FAIL records bit-exact: 1 of 20 records equal to the model, 19 errors
       host 1 event 1:876: length 128 bytes, expected 384, planes 0xB, expected 0xF,
       flags incomplete 0x2EEE missing 0x0 dropped 0x0 truncated 0x0, ...
   FAIL every event exactly once: 24 expected, 3 missing, 0 lost on the wire by
       the scenario, 1 absent where the scenario allows, 3 errors
   FAIL register access: 3 errors
       step: read 0x18A8 gave status 2 data 0x00000000, expected status 0
       step: read 0x18A0 gave status 0 data 0x00000000, expected data 0x0001
       step: read 0x1898 gave status 0 data 0x00000000, expected data 0x0001

Neither record of store_max_8000 arrived in 700 us. With 1,472-byte MEPs
port 0 received seven MEPs, the largest record never completed, and the
one-hit event arrived without its hit:

.. code-block:: text

   FAIL records bit-exact: 0 of 1 records equal to the model, 1 errors
       host 1 event 1:284: does not parse: record: no planes and no dropped fragment
   FAIL every event exactly once: 2 expected, 1 missing, ...
       event 1:204 never arrived

The status registers read 0 where a count or a free space was expected,
and the idle bit of a quiet link was clear:

.. code-block:: text

   FAIL register access: 6 errors
       step: read 0x1898 gave status 0 data 0x00000000, expected data 0x0001
       step: read 0x188C gave status 0 data 0x00000000, expected data 0x0001
       step: read 0x1874 gave status 0 data 0x00000000, expected data 0x0001
       step: read 0x1860 gave status 0 data 0x00000000, expected data 0x1000
       at 142.52 us: read 0x1284 gave status 0 data 0x00002603, expected 0x7 under mask 0x7
       step: read 0x18A4 gave status 0 data 0x00000000, expected data 0x0001

The record of the truncated fragment already arrives bit exact, with header
bit 48 and link word 0x40, because commit 3150583 writes the truncated
links into the record. Only the TRUNCATED counter fails in that part.

The new checks were each seen to fail on this RTL: the ``throttle_p`` level
check in store_one_bank and the masked read in store_status. The thirteen
earlier CI scenarios gave the same results as before the new steps, eleven
passing and two listed misses (domain_resets, timing_loss). ``make tb-ci``
stops at the verdict of the zero-initialized set, so the clean scenario from
random initial values was run by hand with the same executable and passed
with 479 of 479 records bit exact.

3 Not Reproduced and Not Checked
================================

store_reserve passes on this branch. At 90 % load the data in flight when
``throttle_p`` rose (300.4 us) was stored in banks that still had 1,024
free words, so nothing waited behind the packer although the hosts held
their grants for 150 us, longer than the 102.4 us completion window. Runs
with 1,472-byte MEPs at 90 % load and with 8,000-byte MEPs at 100 % load
did not reproduce it either. The second run lost hits in 48 records near
870 us, after throttle had been released, which is the known full-load
shortfall of the plane path and not this fault. Reproducing the loss
needs more data in flight than the hub's fragment buffers hold, which only
traffic above the link rate gives, and such traffic would also exceed the
reserve after the mend.

The reference profile cannot go below about 37 % load, because its noise
hits alone make that much link traffic, so store_discard uses the dense
profile for its 5 % load.

After the mend, store_discard and both store_max runs also depend on the
plane lane, which takes about as long as the completion window for a plane
of 4,096 isolated hits. Events behind the large one can still close
incomplete for that reason.

PACKER_STATE bits 7:4 are checked only where no host can be starved.
LONG_RECORDS is checked only at the end of a run, and BANK_FREE only once a
bank has drained.
