.. =============================================================================
.. registers.rst    Register map and register access of the hub
.. =============================================================================

==========================================
tarakihi-evb Pixel Readout Hub: Registers
==========================================

1 Design
========

A control host reaches the registers through port 0 with the register
protocol of the Pixel Readout Hub: Specification, Section 11.2. The register
front end takes one request at a time from the MAC in ``clk_eth``, passes it
to ``clk_ctrl`` and applies the replay rule there. A request that is
executed goes to the register bus, which sends it to the page of its clock
domain and returns the answer. Every page is served by one slave in its own
clock, which holds the configuration of the units in that domain and reads
their status and counters. The response leaves through port 0 to the
requester's MAC, IP address and UDP port.

The pages are listed in the following table. A register address is a byte
address, registers are 32 bits wide and word aligned, and bits 31 to 16 of
every address are zero.

.. table:: Register pages

   =================  ============  ===============  ===========================
   Addresses          Clock         Slave            Contents
   =================  ============  ===============  ===========================
   0x0000 to 0x0FFF   ``clk_ctrl``  ``reg_ctrl``     identification, requests,
                                                     resets, timing, flash, I2C,
                                                     MDIO
   0x1000 to 0x1FFF   ``clk_core``  ``reg_core``     links, event building,
                                                     packer, store
   0x2000 to 0x2FFF   ``clk_eth``   ``reg_eth``      Ethernet ports
   0x3000 to 0x3FFF   ``clk_bx``    ``reg_basic``    clock check
   0x4000 to 0x4FFF   ``clk_link``  ``reg_basic``    clock check
   =================  ============  ===============  ===========================

``control_unit`` holds the front end, the bus and the ``clk_ctrl`` page. The
other slaves are instantiated at the top level next to the units they serve.

2 Register Access
=================

2.1 Replay Rule
---------------

The front end keeps the sequence number and the full response of the last
request it executed, and a session number taken from the data field of the
last executed open. Each request is handled by the first row of the
following table that applies.

.. table:: Request handling

   ====  ==========================================  ===========================  ================
   Row   Request                                     Action                       Counter
   ====  ==========================================  ===========================  ================
   1     type other than 0x0010, 0x0011, 0x0012      dropped by port 0, never     ``DROP_REGISTER``
                                                     reaches the front end
   2     open with a session number other than the   executed, kept sequence,     ``REQUESTS``
         kept one, or nothing kept yet               session and response set
   3     nothing kept yet                            dropped                      ``DROPPED``
   4     sequence equal to the kept one              kept response sent again     ``REPLAYS``
   5     read or write, sequence one above the kept  executed, kept sequence and  ``REQUESTS``
         one                                         response set
   6     any other                                   dropped                      ``DROPPED``
   ====  ==========================================  ===========================  ================

An open touches no register, so a control host opens with a new session
number after a restart. A delayed copy of an open of the current session is
never executed again, because it falls under row 4 or row 6. A request that
ends with status 1, 2 or 3 is executed for this rule, so its retry returns
the same status and a host repeats a failed write with the next sequence
number. The response is sent to the address of the request being answered,
also when it is a kept one. After a ``clk_ctrl`` reset nothing is kept, and
every request but an open is dropped.

Requests that arrive while one is being handled are dropped by the MAC and
counted in its register drop counter.

2.2 Status
----------

The response status takes the values of the following table.

.. table:: Response status

   ======  ====================================================================
   Status  Meaning
   ======  ====================================================================
   0       done
   1       the target domain was in reset, and the access was not executed
   2       no such register, address not word aligned, a bit above 15 set, or
           a write to a read-only register
   3       time-out, the target clock did not answer in time (Section 2.4)
   ======  ====================================================================

Status 1 takes precedence over status 2, because the address is decoded in
the target domain.

2.3 Conventions
---------------

Unused bits read as zero and are ignored on write. The access types are
given in the following table.

.. table:: Access types

   ====  ======================================================================
   Type  Behaviour
   ====  ======================================================================
   RW    read and write
   RO    read only, a write is answered with status 2
   CMD   a write starts an action, a read returns the last value written
   ====  ======================================================================

