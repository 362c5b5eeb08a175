.. =============================================================================
.. simulation_models.rst    Runs of the timed PLL and link input cell models
.. =============================================================================

=====================================
Clock and Input Cell Models: Runs
=====================================

1 Cause and Fix
===============

Under ``SIMULATION`` the models of ``PLL_T``, ``PLL_L`` and ``PLL_F`` left
``clk_in`` unused and exposed their outputs and lock as Verilator public
variables, which the top-level bench writes edge by edge. The link input cell
sampled the pad without delay and exposed ``tap`` for the bench to apply. A
simulation that drives only the pins of ``hub_top`` therefore started no
clock, and with the PLLs replaced the eye-scan chose the same tap whatever
the arrival phase of a link.

The models now derive the clock plan of the specification, Section 12.1,
from ``clk_in``. Each input edge launches the output edges of one input
period from the last measured period, so the outputs slow with a slowed
reference and stop one period after it stops, and the phases are those of
the ECP5 configuration (outputs rising with the input, ``clk_eth_90`` one
2 ns VCO cycle after ``clk_eth``). Lock follows the rule the top-level bench
used for ``PLL_T``: a count of periods within 250 ps of nominal (400 for
``PLL_T``, 250 or about 10 us for ``PLL_L`` and ``PLL_F``), dropped at the
first period outside that band or when an edge is 1.5 periods late. The link
input cell delays the pad by ``tap * TAP_STEP_PS`` as a transport delay
ahead of its rising and falling edge flops.

The bench-driven forms are kept under the define ``BENCH_CLOCKS``. The
top-level testbench sets it in ``TB_VFLAGS``, and the ``link_rx`` and
``link_quad`` unit testbenches, whose harnesses also apply the tap delay
themselves, set it in their ``test.cfg``. The ECP5 branches did not change.

2 Model Checks
==============

``tests/powerup/tb_clock_models.sv`` runs the three PLL models and one link
input cell in Icarus Verilog 13. The checks are listed below, with their
results on the models of commit 3150583 and of commit a8a8f49
(``make powerup``, and ``make powerup POWERUP_MODELS=<folder>`` with the
earlier files in the folder).

.. table:: Clock model checks

   ================================================  ===============  ===============
   Check                                             3150583          a8a8f49
   ================================================  ===============  ===============
   PLL_T lock at 10.0125 us, PLL_L and PLL_F at      FAIL, no lock    PASS
   10.020 us
   PLL_T 6.25, 12.5 and 25 ns, rising with the       FAIL, no clock   PASS
   timing clock
   PLL_L 8 and 16 ns, clk_eth_90 2 ns late, PLL_F    FAIL, no clock   PASS
   12.5 ns
   timing clock stopped high: no output edge after   PASS (no edge    PASS
   one period, lock falls 37.5 ns after the last     at all), FAIL
   edge                                              lock
   restart: lock 10.0125 us after the restart        FAIL             PASS
   slowed to 50 ns: lock falls at the first long     FAIL             PASS
   period, outputs at 12.5 and 50 ns
   oscillator stopped: PLL_L, PLL_F unlocked and     PASS (never      PASS
   stopped                                           ran)
   link cell, taps 0 to 127, 16 samples each         FAIL from tap    PASS
   against the pad delayed by tap * 25 ps            86 on
   ================================================  ===============  ===============

Each tap is compared on both edges over 16 cycles of a pseudo-random pad
stream that changes 1,000 ps after each clock edge, so the bit taken changes
where the delayed change passes the edge (tap 85). Tap 85 puts that change
exactly on the edge and is not compared. The earlier cell takes the tap-0 bit
at every tap, so it fails every comparison from tap 86 on:

.. code-block:: text

   clock_models: FAIL cell at tap 86 gave 01, expected 10
   clock_models: FAIL PLL_T lock at 0.000 us, expected 10.0125 us
   clock_models: 532 of 2175 checks failed

   clock_models: PASS, 2175 checks

3 Power-Up Test
===============

