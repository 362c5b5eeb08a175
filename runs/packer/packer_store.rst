.. =============================================================================
.. packer_store.rst    Timing, area and rate runs of the packer and the store
.. =============================================================================

=====================================================
Packer and Event Store: Run Record
=====================================================

1 Runs
======

The event store (top ``event_store``) and the packer (top ``event_packer``)
were each synthesized, placed and routed alone against the ``clk_core``
target of 107 MHz, with Yosys 0.69 and nextpnr-0.11.1. Unless a section names
another command, every timing and area figure below comes from one of these
two commands::

   OOC_SEED=1 scripts/ooc_timing.sh event_store 107 <outdir> \
       rtl/common/ram_sdp.sv rtl/store/store_code.sv rtl/store/store_encode.sv \
       rtl/store/store_decode.sv rtl/store/store_bank.sv rtl/store/event_store.sv

   OOC_SEED=<n> scripts/ooc_timing.sh event_packer 107 <outdir> \
       rtl/common/ram_sdp.sv rtl/packer/packer_stage.sv rtl/packer/packer_build.sv \
       rtl/packer/packer_credit.sv rtl/packer/packer_dispatch.sv rtl/packer/event_packer.sv

The store was run on seed 1 only, the packer on seeds 1 to 3. The script
leaves the speed grade at the nextpnr default, which is slower than the -8
part.

The packer rates of Section 3.2 were measured with a cycle-level testbench
of ``event_packer`` and ``event_store`` under Icarus Verilog 13, which is kept
outside the repository. It feeds the packer the plane records that the
reference model builds for the reference traffic (``plane_record`` of each
crossing of ``TrafficGenerator``, seed 1, 20,000 crossings) with every
descriptor and plane word ready, models four MACs and hosts, and checks every
record bit for bit, every MEP header, the parts of long records, the credits,
the host choice, the throttle and the store contents.

2 Event Store
=============

2.1 Result
----------

The store meets the target. Its run reports these lines::

   Info: Max frequency for clock 'clk_core': 112.46 MHz (PASS at 107.00 MHz)
   Info:   clk-to-q  5.83  5.83 Source g_bank[2].store.g_half[0].g_block[3].ram.block.memory.0.0.DOB7
   Info:    routing  1.84  7.67 Net g_bank[2].store.g_half[0].g_block[3].ram.block.memory.0.0_DOB7[1] (49,46) -> (50,61)
   Info:      setup  0.00  8.89 Source g_bank[2].store.word_TRELLIS_FF_Q_9.DI

The worst path is the unregistered block output of one bank through its
route and the half multiplexer into the word register. The resources are
given in the next table.

.. table:: Resources of event_store, seed 1

   ============================  =====
   Resource                      Count
   ============================  =====
   LUT4                          1,715
   CCU2C                         64
   LUTs (LUT4 + 2 x CCU2C)       1,843
   TRELLIS_FF                    1,755
   DP16KD                        64
   ============================  =====

2.2 Causes and Fixes
--------------------

The first store used eight pairs of 512x36 blocks per bank. Each bank now
has two halves of eight 2048x9 blocks, the same 64 DP16KD, so the read
multiplexer chooses between two words instead of eight. Block ``k`` holds
data byte ``k`` and check bit ``k``.

The first complete store reached 107.46 MHz with a 1,920-LUT read path
whose worst path was the decoder: seven LUT levels from the word register
to ``read_double``, because the word parity was taken from the syndrome.
The parity now has its own tree over the even positions, as deep as a
syndrome bit (105.25 MHz). That run was then limited by the block output,
which passed two LUTs, the half multiplexer and the load enable of the word
register, before its register. The enable was removed.

A variant with the block output registers (``REGMODE_B = OUTREG``) and the
half multiplexer in the decode cycle was also tried. The static placer did
not converge on it (RAM overlap 37.5 % after 87,000 iterations, stopped by
hand), and the heap placer reached 78.65 MHz, because the second cycle then
carried both the long routes from the spread blocks and the whole decoder.
The unregistered block output with one LUT before the word register spends
the first cycle on the long route instead.

The four copies of the write register were first merged by synthesis,
because they loaded the same value every cycle. Each copy now loads only on
writes to its own bank.

2.3 Bank Paths
--------------

The sixteen blocks of a bank are placed along the block rows, apart from
those of the other banks. The only signals shared by the banks are the
write port, which leaves one input register and ends in the write register
of each bank, and the clock and reset. The same netlist and seed were
routed again with the detailed report switched on::

   nextpnr-ecp5 --85k --package CABGA381 --out-of-context --placer static \
       --freq 107 --timing-allow-fail --threads 1 --seed 1 \
       --json event_store.json --report report.json --detailed-timing-report

For each bank, the following table gives the largest endpoint figure that
report lists on the nets into its write register and on the nets leaving
its blocks, against the period of 9.35 ns.

