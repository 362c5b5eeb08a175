.. =============================================================================
.. pack.rst    First synthesis and packing of the whole hub
.. =============================================================================

=============================================
Whole-Design Synthesis and Packing, First Run
=============================================

1 Run
=====

The whole hub_top was synthesized with ``make synth`` (yosys 0.69,
``read_slang`` and ``synth_ecp5 -nowidelut``, 17 minutes on this machine) and
packed with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf
constraints/hub_pins.lpf --pack-only``. Placement and routing were not run,
because the packed design is larger than the device.

2 Result
========

The synthesized cells and the packed utilization are given below.

.. table:: Synthesis cells

   ===============  ========
   Cell             Count
   ===============  ========
   LUT4             69,044
   CCU2C            9,474
   TRELLIS_DPR16X4  416
   TRELLIS_FF       56,477
   DP16KD           187
   EHXPLLL          3
   ===============  ========

.. code-block:: text

   Info:           TRELLIS_FF:   56477/  83640    67%
   Info:         TRELLIS_COMB:   97581/  83640   116%
   Info:               DP16KD:     187/    208    89%
   Info:              EHXPLLL:       3/      4    75%

``scripts/check_fit.py`` reads the report and fails on TRELLIS_COMB. nextpnr
itself ends a pack-only run normally on an overfull design, so the check is
needed.

3 Cause
=======

Every unit is larger than its share of the 52,800-LUT budget. The out-of-
context LUT slots per instance were:

.. table:: LUT slots per unit

   =================  =========  ===========  ===============  ==========
   Unit               Instances  Per unit     Budget per unit  Total
   =================  =========  ===========  ===============  ==========
   fragment buffer    16         1,791        about 450        28,700
   link decoder       16         1,266        about 650        20,300
   link receiver      16         854          450              13,700
   plane lane         4          2,102        (aligner share)  8,400
   tree encoder       4          1,812        1,500            7,200
   Ethernet port      4          2,200        2,000            8,800
   packer             1          3,667        2,500            3,700
   event store        1          1,932        2,500            1,900
   register slaves    1          about 2,800  (control share)  2,800
   =================  =========  ===========  ===============  ==========

4 Fix Planned
=============

Trimming passes after this run took the link receiver to 775, the decoder to
1,208, the fragment buffer to 1,653 and the encoder to 1,803, about 2,500
slots in all, which is far from enough. The cuts that remain are
architectural: one eye-scan trainer per plane instead of per link, a region
labeller with fewer states and narrower tables, and the per-link drop
counters of the register slave kept in block RAM. Nothing was checked on the
placed device.

5 Second Run
============

The same flow on the tree of the commit named in the README, after the
trimming passes and the fixes found by the testbenches, gave 67,894 LUT4,
9,195 CCU2C, 440 TRELLIS_DPR16X4, 55,736 TRELLIS_FF and 187 DP16KD, packed
into 95,681 LUT slots of 83,640 (114%). The design still does not fit.


6 Third Run
===========

Commit 0489ba8, after the plane path moved cluster labelling into the plane
lanes, the link receivers shared one trainer per plane and the decoders
were narrowed, gave 53,159 LUT4, 5,059 CCU2C, 789 TRELLIS_DPR16X4, 49,054
TRELLIS_FF and 167 DP16KD, packed into 71,236 LUT slots of 83,640 (85%).
The design fits the device, and ``make pack`` passes without a listed miss.
It is still 63,277 LUTs against the 52,800 of the requirements.
