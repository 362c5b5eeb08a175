.. =============================================================================
.. reset_loads.rst    Crossing registers loaded under an asynchronous reset
.. =============================================================================

====================================
Crossing Registers Under Reset: Runs
====================================

1 Cause and Fix
===============

Every domain reset is asserted asynchronously (Pixel Readout Hub:
Specification, Section 12.2). In ``sync_handshake`` the source gave
``src_ready`` as ``src_rst_n && ...``, and ``src_ready`` decided the loads of
``held_word``, ``request`` and ``src_state``, none of which has a reset. In
the clock edge where ``src_rst_n`` fell, some of them could take the word and
others not. With ``src_state`` in ``SRC_REQUEST`` and ``request`` low no answer
ever came, and with ``request`` high and ``src_state`` in ``SRC_IDLE``
``request`` never fell. Either way the commit crossing (``rst_core_n``) or the
grant crossing (``rst_eth_n``) of the port stayed blocked until
reconfiguration. The destination side tested ``!dst_rst_n`` in the branch that
loads ``offered``, ``refused`` and ``dst_data`` in the same way.

``async_fifo`` had the pattern on both sides. ``wr_ready`` held ``wr_rst_n``
and decided the moves of ``wr_binary``, ``wr_gray`` and the two look-ahead
pointers, and ``rd_rst_n`` decided ``fetch`` and the steps of the clear
handshake in ``rd_state``. ``reg_cross_src`` loaded ``done_status`` and
``done_response`` under ``rst_n``.

Each reset is now sampled in one flip-flop of its own domain (``src_live``,
``dst_live``, ``wr_live``, ``rd_live``), and only the sampled copy decides a
load, as ``reg_cross_src`` already did with ``armed``. The crossings
therefore see a reset one cycle late, which is the same as a reset that came
one cycle later. ``done_status`` and ``done_response`` are loaded without
regard to ``rst_n`` and are read only with ``done``. The level outputs of
``async_fifo`` keep their direct reset, because the reset clears them.

2 Check
=======

A zero-delay simulation cannot show the split, so the check is structural.
``make reset-check`` (part of ``make test``) reads the RTL with
``read_slang -DSYNTHESIS --keep-hierarchy``, lists the instances and their
input ports, runs ``proc``, ``flatten`` and ``opt_dff`` and passes the
netlist to ``scripts/check_reset_loads.py``. The script follows the
combinational cone of the data and enable pins of every flip-flop and of
every memory write port. A register bit fails when the cone holds a reset
net and no reset pin of the register has that net in its own cone. Reset
nets are the pins of the asynchronous-reset flip-flops and the nets named
like ``rst_n``, ``arst_n``, ``rst_core_n`` or ``wr_rst_n``.

Instances of the crossing modules (``sync_handshake``, ``async_fifo``,
``reg_cross_src``, ``reg_cross_dst``, ``sync_count``, ``sync_flag``,
``reset_sync`` and ``ram_sdp``), of every MAC module and of
``packer_credit``, ``packer_dispatch`` and ``hub_core`` are judged, because
they keep state across domain resets (Section 4). The cones are followed
through the whole flattened hub, so a reset that reaches a judged register
through the logic around it is found as well. A bit passes as a flip-flop
sampling the reset when it is the only one of its instance under that
reset, has no enable and has no path from its own output to its data input.
A register is named in the module that its source file is named after. Entries of
``tests/reset_loads.tsv`` are either ``waived`` (analysed and safe) or
``listed`` (a known fault kept visible), each with its reason, and an entry
that matches nothing fails. A missing file, an unparsed table line, an
unknown cell type, a combinational loop or a hierarchy listing without
instances stops the check with a failure.

3 Runs
======

The three runs below used the same script and table. The tree before the fix
is commit 3150583. The planted copy is the tree after the fix with the
``sync_handshake`` of commit 3150583.

.. table:: Reset-load check before and after the fix

   ===============================  ===========  ======  ========  ======  ========
   Tree                             Bits judged  Passed  Failed    Listed  Samplers
   ===============================  ===========  ======  ========  ======  ========
   before the fix (3150583)         6,708        4,190   2,510     8       23
   fix, old ``sync_handshake``      6,752        6,416   328       8       72
   after the fix                    6,768        6,760   0         8       84
   ===============================  ===========  ======  ========  ======  ========

Lines of the report before the fix, for port 0 of the commit crossing:

.. code-block:: text

   FAIL     ports[0].mac.commit_crossing.held_word[0]  (sync_handshake) loaded under rst_core_n, which does not reset it
   FAIL     ports[0].mac.commit_crossing.request  (sync_handshake) loaded under rst_core_n, which does not reset it
   FAIL     ports[0].mac.commit_crossing.src_state[0]  (sync_handshake) loaded under rst_core_n, which does not reset it
   FAIL     ports[0].mac.commit_crossing.refused  (sync_handshake) loaded under rst_eth_n, which does not reset it
   reset_loads: 51966 register bits, 32 reset bits, 357 instances of the checked modules holding 6708 register bits, 23 samplers, 0 waived, 8 in listed misses
   4190 passed, 2510 failed