.. table:: Worst net endpoint figures per bank (ns)

   ====  ==================  ===================
   Bank  Write port to bank  Block outputs
   ====  ==================  ===================
   0     3.25                8.87
   1     3.20                8.64
   2     3.60                8.89
   3     3.37                8.83
   ====  ==================  ===================

The write fan-out across the die has more than 5.7 ns to spare, because the
data bits pass no logic between the input register and the bank registers.
The read side of every bank is within 0.71 ns of the period, so the block
outputs and their half multiplexers are the part of the store that the full
device must keep close together.

3 Event Packer
==============

3.1 Result
----------

The packer meets the target on all three seeds. The run of seed 1 reports
these lines::

   Info: Max frequency for clock 'clk_core': 119.32 MHz (PASS at 107.00 MHz)
   Info:   clk-to-q  5.83  5.83 Source ring.block.memory.0.2.DOB1
   Info:      setup  0.00  8.38 Source build.write_data_TRELLIS_FF_Q_18.DI
   Info: 6.30 ns logic, 2.08 ns routing

The worst path runs from the unregistered output of the staging ring through
the header multiplexer into the store write register. The three seeds are
compared with the version this record described before in the following
table.

.. table:: Packer runs

   ====================  ==============  ========  ========  ========
   Figure                Before, seed 1  Seed 1    Seed 2    Seed 3
   ====================  ==============  ========  ========  ========
   fmax (MHz)            98.38           119.32    117.47    120.58
   LUTs                  2,863           2,984     2,984     2,984
   TRELLIS_COMB placed   3,193           3,334     3,334     3,334
   TRELLIS_FF            2,675           2,915     2,915     2,915
   DP16KD                6               6         6         6
   ====================  ==============  ========  ========  ========

The packer is 484 LUTs over its budget of 2,500. The split below was counted
by Yosys on each module alone with ``synth_ecp5 -nowidelut``, as LUT4 plus two
per CCU2C.

.. table:: Packer LUTs by module

   ===================  ======  ==================================================
   Module               LUTs    Largest parts
   ===================  ======  ==================================================
   ``packer_stage``     802     plane select and byte rotator (388), lane merge
   ``packer_build``     884     bank counts (about 190), long records, MEP state,
                                age
   ``packer_dispatch``  1,295   four ``packer_credit`` of 174 each, queue
                                pointers, offer addresses, starvation
   ===================  ======  ==================================================

The fourteen 16-bit status counters take 246 of these LUTs (the same
synthesis with every counter tied to zero), and the four credit units, whose
32-bit sequence counter, 32-bit grant distance and 16-bit epoch distance are
per host, 696. A dispatcher that keeps the credit words of all hosts in block
RAM and shares one grant and one send path would save about 250 by a count
of its adders and multiplexers, because only the grant messages would still
need a four-way multiplexer. It was not built.

3.2 Rate
--------

At 80% load an event comes every 5.04 cycles on the reference traffic and
at full load every 4.74, and each event record is 2.76 and 3.08 store words
long. The store takes one word per cycle, so the builder needs at least as
many cycles per event as the record has words. The following table gives
the cycles per event that the testbench of Section 1 measured from the first
descriptor taken to the last, together with the words of the traffic.

.. table:: Packer cycles per event, every input ready

   =========================================  ==========  ==========
   Figure                                     80% load    Full load
   =========================================  ==========  ==========
   records                                    7,941       8,436
   cycles between events                      5.04        4.74
   plane words per event                      2.13        2.52
   store words per event                      2.76        3.08
   before                                     3.457       3.888
   after                                      3.228       3.630
   after, 8-deep record queue (trial only)    2.822       3.182
   =========================================  ==========  ==========

The stage now takes the next descriptor together with the last plane word of
the event before. The link word of an event, or an empty beat for an event
without planes and links, is sent from the stage's own registers as the first
beat, so a descriptor never costs a cycle of its own. The overhead left
beyond the store words is 0.46 cycles per event at 80% load and 0.55 at full
load. Most of it comes from the queue between the stage and the builder,
which holds two records. The stage waits for it in about a third of the
cycles, and the builder runs dry in about a seventh. An eight-deep queue took
the packer to within 0.1 cycle of the store words in a trial. It was left out
while the packer is over its budget, because a 16-word distributed RAM of 64
bits alone took 97 TRELLIS_COMB in a separate placement.

The top-level full-load run of 1 ms (``Vhub_top --zero-init --long --timeout
20000 tests/cases/tb_full_load.txt``, every other unit as committed) still
misses 2,483 of 17,127 events with this packer, against 2,632 before. The
packer is not what limits there. In a trial with a 512-word buffer in front
of the packer for every plane, the encoders never waited, yet the packer
still waited for the current plane's record in 36,926 of about 89,000
cycles, the aligner's work waited on the plane lanes in 47,654, and 2,333
events were missing.

