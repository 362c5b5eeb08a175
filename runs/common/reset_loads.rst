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

Only instances of the crossing modules are judged (``sync_handshake``,
``async_fifo``, ``reg_cross_src``, ``reg_cross_dst``, ``sync_count``,
``sync_flag``, ``reset_sync`` and ``ram_sdp``), because their state is kept
across domain resets. The cones are followed through the whole flattened hub,
so a reset that reaches a crossing through the logic around it is found as
well. A bit that is the only one of its instance under a given reset is a
flip-flop sampling the reset, and passes. Entries of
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

4 Open Points
=============

The eight listed bits are ``acknowledge`` and ``offered`` of the commit
crossing of each port. ``eth_tx_frame`` gives ``commit_ready`` as
``start_mep``, which is ``choose_mep && rst_eth_n``, so ``rst_eth_n`` still
reaches these registers combinationally through ``dst_ready``. A split there
can deliver the commit twice or not at all, but it cannot hang the handshake.
The fix belongs in the MAC.

Registers of the other modules are counted and not judged, because most of
them are data qualified by a flag that the reset clears. In this run 8,729
register bits outside the crossing modules are loaded under a reset. Some of
them hold state that is kept across a reset, as the crossings do (for example
the buffer pointers of ``eth_tx_read``, loaded under ``mep_ready``, which holds
``rst_core_n``), and need the same review. ``--list-outside`` lists them all.

The check does not see a reset that reaches a register through the output of
an asynchronous-reset flip-flop, and it treats a synchronous reset pin as a
reset whatever else its cone holds. Block RAM write ports are judged on their
enables and port A address only.
