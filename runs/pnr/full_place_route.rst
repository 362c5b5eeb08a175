.. =============================================================================
.. full_place_route.rst    First whole-design placements on the device
.. =============================================================================

==================================================
Whole-Design Placement and Routing, First Attempts
==================================================

1 Runs
======

Every run below used yosys 0.69 (``synth_ecp5 -nowidelut``) and
nextpnr-ecp5 0.11.1 with ``--85k --package CABGA381 --speed 8``, the
committed pin constraints and ``constraints/clocks.py``, one thread per
run and seeds side by side. Runs 1 to 3 were made on trees between commits
1b439a6 and 0489ba8 that held units still in progress. Run 4 used the tree
of commit 0489ba8 with an intermediate, uncommitted version of the packer
files (``rtl/packer``, ``rtl/mac/eth_port.sv``). Run 5 is commit 0489ba8
itself, as ``make pnr`` places it. Run 6 is commit 3150583 (the packer
with records up to 4,608 words), placed and routed by ``make pnr`` with seed
1 on a machine of 15 cores, beside other work.

.. table:: Placement attempts

   ===  ============  ==========  =============================================  ======================================
   Run  LUT slots     Flip-flops  Register slaves                                Result
   ===  ============  ==========  =============================================  ======================================
   1    69,697 (83%)  51,974      readable bits captured in flip-flops           static seed 1: strict legalisation
                                                                                 stopped after 133 CPU minutes; heap:
                                                                                 no legal site for
                                                                                 ``eth_registers.own_ip`` flip-flop
   2    69,750 (83%)  52,752      same                                           static seeds 1 to 3: strict
                                                                                 legalisation stopped after 51
                                                                                 minutes; heap, twice: no legal site
                                                                                 for ``eth_registers.port_held``
   3    70,226 (83%)  51,672      same, Ethernet slave back to multiplexers      static seed 1: strict legalisation
                                                                                 stopped; heap: no legal site for
                                                                                 ``core_registers.global_held``
   4    71,574 (85%)  49,267      read multiplexers                              static seeds 1 and 2 legalised and
                                                                                 placed in about 27 minutes; routing
                                                                                 had not finished after 45 minutes
                                                                                 (10,184 and 77,754 arcs left)
   5    71,236 (85%)  49,054      read multiplexers                              static seeds 1 to 3 started, stopped
                                                                                 with the machine before routing ended
   6    71,608 (86%)  49,381      read multiplexers                              static seed 1 placed in about 14
                                                                                 minutes and routed in 51; three
                                                                                 clocks miss (Section 5)
   ===  ============  ==========  =============================================  ======================================

2 Cause of the Failed Legalisations
===================================

Every failed heap legalisation named a flip-flop of the register slaves
that captured each readable bit in a flip-flop cleared unless its register
was selected. Those flip-flops have no LUT of their own, take their data
from counters across the die and share clear signals in small groups. With
the same slaves back to read multiplexers (3,800 fewer flip-flops, 1,500
more LUTs) both static seeds legalised, so the slaves were reverted in
commit 0489ba8. Which placement rule those flip-flops broke was not
established.

3 Run 4 Figures
===============

The utilization of run 4 after packing is given below.

.. table:: Run 4 utilization

   ============  ================  =====
   Resource      Used              Share
   ============  ================  =====
   TRELLIS_COMB  71,574 of 83,640  85%
   TRELLIS_FF    49,267 of 83,640  58%
   TRELLIS_RAMW  789 of 10,455     7%
   DP16KD        167 of 208        80%
   EHXPLLL       3 of 4            75%
   TRELLIS_IO    82 of 365         22%
   DCCA          13 of 56          23%
   ============  ================  =====

The placer's estimate of each clock after placement is listed next, for
seeds 1 and 2. It is not a routed figure.