3.3 Record Length
-----------------

The 14-bit length field of the record header holds up to 16,383 words, and
the largest event of the specification needs 4,481. The packer counts record
lengths in 13 bits and cuts a record at 4,608 words. A record longer than a
MEP goes to one host, and its header can be written only once the stage has
closed it, while the rest of it waits in the bank and in the staging ring.
The bank holds up to 4,094 of its words, because the builder stops once
fewer than four are free with two words still in flight, and the ring about
1,020, so about 5,110 words can wait and about 500 are left beyond the cut.
The header is now written as soon as the stage has closed the record, and
each part is pushed as soon as its last word is issued, so the first parts
are sent and freed while the tail still waits in the ring.

In the testbench, records of 4,481 and 4,608 words behind MACs that report
each MEP 1,500 cycles late went out in four parts of 997 words and one of
493 and 620. The free space of the bank fell to 2 words while they passed.
Records of 4,609 and 5,200 words were cut to 4,608 and counted.

3.4 Credit Update
-----------------

A grant is now compared with the next sequence number in one cycle and
applied in the next, with a send in either cycle folded into the new credit.
The offer shows the credit and the epoch of the cycle before it, together,
and a send after a grant of a new epoch that took the credit away
saturates at zero. This removed the worst path of the version before, from
the sequence number through the 32-bit grant distance into the far-ahead
counter. The counters now count one cycle after the grant.

3.5 Truncated Links
-------------------

The event descriptor now carries the links whose fragment had its truncated
bit set, and the packer writes them into bits 15 to 0 of the link word and
sets the truncated bit of the header, so a record with a truncated fragment
has a link word.

3.6 Causes and Fixes
--------------------

Each of the following paths was reported in turn on seed 1 and removed. The
long-record copy compared the issued words with the record length before
each ring read, which is now a registered flag. The ring fill test and the
round robin fed the bank pointer adders, which now work from a registered
pick one cycle later. The decision that a part is complete is registered,
and no part is pushed in the cycle after another, because the decision is
then one push old. The packing path ended in the word counter and the long
test, and the word counter now keeps its successor in a register while the
long test follows the stored words one cycle late. The dispatcher picks a
host from a registered list of the hosts it could serve, and it rests for a
cycle after each offer, so that the list has seen the send.

4 Top-Level Runs
================

The top-level testbench was built with ``make BUILD=<dir> tb-build`` from the
tree of this change and run with ``Vhub_top --jobs 2 --zero-init`` on the CI
cases and once more from random initial values on the clean case. The ten CI
scenarios that passed before still pass, and so does lagging_link, which the
new plane path fixed. domain_resets and timing_loss fail as listed. The runs
are summed up in the following table.

.. table:: Top-level runs

   ==========================================  ============================================
   Run                                         Result
   ==========================================  ============================================
   CI cases, from zero                         11 of 13 scenarios pass, 56 checks pass,
                                               4 checks fail in listed misses
   clean, from random values                   passes, 479 of 479 events
   four clk_eth resets, 30% load               passes, 12,595 of 12,595 events, every MEP
                                               header and frame correct
   one clk_ctrl reset, 30% load                793 of 6,136 events missing, two frames cut
   ==========================================  ============================================

The last two cases were written for this record and are kept outside the
repository. The first has ``load 0.30``, ``seed 31``, ``traffic 120`` and
``domain_reset eth`` at 10, 40, 70 and 100 us, the second the same traffic
with one ``domain_reset ctrl`` at 10 us. Each clk_eth reset hit frames in
progress on two ports, ports 0, 1 and 3 in all. Each such frame finished,
and no MEP was lost or sent twice. The losses of domain_resets come from the
clk_ctrl reset, which drives ``phy_reset_n`` low as the register map
describes. The testbench PHY drops the bytes it is sent while held in reset,
so the frame on the wire is cut, the MAC reports the MEP sent, and the host
never gets it (``MEP: sequence 7, expected 6`` and ``FCS error`` in
domain_resets).

A host that follows Section 7.4 of the specification grants only when it
gets a MEP. The MAC used to forget the host address at every clk_eth reset,
and then it could send neither a MEP nor a header-only MEP to that host
again. It now keeps the address through every reset after the first. The
same four-reset case was run once more with the hosts' periodic grant
switched off in a copy of the testbench. With the MAC as committed before,
9,158 of 11,466 events were missing, and with this change all 12,595 events
arrived.

5 Not Covered
=============

The store was not run on other seeds, no unit was run at the -8 speed
grade, and the full device was not placed and routed. The packer is over its
LUT budget. The full-load run of Section 3.2 and the trial with plane
buffers used the units as committed before the new plane path, and the full
load was not run again on it. A clk_eth reset shorter than the request
crossing of the commit handshake was not tried. No figure here comes from
hardware.
