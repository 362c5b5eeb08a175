.. =============================================================================
.. small_faults.rst    Runs of the I2C, WINDOW and core status mends
.. =============================================================================

==============================================
Control Unit: I2C, WINDOW and Core Status Runs
==============================================

1 Causes and Fixes
==================

1.1 I2C Set-up and Hold
-----------------------

The I2C master gave each START and STOP step one quarter of the SCL period,
2.51 us at the default ``I2C_DIVIDER`` of 156. Standard mode of the I2C-bus
specification (UM10204) needs 4.7 us for tSU;STA and 4.0 us for tHD;STA and
tSU;STO. In a step that releases SCL the tick was held at the divider while
a slave stretched the clock, so the step ended as soon as SCL was seen high.
After a stretch the repeated START came 48 ns after SCL rose, the slave did
not take it, and the read returned 0xFE instead of 0xBE. The high time of a
bit after a stretch was cut to 2.56 us in the same way.

START and STOP now give their set-up and hold two steps each, 5.02 us at the
default divider. A step that releases SCL holds its count at the two cycles
of the line synchronizer until SCL is seen high, so after a stretch the step
lasts a whole step from the edge, within one ``clk_ctrl`` cycle, and an
unstretched bit keeps its 628 cycles (99.5 kHz, Pixel Readout Hub:
Registers, Section 3.5).

1.2 WINDOW Limit
----------------

``reg_core`` keeps bits 19 to 0 of a written word, and the WINDOW clamp
compared bits 15 to 0 with 60,000, so a write of 70,000 stored 4,464. The
whole word is now compared with 60,000 as it is taken from the crossing, and
the write chooses between the limit and bits 15 to 0. No other register of
``reg_ctrl``, ``reg_core``, ``reg_eth`` or ``reg_basic`` limits its written
value.

1.3 Core Status
---------------

``hub_top`` tied ``link_idle``, ``bank_free``, ``count_epoch_old``,
``count_far_ahead`` and ``count_starved`` of ``reg_core`` to zero. ``hub_core``
now brings out the four packer outputs and the idle flag of each fragment
buffer, which the aligner uses outside a timing loss. They and ``reg_core``
are all in ``clk_core``, so no crossing is added.

2 Runs
======

2.1 I2C Bench
-------------

A testbench that is not committed runs ``i2c_master`` in Icarus Verilog 13
at 62.5 MHz with the default divider against a slave at address 0x40 whose
register 0x05 holds 0xBE. The slave takes a START only after 4.7 us of SCL
high. The commands are start + 0x80, 0x05, start + 0x81, then a read with
NACK and stop, without a stretch and with the slave holding SCL low for
20 us after each acknowledge it gives. The shortest times seen on the bus
are listed in the following table.

.. table:: I2C bench, shortest times in ns

   ============  ============  ============  ============  ============  ============
   Time          Limit         Before        Before,       After         After,
                                             stretched                   stretched
   ============  ============  ============  ============  ============  ============
   tSU;STA       4,700         2,512         48            5,024         5,024
   tHD;STA       4,000         2,512         2,512         5,024         5,024
   tSU;STO       4,000         2,512         2,512         5,024         5,024
   tHIGH         4,000         5,024         2,560         5,024         5,024
   tLOW          4,700         5,024         5,024         5,024         5,024
   byte read     0xBE          0xFE          0xFE          0xBE          0xBE
   ============  ============  ============  ============  ============  ============

The previous master fails five checks without a stretch and six with it.
Stretches of 20,003 and 20,011 ns, which end between clock edges, gave
5,021 and 5,013 ns for tSU;STA and tHIGH. SCL ran at 10,048 ns per bit
without a stretch in both versions.

.. code-block:: text

   stretch 20000 ns: read 0xfe, slave STARTs 1, STARTs 2, STOPs 1, stretches 4, bus_error 0
     tSU;STA 48 ns  tHD;STA 2512 ns  tSU;STO 2512 ns  tHIGH 2560 ns  tLOW 5024 ns
   stretch 20000 ns: read 0xbe, slave STARTs 2, STARTs 2, STOPs 1, stretches 3, bus_error 0
     tSU;STA 5024 ns  tHD;STA 5024 ns  tSU;STO 5024 ns  tHIGH 5024 ns  tLOW 5024 ns

2.2 WINDOW Bench
----------------

