.. =============================================================================
.. status_faults.rst    Runs of the PHY reset and packer counter mends
.. =============================================================================

===================================
PHY Reset and Packer Counters: Runs
===================================

1 Causes and Fixes
==================

1.1 PHY Reset on a clk_ctrl Reset
---------------------------------

``phy_reset_n`` was driven as ``rst_ctrl_n && !phy_reset``, so a
``clk_ctrl`` reset held the four PHYs in reset. The testbench PHY drops the
bytes it is sent while held in reset, so the frames on the wire were cut,
the MAC reported those MEPs sent, and their events never reached a host.

``phy_reset_n`` now follows ``rst_power_n`` and ``PHY_CONTROL`` bit 0.
``rst_power_n`` is the reset of the clock supervisor, released once the
power-up count has ended and ``PLL_L`` is locked, and it takes no software
request. A ``clk_ctrl`` reset still clears ``PHY_CONTROL``. ``timing_unit``
brings ``rst_power_n`` out to ``hub_top``, which passes it to
``control_unit`` and ``reg_ctrl``.

1.2 Configuration After a clk_ctrl Reset
----------------------------------------

With the PHYs kept running, ``tb_reset_ctrl`` still misses 333 events at the
end of its 600 us drain. The reset returns every configuration register of
``reg_core`` to its default, and the bench writes ``AGE_LIMIT`` (20 us) only
when the scenario starts. After the reset the age limit is 1,000 us, and
each MEP loads it when its first record arrives. At 50 % load a port fills
fewer than four 8,000-byte MEPs in the whole run, so the MEPs open at the end
of traffic close by age about 1 ms later. No event is lost. This is the
documented reset value and is not changed here.

The IPv4 address of each port is also returned to its default by a
``clk_ctrl`` reset (``reg_eth``). The bench uses the default addresses, so
this run cannot show it. A host that had written another address would see
its credit messages dropped by address after the reset.

1.3 LONG_RECORDS and TRUNCATED
------------------------------

``hub_top`` tied ``count_long`` and ``count_truncated`` of ``reg_core`` to
zero, and ``hub_core`` left the packer's outputs open. ``hub_core`` now brings
both out. ``packer_stage`` counted under ``count_truncated`` the records cut
at 4,608 words, which no record of Pixel Readout Hub: Specification,
Section 5.1 reaches. It now counts the records whose header truncated bit
(bit 48) is set, as Pixel Readout Hub: Registers, Section 4.3 defines
TRUNCATED. The count of cut records had no other user and was removed. The
counters and ``reg_core`` are both in ``clk_core``.

2 Runs
======

2.1 clk_ctrl Reset
------------------

Every top-level run below used ``--zero-init``. The base is commit a02689e,
the mend commit 5f44b0b. The probes were builds of uncommitted copies, and
the two extra cases were ``tb_reset_ctrl`` with ``drain`` set to 1,100 and
1,400 us. The results are listed in the following table.

.. table:: tb_reset_ctrl, seed 20, 5,915 events expected

   ===============================  ========  ===========  ===========  ==========
   Build                            Drain     Events       MEP          Ethernet
                                    (us)      missing      headers
   ===============================  ========  ===========  ===========  ==========
   a02689e                          600       971          fails        fails
   probe, ``phy_reset_n`` tied 1    600       333          passes       passes
   probe, ``phy_reset_n`` tied 1    1,400     0            passes       passes
   5f44b0b                          600       333          passes       passes
   5f44b0b                          900       333          passes       passes
   5f44b0b                          1,100     0            passes       passes
   probe, AGE_LIMIT default 20 us   600       0 of 6,074   passes       fails
   ===============================  ========  ===========  ===========  ==========

The base run reported:

.. code-block:: text

   FAIL every event exactly once: 5915 expected, 971 missing, 0 lost on the wire by
       the scenario, 0 absent where the scenario allows, 971 errors
   FAIL MEP headers: 1 errors
       host 0 MEP 2: MEP: sequence 2, expected 1
   FAIL Ethernet, IPv4 and UDP: 2 errors
       port 3 frame 2: FCS error
       port 0 frame 8: FCS error