Configuration registers are loaded with their reset values by a
``clk_ctrl`` reset and keep their values through a reset of their own
domain, so a data-path domain can be reset without losing its settings.

Counters kept by the slaves are 16 bits wide and wrap. A write sets such a
counter to the written value. An event in the cycle of the write is added
to the written value, so no event is lost. Counters that a unit keeps are
read-only copies, with the width, wrap or saturation and reset of the unit.

2.4 Domain Resets and Time-out
------------------------------

The bus checks the reset state of the target domain, as reported by the
reset controller in ``clk_ctrl``, before it posts an access. An access to a
domain in reset is answered with status 1 at once. The slave checks its
reset again when the access arrives and refuses it with status 1 if the
reset came first, also when the reset arrives during an access that takes
several cycles. A write takes effect only in the cycle that answers it (a
drop counter write then reaches its counter as Section 4.1 describes), so
an access is either executed and answered with status 0 or 2, or refused
and not executed. The crossings are never reset, so an access is answered once
even when either side is reset during it.

An access that is not answered within 65,536 ``clk_ctrl`` cycles (1.05 ms)
ends with status 3. That only happens when the target clock stops, and
nothing then tells whether the access was executed. The access stays posted
and is executed when the clock returns, unless the domain is then in reset.
Later accesses to the same page wait behind it and also end with status 3,
or with status 1 while the domain is reported in reset. A host reads back
after status 3 before it repeats a write.

The time-out lies far above every legitimate wait. The longest is a drop
counter access behind a storm of drops on its link, at most one per cycle
while the link FIFO drains (2,048 characters at 0.6 characters per cycle
net, 3,413 ``clk_core`` cycles or 43 us). A ``clk_core`` switch stops the
clock for microseconds. The front end in ``clk_eth`` gives up after 262,144
cycles (2.10 ms), beyond the bus time-out, and then sends no response.

3 Control Page
==============

3.1 Identification and Requests
-------------------------------

The first registers of page 0x0000 are listed in the following table.

.. table:: Identification and request registers

   =======  ==============  ======  ============  ====================================
   Address  Name            Access  Reset         Content
   =======  ==============  ======  ============  ====================================
   0x0000   ``ID``          RO      0x48554231    hub identifier ("HUB1")
   0x0004   ``VERSION``     RO      0x00010001    design version (31:16), map version
                                                  (15:0)
   0x0008   ``SCRATCH``     RW      0             free for tests
   0x000C   ``CYCLES``      RO      \-            ``clk_ctrl`` cycles, free running
   0x0010   ``REQUESTS``    RW      0             requests executed
   0x0014   ``REPLAYS``     RW      0             kept responses sent again
   0x0018   ``DROPPED``     RW      0             requests dropped by the replay rule
   0x001C   ``BAD_TYPE``    RW      0             requests of an unknown type, which
                                                  port 0 drops first (``DROP_REGISTER``)
   0x0020   ``TIMEOUTS``    RW      0             accesses ended with status 3
   0x0024   ``REFUSALS``    RW      0             accesses ended with status 1
   0x0028   ``KEPT``        RO      0             kept sequence (15:0), something kept
                                                  (16)
   0x002C   ``SESSION``     RO      0             kept session number
   =======  ==============  ======  ============  ====================================

A request that reads ``REQUESTS`` is counted before it reads it, and one
that writes it is not counted, because the written value replaces the count.
A read of ``KEPT`` returns the sequence number of the request before it,
because the kept sequence is set only when the read is answered.

3.2 Resets
----------

``RESET_REQUEST`` (0x0040, RW, reset 0) asks the reset controller for
software resets, in the bit order of its ``reset_request`` input.
``RESET_STATE`` (0x0044, RO) shows its ``domain_in_reset`` flags in the same
order. The bits are listed in the following table.

