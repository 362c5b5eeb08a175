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