.. table:: Run 4 clock estimates after placement

   ==============================  ========  ==========  ==========
   Clock                           Required  Seed 1      Seed 2
   ==============================  ========  ==========  ==========
   clk_core                        80 MHz    56.32 MHz   57.95 MHz
   clk_link                        160 MHz   83.18 MHz   81.91 MHz
   clk_eth                         125 MHz   76.69 MHz   86.68 MHz
   clk_ctrl                        62.5 MHz  70.24 MHz   85.02 MHz
   clk_bx                          40 MHz    106.95 MHz  101.33 MHz
   rgmii_rxc[0] to [3]             125 MHz   150 to 268  157 to 221
   core switch, timing and local   80 MHz    80.35,      83.22,
                                             83.77 MHz   103.03 MHz
   ==============================  ========  ==========  ==========

``placement_seed1.png`` shows the cells per tile of run 4, seed 1, drawn by
``scripts/placement_map.py`` from nextpnr's placement SVG.

4 Fix Planned
=============

The design fills 85% of the LUT slots, far above the 52,800 LUTs of the
requirements, and the clocks of the full device miss by a wide margin at
that fill. The cuts listed in the README come first: the decoders' header
arithmetic shared across a plane, a smaller plane labeller, and the
fragment buffers' descriptor windows moved into block RAM. The worst
paths of each failing clock are to be read from the routed report before
any timing change, and clk_link, whose units met 213 MHz out of context,
needs its path found first. Hold was not checked, because no run has
finished routing. The router's progress slowed as it worked through the
congested middle of the die, so routing at this fill takes well over 45
minutes a seed.

5 Run 6, First Routed Placement
===============================

Run 6 finished routing (``Router1 time 3077.45s``). nextpnr stopped with
three timing errors, so ``make pnr`` now fails on it, and
``scripts/pnr_verdict.py build/pnr/seed1`` printed ``FAIL, nextpnr exited
with 1`` and exited 1. The routed figures are listed below.

.. table:: Run 6 routed clocks, seed 1

   ==============================  ========  ===========  ==========================
   Clock                           Required  Routed       After placement (estimate)
   ==============================  ========  ===========  ==========================
   clk_core                        80 MHz    72.95 MHz    68.96 MHz
   clk_link                        160 MHz   119.79 MHz   77.21 MHz
   clk_eth                         125 MHz   114.60 MHz   80.52 MHz
   clk_ctrl                        62.5 MHz  99.75 MHz    75.51 MHz
   clk_bx                          40 MHz    135.76 MHz   90.66 MHz
   core switch, local and timing   80 MHz    109.00,      78.85,
                                             122.16 MHz   83.77 MHz
   rgmii_rxc[0] to [3]             125 MHz   191 to 267   140 to 202
   ==============================  ========  ===========  ==========================

No hold violation was reported, and ``clk_eth_90`` has no interior paths.
The worst path of each failing clock is given below, from the routed
report.

.. table:: Run 6 worst paths

   ========  ========  ===================================================  ============================
   Clock     Delay     From, to                                             Split
   ========  ========  ===================================================  ============================
   clk_core  13.70 ns  read data of a link FIFO block RAM (plane 1, link    5.88 ns logic, 7.82 ns
                       2, ``DOB`` 4.26 ns after the clock) to the state     routing
                       enable of the decoder of link 6
   clk_link  8.35 ns   ``rst_link_n`` from its register-slave flip-flop at  1.04 ns logic, 7.31 ns
                       (104,30) to the aligner of plane 1, link 3, at       routing, 5.97 ns of it on
                       (21,83), as a LUT input to a reset pin               the reset net
   clk_eth   8.73 ns   ``last_word`` of the port 2 transmit framer at       1.12 ns logic, 7.61 ns
                       (83,19) to its state enable at (43,45)               routing
   ========  ========  ===================================================  ============================

The three causes differ. The link FIFO gives its read data from the block
RAM without the output register, so the decoder's first stage starts 4.26
ns into the cycle. ``rst_link_n`` leaves one flip-flop and crosses the die
to the sixteen receivers as a logic signal. The port 2 framer is spread
over 40 columns, which the 86% fill leaves the placer little room to
avoid. ``placement_run6_seed1.png`` shows the cells per tile of this run,
drawn by ``scripts/placement_map.py``.