.. table:: Software reset bits

   ===  ============  ===================================================
   Bit  Domain        Behaviour of ``RESET_REQUEST``
   ===  ============  ===================================================
   0    ``clk_bx``    held in reset while the bit is set
   1    ``clk_link``  held in reset while the bit is set
   2    ``clk_core``  held in reset while the bit is set
   3    ``clk_eth``   one reset of 1,024 ``clk_ctrl`` cycles (16.4 us)
   4    ``clk_ctrl``  one reset of 32 oscillator cycles (1.28 us)
   5-8  ``clk_rx0``   one reset of 1,024 ``clk_ctrl`` cycles each
        to ``rx3``
   ===  ============  ===================================================

Bits 3 to 8 read as one from the write until their reset ends. A held reset
of ``clk_eth`` or ``clk_rx0`` would cut the host off from the register that
releases it, so these bits give one reset only. They and bit 4 act 8,192
``clk_ctrl`` cycles (131 us) after the write, so that its response has left
port 0 first. The delay covers a jumbo MEP already on the wire (8,066 bytes
with preamble and gap, 64.5 us) and the response behind it. A ``clk_ctrl``
reset loads every register with its reset value, and the host opens again
after it.

3.3 Timing
----------

The timing registers are listed in the following table. The timing unit
keeps the counters and crosses them to ``clk_ctrl`` itself.

.. table:: Timing registers

   =======  =====================  ======  =====  ============================================
   Address  Name                   Access  Reset  Content
   =======  =====================  ======  =====  ============================================
   0x0080   ``TIMING_STATUS``      RO      \-     edge of the timing clock seen within the
                                                  last seven ``clk_ctrl`` samples (0),
                                                  timing lost (1),
                                                  ``clk_core`` on the local PLL (2),
                                                  switch forced (3)
   0x0084   ``LOCK_HOLD``          RW      1000   time ``PLL_T`` must hold lock before
                                                  ``clk_core`` returns to it, in units of 64
                                                  ``clk_ctrl`` cycles (1.02 ms)
   0x0088   ``CALIB_DELAY``        RW      32     ``D_cal`` in crossings
   0x008C   ``TIMING_LOSSES``      RO      \-     timing losses
   0x0090   ``ID_RESETS``          RO      \-     event-ID reset commands
   0x0094   ``RESERVED_COMMANDS``  RO      \-     commands of types 4 to 7
   0x0098   ``MARKS_LOST``         RO      \-     calibration marks lost
   =======  =====================  ======  =====  ============================================

3.4 Flash
---------

The SPI flash controller runs one command at a time on the configuration
flash, in SPI mode 0, with the clock leaving through ``USRMCLK``. A write of
``FLASH_COMMAND`` starts a command, and ``FLASH_STATE`` shows when it is
done. Data goes through a buffer of 256 bytes that is mapped as 64 words,
first byte in bits 31 to 24. The registers are listed in the following
table.

.. table:: Flash registers

   ===============  ===================  ======  =====  ==========================================
   Address          Name                 Access  Reset  Content
   ===============  ===================  ======  =====  ==========================================
   0x0100           ``FLASH_COMMAND``    CMD     0      command (2:0), byte count minus one (15:8)
   0x0104           ``FLASH_ADDRESS``    RW      0      flash byte address (23:0)
   0x0108           ``FLASH_STATE``      RO      0      busy (0), result (2:1), command ignored
                                                        (3), update check passed (4), flash
                                                        status byte (15:8)
   0x010C           ``FLASH_DIVIDER``    RW      0      SPI clock is ``clk_ctrl`` / (2 x (value +
                                                        2)), 15.6 MHz at 0
   0x0110           ``UPDATE_LENGTH``    RW      0      length of the update image in bytes
                                                        (23:0)
   0x0114           ``UPDATE_CRC``       RW      0      expected CRC-32 of the update image
   0x0118           ``UPDATE_RESULT``    RO      0      CRC-32 found by the last check
   0x011C           ``RECONFIGURE``      CMD     0      0x424F4F54 ("BOOT") requests a
                                                        reconfiguration, bit 0 reads as armed
   0x0200 - 0x02FC  ``FLASH_BUFFER``     RW      \-     buffer bytes 4n to 4n + 3 at 0x0200 + 4n
   ===============  ===================  ======  =====  ==========================================

The commands are given in the following table. A command written while
another runs, or an unknown code, is ignored and sets bit 3 of
``FLASH_STATE`` until the next command starts.

