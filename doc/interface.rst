=====================================
Pixel Readout Hub: Interface
=====================================

1 Ports
=======

The hub's ports are the balls of the frozen pin plan. Their electrical
standards and banks are listed in the pinout document, and their formats in
the specification. The table below gives what each port carries and when it
is valid.

.. table:: Device ports

   ================  =====  =====  ==================================================
   Port              Dir    Width  Behaviour
   ================  =====  =====  ==================================================
   link_rx_p         in     16     320 Mb/s 8b/10b link per region, sampled by
                                   clk_link on both edges after the trained delay,
                                   the chosen tap times the assumed 25 ps DELAYF
                                   step
   fe_clk_p          out    4      160 MHz forwarded clock per plane, always running
                                   while PLL_T is locked
   fe_cmd_p          out    1      timing commands relayed eight crossings after
                                   they arrive, two bits per crossing
   throttle_p        out    1      high while throttle is raised, low while clk_bx
                                   is in reset
   ttc_clk_p         in     1      40 MHz bunch-crossing clock to PLL_T
   ttc_data_p        in     1      timing commands, two bits per crossing
   rgmii_txc         out    4      125 MHz transmit clock, 90 degrees after the data
   rgmii_tx_ctl      out    4      TX_EN on the rising edge, TX_EN xor TX_ER on the
                                   falling edge
   rgmii_txd         out    16     four bits per PHY, low nibble on the rising edge
   rgmii_rxc         in     4      receive clock of each PHY
   rgmii_rx_ctl      in     4      RX_DV and RX_DV xor RX_ER
   rgmii_rxd         in     16     receive data, and in-band link status between
                                   frames
   mdc               out    1      MDIO clock, at most 2.5 MHz
   mdio              inout  1      clause 22 management data
   phy_reset_n       out    1      PHY reset, low until the power-up delay has ended
                                   and PLL_L is locked, and while PHY_CONTROL bit 0
                                   is set
   clk_osc           in     1      25 MHz local oscillator to PLL_L and PLL_F
   flash_cs_n        out    1      SPI flash select, clock through USRMCLK
   flash_mosi        out    1      SPI data to the flash
   flash_miso        in     1      SPI data from the flash
   i2c_scl           inout  1      I2C clock, open drain
   i2c_sda           inout  1      I2C data, open drain
   reconfig_n        out    1      low pulse starts a reconfiguration from flash
   ================  =====  =====  ==================================================

While a clock domain is held in reset, the ports it drives show the values
below, and no port of that domain accepts a transfer.

.. table:: Port behaviour during a domain reset

   ==============  ===============================================================
   Domain          Ports during its reset
   ==============  ===============================================================
   clk_link        link characters are not written, the link FIFOs keep their
                   read side and are flushed from it when the reset ends
   clk_bx          fe_cmd_p idles at zero, throttle_p is low
   clk_core        no fragment is read, no MEP is offered, the store is not
                   written, grants are not taken
   clk_eth         a frame already on the wire is finished, no frame starts,
                   rgmii_tx_ctl is low after that frame, received frames are
                   dropped
   clk_ctrl        register requests are not answered, mdc, flash and I2C idle,
                   phy_reset_n is high and the PHYs keep their links
   clk_rxN         port N's received frames are dropped and its link is down
   ==============  ===============================================================

2 Registers
===========

The registers are reached through the register protocol of the
specification, on port 0 only. Their addresses, access and reset values are
listed in the register map document. A request to a register whose domain is
in reset is answered with status 1 and has no effect.

3 Contention
============

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