``tests/powerup/tb_powerup.sv`` drives only the pins of ``hub_top``:
``clk_osc`` at 25 MHz and ``ttc_clk_p`` at 40 MHz from time 0, the four RGMII
receive clocks with in-band status (link up, 1000 Mb/s, full duplex), and
K28.5 of alternating disparity on every link, sent on both edges of the
plane's ``fe_clk_p`` behind a cable delay of 1 ns plus 617 ps per link. From
20 us on it sends a register open (type 0x0012, sequence 1) to port 0 every
10 us and requires the response (type 0x8012, sequence 1, status 0) with a
good preamble, FCS, IPv4 header and UDP ports within 400 us. It then measures
``rgmii_txc[0]`` and ``fe_clk_p[0]`` and requires every output pin known.

.. table:: Power-up test

   ===============================  ==========================  ==========================
   Item                             3150583                     a8a8f49
   ===============================  ==========================  ==========================
   register open answered           FAIL, no frame from port 0  PASS, at 51.566 us
                                    in 400 us
   rgmii_txc[0] period              never toggles (x)           8,000 ps
   fe_clk_p[0] period               never toggles (x)           6,250 ps
   output pins known                (not reached)               PASS
   wall time                        3 s                         19 s, 60 us simulated
   ===============================  ==========================  ==========================

.. code-block:: text

   powerup: FAIL no answer to the register open within 400 us, 0 frames from port 0
   powerup: rgmii_txc xxxx, fe_clk_p xxxx, phy_reset_n 0

   powerup: open answered at 51.566 us, type 8012, sequence 1, status 0
   powerup: rgmii_txc[0] period 8000 ps
   powerup: fe_clk_p[0] period 6250 ps
   powerup: PASS

The whole hub elaborates in Icarus Verilog 13 with ``-g2012 -DSIMULATION``.
Icarus reports that constant selects in ``always_*`` processes make the
process sensitive to the whole vector (``eth_crc32``, ``eth_tx_read``,
``eth_tx_frame``), which costs speed but not correctness. ``make powerup``
builds both benches, runs each under a 300 s limit and fails unless it exits
0 and prints its PASS line. ``make test`` depends on it.

4 Regression
============

The runs below were made on commit a8a8f49 with the power-up files of the
following commit.

.. table:: Regression runs

   ===================================  =========================================================
   Run                                  Result
   ===================================  =========================================================
   ``make lint``                        clean
   ``make tb-ci TB_JOBS=2``             11 of 13 scenarios pass, domain_resets (991 of 13,828
                                        events missing) and timing_loss in the listed misses,
                                        56 checks passed; training 14,294 us simulated; clean
                                        from random values passes
   unit testbenches                     9 testbenches, 13,594,326 checks pass, 21 checks in
                                        the 2 listed misses; ``link_rx`` (88,475) and
                                        ``link_quad`` (30,779) built with ``BENCH_CLOCKS``
   ``timing_input`` unit                98,905 pass, 1 listed miss (27,898 relay bits), the
                                        same figures as with the earlier cell
   device build                         the four model files, preprocessed by Verilator with
                                        ``-DSYNTHESIS``, are identical to those of 3150583
   ===================================  =========================================================

Synthesis and packing were not rerun, because the preprocessed device
source did not change.

5 Not Checked
=============

* The power-up test stops at the register open. Link training takes about
  14 ms, which was not run in Icarus, so the eye-scan of ``hub_top`` on the
  timed cell is checked only through the cell itself, not through a trained
  tap that follows the cable delay.
* The lock rule, lock times and the behaviour on a lost reference are those
  of the model, not of the ECP5 data sheet, and the 25 ps tap step is still
  assumed. An unlocked ECP5 PLL runs at its own frequency, which the model
  does not show.
* On a stopped oscillator ``clk_ctrl`` and the ``PLL_F`` output stop high or
  low, depending on where in their cycle the last input period ended.
  ``PLL_T`` outputs always stop low. No run stopped the oscillator under
  ``hub_top``.
* The power-up test was not built with Verilator ``--timing``. The timed
  models need a time precision of 1 ps, which both benches set with their
  ``timescale``.
* No timing loss was run through ``hub_top`` with the timed models. The
  Verilator bench covers it with its own clocks.
* The unknown-output check was seen failing only through an Icarus fault
  (``$isunknown`` of a concatenation reads as unknown), not on a real
  unknown pin.
