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
   phy_reset_n       out    1      PHY reset, register driven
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
   clk_ctrl        register requests are not answered, mdc, flash and I2C idle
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