.. table:: Outcome of simultaneous requests

   ==============================================  ==========================================
   Requests                                        Outcome
   ==============================================  ==========================================
   two links publish headers in the same cycle     both are compared with the walk pointer
                                                   in that cycle, the order is free
   two links publish the same event ID             both fragments join the same event
   a credit grant and a MEP send on one host       the grant updates only the grant and epoch
                                                   fields, the send only the sequence number,
                                                   so both take effect
   two grants for one host in one cycle            impossible, one MAC crossing per host
                                                   delivers at most one grant per handshake
   a register write and a hardware update of       the write sets the value and the update of
   one counter                                     that cycle is added to it
   a store write and read on one bank              never on one word, because a MEP is read
                                                   only after it is closed and its words are
                                                   written again only after it is freed
   a register request while another is pending     the second is dropped and counted by port
                                                   0's register drop counter, and the host
                                                   retries it
   an event-ID reset and a calibration command     handled in crossing order, a calibration
   in adjacent crossings                           pulse belongs to the epoch of the crossing
                                                   that carries the command's start bit
   ==============================================  ==========================================

4 Timing Budgets
================

nextpnr does not time paths to and from the pins, so the hub's side of each
external interface follows from its I/O cells, its clock plan and the
register timing of its controllers. The DDR cells named below sit in the
I/O ring. Figures marked assumed are the usual ones of the standard or of
the part's class and must be confirmed against the parts on the board. A
figure shown as not known has no source on hand, and a budget that depends
on it is open.

4.1 RGMII Transmit
------------------

Data and ``rgmii_tx_ctl`` leave through ODDRX1F cells on ``clk_eth``, and
``rgmii_txc`` through an ODDRX1F cell on ``clk_eth_90``, all ``LVCMOS25``
with ``SLEWRATE=FAST``. The hub therefore adds the transmit clock delay
itself, and the PHY must add none. The budget at the PHY pins is given in
the following table.

.. table:: RGMII transmit budget

   ===========================================  ===============  ==============================================
   Quantity                                     Value            Origin
   ===========================================  ===============  ==============================================
   half period of the 125 MHz clock             4.0 ns           derived
   TXC after the data, ``PLL_L`` CLKOS one      2.0 ns           hub, ``pll_local`` (VCO 500 MHz)
   VCO cycle after CLKOP
   PHY setup and hold at its pins, no internal  1.0 ns each      assumed, RGMII 2.0
   transmit delay
   skew between the ``clk_eth`` and             not known        hub, two primary clock nets
   ``clk_eth_90`` cells, pin to pin
   board skew of TXC against the data           not known        board
   margin, setup and hold                       1.0 ns less the  open
                                                two skews
   ===========================================  ===============  ==============================================

The budget closes when the output and board skews together stay under
1.0 ns. Neither skew is known, so it is open.

4.2 RGMII Receive
-----------------

``rgmii_rxc`` enters on a PCLK input and drives the primary clock net of
``clk_rxN``. Data and ``rgmii_rx_ctl`` are taken by IDDRX1F cells on that
net without an input delay. The PHY must therefore delay RXC by about 2 ns
against its data (RGMII-ID on receive), so that each clock edge falls in the
middle of its data half period. The budget at the hub's pins is given in the
following table.

.. table:: RGMII receive budget

   ===========================================  ================  ==============================================
   Quantity                                     Value             Origin
   ===========================================  ================  ==============================================
   data valid before and after RXC at the       1.0 ns each       assumed, RGMII 2.0 with the PHY's receive
   hub's pins                                                     delay
   RXC delay from its pin to the IDDRX1F cells  not known         hub, PCLK input and primary clock net
   less the data delay from pin to cell
   IDDRX1F setup and hold                       not known         device
   margin, hold                                 1.0 ns less the   open
                                                clock delay and
                                                cell hold
   margin, setup                                1.0 ns plus the   open
                                                clock delay less
                                                the cell setup
   ===========================================  ================  ==============================================

The clock net delays the capture point after the data, so the hold margin
shrinks by the clock insertion delay. The budget does not close from what
is known, and a clock insertion delay above about 1 ns would fail hold
unless the data is delayed to match.

4.3 Timing Input
----------------

``ttc_clk_p`` feeds ``PLL_T``, whose feedback is taken from the
``clk_link`` net and whose outputs all start at zero phase, so the rising
edges of ``clk_bx`` at the cells fall at the rising edges of ``ttc_clk_p``
at the PLL input. ``ttc_data_p`` is taken by an IDDRX1F cell on ``clk_bx``
behind a DELAYF held at tap 0, with no training. The rising-edge bit is
therefore sampled at the rising edge of ``ttc_clk_p`` and the falling-edge
bit 12.5 ns later. The timing system must change ``ttc_data_p`` midway
between the clock edges. The budget is given in the following table.

