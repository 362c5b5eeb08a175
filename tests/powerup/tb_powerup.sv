// =============================================================================
// tb_powerup.sv    Power-up of hub_top from its pins
// =============================================================================

`timescale 1ps / 1ps

module tb_powerup;

    // Register open on port 0, retried until answered or the time limit
    localparam realtime     OPEN_START = 20us;
    localparam realtime     OPEN_RETRY = 10us;
    localparam realtime     TIME_LIMIT = 400us;
    localparam logic [31:0] SESSION    = 32'h0000_5A17;
    localparam logic [15:0] SEQUENCE   = 16'h0001;

    localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_10_00;
    localparam logic [47:0] HUB_MAC   = 48'h02_54_4B_00_00_00;
    localparam logic [31:0] HOST_IP   = 32'hC0A8_6464;
    localparam logic [31:0] HUB_IP    = 32'hC0A8_640A;
    localparam logic [15:0] HOST_PORT = 16'd40000;
    localparam logic [15:0] REG_PORT  = 16'd50002;

    // =========================================================================
    // Device
    // =========================================================================

    logic [15:0] link_rx_p    = '0;
    logic [3:0]  fe_clk_p;
    logic        fe_cmd_p;
    logic        throttle_p;
    logic        ttc_clk_p    = 1'b0;
    logic        ttc_data_p   = 1'b0;
    logic [3:0]  rgmii_txc;
    logic [3:0]  rgmii_tx_ctl;
    logic [15:0] rgmii_txd;
    logic [3:0]  rgmii_rxc    = '0;
    logic [3:0]  rgmii_rx_ctl = '0;
    logic [15:0] rgmii_rxd    = {4{4'hD}};
    logic        mdc;
    wire         mdio;
    logic        phy_reset_n;
    logic        clk_osc      = 1'b0;
    logic        flash_cs_n;
    logic        flash_mosi;
    logic        flash_miso   = 1'b1;
    wire         i2c_scl;
    wire         i2c_sda;
    logic        reconfig_n;

    pullup (mdio);
    pullup (i2c_scl);
    pullup (i2c_sda);

    hub_top dut (.*);

    // =========================================================================
    // Clocks
    // =========================================================================

    always #20ns   clk_osc   = !clk_osc;
    always #12.5ns ttc_clk_p = !ttc_clk_p;

    // =========================================================================
    // Front ends
    // =========================================================================

    // Each link sends K28.5 of alternating disparity on both edges of its
    // plane's forwarded clock, bit a first, behind its own cable delay.
    localparam logic [19:0] COMMAS = 20'b0011111010_1100000101;

    for (genvar link = 0; link < 16; link++) begin : front_ends
        localparam realtime CABLE = 1ns + link * 617ps;

        int position = 0;

        always @(fe_clk_p[link / 4]) begin
            link_rx_p[link] <= #(CABLE) COMMAS[19 - position];
            position = (position + 1) % 20;
        end
    end

    // =========================================================================
    // PHYs
    // =========================================================================

    // The data of each edge is set 2 ns ahead of it, as a PHY with its
    // receive clock delay enabled presents it. Between frames the nibbles
    // carry the in-band status: link up, 1000 Mb/s, full duplex.
    logic [7:0] to_hub [0:71];
    int         to_hub_size = 0;
    int         to_hub_next = 0;
    logic       sending     = 1'b0;

    for (genvar port = 0; port < 4; port++) begin : phys
        initial begin
            #(port * 300ps);
            forever begin
                #2ns;
                if (port == 0 && !rgmii_rxc[0])
                    sending = to_hub_next < to_hub_size;
                if (port == 0 && sending && !rgmii_rxc[0]) begin
                    rgmii_rxd[3:0]  = to_hub[to_hub_next][3:0];
                    rgmii_rx_ctl[0] = 1'b1;
                end else if (port == 0 && sending) begin
                    rgmii_rxd[3:0]  = to_hub[to_hub_next][7:4];
                    rgmii_rx_ctl[0] = 1'b1;
                    to_hub_next++;
                end else begin
                    rgmii_rxd[port*4 +: 4] = 4'hD;
                    rgmii_rx_ctl[port]     = 1'b0;
                end
                #2ns;
                rgmii_rxc[port] = !rgmii_rxc[port];
            end
        end
    end

    // =========================================================================
    // Frames
    // =========================================================================

    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] next;

        next = crc ^ {24'h0, data};
        for (int bit_index = 0; bit_index < 8; bit_index++)
            next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
        return next;
    endfunction

    // Request frame from the host to port 0, preamble and FCS included
    task automatic send_open(input logic [15:0] ident);
        logic [7:0]  header [0:19];
        logic [31:0] sum;
        logic [31:0] crc;
        logic [7:0]  frame [0:59];

        {header[0], header[1], header[2], header[3]}     = {16'h4500, 16'd40};
        {header[4], header[5], header[6], header[7]}     = {ident, 16'h4000};
        {header[8], header[9], header[10], header[11]}   = {16'h4011, 16'h0000};
        {header[12], header[13], header[14], header[15]} = HOST_IP;
        {header[16], header[17], header[18], header[19]} = HUB_IP;
        sum = 0;
        for (int i = 0; i < 20; i += 2)
            sum += {header[i], header[i + 1]};
        sum = sum[15:0] + sum[31:16];
        sum = sum[15:0] + sum[31:16];
        {header[10], header[11]} = ~sum[15:0];

        for (int i = 0; i < 60; i++)
            frame[i] = 8'h00;
        {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]}    = HUB_MAC;
        {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]}  = HOST_MAC;
        {frame[12], frame[13]}                                          = 16'h0800;
        for (int i = 0; i < 20; i++)
            frame[14 + i] = header[i];
        {frame[34], frame[35], frame[36], frame[37]}                    = {HOST_PORT, REG_PORT};
        {frame[38], frame[39], frame[40], frame[41]}                    = {16'd20, 16'h0000};
        {frame[42], frame[43], frame[44], frame[45]}                    = {16'h0012, SEQUENCE};
        {frame[46], frame[47], frame[48], frame[49]}                    = 32'h0;
        {frame[50], frame[51], frame[52], frame[53]}                    = SESSION;

        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < 60; i++)
            crc = crc_step(crc, frame[i]);
        crc = ~crc;

        for (int i = 0; i < 7; i++)
            to_hub[i] = 8'h55;
        to_hub[7] = 8'hD5;
        for (int i = 0; i < 60; i++)
            to_hub[8 + i] = frame[i];
        {to_hub[71], to_hub[70], to_hub[69], to_hub[68]} = crc;
        to_hub_next = 0;
        to_hub_size = 72;
    endtask

    // Transmit side of port 0, sampled on both edges of TXC
    logic [7:0] from_hub [0:2047];
    int         from_hub_size = 0;
    logic [3:0] low_nibble;
    logic       enable = 1'b0;
    int         frames = 0;
    logic       answered = 1'b0;
    string      problem = "";

    always @(posedge rgmii_txc[0]) begin
        low_nibble = rgmii_txd[3:0];
        if (!rgmii_tx_ctl[0] && enable) begin
            check_frame();
            from_hub_size = 0;
        end
        enable = rgmii_tx_ctl[0];
    end

    always @(negedge rgmii_txc[0])
        if (enable && from_hub_size < 2048) begin
            from_hub[from_hub_size] = {rgmii_txd[3:0], low_nibble};
            from_hub_size++;
        end

    // Bytes of the received frame, counted from the destination address
    function automatic logic [31:0] get(input int start, input int count);
        logic [31:0] value;

        value = 0;
        for (int i = 0; i < count; i++)
            value = {value[23:0], from_hub[8 + start + i]};
        return value;
    endfunction

    task automatic check_frame();
        logic [31:0] crc;
        logic [31:0] sum;
        int          size;

        frames++;
        size = from_hub_size - 8;
        if (from_hub_size < 72 || {from_hub[0], from_hub[1], from_hub[2], from_hub[3]} != 32'h5555_5555
            || {from_hub[4], from_hub[5], from_hub[6], from_hub[7]} != 32'h5555_55D5) begin
            problem = $sformatf("frame %0d: %0d bytes, bad preamble or too short", frames, from_hub_size);
            return;
        end
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < size - 4; i++)
            crc = crc_step(crc, from_hub[8 + i]);
        crc = ~crc;
        if (get(size - 4, 4) != {crc[7:0], crc[15:8], crc[23:16], crc[31:24]}) begin
            problem = $sformatf("frame %0d: FCS error", frames);
            return;
        end
        if ({get(0, 2), get(2, 4)} != HOST_MAC || {get(6, 2), get(8, 4)} != HUB_MAC || get(12, 2) != 32'h0800) begin
            $display("powerup: frame %0d of %0d bytes is not IPv4 from the hub to the host, ignored",
                     frames, size);
            return;
        end
        sum = 0;
        for (int i = 14; i < 34; i += 2)
            sum += get(i, 2);
        sum = sum[15:0] + sum[31:16];
        sum = sum[15:0] + sum[31:16];
        if (get(14, 1) != 32'h45 || sum[15:0] != 16'hFFFF || get(23, 1) != 32'd17
            || get(26, 4) != HUB_IP || get(30, 4) != HOST_IP) begin
            problem = $sformatf("frame %0d: bad IPv4 header", frames);
            return;
        end
        if (get(34, 2) != 32'(REG_PORT) || get(36, 2) != 32'(HOST_PORT) || get(38, 2) != 32'd22) begin
            problem = $sformatf("frame %0d: UDP ports %0d to %0d, length %0d", frames,
                                get(34, 2), get(36, 2), get(38, 2));
            return;
        end
        if (get(42, 2) != 32'h8012 || get(44, 2) != 32'(SEQUENCE) || get(54, 2) != 32'h0) begin
            problem = $sformatf("frame %0d: response type %04h sequence %0d status %0d", frames,
                                get(42, 2), get(44, 2), get(54, 2));
            return;
        end
        answered = 1'b1;
        $display("powerup: open answered at %.3f us, type 8012, sequence %0d, status 0", $realtime / 1us,
                 SEQUENCE);
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    task automatic check_period(input string name, input realtime first, input realtime second,
                                input realtime expected);
        if (second - first != expected) begin
            $display("powerup: FAIL %s period %.0f ps, expected %.0f ps", name, second - first, expected);
            $fatal(1);
        end
        $display("powerup: %s period %.0f ps", name, second - first);
    endtask

    initial begin
        #(TIME_LIMIT);
        $display("powerup: FAIL no answer to the register open within %.0f us, %0d frames from port 0",
                 TIME_LIMIT / 1us, frames);
        if (problem != "")
            $display("powerup: FAIL %s", problem);
        $display("powerup: rgmii_txc %b, fe_clk_p %b, phy_reset_n %b", rgmii_txc, fe_clk_p, phy_reset_n);
        $fatal(1);
    end

    initial begin
        logic [15:0] ident;
        realtime     first;
        logic [34:0] outputs;

        ident = 16'd1;
        #(OPEN_START);
        while (!answered) begin
            if (problem != "") begin
                $display("powerup: FAIL %s", problem);
                $fatal(1);
            end
            send_open(ident++);
            #(OPEN_RETRY);
        end

        @(posedge rgmii_txc[0]) first = $realtime;
        @(posedge rgmii_txc[0]) check_period("rgmii_txc[0]", first, $realtime, 8ns);
        @(posedge fe_clk_p[0]) first = $realtime;
        @(posedge fe_clk_p[0]) check_period("fe_clk_p[0]", first, $realtime, 6.25ns);

        // No output pin unknown after power-up. The pins are gathered into
        // one vector first, because Icarus 13 reports a concatenation given
        // straight to $isunknown as unknown.
        outputs = {rgmii_txc, rgmii_tx_ctl, rgmii_txd, fe_clk_p, fe_cmd_p, throttle_p, mdc, phy_reset_n,
                   flash_cs_n, flash_mosi, reconfig_n};
        if ($isunknown(outputs)) begin
            $display("powerup: FAIL unknown output, txc %b tx_ctl %b txd %h fe_clk %b fe_cmd %b throttle %b",
                     rgmii_txc, rgmii_tx_ctl, rgmii_txd, fe_clk_p, fe_cmd_p, throttle_p);
            $fatal(1);
        end
        $display("powerup: PASS");
        $finish;
    end

endmodule