.. table:: Flash commands

   ====  ================  ======  ===================================================
   Code  Command           Opcode  Action
   ====  ================  ======  ===================================================
   1     read              0x03    count bytes from the address into the buffer, the
                                   rest of the last word reads zero
   2     page program      0x02    count bytes from the buffer to the address, within
                                   its page
   3     sector erase      0xD8    the 64 KB sector of the address
   4     read status       0x05    status byte into ``FLASH_STATE``
   5     write enable      0x06
   6     check             0x03    reads ``UPDATE_LENGTH`` bytes from the start of the
                                   update region and compares their CRC-32 with
                                   ``UPDATE_CRC``
   ====  ================  ======  ===================================================

The flash is divided as shown in the following table. The controller
decides from the sector of ``FLASH_ADDRESS`` whether a page program or a
sector erase may run, in hardware and whatever the registers hold.

.. table:: Flash layout

   ============  =======  ===================  =====================================
   Region        Sectors  Addresses            Page program and sector erase
   ============  =======  ===================  =====================================
   golden        0-63     0x000000-0x3FFFFF    refused (result 1)
   update        64-127   0x400000-0x7FFFFF    allowed
   unused        128-254  0x800000-0xFEFFFF    refused (result 1)
   boot pointer  255      0xFF0000-0xFFFFFF    allowed after a passed check, refused
                                               (result 2) otherwise
   ============  =======  ===================  =====================================

An update is written to the update region, then the host writes its length
and its CRC-32 (IEEE 802.3, as computed by zlib) and runs the check. Only
while the check has passed may the boot pointer sector be erased and
programmed, which makes the update the boot image. The check is withdrawn
by a program or erase in the update region, by a write of
``UPDATE_LENGTH`` or ``UPDATE_CRC`` (one during the check keeps it from
passing), and by a ``clk_ctrl`` reset. It fails for a length of zero or one
above 4 MB. A failed check ends with result 0 and bit 4 of ``FLASH_STATE``
clear. The controller sends no write enable of its own, so the host runs
command 5 before each page program and sector erase. The controller does not check what is written to the boot
pointer sector. ``RECONFIGURE`` pulls ``reconfig_n`` low 8,192 ``clk_ctrl``
cycles after the write, for the reason given in Section 3.2, and holds it
low until the device reloads.

The following figures are assumed and must be confirmed against the flash
part and the ECP5 sysCONFIG usage guide before an update is run on a board.

* The flash holds 16 MB with 64 KB sectors, 256-byte pages, three-byte
  addresses and the opcodes above (assumed).
* The device starts from the image named by the boot pointer sector, and
  falls back to the golden image at address 0 when that image fails or the
  sector is blank (assumed).
* An uncompressed LFE5U-85F bitstream fits in a 4 MB region (assumed).

The region sectors are parameters of ``flash_control``. The golden test is
made first, so no choice of the other parameters opens the golden region.

3.5 I2C
-------

The I2C master drives the power monitor bus through the open-drain pins
``i2c_scl`` and ``i2c_sda``. Each command moves one byte, optionally after a
start or repeated start and before a stop, and a slave may stretch the
clock. The registers are listed in the following table.

.. table:: I2C registers

   =======  ===============  ======  =====  ================================================
   Address  Name             Access  Reset  Content
   =======  ===============  ======  =====  ================================================
   0x0300   ``I2C_COMMAND``  CMD     0      byte (7:0), start first (8), stop after (9),
                                            read instead of write (10), answer a read with
                                            NACK (11)
   0x0304   ``I2C_STATE``    RO      0      busy (0), no acknowledge of the last written
                                            byte (1), bus error (2), byte read (15:8)
   0x0308   ``I2C_DIVIDER``  RW      156    quarter of the SCL period in ``clk_ctrl``
                                            cycles minus one
   =======  ===============  ======  =====  ================================================

The default gives 99.5 kHz with SCL high and low for 5.02 us each. A START
or STOP holds SDA set up and held for two quarters (5.02 us at the default),
and after a slave stretches the clock every step that releases SCL is timed
from SCL seen high, so the default meets standard mode of the I2C-bus
specification. A command written while busy is ignored. When SCL is held low for 2^20
``clk_ctrl`` cycles (16.8 ms) the master releases both lines and reports a
bus error.