.. table:: Timing input budget

   ===========================================  ===============  ==============================================
   Quantity                                     Value            Origin
   ===========================================  ===============  ==============================================
   bit cell, two bits per crossing              12.5 ns          derived
   sampling point against the ``ttc_clk_p``     0 ns plus the    hub, ``pll_timing`` and ``timing_input``
   edge at the balls                            offset below
   offset from ``PLL_T`` static phase, the      not known        device, the phase convention is assumed
   clock input buffer and the DELAYF tap-0
   insertion delay
   data change after each ``ttc_clk_p`` edge    6.25 ns          assumed, required of the timing system
   source and board skew                        not known        timing system and board
   margin, each side                            6.25 ns less     open
                                                the offset and
                                                skew
   ===========================================  ===============  ==============================================

The budget cannot be closed until the timing system's data phase and the
hub's offset are known. A timing system that changes its data at the clock
edges puts every change on the sampling point.

4.4 Front-End Clock and Commands
--------------------------------

Each ``fe_clk_p`` is ``clk_link`` forwarded through an ODDRX1F cell, and
``fe_cmd_p`` leaves through an ODDRX1F cell on ``clk_bx``. Both come from
``PLL_T`` at zero phase, so every change of ``fe_cmd_p`` falls on every
second rising edge of ``fe_clk_p``. A front end must take each command bit
at the rising edge of ``fe_clk_p`` midway between two changes. The budget
at the front end is given in the following table.

.. table:: Front-end clock and command budget

   ============================================  ===============  ==============================================
   Quantity                                      Value            Origin
   ============================================  ===============  ==============================================
   command bit cell                              12.5 ns          derived
   sampling edge after a change                  6.25 ns          hub, ``timing_input`` and ``pll_timing``
   skew between the ``clk_link`` and             not known        hub, two primary clock nets and four banks
   ``clk_bx`` cells, pin to pin
   cable and board skew of ``fe_cmd_p`` against  not known        board and cables
   each ``fe_clk_p``
   front-end setup and hold                      not known        front end
   margin, each side                             6.25 ns less     open
                                                 the skews and
                                                 setup or hold
   ============================================  ===============  ==============================================

The margin is wide, but it cannot be closed until the skews and the front
end's figures are known.

4.5 Front-End Links
-------------------

Each ``link_rx_p`` passes a DELAYF of 128 taps and is taken by an IDDRX1F cell
on both edges of ``clk_link``. The eye scan (specification, Section 12.2)
places each link at the centre of its widest error-free window of taps, which
must be at least 8 taps wide. The budget is given in the following table.

.. table:: Link input budget

   ===========================================  ===============  ==============================================
   Quantity                                     Value            Origin
   ===========================================  ===============  ==============================================
   bit cell at 320 Mb/s                         3.125 ns         derived
   DELAYF step                                  25 ps            assumed, not checked against the data sheet
   delay range, 127 steps                       3.175 ns         derived from the assumed step
   narrowest accepted eye, 8 taps               200 ps           hub, ``link_train``, assumed step
   margin at training, each side                at least 75 ps   hub, 3 good taps below the centre
   front-end jitter and drift after training    not known        front end and cables
   ===========================================  ===============  ==============================================

The budget closes for each link that trains, at the margin its own scan
found, as long as drift after training stays inside that margin. The delay
range covers a whole bit cell only if the real step is at least 24.6 ps,
which is not confirmed.

4.6 MDIO
--------

``mdc`` and ``mdio`` are ``LVCMOS25`` registers in ``clk_ctrl``. ``mdio`` is
put out one ``clk_ctrl`` cycle after MDC falls and read through a two-stage
synchronizer as MDC rises. The budget at the PHY is given in the following
table.