In the 600 us runs after the mend the first missing event is 1:15457, and
the runs with a longer drain end at 1,488.3 us of the scenario, when the
last records have arrived. A case that wrote
``AGE_LIMIT`` again at 210 us still missed 354 events, because the MEP open
at that time had already loaded 1,000 us.

The probe with a 20 us default shifted the power-up and the traffic (6,074
events). In it port 0 received a register response that the host no longer
awaited (sequence 4615), the fault already listed for ``tb_reset_eth`` and
``tb_reset_rx0``. So the clk_ctrl reset scenario is exposed to that fault as
well, and it does not show on seed 20 at the committed defaults.

2.2 Packer Counters
-------------------

The counters were read with the base build and the mended build (0d8e2b5).
``probe_long`` is a case outside the repository, with 1,472-byte MEPs and one
400-hit isolated fragment on each of links 0 and 1. The results are listed in
the following table.

.. table:: Counter reads

   ================  ==============  ============  ==========  ==========
   Case              Register        Expected      a02689e     0d8e2b5
   ================  ==============  ============  ==========  ==========
   store_status      TRUNCATED       1             0           1
   probe_long        LONG_RECORDS    1             0           1
   probe_long        TRUNCATED       0             0           0
   store_max_8000    LONG_RECORDS    1             0           0
   store_max_1472    LONG_RECORDS    1             0           0
   store_discard     LONG_RECORDS    1             0           0
   ================  ==============  ============  ==========  ==========

``tb_store_status`` passes after the mend. In ``tb_store_max_8000``,
``tb_store_max_1472`` and ``tb_store_discard`` the large record never
completes in the packer, so it is never counted, and they fail the same
checks with the same messages on both builds.

2.3 Lint, Units and CI Scenarios
--------------------------------

``make lint`` is clean. ``scripts/run_units.py --jobs 2`` gives 13,594,557
checks passed and 21 failed in the listed misses of ``event_aligner`` and
``timing_input``. ``make reset-check`` gives 6,760 passed and 0 failed. The
control unit testbench ties the new ``rst_power_n`` input high (ec9630a),
and without that Verilator warned of a missing pin.

``make tb-ci TB_JOBS=2`` was run on 0d8e2b5, and the base executable was run
on the same CI cases and judged by ``scripts/tb_verdict.py`` against the
listed misses of a02689e. The check counts that the verdict printed are
listed in the following table.

.. table:: CI scenarios, 31 cases

   =========================  ==============  ============  ================
   Build                      Passed          Failed        Failed in listed
                                                            misses
   =========================  ==============  ============  ================
   a02689e                    153             15            9
   0d8e2b5                    156             14            7
   =========================  ==============  ============  ================

The checks that changed are ``reset_ctrl`` MEP headers, ``reset_ctrl``
Ethernet and ``store_status`` register access, which now pass. The
remaining failures outside the listed misses are the same on both builds:
``bad_record`` and ``bad_event`` (the verdict reads their expected FAIL
line but counts no failed check), ``host_core_reset`` every event exactly
once, ``host_power_up`` every event exactly once and host credit rules, and
the store scenarios of Section 2.2. The tb-ci verdict therefore fails on
both builds, and the clean scenario from random initial values was not
reached.

3 Not Checked
=============

``control_unit`` was not timed out of context, because its logic did not
grow (one AND gate changes its input), and the packer was not timed after
losing its cut-record flags. ``make powerup`` fails to elaborate the hub in
Icarus Verilog 13 at ``packer_dispatch`` on both builds, so the level of
``phy_reset_n`` during power-up was seen only through the top-level bench,
whose PHYs leave reset once it rises. A loss of the ``PLL_L`` lock now also
asserts ``phy_reset_n``. No PHY or board was used.