A second testbench that is not committed drives ``reg_core`` through its
crossing. It writes WINDOW and reads it back, and it reads BANK_FREE,
EPOCH_OLD, FAR_AHEAD, STARVED and LINK_STATUS with set inputs. The new slave
passes all 16 checks. The previous one fails three:

.. code-block:: text

   FAIL WINDOW after write of 70000: read 0x810 gave 4464 (missing 0), expected 60000
   FAIL WINDOW after write of 65536: read 0x810 gave 0 (missing 0), expected 60000
   FAIL WINDOW after write of 2147483653: read 0x810 gave 5 (missing 0), expected 60000

2.3 Top Level
-------------

The top-level testbench was run with ``--long --zero-init`` on a case that
is not committed, which is ``tb_clean`` with 60 us of traffic. Under
``--long`` the bench reads one BANK_FREE register every 5 us. The results
are listed in the following table.

.. table:: Bank-free reads, 60 us of reference traffic

   ==========  =====================================  ===============================
   Commit      Peak use per bank (words)              Note of the bench
   ==========  =====================================  ===============================
   3150583     4,096, 4,096, 4,096, 4,096             every bank-free read gave 0
   315e5b0     709, 116, 0, 0                         none
   ==========  =====================================  ===============================

A build of the bench that also reads LINK_STATUS saw the idle bit at 1 on
link 1 and at 0 on links 2 to 4 in its first four reads of that register.
Both trees fail the Ethernet check of this case on one register response
the host did not await (sequence 4620), and that failure was not traced.

2.4 Lint, Unit Tests and CI Scenarios
-------------------------------------

``make lint`` is clean. The unit testbenches, run with
``scripts/run_units.py --jobs 2``, give 13,594,326 checks passed and 21
failed in the listed misses of ``event_aligner`` and ``timing_input``. No
unit testbench covers the I2C master or the WINDOW clamp. ``make tb-ci`` with ``TB_JOBS=2`` passes 11 of the 13 CI
scenarios and the clean scenario from random initial values. The two
failures are the listed misses ``domain_resets`` (991 of 13,828 events
missing) and ``timing_loss`` (one record of 3,224 differs).

3 Area and Timing
=================

``control_unit`` was timed at 83 MHz and ``reg_core`` at 107 MHz, the clock
plus a third, on seeds 1 and 2 with the command of Register Path: Timing,
Area and Simulation Runs, Section 1. The ``clk_eth`` figure of
``control_unit`` is compared with 167 MHz by hand. The results are listed
in the following table, with LUTs counted as LUT4 plus two per CCU2C.

.. table:: Out-of-context runs, seeds 1 and 2

   ================  ============  ==========  ================  ======  ======
   Unit              Clock         Commit      Fmax (MHz)        LUTs    Pass
   ================  ============  ==========  ================  ======  ======
   ``control_unit``  ``clk_ctrl``  3150583     108.48, 112.11    2,176   yes
   ``control_unit``  ``clk_ctrl``  315e5b0     111.72, 106.10    2,282   yes
   ``control_unit``  ``clk_eth``   3150583     187.27, 173.61            yes
   ``control_unit``  ``clk_eth``   315e5b0     184.40, 170.91            yes
   ``reg_core``      ``clk_core``  3150583     110.90, 115.89    2,497   yes
   ``reg_core``      ``clk_core``  2f3d956     110.74, 106.99    2,551   no
   ``reg_core``      ``clk_core``  315e5b0     109.21, 112.30    2,533   yes
   ================  ============  ==========  ================  ======  ======

The first WINDOW fix (2f3d956) kept a flag of bits 31 to 16 and compared at
the write. Seed 2 missed by 2 ps on the existing path from the address decode through
``access_ready`` into the write enables. The compare now sits where the word
is taken. ``i2c_master`` alone synthesizes to 179 LUTs against 176 before,
so most of the 106 LUTs added to ``control_unit`` are a different mapping of
unchanged logic. Seed 1 of each unit reports these lines:

.. code-block:: text

   Info: Max frequency for clock 'clk_ctrl': 111.72 MHz (PASS at 83.00 MHz)
   Info: Max frequency for clock 'clk_core': 109.21 MHz (PASS at 107.00 MHz)

4 Not Checked
=============

FAR_AHEAD, EPOCH_OLD and STARVED were read only in the ``reg_core`` bench,
because the top-level hosts never send a grant of an older epoch or more
than 64 ahead. The I2C bench assumes that SCL rises within the two
synchronizer cycles, and a slower rise lengthens the bit by the excess. No
I2C part, board or whole-design placement was run.