and after it:

.. code-block:: text

   sampler  ports[0].mac.commit_crossing.src_live  samples rst_core_n
   sampler  ports[0].mac.commit_crossing.dst_live  samples rst_eth_n
   reset_loads: 52026 register bits, 32 reset bits, 357 instances of the checked modules holding 6768 register bits, 84 samplers, 0 waived, 8 in listed misses
   6760 passed, 0 failed

The check took 32 s of wall time (yosys about 25 s, the script about 6 s).
After the fix, ``make lint`` was clean and the unit testbenches gave
13,594,326 passed checks and 21 failed checks, all in the two listed misses
(``event_aligner``, ``timing_input``), as before. The top-level testbench,
the planted-bug checks and synthesis were not run for this change.

4 MAC and Packer Boundary
=========================

4.1 Cause and Fix
-----------------

The MAC had the same fault outside the crossings. ``eth_tx_frame`` gave
``start_mep`` as ``choose_mep && rst_eth_n``, and ``start_mep`` drove
``commit_ready``, the kind, peer address, word count and identification of
the frame and the state step out of ``IDLE``. In the edge where
``rst_eth_n`` fell the commit crossing could acknowledge a commit while the
framer stayed idle. The next commit would then be sent with both MEPs in one
frame. ``eth_tx_read`` gave ``mep_ready`` and ``released`` with
``rst_core_n`` in them. ``mep_ready`` decided the loads of the buffer
pointers (``end_ptr``, ``issue_ptr``, ``write_ptr``), the MEP fields, the
packer's ``next_seq`` and credit, the dispatcher's wish list and the
``sent_lengths`` queue of ``hub_core``, none of which has a reset.
``eth_port`` gave ``grant_valid`` as ``grant_offer && rst_core_n`` and loaded
``owed``, ``ignore``, ``reset_seen``, ``counting`` and ``sent_valid`` under
``rst_core_n``, and ``host_known`` under ``rst_eth_n`` while ``host_mac``
beside it was loaded without regard to the reset.

``eth_tx_frame`` and ``eth_tx_read`` now sample their reset in ``live``, and
``eth_port`` samples ``rst_core_n`` in ``core_live``. Only the sampled copy
decides a load or clears a register, so the framer, the reader and the sent
reports see a reset one cycle after their domain does. ``host_known`` is
loaded with the host address, outside the reset, and the ``sent_lengths``
entries are written outside the reset of their pointers. ``packer_credit``
and ``packer_dispatch`` needed no change, because the reset reached them only
through ``mep_ready`` and ``grant_valid``.

The check was widened to judge these modules. Two faults of the check came
to light. A single bit left under a reset passed as a sampler whatever it
was, so ``host_known``, a held flag, passed. A sampler must now be loaded in
every cycle. The ``resp_data`` register of ``reg_front`` runs into
``eth_tx_frame`` under the name ``ip_bytes`` and was judged there, so a
register is now named in the module its source file is named after.

4.2 Runs
--------

The three runs below used the final script with an empty table. The tree
before the fix is the RTL of commit f029b62, judged with the listed entries
of that commit. The planted copy is the tree after the fix with the
``eth_tx_frame`` of commit f029b62.

.. table:: Reset-load check of the MAC and packer boundary

   ================================  ===========  ======  ========  ======  ========
   Tree                              Bits judged  Passed  Failed    Listed  Samplers
   ================================  ===========  ======  ========  ======  ========
   before the fix (f029b62)          18,224       16,180  2,036     8       84
   fix, old ``eth_tx_frame``         18,232       17,724  508       0       88
   after the fix                     18,236       18,236  0         0       96
   ================================  ===========  ======  ========  ======  ========

The following table gives the failed bits before the fix by module, all four
ports or hosts together.

.. table:: Failed bits before the fix

   ===================  ==========  ===========
   Module               Reset       Failed bits
   ===================  ==========  ===========
   ``eth_tx_read``      rst_core_n  1,160
   ``eth_tx_frame``     rst_eth_n   496
   ``hub_core``         rst_core_n  176
   ``packer_credit``    rst_core_n  160
   ``eth_port``         rst_core_n  36
   ``eth_port``         rst_eth_n   4
   ``packer_dispatch``  rst_core_n  4
   ===================  ==========  ===========

Lines of the report before the fix:

.. code-block:: text

   FAIL     core.sent_lengths[0].offered[0]  (hub_core) loaded under rst_core_n, which does not reset it
   FAIL     core.packer.dispatch.g_credit[0].credit.next_seq[0]  (packer_credit) loaded under rst_core_n, which does not reset it
   FAIL     ports[0].mac.host_known  (eth_port) loaded under rst_eth_n, which does not reset it
   FAIL     ports[0].mac.tx_frame.words[0]  (eth_tx_frame) loaded under rst_eth_n, which does not reset it
   FAIL     ports[0].mac.tx_read.end_ptr[0]  (eth_tx_read) loaded under rst_core_n, which does not reset it
   reset_loads: 52344 register bits, 32 reset bits, 403 instances of the checked modules holding 18224 register bits, 84 samplers, 0 waived, 8 in listed misses
   16180 passed, 2036 failed