3.6 MDIO
--------

The MDIO master runs clause 22 frames on ``mdc`` and ``mdio`` with MDC at
``clk_ctrl`` / 26 (2.40 MHz). A bit is put on MDIO at the falling edge of
MDC and read just before the rising edge, which gives a PHY 380 ns to
answer. The registers are listed in the following table.

.. table:: MDIO registers

   =======  ================  ======  =====  ==============================================
   Address  Name              Access  Reset  Content
   =======  ================  ======  =====  ==============================================
   0x0340   ``MDIO_COMMAND``  CMD     0      data to write (15:0), register (20:16), PHY
                                             address (25:21), write (26) or read (0)
   0x0344   ``MDIO_STATE``    RO      0      busy (0), data read (31:16)
   0x0348   ``PHY_CONTROL``   RW      0      PHY reset (0), drives ``phy_reset_n`` low
   =======  ================  ======  =====  ==============================================

A command written while busy is ignored. ``phy_reset_n`` is also low from
power-up until the supervisor's power-up reset is released, which needs
``PLL_L`` in lock. A ``clk_ctrl`` reset clears ``PHY_CONTROL`` but does not
reset the PHYs, so the Ethernet links stay up.

4 Core Page
===========

4.1 Links
---------

Link ``k`` has 32 words at 0x1000 + 0x80 k. Its registers are listed in the
following table.

.. table:: Link registers, offset from 0x1000 + 0x80 k

   ===========  ================  ======  =====  ============================================
   Offset       Name              Access  Reset  Content
   ===========  ================  ======  =====  ============================================
   0x00         ``LINK_CONTROL``  RW      1      enable (0), a write of one to bit 1 asks the
                                                 receiver to retrain, bit 1 reads zero
   0x04         ``LINK_STATUS``   RO      \-     trained (0), usable (1), idle (2), delay tap
                                                 (14:8)
   0x08         ``LATENCY``       RO      \-     ``L`` of the link in crossings
   0x0C         ``CODE_ERRORS``   RO      \-     code errors seen while trained
   0x10         ``OVERFLOWS``     RO      \-     characters lost to a full link FIFO
   0x40 + 4 c   ``DROPS``         RW      0      fragments dropped with cause ``c``, 1 to 9
   ===========  ================  ======  =====  ============================================

A link is usable when it is enabled and trained, and only usable links take
part in event building (``link_usable`` of the aligner). The drop causes are
those of the Pixel Readout Hub: Specification, Section 2.3, so the header
CRC count of link 0 is at 0x1044 and its too-many-hits count at 0x1064. The
drop counters are zero after configuration and are not reset. A drop in the
cycle of a write is added to the written value, and an access waits while
its link reports drops of other causes.

4.2 Event Building
------------------

The decoder and aligner registers are listed in the following table.

.. table:: Event-building registers

   =======  ================  ======  =====  ===============================================
   Address  Name              Access  Reset  Content
   =======  ================  ======  =====  ===============================================
   0x1808   ``LATENCY_MAX``   RW      256    maximum latency in crossings, loaded into
                                             every ``L`` at an event-ID reset, at least
                                             ``MARGIN`` and with ``WINDOW`` at most
                                             65,536 (specification 8.2)
   0x180C   ``MARGIN``        RW      16     ``M`` in crossings
   0x1810   ``WINDOW``        RW      4096   ``W`` in crossings, a write above 60,000
                                             stores 60,000
   0x1820   ``EVENTS``        RO      \-     event records started
   0x1824   ``INCOMPLETE``    RO      \-     events closed incomplete
   0x1828   ``LATE``          RO      \-     fragments for closed events
   0x182C   ``OUT_OF_STEP``   RO      \-     published fragments of the previous
                                             epoch that reach the walk after it has
                                             finished that epoch, not counted in
                                             ``LATE``. Epoch and window drops count
                                             only in ``DROPS`` (causes 3 and 4)
   =======  ================  ======  =====  ===============================================