The fixes planned follow the causes: the link FIFO read data taken from the
block RAM's output register or a flip-flop stage in front of the decoder, a
copy of ``rst_link_n`` registered next to each plane, and fewer LUTs, so that
the MAC ports are placed compactly. Seeds 2 to 4 were not run.

6 Fixes of the Run 6 Paths
==========================

The fixes below were checked out of context with
``scripts/ooc_timing.sh link_quad 213 OUTDIR rtl/link/*.sv rtl/common/*.sv``
on nextpnr seeds 1 and 2 side by side, at the default speed grade of the
script. The script holds both clocks to 213 MHz, so its exit status is 2
whenever clk_core is under 213 MHz, and clk_core is judged against its own
target of 107 MHz here. No whole-design placement has been run on them.

6.1 Link FIFO Read Data
-----------------------

The link FIFO now registers its read data in a flip-flop head stage, loaded
from the block RAM read latch (``async_fifo`` with ``OUTPUT_REG`` set, used
by the link receiver only). The head keeps the valid and ready port of the
link-to-decoder interface, its show-ahead and empty behaviour and one word
per cycle, and adds one ``clk_core`` cycle of latency. The decoder is not
changed, so its rate is unchanged. The DP16KD output register was not used,
because yosys 0.69 does not infer it and the DP16KD declaration seen by
``read_slang`` cannot be instantiated with it. The figures are listed in the
following table.

.. table:: link_quad out of context, link FIFO head stage

   =================  ====  =====  ==========  ==========  ==========
   Version            Seed  LUTs   Flip-flops  clk_link    clk_core
   =================  ====  =====  ==========  ==========  ==========
   before (cef3b25)   1     1,581  1,794       229.31 MHz  174.61 MHz
   before (cef3b25)   2     1,581  1,794       228.21 MHz  166.42 MHz
   head stage         1     1,589  1,834       192.79 MHz  144.34 MHz
   head stage         2     1,589  1,834       197.71 MHz  139.26 MHz
   =================  ====  =====  ==========  ==========  ==========

The worst clk_core path is now the block RAM output into the head stage::

   Info:   clk-to-q  5.83  5.83 Source links[1].receiver.fifo.storage.block.memory.0.0.DOB1
   Info:    routing  1.10  6.93 Net links[1].receiver.fifo.ram_data[1] (60,46) -> (63,48)

At speed grade 8 the same output leaves the RAM 4.26 ns after the clock
(run 6), so the decoder's first stage now starts from a flip-flop. The
clk_link figures of the head stage runs fell below 213 MHz on both seeds
without a change to any clk_link logic. Their worst paths run through three
LUTs of the FIFO write rule and of the fault window (1.23 ns logic, 3.8 to
4.0 ns routing), so the group's clk_link margin depends on placement. The
path from the FIFO into the decoder is not seen out of context, because the
decoder lies outside ``link_quad``.

6.2 Link Reset
--------------

``reset_sync`` now holds its stages active high and carries a keep
attribute on its flip-flops. A load that tests ``!rst_n`` then takes the
last stage on its reset pin without an inverter LUT, and yosys can no longer
merge a synchronizer output with a like flip-flop, as it did with
``rst_link_n`` and the register slave's crossing in run 6. The output of
every synchronizer is unchanged, and its power-up value is the reset state
as before. ``make lint`` is clean and ``make reset-check`` gives the same
result as before (6,920 passed, 0 failed, 8 in listed misses).

A copy of ``rst_link_n`` per plane, a kept ``reset_sync`` in ``link_quad``
feeding every link reset of the plane, was written and placed out of
context on top of Section 6.1. It is not committed, because the plane
receiver unit test fails with it. Its figures are listed below.

.. table:: link_quad out of context, plane copy of the link reset

   ==========================  ====  =====  ==========  ==========  ==========
   Version                     Seed  LUTs   Flip-flops  clk_link    clk_core
   ==========================  ====  =====  ==========  ==========  ==========
   head stage and plane copy   1     1,592  1,836       231.11 MHz  140.39 MHz
   head stage and plane copy   2     1,592  1,836       218.91 MHz  135.57 MHz
   ==========================  ====  =====  ==========  ==========  ==========

With the copy, the plane releases two ``clk_link`` cycles after
``rst_link_n``. The ``link_quad`` unit test then fails five checks (32,124
passed), all on link 1, which is lost once after its training and scanned
a second time::

   FAIL: training: link 1 had 2 turns
   FAIL: traffic: link 1 lost link_trained 1 times

The test passes with the copy left unconnected (30,779 passed), and with
the copy on every load of the plane except the shared 8b/10b decoder
(30,771 passed). The loss therefore follows the phase of the decoder's
slot rotation against the incoming characters, which the later release
moves. Whether the receiver loses a link at some phases of the slot
rotation, or link 1 of the test lies close to the loss limit, was not
established. The copy must not be used until that is known.

6.3 Port 2 Transmit Framer
--------------------------

The clk_eth path of run 6 (``last_word`` of the port 2 framer to its state
enable) was not changed, because the framer is being changed for a reset
fault.

6.4 Not Run
-----------

The unit testbenches were run on the committed changes with
``scripts/run_units.py --jobs 2``: 13,745,892 checks passed, 9 of 11
testbenches clean and 21 failed checks in the two listed misses. No
whole-design synthesis, pack or placement, no ``make powerup`` and no
top-level testbench run was made on these changes, and the Section 6.2
plane copy was not run in the top-level testbench.

7 Run 7, Commit a7bf67f on Four Seeds
=====================================

Run 7 is commit a7bf67f (the link FIFO head stage, all the fixes of the
credit, MAC and timing-loss faults), synthesized once and placed with
``make pnr-seeds`` on seeds 1 to 4 side by side beside other work. It packs
into 73,487 of 83,640 LUT slots (88%). Seed 3 stopped at start because four
sub-makes wrote the synthesis stamp at once (since mended) and was started
again by hand. Seed 2 routed in 25 minutes (``Router1 time 1524.80s``) and
seed 1 in 76 (``Router1 time 4548.17s``). Seed 3 was still routing in
congested regions when this record was written, and seed 4, with 234,000
arcs left after about 75 minutes of routing and little progress, was
stopped to free its core.

.. table:: Run 7 clocks, seeds 1 and 2 routed, seed 4 after placement

   ==============================  ========  ============  ============  ===========
   Clock                           Required  Seed 2        Seed 1        Seed 4
                                             routed        routed        estimate
   ==============================  ========  ============  ============  ===========
   clk_core                        80 MHz    81.22 MHz     80.79 MHz     59.72 MHz
   clk_link                        160 MHz   122.09 MHz    118.09 MHz    70.80 MHz
   clk_eth                         125 MHz   142.57 MHz    123.11 MHz    87.57 MHz
   clk_ctrl                        62.5 MHz  107.49 MHz    67.51 MHz     51.33 MHz
   clk_bx                          40 MHz    143.16 MHz    148.08 MHz
   core switch, local and timing   80 MHz    142.94,       144.76,       63.87 MHz
                                             141.72 MHz    114.16 MHz    (local)
   rgmii_rxc[0] to [3]             125 MHz   262 to 316    233 to 313
   ==============================  ========  ============  ============  ===========

On seed 2 every clock but clk_link met, and on seed 1 every clock but
clk_link and clk_eth (123.11 MHz); neither reported a hold violation, and
``scripts/pnr_verdict.py`` failed both. On seed 1 the worst clk_core path
lies in the plane 1 lane (12.37 ns, 10.72 ns of it routing) and clk_link
fails on the link reset again. The link
FIFO head stage removed the clk_core path of run 6: the worst clk_core path
is now inside the plane 3 labeller (12.31 ns, 10.19 ns of it routing), and
the worst clk_eth path runs from the Ethernet register slave's address
register to port 0's host-known logic (7.02 ns). clk_link failed on the link
reset, as in run 6 (Section 8). ``placement_run7_seed2.png`` shows the cells
per tile of seed 2.

8 Per-Plane Link Reset
======================

Run 7 missed only clk_link (122.09 MHz against 160 MHz), on the same path
as run 6. The link reset left ``timing.resets.link_reset.held`` at (46,13)
and reached the aligner of plane 3, link 1, at (116,79) through 5.97 ns of
routing. The plane copy of Section 6.2 is now committed with every
``clk_link`` load of the plane on it, the shared 8b/10b decoder included,
and the unit test that failed with it has been mended. The runs below were
made on commit 6f06d81 unless stated.

8.1 Cause of the Link 1 Loss
----------------------------

A trace of the ``link_quad`` unit test with the plane copy showed that the
receiver behaved correctly. Every character read from link 1 matched the
sent stream up to the loss, and the four faults that filled the loss window
were four error markers that the stimulus itself sent within 60 characters,
where the test sets ``LOSS_ERRORS`` to 4 per 64 characters. The lines
below come from a dump added to the test for this trace and not
committed::

   DBG marker expected 9694 symbol 27177 (mismatch at expected 9755 symbol 27238)
   DBG marker expected 9702 symbol 27185 (mismatch at expected 9755 symbol 27238)
   DBG marker expected 9734 symbol 27217 (mismatch at expected 9755 symbol 27238)
   DBG marker expected 9753 symbol 27236 (mismatch at expected 9755 symbol 27238)

The mismatch at symbol 27238 is the marker written when training was lost.
The test placed its unused controls (one fragment in five) and its
corruptions (130 to 390 characters apart) without regard to the loss rule,
so a cluster of four markers was a matter of chance. It also draws the line
jitter, the reads and the traffic from one random generator, and a change of
the receiver's timing moves the scan and with it every later draw. On the
original RTL the draw held at most three markers in any 64 symbols, and
with the copy it held one cluster of four. The loss therefore follows the
stimulus and not the phase of the decoder's slot rotation. This is
confirmed by the variants in Section 8.3, which all pass once the stimulus
keeps under the rule, whichever of the decoder and the receivers takes the
copy.

The decoder needs no particular phase, because each lane's code and
``code_first`` hold until its next ``code_valid``, characters of one lane
come at least five cycles apart and every lane is granted once in four
cycles. The trainer sees the plane copy through the three-stage crossing
into ``clk_core``, which now takes the copy instead of ``rst_link_n``, so the
cleared alignment still arrives ahead of ``link_up``.

8.2 Test Mend
-------------

The test now leaves out an unused control, or postpones a corruption,
while three other error events were queued within the last 64 + 16
characters. The 16 characters cover a corruption waiting for a neutral
symbol. A new check, ``check_loss_margin``, fails when the sent stream holds
four error markers within 65 symbols, so a stimulus that can trip the loss
rule is reported as such and not as a receiver fault. Run on the old
generator with the plane copy, it fails as expected (32,139 passed, 6
failed)::

   FAIL: traffic: stimulus sends link 1 4 error markers within symbols 27177 to 27236
   FAIL: traffic: link 1 lost link_trained 1 times

The rule follows specification, Section 12.2 (a trained link is declared
lost after ``LOSS_ERRORS`` faults within one period), and the character
interface of specification, Section 13.1, is unchanged. The test reads
``LOSS_ERRORS`` and ``LOSS_CHARS`` from ``tb_link_quad`` through two
constant outputs, so the stimulus rule follows the receiver's parameters,
and it fails when the rule read is under two errors or two characters.

8.3 Figures
-----------

The ``link_quad`` unit test gave the following results on the old and the
mended stimulus. The mended column was run with the test as committed after
6f06d81, which reads the loss rule from ``tb_link_quad`` and checks it
(eight checks more than the first mend). The old-stimulus result of the
copy without the decoder is the one of Section 6.2, and every other entry
was run for this section.

.. table:: link_quad unit test by reset variant

   =========================================  =============  ======================
   RTL                                        Old stimulus   Mended stimulus
   =========================================  =============  ======================
   no copy (commit cf899fa)                   30,779 passed  30,779 passed
   copy on every load (6f06d81)               5 of 32,129    30,787 passed
                                              failed
   copy on every load but the decoder         30,771 passed  30,779 passed
   receivers on ``rst_link_n``, rest on copy  not run        30,787 passed
   three-stage copy on every load             not run        30,771 passed
   four-stage copy on every load              not run        30,779 passed
   =========================================  =============  ======================

The copy was placed out of context with ``scripts/ooc_timing.sh link_quad
213`` on seeds 1 and 2 side by side. The script holds both clocks to 213
MHz and exits with 2 on the clk_core figures, which are judged against 107
MHz. The figures equal those of the uncommitted copy in Section 6.2.

.. table:: link_quad out of context, commit 6f06d81

   ====  =====  ==========  ==========  ==========
   Seed  LUTs   Flip-flops  clk_link    clk_core
   ====  =====  ==========  ==========  ==========
   1     1,592  1,836       231.11 MHz  140.39 MHz
   2     1,592  1,836       218.91 MHz  135.57 MHz
   ====  =====  ==========  ==========  ==========

The link reset is no longer among the worst clk_link paths. Seed 1 ends in
the aligner of link 0 (``confirm`` to ``doubt`` to the reset pin of
``suspect``, 4.33 ns, 1.42 ns logic), and seed 2 in the write pointer of
the link 0 FIFO (4.57 ns, 1.68 ns logic). The last stage of the copy drives 262 cell
inputs of the out-of-context netlist: 243 flip-flop reset pins directly,
24 through a LUT, and the rest as LUT or data inputs. On seed 1 it was
placed at (59,52), next to the plane.

The other checks run on commit 6f06d81 are listed below. The unit tests
were run again on commit b2a81ce, after the test read its loss rule from
the testbench, and gave 13,745,900 passed with the same testbenches clean
and the same listed misses.

.. table:: Checks on commit 6f06d81

   ====================================================  ==============================================
   Check                                                 Result
   ====================================================  ==============================================
   ``scripts/run_units.py --jobs 2``                     13,745,892 passed, 9 of 11 testbenches clean,
                                                         21 failed checks in the listed misses of
                                                         event_aligner and timing_input
   ``make lint``                                         clean
   ``make reset-check``                                  18,404 passed, 0 failed
   ``make powerup``                                      PASS
   ``Vhub_top --jobs 2 --zero-init``, six cases          37 passed, 0 failed (clean, reset_link,
                                                         timing_stop_high, timing_slow, crc_errors,
                                                         bad_characters)
   ====================================================  ==============================================

8.4 Not Run and Open
--------------------

No whole-design synthesis, pack or placement was run, so the clk_link
figure of the full design with the copy is not known. In the full design
the spread of each plane decides whether the net of its copy stays short.
The reset pin of ``suspect`` is still driven by a LUT that joins the reset
with ``move``, ``confirm`` and ``doubt``. ``make reset-check`` does not
judge the link modules (``link_quad``, ``link_rx`` and ``link_align`` are
outside its module set). The remaining top-level cases, ``make tb-ci`` and
``make mutants`` were not run.

9 Run 8, Per-Plane Link Reset on Seed 2
=======================================

Run 8 is commit 1f9414e (run 7 with the per-plane copy of the link reset),
placed by ``make pnr`` on seed 2 alone, the seed that routed fastest in run
7. Its placement estimates are compared below with those of the same seed
in run 7. Routing had 33,997 arcs left after 81 minutes when this record
was written, so no routed figure exists yet, and seed 3 of run 7 still had
37,473 arcs left after 153 minutes.

.. table:: Placement estimates, seed 2

   ========  ========  ==========  ==========
   Clock     Required  Run 7       Run 8
   ========  ========  ==========  ==========
   clk_core  80 MHz    59.69 MHz   59.98 MHz
   clk_link  160 MHz   83.22 MHz   90.71 MHz
   clk_eth   125 MHz   101.97 MHz  81.54 MHz
   ========  ========  ==========  ==========

The estimates are not routed figures. Whether the plane copy closes
clk_link at 160 MHz is still open.

10 Run 9, Commit 37a3f0e on Four Seeds
======================================

Run 9 placed commit 37a3f0e, whose RTL equals that of run 8, with ``make
pnr-seeds`` on seeds 1 to 4 side by side, on a new machine of 15 cores. All
four seeds were placed in about 17 minutes. After about two hours of routing
they still had 65,797 (seed 2) to 138,450 (seed 1) arcs left, and they were
stopped to free their cores for run 10, so run 9 has no routed figure. The
estimates after placement are listed below. Seed 2 gives 105.55 MHz on
clk_link here, against 90.71 MHz in run 8 on the same RTL and seed, so the
synthesis of this machine does not give the netlist of run 8.

.. table:: Run 9 placement estimates

   ========  ========  ==========  ==========  ==========  ==========
   Clock     Required  Seed 1      Seed 2      Seed 3      Seed 4
   ========  ========  ==========  ==========  ==========  ==========
   clk_core  80 MHz    54.76 MHz   61.49 MHz   52.92 MHz   63.80 MHz
   clk_link  160 MHz   72.72 MHz   105.55 MHz  79.53 MHz   91.74 MHz
   clk_eth   125 MHz   80.17 MHz   89.07 MHz   85.35 MHz   83.44 MHz
   ========  ========  ==========  ==========  ==========  ==========

11 Run 10, the Stopped-Queue, Late-Count and Eye-Scan Mends
===========================================================

Run 10 places commit be71482, whose RTL and constraints equal those of
a85ec4b: the mends of the long record behind a full MEP queue, of window
drops in ``LATE`` and of the eye scan during the link reset
(``runs/tb/queue_late_eye.rst``). It packs into 75,320 of 83,640 LUT slots
(90.1%), 496 more than commit ac6504e. ``make pnr-seeds`` placed seeds 1 to
4 with router1, as committed. Seeds 1 and 2 were also placed with
``--router router2`` and otherwise the same command, outside the make
targets, to see whether the negotiated router finishes sooner at this fill.
``placement_run10_seed1.png`` shows the cells per tile of seed 1.

.. table:: Run 10 placement estimates

   ========  ========  ==========  ==========  ==========  ==========
   Clock     Required  Seed 1      Seed 2      Seed 3      Seed 4
   ========  ========  ==========  ==========  ==========  ==========
   clk_core  80 MHz    54.49 MHz   66.66 MHz   61.57 MHz   59.72 MHz
   clk_link  160 MHz   83.65 MHz   104.87 MHz  94.43 MHz   106.95 MHz
   clk_eth   125 MHz   88.23 MHz   94.28 MHz   79.42 MHz   94.17 MHz
   ========  ========  ==========  ==========  ==========  ==========

Neither router2 run converged. The overused wires fell to a least of 25,091
(seed 1, iteration 8) and 22,083 (seed 2, iteration 9) and then rose at every
iteration, to 39,671 after iteration 15 and 47,754 after iteration 18, when
both were stopped about 50 minutes after placement. router2 is therefore
not taken into the flow.

.. table:: router2 overused wires by iteration

   ====  ========  ========  ========  ========  ========  ========
   Seed  Iter. 1   Iter. 4   Iter. 8   Iter. 9   Iter. 12  Iter. 15
   ====  ========  ========  ========  ========  ========  ========
   1     110,133   35,480    25,091    25,490    30,477    39,671
   2     112,708   36,456    22,270    22,083    25,545    34,703
   ====  ========  ========  ========  ========  ========  ========

The router1 seeds were still routing when this record was written, about
140 minutes after placement, so run 10 has no routed figure and no hold
report. Their last progress lines are listed below. Seeds 2 and 4 had
gained fewer than 2,300 arcs in the last 20 minutes, and seeds 1 and 3 had
stayed above 210,000 arcs throughout. No ECO was made, so run 10 is the whole layout of the
mended RTL.

.. table:: Run 10 router1 state when recorded

   ====  ============  =================
   Seed  Arcs left     Router time
   ====  ============  =================
   1     213,073       8,584 s
   2     48,002        8,149 s
   3     235,142       8,269 s
   4     29,816        8,549 s
   ====  ============  =================

12 Run 11, the Full-Load Rate Mends
===================================

Run 11 places commit 8d77cde, whose RTL and constraints equal those of
d4b39b0 and later commits: the packer's plane record queues and the
fragment buffer's last-beat marks (``runs/tb/full_load_rate.rst``). It packs
into 75,240 of 83,640 LUT slots (90.0%), 51,219 flip-flops and 175 of 208
DP16KD. ``make pnr-seeds`` placed seeds 1 to 4 with router1, as committed,
each in about 21 minutes. ``placement_run11_seed4.png`` shows the cells per
tile of seed 4.

.. table:: Run 11 placement estimates

   ========  ========  ==========  ==========  ==========  ==========
   Clock     Required  Seed 1      Seed 2      Seed 3      Seed 4
   ========  ========  ==========  ==========  ==========  ==========
   clk_core  80 MHz    60.77 MHz   57.23 MHz   61.57 MHz   45.20 MHz
   clk_link  160 MHz   101.56 MHz  93.88 MHz   111.38 MHz  84.53 MHz
   clk_eth   125 MHz   87.51 MHz   86.21 MHz   91.08 MHz   75.27 MHz
   ========  ========  ==========  ==========  ==========  ==========

Three other ways to a routed layout were tried beside it, outside the make
targets.

* The analytic placer (``--placer heap``) on the netlist of commit d61f817,
  seeds 1 and 2, stopped in legalisation: ``Unable to find legal placement
  for cell 'core_registers.read_data_TRELLIS_FF_Q_29'``, as in runs 1 to 3.
* Synthesis with ``-abc9`` (RTL of d61f817) and with ``-noabc9`` (RTL of
  8d77cde) gave the same LUT4 and CCU2C counts as the committed ``synth_ecp5
  -nowidelut`` of the same RTL (56,132 and 55,323 LUT4), and synthesis of
  8d77cde without ``-nowidelut`` gave 55,655 LUT4 and 5,249 PFUMX, so no
  synthesis setting lowered the fill.
* router2 with ``--router2-alt-weights`` on seeds 2 and 4, placed as above.

Neither router finished. router1 on the four committed seeds was still
routing about 175 minutes after placement, when this record was written,
and had gained little in the last hour. router2 with the alternate weights
did not diverge as in run 10, but its overused wires fell by only a few
hundred in the last twenty iterations. The last progress of each run is
listed below.

.. table:: Run 11 routing state when recorded

   ========  =========  =======================================  ===============
   Router    Seed       Left                                     Router time
   ========  =========  =======================================  ===============
   router1   1          157,826 arcs                             10,412 s
   router1   2          204,103 arcs                             10,361 s
   router1   3          144,503 arcs                             10,100 s
   router1   4          43,291 arcs (41,673 an hour earlier)     10,094 s
   router2   2          24,872 overused wires, iteration 44      least 24,567
   router2   4          16,791 overused wires, iteration 67      least 16,738
   ========  =========  =======================================  ===============

Run 11 has no routed figure and no hold report, and no ECO was made. Every
run at 89.5% of the LUT slots or more has now stopped short of a routed
layout with either router, so the fill must come down before the mends since
run 7 can be signed off.