.. table:: MDIO budget

   ===========================================  ===============  ==============================================
   Quantity                                     Value            Origin
   ===========================================  ===============  ==============================================
   MDC period, 26 ``clk_ctrl`` cycles           416 ns           hub, ``mdio_master``
   write data setup and hold at MDC rising      192 ns, 224 ns   hub, ``mdio_master``
   PHY setup and hold                           10 ns each       assumed, IEEE 802.3 clause 22
   PHY read data valid after MDC rising         300 ns at most   assumed, IEEE 802.3 clause 22
   read data taken after MDC rising             about 380 ns     hub, ``mdio_master``, synchronizer included
   margin, write setup and hold                 182 ns, 214 ns   derived
   margin, read                                 about 80 ns      derived, less pad and board delays
   ===========================================  ===============  ==============================================

The budget closes as long as the pad and board delays stay well under the
80 ns of the read margin, which is assumed.

4.7 Configuration Flash
-----------------------

The SPI clock is a ``clk_ctrl`` register that leaves through ``USRMCLK`` on
the MCLK pin. ``flash_cs_n`` and ``flash_mosi`` are ``LVCMOS33`` registers
in ``clk_ctrl``, and ``flash_miso`` is taken in a ``clk_ctrl`` register
without a synchronizer. At the default divider the SPI clock runs at
15.6 MHz with 32 ns halves. The budget is given in the following table.

.. table:: Flash budget at FLASH_DIVIDER 0

   ===========================================  ===============  ==============================================
   Quantity                                     Value            Origin
   ===========================================  ===============  ==============================================
   MOSI change after the clock register falls   16 ns            hub, ``flash_control``
   MOSI setup and hold at the clock register    16 ns, 48 ns     hub, ``flash_control``
   rising
   flash data setup and hold                    2 ns, 3 ns       assumed, usual SPI NOR figures
   MISO taken after the clock register falls    48 ns            hub, ``flash_control``
   flash output valid after its clock falls     8 ns at most     assumed, usual SPI NOR figures
   MCLK delay through ``USRMCLK`` against the   not known        device
   other flash pins (``D``)
   margin, MOSI setup and hold                  14 ns + ``D``,   open
                                                45 ns - ``D``
   margin, MISO                                 40 ns - ``D``    open
                                                less the pad
                                                delays
   ===========================================  ===============  ==============================================

The budget cannot be closed while the ``USRMCLK`` delay is not known. It
holds for ``D`` from -14 ns to somewhat under 40 ns, and a larger
``FLASH_DIVIDER`` widens every margin.

4.8 I2C
-------

``i2c_scl`` and ``i2c_sda`` are open-drain ``LVCMOS33`` pins with pull-ups,
driven from ``clk_ctrl`` in quarters of 2.51 us at the default divider. SDA
changes one quarter after SCL is pulled low and SCL is released one quarter
later. SDA is read one quarter after the release, once SCL is seen high, and
SCL is pulled low one quarter after that. The budget at the power monitor is given in
the following table.

.. table:: I2C budget at I2C_DIVIDER 156

   ===========================================  ================  ==============================================
   Quantity                                     Value             Origin
   ===========================================  ================  ==============================================
   SCL low and high, from pull-down and from    5.02 us each      hub, ``i2c_master``
   release
   SCL low and high required                    4.7 us, 4.0 us    assumed, I2C standard mode
   data setup before SCL is released            2.51 us           hub, ``i2c_master``
   SCL and SDA rise and fall time               1 us, 0.3 us at   assumed, I2C standard mode
                                                most
   data setup required                          250 ns            assumed, I2C standard mode
   slave data valid after SCL falls             3.45 us at most   assumed, I2C standard mode
   data read after SCL falls                    at least 7.5 us   hub, ``i2c_master``
   margin, SCL low and high                     0.32 us less the  derived
                                                fall time, 1.02
                                                us less the rise
                                                time
   margin, write setup                          1.26 us           derived
   margin, read                                 at least 4 us     derived
   ===========================================  ================  ==============================================

The budget closes with 20 ns on the SCL low and high times at the slowest
edges of standard mode, if the power monitor meets standard mode, which is
assumed because its data sheet is not on hand. A larger ``I2C_DIVIDER``
widens every margin.