4.3 Packer
----------

The packer registers are listed in the following table. Host ``h`` has one
word in each group of four.

.. table:: Packer registers

   ==============  ==================  ======  ======  ===========================================
   Address         Name                Access  Reset   Content
   ==============  ==================  ======  ======  ===========================================
   0x1840          ``HOST_ENABLE``     RW      0xF     one bit per host
   0x1844          ``MEP_SIZE``        RW      0       largest MEP 8,000 bytes (0) or 1,472 (1)
   0x1848          ``AGE_LIMIT``       RW      1000    MEP age limit in microseconds (15:0)
   0x184C          ``STARVE_TIME``     RW      100000  starvation time in microseconds (19:0),
                                                       applied from the next microsecond tick
                                                       after a write; 0 never skips a host and
                                                       sends a host without credit a
                                                       header-only MEP every 1,024 us
   0x1850          ``HUB_NUMBER``      RW      0       source field of the MEP header (7:0)
   0x1854          ``PACKER_STATE``    RO      \-      throttle (0), starved hosts (7:4)
   0x1860 + 4 h    ``BANK_FREE``       RO      \-      free words of bank ``h`` (12:0), 4,096
                                                       when the bank is empty
   0x1870 + 4 h    ``EPOCH_OLD``       RO      \-      grants of an older host epoch
   0x1880 + 4 h    ``FAR_AHEAD``       RO      \-      grants more than 64 ahead
   0x1890 + 4 h    ``STARVED``         RO      \-      times host ``h`` was found starved
   0x18A0          ``LONG_RECORDS``    RO      \-      records longer than a MEP
   0x18A4          ``TRUNCATED``       RO      \-      records with header bit 48 (truncated) set
   0x18A8          ``LONG_DISCARDED``  RO      \-      long records whose rest was discarded
                                                       because their host stopped
                                                       (specification 6.2)
   ==============  ==================  ======  ======  ===========================================

4.4 Store
---------

The store registers are listed in the following table.

.. table:: Store registers

   ============  ================  ======  =====  ===============================================
   Address       Name              Access  Reset  Content
   ============  ================  ======  =====  ===============================================
   0x18C0        ``STORE_INJECT``  CMD     0      check bits to flip (7:0) in the next word
                                                  written to the store, always a record
                                                  word, because the MAC builds the MEP
                                                  header and it is not stored
   0x18D0 + 4 b  ``SINGLE``        RO      \-     corrected single-bit errors of bank ``b``
   0x18E0 + 4 b  ``DOUBLE``        RO      \-     double-bit errors of bank ``b``
   ============  ================  ======  =====  ===============================================

5 Ethernet Page
===============

Port ``n`` has 32 words at 0x2000 + 0x80 n, listed in the following table.
The counters are those of the port, in the order of its outputs. A received
frame is counted once, in ``FRAMES_IN`` when it passes every check and
otherwise only in the counter of the first check it fails.

.. table:: Port registers, offset from 0x2000 + 0x80 n

   ==========  ==================  ======  ============  ===========================================
   Offset      Name                Access  Reset         Content
   ==========  ==================  ======  ============  ===========================================
   0x00        ``IP_ADDRESS``      RW      0xC0A8640A +  IPv4 address of the port
                                           n
   0x04        ``PORT_STATUS``     RO      \-            PHY link up (0), host address learned (1)
   0x40        ``FRAMES_IN``       RO      \-            frames that passed every check, ARP
                                                         requests for the port included
   0x44        ``FRAMES_OUT``      RO      \-            frames sent
   0x48        ``RX_ERRORS``       RO      \-            frames with a receive error
   0x4C        ``FCS_ERRORS``      RO      \-            frames with a bad FCS
   0x50        ``DROP_MAC``        RO      \-            dropped, other MAC address
   0x54        ``DROP_TYPE``       RO      \-            dropped, other EtherType
   0x58        ``DROP_ARP``        RO      \-            dropped, ARP not for the port
   0x5C        ``DROP_IP``         RO      \-            dropped, IPv4 options or fragments
   0x60        ``DROP_CHECKSUM``   RO      \-            dropped, bad IPv4 header checksum
   0x64        ``DROP_ADDRESS``    RO      \-            dropped, other IPv4 address
   0x68        ``DROP_PORT``       RO      \-            dropped, other UDP port, or a register
                                                         request on ports 1 to 3
   0x6C        ``DROP_CREDIT``     RO      \-            dropped, bad credit message
   0x70        ``DROP_REGISTER``   RO      \-            dropped, register request of another type
                                                         or length, or one arriving while a request
                                                         is being handled
   ==========  ==================  ======  ============  ===========================================