with the old ``eth_tx_frame``, where the two removed entries no longer
excuse the commit crossing:

.. code-block:: text

   FAIL     ports[0].mac.commit_crossing.acknowledge  (sync_handshake) loaded under rst_eth_n, which does not reset it
   FAIL     ports[0].mac.commit_crossing.offered  (sync_handshake) loaded under rst_eth_n, which does not reset it
   17724 passed, 508 failed

and after the fix:

.. code-block:: text

   sampler  ports[0].mac.core_live  samples rst_core_n
   sampler  ports[0].mac.tx_frame.live  samples rst_eth_n
   sampler  ports[0].mac.tx_read.live  samples rst_core_n
   reset_loads: 52356 register bits, 32 reset bits, 403 instances of the checked modules holding 18236 register bits, 96 samplers, 0 waived, 0 in listed misses
   18236 passed, 0 failed

After the fix ``make lint`` was clean. The unit testbenches gave 13,594,557
passed checks and 21 failed checks, all in the two listed misses
(``event_aligner``, ``timing_input``). The top-level testbench was built
from the tree after the fix and from commit f029b62 and run with
``make tb-ci TB_JOBS=2``. Both gave 31 scenarios with 156 passed and 12
failed checks, and every check line and every per-port count of MEPs and
credits was the same in the two runs. Of the failed checks, 9 are listed
misses (among them ``reset_eth`` and ``reset_rx0``, the register response
not awaited). The store scenarios ``store_max_1472``, ``store_max_8000``,
``store_discard`` and ``store_status`` fail, and ``bad_record`` and
``bad_event`` fail the verdict although each bad case was rejected, on
f029b62 as well. ``tb_clean`` from random initial values passed 5 of 5
checks. The planted-bug checks, synthesis and the full placement were not
run.

``eth_port`` was timed out of context with ``scripts/ooc_timing.sh`` at
167 MHz, with the files listed in the port's run record, on both trees. The
following table gives the routed maximum frequency per clock.

.. table:: Out-of-context timing of eth_port

   ===================  ====  ==========  ==========  ==========  =====
   Tree                 Seed  clk_eth     clk_rx      clk_core    LUTs
   ===================  ====  ==========  ==========  ==========  =====
   f029b62              1     168.12 MHz  235.79 MHz  151.40 MHz  2,108
   f029b62              2     176.96 MHz  274.95 MHz  145.24 MHz  2,108
   f029b62              3     154.56 MHz  261.85 MHz  151.08 MHz  2,108
   after the fix        1     156.54 MHz  243.07 MHz  147.80 MHz  2,122
   after the fix        2     158.20 MHz  233.15 MHz  145.92 MHz  2,122
   after the fix        3     165.40 MHz  242.66 MHz  145.41 MHz  2,122
   ===================  ====  ==========  ==========  ==========  =====

``clk_eth`` misses 167 MHz on every seed after the fix and on seed 3
before it. On seeds 1 and 2 after the fix, and on seed 3 before it, the
limiting path runs from ``commit_end`` or ``read_ptr`` through the
comparison of ``commit_stale`` or ``commit_new`` into the commit crossing or
``starting``, a path that the fix does not lengthen. Seed 3 after the fix is
limited in ``eth_rx_parse``. ``clk_rx`` and ``clk_core`` meet their targets
(167 and 107 MHz) on every run.

5 Open Points
=============

``clk_eth`` of ``eth_port`` misses 167 MHz out of context on three seeds
(156.54 to 165.40 MHz), and on one of three seeds before the fix. The commit
comparison in ``eth_tx_frame`` needs a register stage.

Registers of the other modules are counted and not judged, because most of
them are data qualified by a flag that the reset clears and none has been
reviewed one by one. In the run after the fix 6,846 register bits in 20
modules are loaded under a reset, the largest shares in ``plane_labeller``
(2,240), ``plane_lane`` (1,116), ``decoder_walk`` (768), ``decoder_lanes``
(496) and ``reg_front`` (486). ``--list-outside`` lists them all.

``eth_tx_read`` and ``eth_port`` sample ``rst_core_n`` in two flip-flops,
which can disagree for one cycle where the reset falls. The only shared
state is the count of reports to drop, which ``eth_port`` takes again in
every cycle of the reset, so a split there was judged harmless on review.
The check judges each instance on its own and does not see such a pair.

A zero-delay simulation cannot show the split, so no testbench shows the
fault or its fix. The reset scenarios passed and failed the same checks
before and after the fix.

The check does not see a reset that reaches a register through the output of
an asynchronous-reset flip-flop, and it treats a synchronous reset pin as a
reset whatever else its cone holds. Block RAM write ports are judged on their
enables and port A address only.