6 Timing and Link Pages
=======================

``clk_bx`` and ``clk_link`` hold no unit settings. Their pages show that the
clock runs and that the crossing answers, with the registers of the
following table at offsets from 0x3000 and 0x4000.

.. table:: Clock check registers

   ======  ===========  ======  =====  ======================================
   Offset  Name         Access  Reset  Content
   ======  ===========  ======  =====  ======================================
   0x000   ``CYCLES``   RO      \-     cycles of the page's clock, free running
   0x004   ``SCRATCH``  RW      0      free for tests
   ======  ===========  ======  =====  ======================================

7 Clock Crossings
=================

Every word crosses as a held word. It is loaded one sending cycle before its
request flag rises and kept until the answer flag returns, so only the flags
pass through synchronizers. The receiving side uses the word no earlier
than two of its own cycles after the flag rises, and the routed delay of the
word must stay below the bound of the following table. The routed delays
are recorded in Register Path: Timing, Area and Simulation Runs, Section 4.

.. table:: Clock crossings

   ======================================  ============================  ================================  =============
   Instances                               Crossing                      Synchronizer                      Bound
   ======================================  ============================  ================================  =============
   ``reg_front.request_out`` to            request, 96 bits,             ``sync_flag``, 2 stages           40 ns
   ``reg_front.request_in``                ``clk_eth`` to ``clk_ctrl``
   ``reg_front.request_in`` to             response, 100 bits,           ``sync_flag``, 2 stages           32 ns
   ``reg_front.request_out``               ``clk_ctrl`` to ``clk_eth``
   ``reg_bus.g_cross[0].crossing`` and     access 43 bits, answer        ``sync_flag``, 2 stages each way  41 ns out,
   ``reg_core.crossing``                   34 bits                                                         44.5 ns back
   ``reg_bus.g_cross[1].crossing`` and     as above                      as above                          32 ns out,
   ``reg_eth.crossing``                                                                                    40 ns back
   ``reg_bus.g_cross[2].crossing`` and     as above                      as above                          66 ns out,
   ``reg_basic.crossing`` (``clk_bx``)                                                                     57 ns back
   ``reg_bus.g_cross[3].crossing`` and     as above                      as above                          28.5 ns out,
   ``reg_basic.crossing`` (``clk_link``)                                                                   38 ns back
   ``reg_front.ctrl_down_sync``            ``clk_ctrl`` reset seen in    ``sync_flag``, 2 stages           \-
                                           ``clk_eth``
   ``defaults_sync`` in each slave         ``clk_ctrl`` reset into the   ``reset_sync``, asynchronous      \-
                                           slave's domain                assertion, 2 stages on release
   ``crossing`` in each slave              the slave's own reset,        one flip-flop                     \-
                                           asserted asynchronously
   ``i2c_master.line_sync``                SCL and SDA pins              ``sync_flag``, 2 stages           \-
   ``mdio_master.mdio_sync``               MDIO pin                      ``sync_flag``, 2 stages           \-
   ======================================  ============================  ================================  =============

The bounds follow from the clock periods. An outgoing word has one
``clk_ctrl`` period (16 ns) and two periods of the receiving clock, and a
returning word one period of the sending clock and two of the receiving
clock. The slave's own reset is sampled once, so the slave sees a reset one
cycle after it is asserted, and an access answered in that cycle is
executed and answered with status 0. The flash MISO input is taken in
``clk_ctrl`` at the end of the high half of the SPI clock, at least 16 ns
after the flash has driven it. ``domain_in_reset`` reaches the bus already
synchronized by the reset controller.
